// Small block for the check of hand-off views: a buffered clock, two flops and an inverter between them
module views_case (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_leaf, launch_n, middle;

  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk_leaf), .D(d), .QN(launch_n));
  INVx1_ASAP7_75t_L inverter (.A(launch_n), .Y(middle));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk_leaf), .D(middle), .QN(q));
endmodule
