// Small routed layout for the layout check: a flop into an SRAM through four delay cells, the SRAM into a
// flop, and a two-flop reset synchronizer
module layout_case (clk, rst_n, d, q, q_sync);
  input clk;
  input rst_n;
  input d;
  output q;
  output q_sync;

  wire launch_n, pad_1, pad_2, pad_3, stage_n;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(launch_n));
  HB2xp67_ASAP7_75t_L hold_macro_0 (.A(launch_n), .Y(pad_1));
  HB2xp67_ASAP7_75t_L hold_macro_1 (.A(pad_1), .Y(pad_2));
  HB2xp67_ASAP7_75t_L hold_macro_2 (.A(pad_2), .Y(pad_3));
  HB2xp67_ASAP7_75t_L hold_macro_3 (.A(pad_3), .Y());
  fakeregfile_128x64 u_sram (.wclk(clk), .rclk(clk));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(), .QN(q));
  DFFHQNx1_ASAP7_75t_L stage (.CLK(clk), .D(rst_n), .QN(stage_n));
  DFFHQNx1_ASAP7_75t_L synced (.CLK(clk), .D(stage_n), .QN(q_sync));
endmodule
