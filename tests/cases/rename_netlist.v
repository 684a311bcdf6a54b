module unit (clk, d, q);
  input clk;
  input d;
  output q;
  wire n;
  SDFHx1_ASAP7_75t_L spare_flop (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(n));
  SDFHx1_ASAP7_75t_L \u_unit.other$_DFF_P_  (.CLK(clk), .D(n), .SE(1'b0), .SI(1'b0), .QN(q));
endmodule
