// Behavioural clock gate for the project's own simulations
module ICGx5_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable;

  always_latch
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule
