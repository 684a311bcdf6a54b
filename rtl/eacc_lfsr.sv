// Window-choice LFSR, x^15 + x^14 + 1
module eacc_lfsr (
  input  logic        clk,
  input  logic        rst,
  input  logic        step,
  output logic [14:0] value
);

  always_ff @(posedge clk) begin
    if (rst)
      value <= 15'h0001;
    else if (step)
      value <= {value[13:0], value[14] ^ value[13]};
  end

endmodule
