// CLASS enable tied to a constant net

module region (clk, d, q);
  input clk;
  input d;
  output q;
  wire [5:0] s;
  DFFHQNx1_ASAP7_75t_R stage0 (.CLK(clk), .D(d), .QN(s[0]));
  DFFHQNx1_ASAP7_75t_R stage1 (.CLK(clk), .D(s[0]), .QN(s[1]));
  DFFHQNx1_ASAP7_75t_R stage2 (.CLK(clk), .D(s[1]), .QN(s[2]));
  DFFHQNx1_ASAP7_75t_R stage3 (.CLK(clk), .D(s[2]), .QN(s[3]));
  DFFHQNx1_ASAP7_75t_R stage4 (.CLK(clk), .D(s[3]), .QN(s[4]));
  DFFHQNx1_ASAP7_75t_R stage5 (.CLK(clk), .D(s[4]), .QN(s[5]));
  assign q = s[5];
endmodule

module gate (clk, enable, test_enable, gclk);
  input clk;
  input enable;
  input test_enable;
  output gclk;
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
endmodule

module eacc (smp_clk, smp_rst_n, scan_en, data_in, data_out);
  input smp_clk;
  input smp_rst_n;
  input scan_en;
  input data_in;
  output [11:0] data_out;
  wire [11:0] enable;
  wire [11:0] gclk;
  wire lane0_clk;
  wire class_on;
  assign class_on = 1'b1;

  DFFHQNx1_ASAP7_75t_R \u_control.gate_enable_reg[0] (.CLK(smp_clk), .D(smp_rst_n), .QN(enable[0]));
  DFFHQNx1_ASAP7_75t_R \u_control.gate_enable_reg[1] (.CLK(smp_clk), .D(smp_rst_n), .QN(enable[1]));
  DFFHQNx1_ASAP7_75t_R \u_control.gate_enable_reg[2] (.CLK(smp_clk), .D(smp_rst_n), .QN(enable[2]));
  DFFHQNx1_ASAP7_75t_R \u_control.gate_enable_reg[3] (.CLK(smp_clk), .D(smp_rst_n), .QN(enable[3]));
  DFFHQNx1_ASAP7_75t_R \u_control.gate_enable_reg[4] (.CLK(smp_clk), .D(smp_rst_n), .QN(enable[4]));
  DFFHQNx1_ASAP7_75t_R \u_control.gate_enable_reg[5] (.CLK(smp_clk), .D(smp_rst_n), .QN(enable[5]));
  DFFHQNx1_ASAP7_75t_R \u_control.gate_enable_reg[6] (.CLK(smp_clk), .D(smp_rst_n), .QN(enable[6]));
  DFFHQNx1_ASAP7_75t_R \u_control.gate_enable_reg[7] (.CLK(smp_clk), .D(smp_rst_n), .QN(enable[7]));
  DFFHQNx1_ASAP7_75t_R \u_control.gate_enable_reg[8] (.CLK(smp_clk), .D(smp_rst_n), .QN(enable[8]));
  DFFHQNx1_ASAP7_75t_R \u_control.gate_enable_reg[9] (.CLK(smp_clk), .D(smp_rst_n), .QN(enable[9]));
  DFFHQNx1_ASAP7_75t_R \u_control.gate_enable_reg[10] (.CLK(smp_clk), .D(smp_rst_n), .QN(enable[10]));
  DFFHQNx1_ASAP7_75t_R \u_control.gate_enable_reg[11] (.CLK(smp_clk), .D(smp_rst_n), .QN(enable[11]));

  gate u_gate_front (.clk(smp_clk), .enable(enable[0]), .test_enable(scan_en), .gclk(gclk[0]));
  gate u_gate_class (.clk(smp_clk), .enable(class_on), .test_enable(scan_en), .gclk(gclk[1]));
  gate u_gate_lane0 (.clk(smp_clk), .enable(enable[2]), .test_enable(scan_en), .gclk(gclk[2]));
  gate u_gate_lane1 (.clk(smp_clk), .enable(enable[3]), .test_enable(scan_en), .gclk(gclk[3]));
  gate u_gate_lane2 (.clk(smp_clk), .enable(enable[4]), .test_enable(scan_en), .gclk(gclk[4]));
  gate u_gate_lane3 (.clk(smp_clk), .enable(enable[5]), .test_enable(scan_en), .gclk(gclk[5]));
  gate u_gate_lane4 (.clk(smp_clk), .enable(enable[6]), .test_enable(scan_en), .gclk(gclk[6]));
  gate u_gate_lane5 (.clk(smp_clk), .enable(enable[7]), .test_enable(scan_en), .gclk(gclk[7]));
  gate u_gate_lane6 (.clk(smp_clk), .enable(enable[8]), .test_enable(scan_en), .gclk(gclk[8]));
  gate u_gate_lane7 (.clk(smp_clk), .enable(enable[9]), .test_enable(scan_en), .gclk(gclk[9]));
  gate u_gate_hist (.clk(smp_clk), .enable(enable[10]), .test_enable(scan_en), .gclk(gclk[10]));
  gate u_gate_read (.clk(smp_clk), .enable(enable[11]), .test_enable(scan_en), .gclk(gclk[11]));

  BUFx4_ASAP7_75t_R lane0_clock_buffer (.A(gclk[2]), .Y(lane0_clk));
  region u_front (.clk(gclk[0]), .d(data_in), .q(data_out[0]));
  region u_class (.clk(gclk[1]), .d(data_in), .q(data_out[1]));
  region u_lane0 (.clk(lane0_clk), .d(data_in), .q(data_out[2]));
  region u_lane1 (.clk(gclk[3]), .d(data_in), .q(data_out[3]));
  region u_lane2 (.clk(gclk[4]), .d(data_in), .q(data_out[4]));
  region u_lane3 (.clk(gclk[5]), .d(data_in), .q(data_out[5]));
  region u_lane4 (.clk(gclk[6]), .d(data_in), .q(data_out[6]));
  region u_lane5 (.clk(gclk[7]), .d(data_in), .q(data_out[7]));
  region u_lane6 (.clk(gclk[8]), .d(data_in), .q(data_out[8]));
  region u_lane7 (.clk(gclk[9]), .d(data_in), .q(data_out[9]));
  region u_hist (.clk(gclk[10]), .d(data_in), .q(data_out[10]));
  region u_read (.clk(gclk[11]), .d(data_in), .q(data_out[11]));
endmodule
