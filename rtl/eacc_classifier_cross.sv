// Crossing time of the chosen window. From the window's second center b we mark the samples after the
// first center a up to b, look their slice values up in the window's table of samples past the threshold
// between the two decisions, and take the first such sample. Its distance from a, scaled by UI_STEP,
// gives the time bin, over four stages: range and table, first sample, partial products, sum and limit.
module eacc_classifier_cross (
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  ui_step,
  input  logic         valid,
  input  logic [31:0]  select,
  input  logic [63:0]  first,
  input  logic [127:0] table_past,
  input  logic [63:0]  center,
  input  logic [127:0] slice,
  output logic         cross_valid,
  output logic [3:0]   cross_class,
  output logic [4:0]   cross_tbin
);

  logic [1:0]  decision_a;
  logic [1:0]  decision_b;
  logic [3:0]  past;
  logic [63:0] range_generate [7];
  logic [63:0] range_propagate [7];
  logic [63:0] in_range;
  logic [63:0] start_center;
  logic [5:0]  start_index;
  logic [63:0] hit;

  logic        valid_3;
  logic [63:0] hit_3;
  logic [5:0]  start_3;
  logic [3:0]  class_3;

  logic [63:0] hit_below [7];
  logic [63:0] first_hit;
  logic [5:0]  hit_index;

  logic        valid_4;
  logic [5:0]  hit_4;
  logic [5:0]  start_4;
  logic [3:0]  class_4;
  logic [15:0] step_copy;
  logic [15:0] step;
  logic [17:0] step_three;
  logic [18:0] step_five;
  logic [18:0] step_seven;
  logic [7:0][18:0] step_table;
  logic [5:0]  distance;

  logic        valid_5;
  logic [18:0] product_low_5;
  logic [18:0] product_high_5;
  logic [3:0]  class_5;

  logic [10:0] scaled;
  logic [4:0]  tbin;

  function automatic logic [5:0] index_of(input logic [63:0] onehot);
    index_of = '0;
    for (int i = 0; i < 64; i++)
      index_of = index_of | ({6{onehot[i]}} & 6'(i));
  endfunction

  // Decisions of the window and its table of slice values past the threshold
  always_comb begin
    decision_a = '0;
    decision_b = '0;
    past       = '0;
    for (int i = 0; i < 32; i++) begin
      decision_a = decision_a | ({2{select[i]}} & first[2*i +: 2]);
      decision_b = decision_b | ({2{select[i]}} & slice[64+2*i +: 2]);
      past       = past | ({4{select[i]}} & table_past[4*i +: 4]);
    end
  end

  // Samples after a up to b: a run of non-centers below b, as a carry scan from above
  always_comb begin
    range_generate[0]  = {select, 32'd0};
    range_propagate[0] = ~center;
    for (int level = 0; level < 6; level++) begin
      range_generate[level+1]  = range_generate[level] | (range_propagate[level] & (range_generate[level] >> (1 << level)));
      range_propagate[level+1] = range_propagate[level] & (range_propagate[level] >> (1 << level));
    end
  end

  assign in_range     = range_generate[6];
  assign start_center = center & (in_range >> 1);
  assign start_index  = index_of(start_center);

  // Samples past the threshold in the window's direction
  always_comb begin
    for (int i = 0; i < 64; i++)
      hit[i] = in_range[i] & past[slice[2*i +: 2]];
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid;
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      hit_3   <= hit;
      start_3 <= start_index;
      class_3 <= {decision_a, decision_b};
    end
  end

  // First sample past the threshold
  always_comb begin
    hit_below[0] = hit_3 << 1;
    for (int level = 0; level < 6; level++)
      hit_below[level+1] = hit_below[level] | (hit_below[level] << (1 << level));
  end

  assign first_hit = hit_3 & ~hit_below[6];
  assign hit_index = index_of(first_hit);

  always_ff @(posedge clk) begin
    if (rst)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      hit_4   <= hit_index;
      start_4 <= start_3;
      class_4 <= class_3;
    end
  end

  // Multiples of UI_STEP
  // Each three-bit part of the distance selects a registered multiple, so that
  // no multiplier follows the subtraction. The step is copied first and the
  // multiples are all taken from that copy, so they change together.
  always_ff @(posedge clk) begin
    step_copy <= ui_step;
    step <= step_copy;
    step_three <= 18'(step_copy) * 18'd3;
    step_five <= 19'(step_copy) * 19'd5;
    step_seven <= 19'(step_copy) * 19'd7;
  end

  assign step_table[0] = '0;
  assign step_table[1] = 19'(step);
  assign step_table[2] = 19'(step) << 1;
  assign step_table[3] = 19'(step_three);
  assign step_table[4] = 19'(step) << 2;
  assign step_table[5] = step_five;
  assign step_table[6] = 19'(step_three) << 1;
  assign step_table[7] = step_seven;

  // Distance from a times UI_STEP, in two partial products
  assign distance = hit_4 - start_4;

  always_ff @(posedge clk) begin
    if (rst)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4;
  end

  always_ff @(posedge clk) begin
    if (valid_4) begin
      product_low_5  <= step_table[distance[2:0]];
      product_high_5 <= step_table[distance[5:3]];
      class_5        <= class_4;
    end
  end

  // Time bin
  assign scaled = 11'((22'(product_low_5) + {product_high_5, 3'd0}) >> 11);
  assign tbin   = (|scaled[10:5]) ? 5'd31 : scaled[4:0];

  always_ff @(posedge clk) begin
    if (rst)
      cross_valid <= 1'b0;
    else
      cross_valid <= valid_5;
  end

  always_ff @(posedge clk) begin
    if (valid_5) begin
      cross_class <= class_5;
      cross_tbin  <= tbin;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) valid |-> $onehot(select));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) valid_3 |-> hit_3 != '0);

endmodule
