// Small block for the check of hand-off views: a buffered clock, two flops and an inverter between them,
// and two scan chains, one through both flops and one through two more
module views_case (clk, d, scan_en, scan_in, q, scan_out);
  input clk;
  input d;
  input scan_en;
  input [1:0] scan_in;
  output q;
  output [1:0] scan_out;

  wire clk_leaf, enable, launch_n, middle, hold_n, store_n;

  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable));
  SDFHx1_ASAP7_75t_L launch (.CLK(clk_leaf), .D(d), .SE(enable), .SI(scan_in[0]), .QN(launch_n));
  INVx1_ASAP7_75t_L inverter (.A(launch_n), .Y(middle));
  SDFHx1_ASAP7_75t_L capture (.CLK(clk_leaf), .D(middle), .SE(enable), .SI(launch_n), .QN(q));
  BUFx2_ASAP7_75t_L scan_out_buffer (.A(q), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L hold (.CLK(clk_leaf), .D(middle), .SE(enable), .SI(scan_in[1]), .QN(hold_n));
  SDFHx1_ASAP7_75t_L store (.CLK(clk_leaf), .D(hold_n), .SE(enable), .SI(hold_n), .QN(store_n));
  INVx1_ASAP7_75t_L scan_out_inverter (.A(store_n), .Y(scan_out[1]));
endmodule
