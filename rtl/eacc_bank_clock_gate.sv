// Clock gate of one bank stage, sized to drive the stage's 40 to 64 flops without a tree
module eacc_bank_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx8DC_ASAP7_75t_SL u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
