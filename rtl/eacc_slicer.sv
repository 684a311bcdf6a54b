// Slicer of the sample path, from the port registers to the decision outputs.
// At E1 every sample's phase is registered with its slice value against the
// three thresholds of its group of eight slots. At E2 the phases give the
// UI-center flags, with sample 31 of the previous cycle as the predecessor of
// sample 0, beside each sample's sign error against the level that it was
// sliced to. The decisions leave through the output registers at E3.
module eacc_slicer (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [319:0]         smp_data,
  input  logic [15:0]          smp_phase,
  input  logic                 smp_acc,
  input  logic [15:0]          ui_step,
  input  logic                 flags_enable,
  input  logic [3:0][2:0][9:0] threshold_copy,
  input  logic [3:0][3:0][9:0] level_copy,
  output logic [63:0]          dec_data,
  output logic [31:0]          dec_valid,
  output logic [319:0]         fe_x,
  output logic [31:0]          fe_center,
  output logic [63:0]          fe_q,
  output logic                 fe_acc,
  output logic [31:0]          vote_center,
  output logic [63:0]          vote_slice,
  output logic [31:0]          vote_up,
  output logic [31:0]          vote_down
);

  // E0 port registers
  logic [31:0][9:0] sample_port;
  logic [15:0]      phase_port;
  logic             acc_port;

  always_ff @(posedge clk) begin
    sample_port <= smp_data;
    phase_port <= smp_phase;
    acc_port <= smp_acc;
  end

  // Step multiples and center window start
  // Phases add one registered multiple of the step, so the E1 adder is a
  // plain two-input sum. The odd multiples up to 31 are built in two register
  // stages of one adder each, from 1, 3, 5, 7 and 9 times the step, and even
  // multiples are shifted odd ones. A step change reaches all of them and the
  // window start together, a few cycles after the copy.
  logic [15:0]       step;
  logic [4:0][15:0]  base_multiple;
  logic [15:0][15:0] odd_sum;
  logic [15:0][15:0] odd_multiple;
  logic [15:0]       center_start;

  for (genvar m = 0; m < 16; m++) begin : g_odd
    localparam int ODD = 2 * m + 1;

    if (ODD <= 9) begin : g_base
      assign odd_sum[m] = base_multiple[m];
    end else if (ODD <= 17) begin : g_above_8
      assign odd_sum[m] = (base_multiple[0] << 3) + base_multiple[(ODD - 8) / 2];
    end else if (ODD <= 25) begin : g_above_16
      assign odd_sum[m] = (base_multiple[0] << 4) + base_multiple[(ODD - 16) / 2];
    end else begin : g_below_32
      assign odd_sum[m] = (base_multiple[0] << 5) - base_multiple[(32 - ODD) / 2];
    end
  end

  always_ff @(posedge clk) begin
    step <= ui_step;
    for (int m = 0; m < 5; m++) begin
      base_multiple[m] <= 16'(2 * m + 1) * step;
    end
    odd_multiple <= odd_sum;
    center_start <= 16'h8000 - {1'b0, odd_multiple[0][15:1]};
  end

  // Phase offset of each slot
  function automatic int trailing_zeros(input int value);
    trailing_zeros = 0;
    while (value % 2 == 0) begin
      value = value / 2;
      trailing_zeros = trailing_zeros + 1;
    end
  endfunction

  logic [31:0][15:0] step_offset;

  assign step_offset[0] = '0;

  for (genvar i = 1; i < 32; i++) begin : g_offset
    localparam int SHIFT = trailing_zeros(i);
    localparam int ODD = i >> SHIFT;

    assign step_offset[i] = odd_multiple[ODD / 2] << SHIFT;
  end

  // Slice values
  // A sample's slice value counts the thresholds that it reaches, so it stays
  // defined when loaded or tracked levels are out of order.
  logic [31:0][1:0] slice;

  for (genvar i = 0; i < 32; i++) begin : g_slice
    localparam int GROUP = i / 8;
    logic [2:0] reached;

    assign reached[0] = sample_port[i] >= threshold_copy[GROUP][0];
    assign reached[1] = sample_port[i] >= threshold_copy[GROUP][1];
    assign reached[2] = sample_port[i] >= threshold_copy[GROUP][2];
    assign slice[i] = {1'b0, reached[0]} + {1'b0, reached[1]} + {1'b0, reached[2]};
  end

  // E1 registers
  logic [31:0][9:0]  sample_e1;
  logic [31:0][15:0] phase_e1;
  logic [31:0][1:0]  slice_e1;
  logic              acc_e1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      phase_e1[i] <= phase_port + step_offset[i];
    end
    sample_e1 <= sample_port;
    slice_e1 <= slice;
    acc_e1 <= acc_port;
  end

  // Sign errors
  // The level copies run one cycle behind the threshold copies, so a sample
  // is compared here with the levels whose midpoints sliced it.
  logic [31:0] above_level;
  logic [31:0] below_level;

  for (genvar i = 0; i < 32; i++) begin : g_sign
    localparam int GROUP = i / 8;
    logic [9:0] level;

    assign level = level_copy[GROUP][slice_e1[i]];
    assign above_level[i] = sample_e1[i] > level;
    assign below_level[i] = sample_e1[i] < level;
  end

  // UI-center flags
  logic [15:0]       phase_last;
  logic [31:0][15:0] phase_before;
  logic [31:0]       past_start;
  logic [31:0]       before_past_start;
  logic [31:0]       new_ui;
  logic [31:0]       center;

  assign phase_before = {phase_e1[30:0], phase_last};

  for (genvar i = 0; i < 32; i++) begin : g_center
    assign past_start[i] = phase_e1[i] >= center_start;
    assign new_ui[i] = phase_e1[i] < phase_before[i];
  end

  assign before_past_start = {past_start[30:0], phase_last >= center_start};
  assign center = past_start & (new_ui | ~before_past_start);

  // E2 registers
  // The flags and slice values are registered three times, for the classifier,
  // the level loop and the decision outputs, so that each copy can be placed
  // beside its own loads.
  logic [31:0] center_flags;
  logic [31:0] dec_center;
  logic [63:0] dec_slice;

  assign center_flags = center & {32{flags_enable}};

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_center <= '0;
      vote_center <= '0;
      dec_center <= '0;
    end else begin
      fe_center <= center_flags;
      vote_center <= center_flags;
      dec_center <= center_flags;
    end
  end

  always_ff @(posedge clk) begin
    phase_last <= phase_e1[31];
    fe_x <= sample_e1;
    fe_q <= slice_e1;
    fe_acc <= acc_e1;
    vote_slice <= slice_e1;
    dec_slice <= slice_e1;
    vote_up <= above_level;
    vote_down <= below_level;
  end

  // E3 decision outputs
  logic [63:0] decided_mask;
  logic [63:0] valid_mask;

  for (genvar i = 0; i < 32; i++) begin : g_mask
    assign decided_mask[2*i+1:2*i] = {2{dec_center[i]}};
    assign valid_mask[2*i+1:2*i] = {2{dec_valid[i]}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= '0;
      dec_data <= '0;
    end else begin
      dec_valid <= dec_center;
      dec_data <= dec_slice & decided_mask;
    end
  end

  // Empty slots carry zero
  a_empty_slot_zero: assert property (@(posedge clk) disable iff (rst !== 1'b0) (dec_data & ~valid_mask) == '0);

endmodule
