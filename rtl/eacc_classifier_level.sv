// Level histogram choice. A slot pointer steps once in every qualified RUN cycle, and in that cycle
// we take the first decided slot at or after it, wrapping, and send its decision and amplitude bin.
module eacc_classifier_level (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic [31:0]  center,
  input  logic         acc,
  input  logic [319:0] sample,
  input  logic [63:0]  slice,
  output logic         lvl_valid,
  output logic [1:0]   lvl_dec,
  output logic [5:0]   lvl_amp
);

  logic [4:0]  pointer;
  logic        step;
  logic [31:0] start;
  logic [31:0] grant;
  logic        any;

  logic        valid_1;
  logic [31:0] select_1;
  logic [1:0]  decision;
  logic [5:0]  amplitude;

  assign step = run & acc;

  always_comb begin
    for (int i = 0; i < 32; i++)
      start[i] = 5'(i) >= pointer;
  end

  eacc_classifier_pick #(
    .WIDTH (32)
  ) u_pick (
    .request (center),
    .start   (start),
    .grant   (grant),
    .any     (any)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      valid_1 <= 1'b0;
    end else begin
      if (step)
        pointer <= pointer + 5'd1;
      valid_1 <= step & any;
    end
  end

  always_ff @(posedge clk) begin
    if (step & any)
      select_1 <= grant;
  end

  // Decision and amplitude bin of the chosen slot
  always_comb begin
    decision  = '0;
    amplitude = '0;
    for (int i = 0; i < 32; i++) begin
      decision  = decision | ({2{select_1[i]}} & slice[2*i +: 2]);
      amplitude = amplitude | ({6{select_1[i]}} & sample[10*i+4 +: 6]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      lvl_valid <= 1'b0;
    else
      lvl_valid <= valid_1;
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      lvl_dec <= decision;
      lvl_amp <= amplitude;
    end
  end

endmodule
