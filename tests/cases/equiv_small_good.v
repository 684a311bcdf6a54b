// Netlist of the equivalence stand-in, with scan flops as after the scan stage
module eacc(smp_clk, smp_rst_n, smp_data, dec_valid, rd_clk, rd_rst_n, rd_ready, rd_valid,
    cfg_clk, cfg_rst_n, cfg_req, cfg_ack, scan_en, scan_in, scan_out);
  input smp_clk;
  input smp_rst_n;
  input [1:0] smp_data;
  output dec_valid;
  input rd_clk;
  input rd_rst_n;
  input rd_ready;
  output rd_valid;
  input cfg_clk;
  input cfg_rst_n;
  input cfg_req;
  output cfg_ack;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire zero;
  wire smp_d;
  wire smp_qn;
  wire rd_d;
  wire rd_qn;
  wire cfg_next;
  wire cfg_d;
  wire cfg_qn;

  TIELOx1_ASAP7_75t_L tie_low (.L(zero));
  assign scan_out = {8{zero}};

  AND3x1_ASAP7_75t_L smp_gate (.Y(smp_d), .A(smp_rst_n), .B(smp_data[0]), .C(smp_data[1]));
  SDFHx1_ASAP7_75t_L \dec_valid$_DFF_P_  (.QN(smp_qn), .D(smp_d), .SE(scan_en), .SI(smp_qn), .CLK(smp_clk));
  INVx1_ASAP7_75t_L smp_out (.Y(dec_valid), .A(smp_qn));

  AND2x2_ASAP7_75t_SL rd_gate (.Y(rd_d), .A(rd_rst_n), .B(rd_ready));
  SDFHx1_ASAP7_75t_L \rd_valid$_DFF_P_  (.QN(rd_qn), .D(rd_d), .SE(scan_en), .SI(rd_qn), .CLK(rd_clk));
  INVx1_ASAP7_75t_L rd_out (.Y(rd_valid), .A(rd_qn));

  XOR2x1_ASAP7_75t_L cfg_toggle (.Y(cfg_next), .A(cfg_req), .B(cfg_ack));
  AND2x2_ASAP7_75t_L cfg_gate (.Y(cfg_d), .A(cfg_rst_n), .B(cfg_next));
  SDFHx1_ASAP7_75t_L \cfg_ack$_DFF_P_  (.QN(cfg_qn), .D(cfg_d), .SE(scan_en), .SI(cfg_qn), .CLK(cfg_clk));
  INVx1_ASAP7_75t_L cfg_out (.Y(cfg_ack), .A(cfg_qn));
endmodule
