// Stand-in of eacc for the four-state check: every control output known after reset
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
  wire zero;
  wire smp_rst_high;
  wire smp_stage_qn;
  wire smp_stage;
  wire smp_run;
  wire dec_d;
  wire dec_qn;
  wire rd_d;
  wire rd_qn;
  wire last_qn;
  wire ack_qn;

  TIELOx1_ASAP7_75t_L tie_low (.L(zero));
  assign dec_data = {64{zero}};
  assign dec_valid[31:1] = {31{zero}};
  assign rd_data = {64{zero}};
  assign cfg_rdata = {32{zero}};
  assign scan_out = {8{zero}};

  // sample reset synchronizer, and one decision bit that is set once it ends
  INVx1_ASAP7_75t_L smp_rst_invert (.Y(smp_rst_high), .A(smp_rst_n));
  DFFHQNx1_ASAP7_75t_L \u_smp_reset.stage$_DFF_P_  (.QN(smp_stage_qn), .D(smp_rst_high), .CLK(smp_clk));
  INVx1_ASAP7_75t_L smp_stage_invert (.Y(smp_stage), .A(smp_stage_qn));
  DFFHQNx1_ASAP7_75t_L \u_smp_reset.rst$_DFF_P_  (.QN(smp_run), .D(smp_stage), .CLK(smp_clk));
  BUFx2_ASAP7_75t_L dec_source (.Y(dec_d), .A(smp_run));
  DFFHQNx1_ASAP7_75t_SL \dec_valid[0]$_DFF_P_  (.QN(dec_qn), .D(dec_d), .CLK(smp_clk));
  INVx1_ASAP7_75t_L dec_out (.Y(dec_valid[0]), .A(dec_qn));

  // readout and register port outputs from registers
  BUFx2_ASAP7_75t_L rd_source (.Y(rd_d), .A(zero));
  DFFHQNx1_ASAP7_75t_L \rd_valid$_DFF_P_  (.QN(rd_qn), .D(rd_d), .CLK(rd_clk));
  INVx1_ASAP7_75t_L rd_out (.Y(rd_valid), .A(rd_qn));
  DFFHQNx1_ASAP7_75t_L \rd_last$_DFF_P_  (.QN(last_qn), .D(zero), .CLK(rd_clk));
  INVx1_ASAP7_75t_L last_out (.Y(rd_last), .A(last_qn));
  DFFHQNx1_ASAP7_75t_L \cfg_ack$_DFF_P_  (.QN(ack_qn), .D(zero), .CLK(cfg_clk));
  INVx1_ASAP7_75t_L ack_out (.Y(cfg_ack), .A(ack_qn));
endmodule
