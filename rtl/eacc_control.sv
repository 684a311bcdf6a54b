// Sample-domain control on the ungated smp_clk. It holds the register copies taken
// from the register file, runs the IDLE, RUN, DRAIN, CLEAR and READ states on the
// commands, and drives the registered enables of the regional clock gates. A state
// that needs the accumulation regions is entered through two PREP cycles, so their
// gates open two cycles ahead of it, and they close when the state machine is back
// in IDLE. The FRONT gate follows the channel enable, and the UI-center flags are
// switched off before it closes and on only after it has run for three cycles.
module eacc_control #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             cfg_rst,
  input  logic             rd_rst,

  input  logic             xfer_req,
  output logic             xfer_ack,
  input  logic             chan_en_in,
  input  logic             acc_force_in,
  input  logic [15:0]      ui_step_in,
  input  logic [12:0]      ui_length_in,
  input  logic [2:0]       loop_gain_in,
  input  logic [47:0]      plane_map_in,
  input  logic [39:0]      level_init_in,
  input  logic [31:0]      clear_value_in,
  input  logic [4:0]       command_in,
  output logic             status_running,
  output logic             status_clearing,
  output logic             status_reading,
  output logic             status_ready,

  output logic             gate_front,
  output logic             gate_class,
  output logic [LANES-1:0] gate_lane,
  output logic             gate_hist,
  output logic             gate_read,

  output logic [15:0]      ui_step,
  output logic [12:0]      ui_length,
  output logic [2:0]       loop_gain,
  output logic [47:0]      plane_map,
  output logic [39:0]      level_init,
  output logic             load_levels,
  output logic             flags_enable,
  output logic             run,
  output logic             acc_force,

  output logic             clr_valid,
  output logic [6:0]       clr_word,
  output logic [31:0]      clr_value,

  output logic             read_enable,
  input  logic             frame_done
);

  localparam logic [7:0] PREP_LAST  = 8'd1;
  localparam logic [7:0] DRAIN_LAST = 8'd31;

  // The banks write a clear word a few cycles after taking it, so CLEAR keeps the
  // gates open for eight cycles after the last word.
  localparam logic [7:0] CLEAR_LAST = 8'd135;

  typedef enum logic [2:0] {
    IDLE,
    PREP,
    RUN,
    DRAIN,
    CLEAR,
    READ
  } state_t;

  // register copies
  logic       copies_valid;
  logic [4:0] command;
  logic       chan_en;

  eacc_control_link u_link (
    .clk           (clk),
    .rst           (rst),
    .cfg_rst       (cfg_rst),
    .xfer_req      (xfer_req),
    .xfer_ack      (xfer_ack),
    .chan_en_in    (chan_en_in),
    .acc_force_in  (acc_force_in),
    .ui_step_in    (ui_step_in),
    .ui_length_in  (ui_length_in),
    .loop_gain_in  (loop_gain_in),
    .plane_map_in  (plane_map_in),
    .level_init_in (level_init_in),
    .clear_value_in(clear_value_in),
    .command_in    (command_in),
    .valid         (copies_valid),
    .command       (command),
    .chan_en       (chan_en),
    .acc_force     (acc_force),
    .ui_step       (ui_step),
    .ui_length     (ui_length),
    .loop_gain     (loop_gain),
    .plane_map     (plane_map),
    .level_init    (level_init),
    .clear_value   (clr_value)
  );

  // commands
  logic command_run;
  logic command_stop;
  logic command_clear;
  logic command_readout;
  logic command_load;

  assign command_run = command[0];
  assign command_stop = command[1];
  assign command_clear = command[2];
  assign command_readout = command[3];
  assign command_load = command[4];

  // state machine
  state_t     state;
  state_t     state_next;
  state_t     target;
  state_t     target_next;
  logic [7:0] count;
  logic [7:0] count_next;

  always_comb begin
    state_next = state;
    target_next = target;
    case (state)
      IDLE: begin
        if (command_run) begin
          state_next = PREP;
          target_next = RUN;
        end else if (command_clear) begin
          state_next = PREP;
          target_next = CLEAR;
        end else if (command_readout && !rd_rst) begin
          state_next = PREP;
          target_next = READ;
        end
      end

      PREP: begin
        if ((target == READ) && rd_rst) begin
          state_next = IDLE;
        end else if (count == PREP_LAST) begin
          state_next = target;
        end
      end

      RUN: begin
        if (command_stop) begin
          state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (count == DRAIN_LAST) begin
          state_next = IDLE;
        end
      end

      CLEAR: begin
        if (count == CLEAR_LAST) begin
          state_next = IDLE;
        end
      end

      READ: begin
        if (rd_rst || frame_done) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_comb begin
    if (state_next != state) begin
      count_next = 8'd0;
    end else begin
      count_next = count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      target <= IDLE;
    end else begin
      state <= state_next;
      target <= target_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 8'd0;
    end else if ((state_next == PREP) || (state_next == DRAIN) || (state_next == CLEAR)) begin
      count <= count_next;
    end
  end

  // state outputs
  logic busy_next;
  logic read_next;

  assign busy_next = state_next != IDLE;
  assign read_next = (state_next == READ) || ((state_next == PREP) && (target_next == READ));

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      read_enable <= 1'b0;
      clr_valid <= 1'b0;
      clr_word <= 7'd0;
      status_running <= 1'b0;
      status_clearing <= 1'b0;
      status_reading <= 1'b0;
      status_ready <= 1'b0;
    end else begin
      run <= state_next == RUN;
      read_enable <= state_next == READ;
      clr_valid <= (state_next == CLEAR) && !count_next[7];
      clr_word <= (state_next == CLEAR) ? count_next[6:0] : 7'd0;
      status_running <= (state_next == RUN) || (state_next == DRAIN) || ((state_next == PREP) && (target_next == RUN));
      status_clearing <= (state_next == CLEAR) || ((state_next == PREP) && (target_next == CLEAR));
      status_reading <= read_next;
      status_ready <= copies_valid;
    end
  end

  // FRONT close and open sequence
  logic       front_next;
  logic [2:0] settle_count;
  logic [2:0] close_count;

  // Flags wait until FRONT has run seven cycles on valid copies, because the
  // slicer's own step multiples take five of them to settle after a refresh or
  // after the gate reopens.
  // FRONT stays open seven cycles after the flags drop, so that the zero
  // dec_valid reaches the ports and the last votes reach the level copies
  assign front_next = chan_en || flags_enable || (close_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_enable <= 1'b0;
      settle_count <= 3'd0;
      close_count <= 3'd0;
    end else begin
      flags_enable <= chan_en && copies_valid && (settle_count == 3'd7);
      if (!(gate_front && chan_en && copies_valid)) begin
        settle_count <= 3'd0;
      end else if (settle_count != 3'd7) begin
        settle_count <= settle_count + 3'd1;
      end
      if (flags_enable) begin
        close_count <= 3'd7;
      end else if (close_count != 3'd0) begin
        close_count <= close_count - 3'd1;
      end
    end
  end

  // LOAD_LEVELS waits for a running FRONT clock
  logic load_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
      load_levels <= 1'b0;
    end else begin
      load_pending <= (load_pending || command_load) && !front_next;
      load_levels <= (load_pending || command_load) && front_next;
    end
  end

  // gate enables, function or reset
  always_ff @(posedge clk) begin
    gate_front <= rst || front_next;
    gate_class <= rst || busy_next;
    gate_hist <= rst || busy_next;
    gate_read <= rst || rd_rst || read_next;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    always_ff @(posedge clk) begin
      gate_lane[lane] <= rst || busy_next;
    end
  end

  // clear words reach the banks only while their gates are open
  a_clear_gated: assert property (@(posedge clk) disable iff (rst !== 1'b0) clr_valid |-> gate_hist && (&gate_lane));

  a_run_gated: assert property (@(posedge clk) disable iff (rst !== 1'b0) run |-> gate_class && (&gate_lane) && gate_hist);

  a_load_gated: assert property (@(posedge clk) disable iff (rst !== 1'b0) load_levels |-> gate_front);

endmodule
