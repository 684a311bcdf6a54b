// Interpolator of the design and of the mutated copy, under resets of RESET_EDGES edges or more
module interp_miter #(
  parameter int RESET_EDGES = 2,
  parameter int LANE        = 5
) (
  input logic         clk,
  input logic         rst,
  input logic         win_valid,
  input logic [189:0] win_x,
  input logic [2:0]   win_planes,
  input logic [1:0]   win_pos,
  input logic [12:0]  ui_length
);

  logic       point_valid [2];
  logic [2:0] point_planes [2];
  logic [1:0] point_pos [2];
  logic [5:0] point_amp [2];

  eacc_interp #(.LANES(8), .LANE(LANE)) u_design (
    .clk          (clk),
    .rst          (rst),
    .win_valid    (win_valid),
    .win_x        (win_x),
    .win_planes   (win_planes),
    .win_pos      (win_pos),
    .ui_length    (ui_length),
    .point_valid  (point_valid[0]),
    .point_planes (point_planes[0]),
    .point_pos    (point_pos[0]),
    .point_amp    (point_amp[0])
  );

  eacc_interp_mutant #(.LANES(8), .LANE(LANE)) u_mutant (
    .clk          (clk),
    .rst          (rst),
    .win_valid    (win_valid),
    .win_x        (win_x),
    .win_planes   (win_planes),
    .win_pos      (win_pos),
    .ui_length    (ui_length),
    .point_valid  (point_valid[1]),
    .point_planes (point_planes[1]),
    .point_pos    (point_pos[1]),
    .point_amp    (point_amp[1])
  );

  // Reset length, counted in edges up to RESET_EDGES
  logic       started = 1'b0;
  logic [5:0] reset_edges = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
      if (reset_edges != 6'(RESET_EDGES))
        reset_edges <= reset_edges + 6'd1;
    end else begin
      reset_edges <= '0;
    end
  end

  // The power-up reset comes first, and no reset ends before RESET_EDGES edges
  always_comb begin
    if (!started)
      assume (rst);
    if (reset_edges != '0 && reset_edges != 6'(RESET_EDGES))
      assume (rst);
  end

  // The banks take a point only with its valid, so the point's fields count only then
  always_comb begin
    if (started) begin
      assert (point_valid[0] == point_valid[1]);
      if (point_valid[0]) begin
        assert (point_planes[0] == point_planes[1]);
        assert (point_pos[0] == point_pos[1]);
        assert (point_amp[0] == point_amp[1]);
      end
    end
  end

endmodule
