// The gated bank without its B3 stage gate, the write registers on the bank's clock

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

module sram_gate (clk, enable, test_enable, gclk);
  input clk;
  input enable;
  input test_enable;
  output gclk;
  ICGx5_ASAP7_75t_SL u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
endmodule

module stage_gate (clk, enable, test_enable, gclk);
  input clk;
  input enable;
  input test_enable;
  output gclk;
  ICGx8DC_ASAP7_75t_SL u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
endmodule

module sram (clk, test_enable, read_enable, write_enable, data);
  input clk;
  input test_enable;
  input read_enable;
  input write_enable;
  output data;
  wire read_clk;
  wire write_clk;
  sram_gate u_read_gate (.clk(clk), .enable(read_enable), .test_enable(test_enable), .gclk(read_clk));
  sram_gate u_write_gate (.clk(clk), .enable(write_enable), .test_enable(test_enable), .gclk(write_clk));
  fakeregfile_128x64 u_macro (.rclk(read_clk), .ren_in(read_enable), .wclk(write_clk), .wen_in(write_enable),
    .rdata_out(data));
endmodule

module bank (clk, test_enable, valid, clear, q);
  input clk;
  input test_enable;
  input valid;
  input clear;
  output q;
  wire read_0_n, read_1_n, update_1_n, update_2_n, update_3_n, write_3_n;
  wire read_0, read_1, update_1, update_2, update_3, write_3, write_enable;
  wire data_clk, choice_clk, history_clk, read_data;
  wire [1:0] data_2;
  wire [1:0] word_2;
  wire [1:0] count_3;
  wire [1:0] count_4;

  DFFHQNx1_ASAP7_75t_R read_0_reg (.CLK(clk), .D(valid), .QN(read_0_n));
  DFFHQNx1_ASAP7_75t_R read_1_reg (.CLK(clk), .D(read_0), .QN(read_1_n));
  DFFHQNx1_ASAP7_75t_R update_1_reg (.CLK(clk), .D(read_0), .QN(update_1_n));
  DFFHQNx1_ASAP7_75t_R update_2_reg (.CLK(clk), .D(update_1), .QN(update_2_n));
  DFFHQNx1_ASAP7_75t_R update_3_reg (.CLK(clk), .D(update_2), .QN(update_3_n));
  DFFHQNx1_ASAP7_75t_R write_3_reg (.CLK(clk), .D(write_enable), .QN(write_3_n));
  INVx1_ASAP7_75t_R read_0_inverter (.A(read_0_n), .Y(read_0));
  INVx1_ASAP7_75t_R read_1_inverter (.A(read_1_n), .Y(read_1));
  INVx1_ASAP7_75t_R update_1_inverter (.A(update_1_n), .Y(update_1));
  INVx1_ASAP7_75t_R update_2_inverter (.A(update_2_n), .Y(update_2));
  INVx1_ASAP7_75t_R update_3_inverter (.A(update_3_n), .Y(update_3));
  INVx1_ASAP7_75t_R write_3_inverter (.A(write_3_n), .Y(write_3));
  OR2x2_ASAP7_75t_R write_or (.A(update_2), .B(clear), .Y(write_enable));

  sram u_sram (.clk(clk), .test_enable(test_enable), .read_enable(read_0), .write_enable(write_3), .data(read_data));

  stage_gate \g_stage_gates.u_b2_data_gate  (.clk(clk), .enable(read_1), .test_enable(test_enable), .gclk(data_clk));
  stage_gate \g_stage_gates.u_b2_gate  (.clk(clk), .enable(update_1), .test_enable(test_enable), .gclk(choice_clk));
  stage_gate \g_stage_gates.u_b4_gate  (.clk(clk), .enable(update_3), .test_enable(test_enable), .gclk(history_clk));
  DFFHQNx1_ASAP7_75t_R data_2_reg0 (.CLK(data_clk), .D(read_data), .QN(data_2[0]));
  DFFHQNx1_ASAP7_75t_R data_2_reg1 (.CLK(data_clk), .D(data_2[0]), .QN(data_2[1]));
  DFFHQNx1_ASAP7_75t_R word_2_reg0 (.CLK(choice_clk), .D(data_2[1]), .QN(word_2[0]));
  DFFHQNx1_ASAP7_75t_R word_2_reg1 (.CLK(choice_clk), .D(word_2[0]), .QN(word_2[1]));
  DFFHQNx1_ASAP7_75t_R count_3_reg0 (.CLK(clk), .D(word_2[1]), .QN(count_3[0]));
  DFFHQNx1_ASAP7_75t_R count_3_reg1 (.CLK(clk), .D(count_3[0]), .QN(count_3[1]));
  DFFHQNx1_ASAP7_75t_R count_4_reg0 (.CLK(history_clk), .D(count_3[1]), .QN(count_4[0]));
  DFFHQNx1_ASAP7_75t_R count_4_reg1 (.CLK(history_clk), .D(count_4[0]), .QN(count_4[1]));
  assign q = count_4[1];
