// One eye lane. The interpolator turns the classifier's window into an amplitude bin at the lane's
// time bin, and the point is counted in the bank of every plane that the window's class maps to. At
// four lanes each plane has two banks, and bit 2 of the position picks one.
module eacc_lane #(
  parameter  int LANES          = 8,
  parameter  int LANE           = 0,
  localparam int POS_W          = (LANES == 8) ? 2 : 3,
  localparam int BANKS_PER_LANE = (LANES == 8) ? 3 : 6
) (
  input  logic                        clk,
  input  logic                        test_enable,
  input  logic                        rst,
  input  logic                        win_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [199:0]                win_x,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]                  win_planes,
  input  logic [POS_W-1:0]            win_pos,
  input  logic [12:0]                 ui_length,
  input  logic                        clr_valid,
  input  logic [6:0]                  clr_word,
  input  logic [31:0]                 clr_value,
  input  logic [BANKS_PER_LANE-1:0]   rq_valid,
  input  logic [6:0]                  rq_word,
  output logic [BANKS_PER_LANE*64-1:0] rq_data
);

  logic                      point_valid;
  logic [2:0]                point_planes;
  logic [POS_W-1:0]          point_pos;
  logic [5:0]                point_amp;
  logic [BANKS_PER_LANE-1:0] update;
  logic [6:0]                word;

  // Sample 19 of the window is never a tap
  eacc_interp #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_interp (
    .clk          (clk),
    .rst          (rst),
    .win_valid    (win_valid),
    .win_x        (win_x[189:0]),
    .win_planes   (win_planes),
    .win_pos      (win_pos),
    .ui_length    (ui_length),
    .point_valid  (point_valid),
    .point_planes (point_planes),
    .point_pos    (point_pos),
    .point_amp    (point_amp)
  );

  // Clear words, registered beside the banks because control is far away
  logic        clear_valid;
  logic [6:0]  clear_word;
  logic [31:0] clear_value;

  always_ff @(posedge clk) begin
    if (rst)
      clear_valid <= 1'b0;
    else
      clear_valid <= clr_valid;
  end

  always_ff @(posedge clk) begin
    clear_word  <= clr_word;
    clear_value <= clr_value;
  end

  // Bank b is plane b, or plane b/2 with pos[2] = b%2 at four lanes
  always_comb begin
    for (int b = 0; b < BANKS_PER_LANE; b++) begin
      if (LANES == 8)
        update[b] = point_valid & point_planes[b];
      else
        update[b] = point_valid & point_planes[b/2] & (point_pos[POS_W-1] == 1'(b % 2));
    end
  end

  assign word = {point_pos[1:0], point_amp[5:1]};

  // With the plane table's reset value plane 0 takes a point in nearly every cycle, so at eight lanes its
  // bank loads the stage registers in nearly every cycle and has no stage gates. At four lanes each of its
  // two banks takes about half the points and keeps its gates.
  for (genvar b = 0; b < BANKS_PER_LANE; b++) begin : g_bank
    eacc_bank #(
      .STAGE_GATES ((LANES == 8 && b == 0) ? 0 : 1)
    ) u_bank (
      .clk        (clk),
      .test_enable(test_enable),
      .rst        (rst),
      .upd_valid (update[b]),
      .upd_word  (word),
      .upd_half  (point_amp[0]),
      .clr_valid (clear_valid),
      .clr_word  (clear_word),
      .clr_value (clear_value),
      .rq_valid  (rq_valid[b]),
      .rq_word   (rq_word),
      .rq_data   (rq_data[64*b +: 64])
    );
  end

endmodule
