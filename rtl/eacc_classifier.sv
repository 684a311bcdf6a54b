// Accumulation classifier. Every cycle we keep the samples, center flags and slice values of the
// previous cycle beside the current one, list the windows between consecutive centers, and choose one
// window for the lanes and one for the crossing histogram with a 15-bit LFSR, plus one decided slot for
// the level histogram. The lanes get the chosen window aligned as 20 samples, its plane mask and the
// shared time-bin position, which is taken from the same LFSR so that periodic data and periodic
// qualifiers cannot tie a class to a time bin.
module eacc_classifier #(
  parameter  int LANES = 8,
  localparam int POS_W = (LANES == 8) ? 2 : 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [319:0]     fe_x,
  input  logic [31:0]      fe_center,
  input  logic [63:0]      fe_q,
  input  logic             fe_acc,
  input  logic             acc_force,
  input  logic             run,
  input  logic [15:0]      ui_step,
  input  logic [47:0]      plane_map,
  output logic             win_valid,
  output logic [199:0]     win_x,
  output logic [2:0]       win_planes,
  output logic [POS_W-1:0] win_pos,
  output logic             cross_valid,
  output logic [3:0]       cross_class,
  output logic [4:0]       cross_tbin,
  output logic             lvl_valid,
  output logic [1:0]       lvl_dec,
  output logic [5:0]       lvl_amp
);

  logic [319:0]     sample_1;
  logic [319:0]     sample_2;
  logic [319:0]     sample_3;
  logic [319:0]     sample_4;
  logic [31:0]      center_1;
  logic [31:0]      center_2;
  logic [31:0]      center_3;
  logic [31:0]      center_4;
  logic [31:0]      center_level;
  logic [63:0]      slice_1;
  logic [63:0]      slice_2;
  logic [63:0]      slice_3;
  logic [63:0]      slice_4;
  logic             acc_1;
  logic             acc_2;
  logic             run_1;
  logic             run_2;

  logic [45:1]      lane_cand;
  logic [91:2]      lane_second;
  logic [31:0]      cross_cand;
  logic [63:0]      cross_first;

  logic [45:1]      lane_cand_2;
  logic [91:2]      lane_second_2;
  logic [31:0]      cross_cand_2;
  logic [63:0]      cross_first_2;

  // LFSR bits 9:6 choose nothing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]      lfsr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [45:1]      lane_start;
  logic [45:1]      lane_grant;
  logic             lane_any;
  logic             lane_update;
  logic [5:0]       lane_coarse;
  logic [7:0]       lane_fine;
  logic [31:0]      cross_start;
  logic [31:0]      cross_grant;
  logic             cross_any;
  logic             cross_update;
  logic [127:0]     cross_table;

  logic             lane_valid_3;
  logic [5:0]       lane_coarse_3;
  logic [7:0]       lane_fine_3;
  logic [91:2]      lane_second_3;
  logic [97:2]      second_buffer;
  logic             cross_valid_3;
  logic [31:0]      cross_select_3;
  logic [63:0]      cross_first_3;
  logic [127:0]     cross_table_3;

  logic [669:0]     window_buffer;
  logic [127:0]     slice_buffer;
  logic [269:0]     window_block;
  logic [15:0]      first_block;
  logic [15:0]      second_block;
  logic [199:0]     window;
  logic [1:0]       decision_a;
  logic [1:0]       decision_b;
  logic [2:0]       planes;
  logic [POS_W-1:0] position_3;

  // Input registers and history
  // The level histogram takes its own copy of the center flags, to keep the
  // window scans' load off its slot choice.
  always_ff @(posedge clk) begin
    sample_1 <= fe_x;
    sample_2 <= sample_1;
    sample_3 <= sample_2;
    sample_4 <= sample_3;
    center_1 <= fe_center;
    center_2 <= center_1;
    center_3 <= center_2;
    center_4 <= center_3;
    center_level <= fe_center;
    slice_1  <= fe_q;
    slice_2  <= slice_1;
    slice_3  <= slice_2;
    slice_4  <= slice_3;
    acc_1    <= fe_acc | acc_force;
    acc_2    <= acc_1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_1 <= 1'b0;
      run_2 <= 1'b0;
    end else begin
      run_1 <= run;
      run_2 <= run_1;
    end
  end

  // Stage 1: window candidates of the buffer (previous cycle, then this one)
  eacc_classifier_windows u_windows (
    .center       ({center_1, center_2}),
    .slice        ({slice_1, slice_2}),
    .acc_previous (acc_2),
    .acc_current  (acc_1),
    .lane_cand    (lane_cand),
    .lane_second  (lane_second),
    .cross_cand   (cross_cand),
    .cross_first  (cross_first)
  );

  always_ff @(posedge clk) begin
    lane_cand_2   <= lane_cand;
    lane_second_2 <= lane_second;
    cross_cand_2  <= cross_cand;
    cross_first_2 <= cross_first;
  end

  // Stage 2: LFSR choice of the lane window and the crossing
  always_comb begin
    for (int a = 1; a <= 45; a++)
      lane_start[a] = 6'(a) >= lfsr[5:0];
    for (int i = 0; i < 32; i++)
      cross_start[i] = 5'(i) >= lfsr[14:10];
  end

  eacc_classifier_pick #(
    .WIDTH (45)
  ) u_lane_pick (
    .request (lane_cand_2),
    .start   (lane_start),
    .grant   (lane_grant),
    .any     (lane_any)
  );

  eacc_classifier_pick #(
    .WIDTH (32)
  ) u_cross_pick (
    .request (cross_cand_2),
    .start   (cross_start),
    .grant   (cross_grant),
    .any     (cross_any)
  );

  assign lane_update  = run_2 & lane_any;
  assign cross_update = run_2 & cross_any;

  eacc_lfsr u_lfsr (
    .clk   (clk),
    .rst   (rst),
    .step  (lane_update),
    .value (lfsr)
  );

  // The window start a - 1 = 8 * coarse + fine, for a two-level select
  always_comb begin
    lane_coarse = '0;
    lane_fine   = '0;
    for (int a = 1; a <= 45; a++) begin
      lane_coarse[(a-1)/8] = lane_coarse[(a-1)/8] | lane_grant[a];
      lane_fine[(a-1)%8]   = lane_fine[(a-1)%8] | lane_grant[a];
    end
  end

  // Slice values past the threshold k = (d(a) + d(b) - 1) / 2 of each crossing candidate, 1 meaning
  // above k on a rising window and at or below k on a falling one
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [1:0] decision_first;
      logic [1:0] decision_second;
      logic [1:0] threshold;
      decision_first  = cross_first_2[2*i +: 2];
      decision_second = slice_2[2*i +: 2];
      threshold       = 2'(({1'b0, decision_first} + {1'b0, decision_second} - 3'd1) >> 1);
      for (int value = 0; value < 4; value++)
        cross_table[4*i+value] = (decision_second > decision_first) ? (2'(value) > threshold) : (2'(value) <= threshold);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_3  <= 1'b0;
      cross_valid_3 <= 1'b0;
    end else begin
      lane_valid_3  <= lane_update;
      cross_valid_3 <= cross_update;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_update) begin
      lane_coarse_3 <= lane_coarse;
      lane_fine_3   <= lane_fine;
      lane_second_3 <= lane_second_2;
      position_3    <= lfsr[6 +: POS_W];
    end
    if (cross_update) begin
      cross_select_3 <= cross_grant;
      cross_first_3  <= cross_first_2;
      cross_table_3  <= cross_table;
    end
  end

  // Stage 3: aligned window w(j) = x(a-1+j), class and plane mask
  assign window_buffer = {30'd0, sample_3, sample_4};
  assign slice_buffer  = {slice_3, slice_4};
  assign second_buffer = {6'd0, lane_second_3};

  always_comb begin
    window_block = '0;
    first_block  = '0;
    second_block = '0;
    for (int coarse = 0; coarse < 6; coarse++) begin
      window_block = window_block | ({270{lane_coarse_3[coarse]}} & window_buffer[80*coarse +: 270]);
      first_block  = first_block | ({16{lane_coarse_3[coarse]}} & slice_buffer[16*coarse+2 +: 16]);
      second_block = second_block | ({16{lane_coarse_3[coarse]}} & second_buffer[16*coarse+2 +: 16]);
    end
  end

  always_comb begin
    window     = '0;
    decision_a = '0;
    decision_b = '0;
    for (int fine = 0; fine < 8; fine++) begin
      window     = window | ({200{lane_fine_3[fine]}} & window_block[10*fine +: 200]);
      decision_a = decision_a | ({2{lane_fine_3[fine]}} & first_block[2*fine +: 2]);
      decision_b = decision_b | ({2{lane_fine_3[fine]}} & second_block[2*fine +: 2]);
    end
  end

  assign planes = plane_map[3*{decision_a, decision_b} +: 3];

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= lane_valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid_3) begin
      win_x      <= window;
      win_planes <= planes;
      win_pos    <= position_3;
    end
  end

  // Crossing time bin, stages 3 to 5
  eacc_classifier_cross u_cross (
    .clk         (clk),
    .rst         (rst),
    .ui_step     (ui_step),
    .valid       (cross_valid_3),
    .select      (cross_select_3),
    .first       (cross_first_3),
    .table_past  (cross_table_3),
    .center      ({center_3, center_4}),
    .slice       ({slice_3, slice_4}),
    .cross_valid (cross_valid),
    .cross_class (cross_class),
    .cross_tbin  (cross_tbin)
  );

  // Level histogram slot, stages 1 and 2
  eacc_classifier_level u_level (
    .clk       (clk),
    .rst       (rst),
    .run       (run_1),
    .center    (center_level),
    .acc       (acc_1),
    .sample    (sample_2),
    .slice     (slice_2),
    .lvl_valid (lvl_valid),
    .lvl_dec   (lvl_dec),
    .lvl_amp   (lvl_amp)
  );

  assert property (@(posedge clk) disable iff (rst !== 1'b0) lane_update |=> $onehot(lane_coarse_3) && $onehot(lane_fine_3));

endmodule