endmodule

module bank_enabled (clk, test_enable, valid, clear, q);
  input clk;
  input test_enable;
  input valid;
  input clear;
  output q;
  wire read_0_n, read_1_n, update_1_n, update_2_n, update_3_n, write_3_n;
  wire read_0, read_1, update_1, update_2, update_3, write_3, write_enable;
  wire read_data;
  wire [1:0] data_2;
  wire [1:0] word_2;
  wire [1:0] count_3;
  wire [1:0] count_4;

  DFFHQNx1_ASAP7_75t_R read_0_reg (.CLK(clk), .D(valid), .QN(read_0_n));
  DFFHQNx1_ASAP7_75t_R read_1_reg (.CLK(clk), .D(read_0), .QN(read_1_n));
  DFFHQNx1_ASAP7_75t_R update_1_reg (.CLK(clk), .D(read_0), .QN(update_1_n));
  DFFHQNx1_ASAP7_75t_R update_2_reg (.CLK(clk), .D(update_1), .QN(update_2_n));
  DFFHQNx1_ASAP7_75t_R update_3_reg (.CLK(clk), .D(update_2), .QN(update_3_n));
  DFFHQNx1_ASAP7_75t_R write_3_reg (.CLK(clk), .D(write_enable), .QN(write_3_n));
  INVx1_ASAP7_75t_R read_0_inverter (.A(read_0_n), .Y(read_0));
  INVx1_ASAP7_75t_R read_1_inverter (.A(read_1_n), .Y(read_1));
  INVx1_ASAP7_75t_R update_1_inverter (.A(update_1_n), .Y(update_1));
  INVx1_ASAP7_75t_R update_2_inverter (.A(update_2_n), .Y(update_2));
  INVx1_ASAP7_75t_R update_3_inverter (.A(update_3_n), .Y(update_3));
  INVx1_ASAP7_75t_R write_3_inverter (.A(write_3_n), .Y(write_3));
  OR2x2_ASAP7_75t_R write_or (.A(update_2), .B(clear), .Y(write_enable));

  sram u_sram (.clk(clk), .test_enable(test_enable), .read_enable(read_0), .write_enable(write_3), .data(read_data));

  DFFHQNx1_ASAP7_75t_R data_2_reg0 (.CLK(clk), .D(read_data), .QN(data_2[0]));
  DFFHQNx1_ASAP7_75t_R data_2_reg1 (.CLK(clk), .D(data_2[0]), .QN(data_2[1]));
  DFFHQNx1_ASAP7_75t_R word_2_reg0 (.CLK(clk), .D(data_2[1]), .QN(word_2[0]));
  DFFHQNx1_ASAP7_75t_R word_2_reg1 (.CLK(clk), .D(word_2[0]), .QN(word_2[1]));
  DFFHQNx1_ASAP7_75t_R count_3_reg0 (.CLK(clk), .D(word_2[1]), .QN(count_3[0]));
  DFFHQNx1_ASAP7_75t_R count_3_reg1 (.CLK(clk), .D(count_3[0]), .QN(count_3[1]));
  DFFHQNx1_ASAP7_75t_R count_4_reg0 (.CLK(clk), .D(count_3[1]), .QN(count_4[0]));
  DFFHQNx1_ASAP7_75t_R count_4_reg1 (.CLK(clk), .D(count_4[0]), .QN(count_4[1]));
  assign q = count_4[1];
endmodule

module eacc (smp_clk, smp_rst_n, scan_en, data_in, data_out);
  input smp_clk;
  input smp_rst_n;
  input scan_en;
  input data_in;
  output [13:0] data_out;
  wire [11:0] enable;
  wire [11:0] gclk;
  wire lane0_clk;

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
  gate u_gate_class (.clk(smp_clk), .enable(enable[1]), .test_enable(scan_en), .gclk(gclk[1]));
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

  bank \u_lane0.g_bank[1].u_bank  (.clk(lane0_clk), .test_enable(scan_en), .valid(data_in), .clear(smp_rst_n),
    .q(data_out[12]));
  bank_enabled \u_hist.u_level  (.clk(gclk[10]), .test_enable(scan_en), .valid(data_in), .clear(smp_rst_n), .q(data_out[13]));
endmodule
