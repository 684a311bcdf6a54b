// Sample side of the register transfer. A rising synchronized request captures the
// whole set of copies and the command, which the register file holds still while
// its request is up, and the acknowledge follows two cycles later so that STATUS
// already shows the command's result. The copies are marked invalid by a reset of
// either domain and valid again by the next capture. Only a register reset clears
// our half of the handshake; a sample reset just holds it, because an acknowledge
// dropped early would let the register file load new copies while we still see
// the old request.
module eacc_control_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,

  input  logic        xfer_req,
  output logic        xfer_ack,
  input  logic        chan_en_in,
  input  logic        acc_force_in,
  input  logic [15:0] ui_step_in,
  input  logic [12:0] ui_length_in,
  input  logic [2:0]  loop_gain_in,
  input  logic [47:0] plane_map_in,
  input  logic [39:0] level_init_in,
  input  logic [31:0] clear_value_in,
  input  logic [4:0]  command_in,

  output logic        valid,
  output logic [4:0]  command,
  output logic        chan_en,
  output logic        acc_force,
  output logic [15:0] ui_step,
  output logic [12:0] ui_length,
  output logic [2:0]  loop_gain,
  output logic [47:0] plane_map,
  output logic [39:0] level_init,
  output logic [31:0] clear_value
);

  logic req_sync;
  logic taken;
  logic ack_stage;
  logic take;
  logic abort;

  eacc_sync u_sync_req (
    .clk(clk),
    .d  (xfer_req),
    .q  (req_sync)
  );

  assign abort = rst || cfg_rst;
  assign take = req_sync && !taken && !abort;

  // handshake
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      taken <= 1'b0;
      ack_stage <= 1'b0;
      xfer_ack <= 1'b0;
    end else if (!rst) begin
      taken <= req_sync;
      ack_stage <= taken;
      xfer_ack <= ack_stage && taken;
    end
  end

  always_ff @(posedge clk) begin
    if (abort) begin
      valid <= 1'b0;
      command <= 5'd0;
    end else begin
      if (take) begin
        valid <= 1'b1;
      end
      command <= take ? command_in : 5'd0;
    end
  end

  // The copies return to the register defaults with the sample reset, so that no
  // unit computes with an unknown setting before the refresh. They stay invalid
  // until then, and a register reset alone leaves them as they are.
  always_ff @(posedge clk) begin
    if (rst) begin
      chan_en <= 1'b1;
      acc_force <= 1'b0;
      ui_step <= 16'h8000;
      ui_length <= 13'h0200;
      loop_gain <= 3'd2;
      plane_map <= {18'h0DB59, 30'h2D6CD6D9};
      level_init <= {10'd896, 10'd640, 10'd384, 10'd128};
      clear_value <= 32'd0;
    end else if (take) begin
      chan_en <= chan_en_in;
      acc_force <= acc_force_in;
      ui_step <= ui_step_in;
      ui_length <= ui_length_in;
      loop_gain <= loop_gain_in;
      plane_map <= plane_map_in;
      level_init <= level_init_in;
      clear_value <= clear_value_in;
    end
  end

endmodule
