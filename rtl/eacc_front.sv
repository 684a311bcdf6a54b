// Front of the sample path: the slicer and the level tracker on the FRONT clock.
// The slicer decides the UI-center samples three cycles after the port and hands
// every sample with its flag and slice value to the classifier at E2. The level
// tracker closes the threshold loop in six cycles.
module eacc_front (
  input  logic         clk,
  input  logic         rst,
  input  logic [319:0] smp_data,
  input  logic [15:0]  smp_phase,
  input  logic         smp_acc,
  input  logic [15:0]  ui_step,
  input  logic [2:0]   loop_gain,
  input  logic [39:0]  level_init,
  input  logic         load_levels,
  input  logic         flags_enable,
  output logic [63:0]  dec_data,
  output logic [31:0]  dec_valid,
  output logic [319:0] fe_x,
  output logic [31:0]  fe_center,
  output logic [63:0]  fe_q,
  output logic         fe_acc
);

  logic [3:0][2:0][9:0] threshold_copy;
  logic [3:0][3:0][9:0] level_copy;
  logic [31:0]          vote_center;
  logic [63:0]          vote_slice;
  logic [31:0]          vote_up;
  logic [31:0]          vote_down;

  eacc_slicer u_slicer (
    .clk            (clk),
    .rst            (rst),
    .smp_data       (smp_data),
    .smp_phase      (smp_phase),
    .smp_acc        (smp_acc),
    .ui_step        (ui_step),
    .flags_enable   (flags_enable),
    .threshold_copy (threshold_copy),
    .level_copy     (level_copy),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .fe_x           (fe_x),
    .fe_center      (fe_center),
    .fe_q           (fe_q),
    .fe_acc         (fe_acc),
    .vote_center    (vote_center),
    .vote_slice     (vote_slice),
    .vote_up        (vote_up),
    .vote_down      (vote_down)
  );

  eacc_level_tracker u_level_tracker (
    .clk            (clk),
    .rst            (rst),
    .center         (vote_center),
    .slice          (vote_slice),
    .vote_up        (vote_up),
    .vote_down      (vote_down),
    .loop_gain      (loop_gain),
    .level_init     (level_init),
    .load_levels    (load_levels),
    .threshold_copy (threshold_copy),
    .level_copy     (level_copy)
  );

endmodule
