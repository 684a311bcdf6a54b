// Window candidates of the design and of the mutated copy on one buffer
module windows_miter #(
  parameter logic [15:0] STEP_MIN = 16'h1000,
  parameter logic [15:0] STEP_MAX = 16'hAAAB
) (
  input logic [15:0]  phase,
  input logic [15:0]  phase_before,
  input logic [15:0]  step,
  input logic [15:0]  window_step,
  input logic         flags_on,
  input logic [31:0]  center_current,
  input logic [127:0] slice,
  input logic         acc_previous,
  input logic         acc_current
);

  // Center flags of the previous cycle by the center rule, with the slot phases of one step and the window
  // start of another, because a step change reaches the window start one cycle after the phases.
  logic [31:0][15:0] slot_phase;
  logic [15:0]       window_start;
  logic [31:0]       center_previous;

  assign window_start = 16'h8000 - {1'b0, window_step[15:1]};

  always_comb begin
    for (int i = 0; i < 32; i++)
      slot_phase[i] = phase + 16'(i) * step;
    for (int i = 0; i < 32; i++) begin
      logic [15:0] earlier;
      earlier = (i == 0) ? phase_before : slot_phase[i-1];
      center_previous[i] = flags_on && (slot_phase[i] >= window_start)
                           && ((slot_phase[i] < earlier) || (earlier < window_start));
    end
  end

  logic [45:1] lane_cand [2];
  logic [91:2] lane_second [2];
  logic [31:0] cross_cand [2];
  logic [63:0] cross_first [2];

  eacc_classifier_windows u_design (
    .center       ({center_current, center_previous}),
    .slice        (slice),
    .acc_previous (acc_previous),
    .acc_current  (acc_current),
    .lane_cand    (lane_cand[0]),
    .lane_second  (lane_second[0]),
    .cross_cand   (cross_cand[0]),
    .cross_first  (cross_first[0])
  );

  eacc_classifier_windows_mutant u_mutant (
    .center       ({center_current, center_previous}),
    .slice        (slice),
    .acc_previous (acc_previous),
    .acc_current  (acc_current),
    .lane_cand    (lane_cand[1]),
    .lane_second  (lane_second[1]),
    .cross_cand   (cross_cand[1]),
    .cross_first  (cross_first[1])
  );

  always_comb begin
    assume (step >= STEP_MIN && step <= STEP_MAX);
    assume (window_step >= STEP_MIN && window_step <= STEP_MAX);
    assert (lane_cand[0] == lane_cand[1]);
    assert (lane_second[0] == lane_second[1]);
    assert (cross_cand[0] == cross_cand[1]);
    assert (cross_first[0] == cross_first[1]);
  end

endmodule
