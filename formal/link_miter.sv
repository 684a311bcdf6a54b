// Register link of the design and of the mutated copy, after a reset of both domains
module link_miter #(
  parameter bit EXCEPT_RELEASE = 1'b1
) (
  input logic        clk,
  input logic        rst,
  input logic        cfg_rst,
  input logic        xfer_req,
  input logic        chan_en_in,
  input logic [15:0] ui_step_in,
  input logic [12:0] ui_length_in,
  input logic [2:0]  loop_gain_in,
  input logic [47:0] plane_map_in,
  input logic [39:0] level_init_in,
  input logic [31:0] clear_value_in,
  input logic [4:0]  command_in
);

  logic        xfer_ack [2];
  logic        valid [2];
  logic [4:0]  command [2];
  logic        chan_en [2];
  logic [15:0] ui_step [2];
  logic [12:0] ui_length [2];
  logic [2:0]  loop_gain [2];
  logic [47:0] plane_map [2];
  logic [39:0] level_init [2];
  logic [31:0] clear_value [2];

  eacc_control_link u_design (
    .clk            (clk),
    .rst            (rst),
    .cfg_rst        (cfg_rst),
    .xfer_req       (xfer_req),
    .xfer_ack       (xfer_ack[0]),
    .chan_en_in     (chan_en_in),
    .ui_step_in     (ui_step_in),
    .ui_length_in   (ui_length_in),
    .loop_gain_in   (loop_gain_in),
    .plane_map_in   (plane_map_in),
    .level_init_in  (level_init_in),
    .clear_value_in (clear_value_in),
    .command_in     (command_in),
    .valid          (valid[0]),
    .command        (command[0]),
    .chan_en        (chan_en[0]),
    .ui_step        (ui_step[0]),
    .ui_length      (ui_length[0]),
    .loop_gain      (loop_gain[0]),
    .plane_map      (plane_map[0]),
    .level_init     (level_init[0]),
    .clear_value    (clear_value[0])
  );

  eacc_control_link_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .cfg_rst        (cfg_rst),
    .xfer_req       (xfer_req),
    .xfer_ack       (xfer_ack[1]),
    .chan_en_in     (chan_en_in),
    .ui_step_in     (ui_step_in),
    .ui_length_in   (ui_length_in),
    .loop_gain_in   (loop_gain_in),
    .plane_map_in   (plane_map_in),
    .level_init_in  (level_init_in),
    .clear_value_in (clear_value_in),
    .command_in     (command_in),
    .valid          (valid[1]),
    .command        (command[1]),
    .chan_en        (chan_en[1]),
    .ui_step        (ui_step[1]),
    .ui_length      (ui_length[1]),
    .loop_gain      (loop_gain[1]),
    .plane_map      (plane_map[1]),
    .level_init     (level_init[1]),
    .clear_value    (clear_value[1])
  );

  // Both resets act over the first three edges, by which the request synchronizer holds a known value
  logic [1:0] edges = '0;
  logic       reset_before = 1'b0;
  logic       released;

  always_ff @(posedge clk) begin
    if (edges != 2'd3)
      edges <= edges + 2'd1;
    reset_before <= rst;
  end

  assign released = reset_before && !rst;

  always_comb begin
    if (edges != 2'd3)
      assume (rst && cfg_rst);
  end

  // With EXCEPT_RELEASE set, xfer_ack is not compared in the cycle after a sample reset ends, nor through a
  // sample reset that starts right then.
  logic after_release = 1'b0;

  always_ff @(posedge clk)
    after_release <= released || (after_release && rst);

  always_comb begin
    if (edges == 2'd3) begin
      if (!(EXCEPT_RELEASE && after_release))
        assert (xfer_ack[0] == xfer_ack[1]);
      assert (valid[0] == valid[1]);
      assert (command[0] == command[1]);
      assert ({chan_en[0], ui_step[0], ui_length[0], loop_gain[0], plane_map[0], level_init[0], clear_value[0]}
              == {chan_en[1], ui_step[1], ui_length[1], loop_gain[1], plane_map[1], level_init[1], clear_value[1]});
    end
  end

endmodule
