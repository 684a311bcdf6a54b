// Reset pin to active-high synchronous reset of one clock domain
module eacc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= !rst_n_pin;
    rst <= stage;
  end

endmodule
