// Stand-in with chain 4 broken: the second flop shifts its own output
module eacc(smp_clk, smp_rst_n, smp_data, smp_phase, smp_acc, dec_data, dec_valid, rd_clk,
    rd_rst_n, rd_data, rd_valid, rd_ready, rd_last, cfg_clk, cfg_rst_n, cfg_req,
    cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, scan_en, scan_in, scan_out);
  input smp_clk;
  input smp_rst_n;
  input [319:0] smp_data;
  input [15:0] smp_phase;
  input smp_acc;
  output [63:0] dec_data;
  output [31:0] dec_valid;
  input rd_clk;
  input rd_rst_n;
  output [63:0] rd_data;
  output rd_valid;
  input rd_ready;
  output rd_last;
  input cfg_clk;
  input cfg_rst_n;
  input cfg_req;
  input cfg_write;
  input [7:0] cfg_addr;
  input [31:0] cfg_wdata;
  output cfg_ack;
  output [31:0] cfg_rdata;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire gate_off;
  wire gate_test;
  wire smp_gclk;
  wire rd_clk_buf;
  wire \u_chain0.q1 ;
  wire \u_chain0.d1 ;
  wire \u_chain0.q2 ;
  wire \u_chain0.d2 ;
  wire \u_chain0.q3 ;
  wire \u_chain0.d3 ;
  wire \u_chain1.q1 ;
  wire \u_chain1.d1 ;
  wire \u_chain1.q2 ;
  wire \u_chain1.d2 ;
  wire \u_chain1.q3 ;
  wire \u_chain1.d3 ;
  wire \u_chain1.q4 ;
  wire \u_chain1.d4 ;
  wire \u_chain2.q1 ;
  wire \u_chain2.d1 ;
  wire \u_chain2.q2 ;
  wire \u_chain2.d2 ;
  wire \u_chain3.q1 ;
  wire \u_chain3.d1 ;
  wire \u_chain3.q2 ;
  wire \u_chain3.d2 ;
  wire \u_chain3.q3 ;
  wire \u_chain3.d3 ;
  wire \u_chain3.q4 ;
  wire \u_chain3.d4 ;
  wire \u_chain3.q5 ;
  wire \u_chain3.d5 ;
  wire \u_chain4.q1 ;
  wire \u_chain4.d1 ;
  wire \u_chain4.q2 ;
  wire \u_chain4.d2 ;
  wire \u_chain4.q3 ;
  wire \u_chain4.d3 ;
  wire \u_chain5.q1 ;
  wire \u_chain5.d1 ;
  wire \u_chain5.q2 ;
  wire \u_chain5.d2 ;
  wire \u_chain5.q3 ;
  wire \u_chain5.d3 ;
  wire \u_chain5.q4 ;
  wire \u_chain5.d4 ;
  wire \u_chain6.q1 ;
  wire \u_chain6.d1 ;
  wire \u_chain6.q2 ;
  wire \u_chain6.d2 ;
  wire \u_chain6.q3 ;
  wire \u_chain6.d3 ;
  wire \u_chain7.q1 ;
  wire \u_chain7.d1 ;
  wire \u_chain7.q2 ;
  wire \u_chain7.d2 ;

  // functional outputs held low
  TIELOx1_ASAP7_75t_L tie_low (.L(gate_off));
  assign dec_data = 64'd0;
  assign dec_valid = 32'd0;
  assign rd_data = 64'd0;
  assign rd_valid = 1'b0;
  assign rd_last = 1'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = 32'd0;

  // regional gate, closed in function, opened by scan_en
  assign gate_test = scan_en;
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.GCLK(smp_gclk), .CLK(smp_clk), .ENA(gate_off), .SE(gate_test));
  BUFx2_ASAP7_75t_L rd_clk_buffer (.Y(rd_clk_buf), .A(rd_clk));

  // chain 0
  INVx1_ASAP7_75t_SL \u_chain0.func1  (.Y(\u_chain0.d1 ), .A(\u_chain0.q3 ));
  SDFHx1_ASAP7_75t_L \u_chain0.data_reg[1]$_DFF_P_  (.QN(\u_chain0.q1 ), .D(\u_chain0.d1 ), .SE(scan_en), .SI(scan_in[0]), .CLK(smp_clk));
  INVx1_ASAP7_75t_SL \u_chain0.func2  (.Y(\u_chain0.d2 ), .A(\u_chain0.q1 ));
  SDFHx1_ASAP7_75t_L \u_chain0.data_reg[2]$_DFF_P_  (.QN(\u_chain0.q2 ), .D(\u_chain0.d2 ), .SE(scan_en), .SI(\u_chain0.q1 ), .CLK(smp_clk));
  INVx1_ASAP7_75t_SL \u_chain0.func3  (.Y(\u_chain0.d3 ), .A(\u_chain0.q2 ));
  SDFHx1_ASAP7_75t_L \u_chain0.data_reg[3]$_DFF_P_  (.QN(\u_chain0.q3 ), .D(\u_chain0.d3 ), .SE(scan_en), .SI(\u_chain0.q2 ), .CLK(smp_clk));
  assign scan_out[0] = \u_chain0.q3 ;

  // chain 1
  INVx1_ASAP7_75t_SL \u_chain1.func1  (.Y(\u_chain1.d1 ), .A(\u_chain1.q4 ));
  SDFHx1_ASAP7_75t_L \u_chain1.data_reg[1]$_DFF_P_  (.QN(\u_chain1.q1 ), .D(\u_chain1.d1 ), .SE(scan_en), .SI(scan_in[1]), .CLK(smp_gclk));
  INVx1_ASAP7_75t_SL \u_chain1.func2  (.Y(\u_chain1.d2 ), .A(\u_chain1.q1 ));
  SDFHx1_ASAP7_75t_L \u_chain1.data_reg[2]$_DFF_P_  (.QN(\u_chain1.q2 ), .D(\u_chain1.d2 ), .SE(scan_en), .SI(\u_chain1.q1 ), .CLK(smp_gclk));
  INVx1_ASAP7_75t_SL \u_chain1.func3  (.Y(\u_chain1.d3 ), .A(\u_chain1.q2 ));
  SDFHx1_ASAP7_75t_L \u_chain1.data_reg[3]$_DFF_P_  (.QN(\u_chain1.q3 ), .D(\u_chain1.d3 ), .SE(scan_en), .SI(\u_chain1.q2 ), .CLK(smp_gclk));
  INVx1_ASAP7_75t_SL \u_chain1.func4  (.Y(\u_chain1.d4 ), .A(\u_chain1.q3 ));
  SDFHx1_ASAP7_75t_L \u_chain1.data_reg[4]$_DFF_P_  (.QN(\u_chain1.q4 ), .D(\u_chain1.d4 ), .SE(scan_en), .SI(\u_chain1.q3 ), .CLK(smp_gclk));
  BUFx2_ASAP7_75t_L \u_chain1.out_buffer  (.Y(scan_out[1]), .A(\u_chain1.q4 ));

  // chain 2
  INVx1_ASAP7_75t_SL \u_chain2.func1  (.Y(\u_chain2.d1 ), .A(\u_chain2.q2 ));
  SDFHx1_ASAP7_75t_L \u_chain2.data_reg[1]$_DFF_P_  (.QN(\u_chain2.q1 ), .D(\u_chain2.d1 ), .SE(scan_en), .SI(scan_in[2]), .CLK(smp_clk));
  INVx1_ASAP7_75t_SL \u_chain2.func2  (.Y(\u_chain2.d2 ), .A(\u_chain2.q1 ));
  SDFHx1_ASAP7_75t_L \u_chain2.data_reg[2]$_DFF_P_  (.QN(\u_chain2.q2 ), .D(\u_chain2.d2 ), .SE(scan_en), .SI(\u_chain2.q1 ), .CLK(smp_clk));
  assign scan_out[2] = \u_chain2.q2 ;

  // chain 3
  INVx1_ASAP7_75t_SL \u_chain3.func1  (.Y(\u_chain3.d1 ), .A(\u_chain3.q5 ));
  SDFHx1_ASAP7_75t_L \u_chain3.data_reg[1]$_DFF_P_  (.QN(\u_chain3.q1 ), .D(\u_chain3.d1 ), .SE(scan_en), .SI(scan_in[3]), .CLK(smp_gclk));
  INVx1_ASAP7_75t_SL \u_chain3.func2  (.Y(\u_chain3.d2 ), .A(\u_chain3.q1 ));
  SDFHx1_ASAP7_75t_L \u_chain3.data_reg[2]$_DFF_P_  (.QN(\u_chain3.q2 ), .D(\u_chain3.d2 ), .SE(scan_en), .SI(\u_chain3.q1 ), .CLK(smp_gclk));
  INVx1_ASAP7_75t_SL \u_chain3.func3  (.Y(\u_chain3.d3 ), .A(\u_chain3.q2 ));
  SDFHx1_ASAP7_75t_L \u_chain3.data_reg[3]$_DFF_P_  (.QN(\u_chain3.q3 ), .D(\u_chain3.d3 ), .SE(scan_en), .SI(\u_chain3.q2 ), .CLK(smp_gclk));
  INVx1_ASAP7_75t_SL \u_chain3.func4  (.Y(\u_chain3.d4 ), .A(\u_chain3.q3 ));
  SDFHx1_ASAP7_75t_L \u_chain3.data_reg[4]$_DFF_P_  (.QN(\u_chain3.q4 ), .D(\u_chain3.d4 ), .SE(scan_en), .SI(\u_chain3.q3 ), .CLK(smp_gclk));
  INVx1_ASAP7_75t_SL \u_chain3.func5  (.Y(\u_chain3.d5 ), .A(\u_chain3.q4 ));
  SDFHx1_ASAP7_75t_L \u_chain3.data_reg[5]$_DFF_P_  (.QN(\u_chain3.q5 ), .D(\u_chain3.d5 ), .SE(scan_en), .SI(\u_chain3.q4 ), .CLK(smp_gclk));
  BUFx2_ASAP7_75t_L \u_chain3.out_buffer  (.Y(scan_out[3]), .A(\u_chain3.q5 ));

  // chain 4
  INVx1_ASAP7_75t_SL \u_chain4.func1  (.Y(\u_chain4.d1 ), .A(\u_chain4.q3 ));
  SDFHx1_ASAP7_75t_L \u_chain4.data_reg[1]$_DFF_P_  (.QN(\u_chain4.q1 ), .D(\u_chain4.d1 ), .SE(scan_en), .SI(scan_in[4]), .CLK(smp_clk));
  INVx1_ASAP7_75t_SL \u_chain4.func2  (.Y(\u_chain4.d2 ), .A(\u_chain4.q1 ));
  SDFHx1_ASAP7_75t_L \u_chain4.data_reg[2]$_DFF_P_  (.QN(\u_chain4.q2 ), .D(\u_chain4.d2 ), .SE(scan_en), .SI(\u_chain4.q2 ), .CLK(smp_clk));
  INVx1_ASAP7_75t_SL \u_chain4.func3  (.Y(\u_chain4.d3 ), .A(\u_chain4.q2 ));
  SDFHx1_ASAP7_75t_L \u_chain4.data_reg[3]$_DFF_P_  (.QN(\u_chain4.q3 ), .D(\u_chain4.d3 ), .SE(scan_en), .SI(\u_chain4.q2 ), .CLK(smp_clk));
  assign scan_out[4] = \u_chain4.q3 ;

  // chain 5
  INVx1_ASAP7_75t_SL \u_chain5.func1  (.Y(\u_chain5.d1 ), .A(\u_chain5.q4 ));
  SDFHx1_ASAP7_75t_L \u_chain5.data_reg[1]$_DFF_P_  (.QN(\u_chain5.q1 ), .D(\u_chain5.d1 ), .SE(scan_en), .SI(scan_in[5]), .CLK(smp_clk));
  INVx1_ASAP7_75t_SL \u_chain5.func2  (.Y(\u_chain5.d2 ), .A(\u_chain5.q1 ));
  SDFHx1_ASAP7_75t_L \u_chain5.data_reg[2]$_DFF_P_  (.QN(\u_chain5.q2 ), .D(\u_chain5.d2 ), .SE(scan_en), .SI(\u_chain5.q1 ), .CLK(smp_clk));
  INVx1_ASAP7_75t_SL \u_chain5.func3  (.Y(\u_chain5.d3 ), .A(\u_chain5.q2 ));
  SDFHx1_ASAP7_75t_L \u_chain5.data_reg[3]$_DFF_P_  (.QN(\u_chain5.q3 ), .D(\u_chain5.d3 ), .SE(scan_en), .SI(\u_chain5.q2 ), .CLK(smp_clk));
  INVx1_ASAP7_75t_SL \u_chain5.func4  (.Y(\u_chain5.d4 ), .A(\u_chain5.q3 ));
  SDFHx1_ASAP7_75t_L \u_chain5.data_reg[4]$_DFF_P_  (.QN(\u_chain5.q4 ), .D(\u_chain5.d4 ), .SE(scan_en), .SI(\u_chain5.q3 ), .CLK(smp_clk));
  BUFx2_ASAP7_75t_L \u_chain5.out_buffer  (.Y(scan_out[5]), .A(\u_chain5.q4 ));

  // chain 6
  INVx1_ASAP7_75t_SL \u_chain6.func1  (.Y(\u_chain6.d1 ), .A(\u_chain6.q3 ));
  SDFHx1_ASAP7_75t_L \u_chain6.data_reg[1]$_DFF_P_  (.QN(\u_chain6.q1 ), .D(\u_chain6.d1 ), .SE(scan_en), .SI(scan_in[6]), .CLK(rd_clk_buf));
  INVx1_ASAP7_75t_SL \u_chain6.func2  (.Y(\u_chain6.d2 ), .A(\u_chain6.q1 ));
  SDFHx1_ASAP7_75t_L \u_chain6.data_reg[2]$_DFF_P_  (.QN(\u_chain6.q2 ), .D(\u_chain6.d2 ), .SE(scan_en), .SI(\u_chain6.q1 ), .CLK(rd_clk_buf));
  INVx1_ASAP7_75t_SL \u_chain6.func3  (.Y(\u_chain6.d3 ), .A(\u_chain6.q2 ));
  SDFHx1_ASAP7_75t_L \u_chain6.data_reg[3]$_DFF_P_  (.QN(\u_chain6.q3 ), .D(\u_chain6.d3 ), .SE(scan_en), .SI(\u_chain6.q2 ), .CLK(rd_clk_buf));
  assign scan_out[6] = \u_chain6.q3 ;

  // chain 7
  INVx1_ASAP7_75t_SL \u_chain7.func1  (.Y(\u_chain7.d1 ), .A(\u_chain7.q2 ));
  SDFHx1_ASAP7_75t_L \u_chain7.data_reg[1]$_DFF_P_  (.QN(\u_chain7.q1 ), .D(\u_chain7.d1 ), .SE(scan_en), .SI(scan_in[7]), .CLK(cfg_clk));
  INVx1_ASAP7_75t_SL \u_chain7.func2  (.Y(\u_chain7.d2 ), .A(\u_chain7.q1 ));
  SDFHx1_ASAP7_75t_L \u_chain7.data_reg[2]$_DFF_P_  (.QN(\u_chain7.q2 ), .D(\u_chain7.d2 ), .SE(scan_en), .SI(\u_chain7.q1 ), .CLK(cfg_clk));
  BUFx2_ASAP7_75t_L \u_chain7.out_buffer  (.Y(scan_out[7]), .A(\u_chain7.q2 ));
endmodule
