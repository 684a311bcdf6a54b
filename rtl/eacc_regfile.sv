// Register file and register port on cfg_clk. Reads are answered from the local
// registers, and every write to a register that the sample domain uses sends the
// whole set of copies, with the command if any, over a four-phase req/ack handshake
// to the sample domain. That write is acknowledged only after the handshake has
// returned to zero and STATUS has caught up. After a reset of either domain the set
// is sent again before any access is acknowledged. Revision 2 adds CONTROL.ACC_FORCE,
// a copy like CHAN_EN.
module eacc_regfile #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        xfer_req,
  input  logic        xfer_ack,
  output logic        chan_en,
  output logic        acc_force,
  output logic [15:0] ui_step,
  output logic [12:0] ui_length,
  output logic [2:0]  loop_gain,
  output logic [47:0] plane_map,
  output logic [39:0] level_init,
  output logic [31:0] clear_value,
  output logic [4:0]  command,

  input  logic        smp_running,
  input  logic        smp_clearing,
  input  logic        smp_reading,
  input  logic        smp_ready
);

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_COMMAND     = 8'h02;
  localparam logic [7:0] ADDR_STATUS      = 8'h03;
  localparam logic [7:0] ADDR_UI_STEP     = 8'h04;
  localparam logic [7:0] ADDR_UI_LENGTH   = 8'h05;
  localparam logic [7:0] ADDR_LOOP_GAIN   = 8'h06;
  localparam logic [7:0] ADDR_PLANE_MAP0  = 8'h07;
  localparam logic [7:0] ADDR_PLANE_MAP1  = 8'h08;
  localparam logic [7:0] ADDR_LEVEL_INIT0 = 8'h09;
  localparam logic [7:0] ADDR_LEVEL_INIT1 = 8'h0A;
  localparam logic [7:0] ADDR_LEVEL_INIT2 = 8'h0B;
  localparam logic [7:0] ADDR_LEVEL_INIT3 = 8'h0C;
  localparam logic [7:0] ADDR_CLEAR_VALUE = 8'h0D;

  localparam logic [7:0] REVISION = 8'h02;

  // ID
  logic [7:0] revision;
  eacc_revision #(.VALUE(REVISION)) u_revision (.revision(revision));
  wire [31:0] id_value = {16'hEACC, revision, 8'(LANES)};

  typedef enum logic [2:0] {
    IDLE,
    SEND_WAIT,
    SEND,
    RELEASE,
    SETTLE,
    ACK
  } state_t;

  // port registers
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  // handshake and status synchronizers
  logic ack_sync;
  logic running_sync;
  logic clearing_sync;
  logic reading_sync;
  logic ready_sync;

  eacc_sync u_sync_ack (
    .clk(clk),
    .d  (xfer_ack),
    .q  (ack_sync)
  );

  eacc_sync u_sync_running (
    .clk(clk),
    .d  (smp_running),
    .q  (running_sync)
  );

  eacc_sync u_sync_clearing (
    .clk(clk),
    .d  (smp_clearing),
    .q  (clearing_sync)
  );

  eacc_sync u_sync_reading (
    .clk(clk),
    .d  (smp_reading),
    .q  (reading_sync)
  );

  eacc_sync u_sync_ready (
    .clk(clk),
    .d  (smp_ready),
    .q  (ready_sync)
  );

  // access decode
  logic [31:0] read_value;
  logic        sample_register;
  logic        command_valid;

  assign command_valid = (wdata_q[4:0] != 5'd0) && ((wdata_q[4:0] & (wdata_q[4:0] - 5'd1)) == 5'd0);

  always_comb begin
    case (addr_q)
      ADDR_CONTROL,
      ADDR_UI_STEP,
      ADDR_UI_LENGTH,
      ADDR_LOOP_GAIN,
      ADDR_PLANE_MAP0,
      ADDR_PLANE_MAP1,
      ADDR_LEVEL_INIT0,
      ADDR_LEVEL_INIT1,
      ADDR_LEVEL_INIT2,
      ADDR_LEVEL_INIT3,
      ADDR_CLEAR_VALUE: sample_register = 1'b1;
      ADDR_COMMAND:     sample_register = command_valid;
      default:          sample_register = 1'b0;
    endcase
  end

  always_comb begin
    read_value = 32'd0;
    case (addr_q)
      ADDR_ID:          read_value = id_value;
      ADDR_CONTROL: begin
        read_value[0] = chan_en;
        read_value[1] = acc_force;
      end
      ADDR_STATUS:      read_value[3:0] = {ready_sync, reading_sync, clearing_sync, running_sync};
      ADDR_UI_STEP:     read_value[15:0] = ui_step;
      ADDR_UI_LENGTH:   read_value[12:0] = ui_length;
      ADDR_LOOP_GAIN:   read_value[2:0] = loop_gain;
      ADDR_PLANE_MAP0:  read_value[29:0] = plane_map[29:0];
      ADDR_PLANE_MAP1:  read_value[17:0] = plane_map[47:30];
      ADDR_LEVEL_INIT0: read_value[9:0] = level_init[9:0];
      ADDR_LEVEL_INIT1: read_value[9:0] = level_init[19:10];
      ADDR_LEVEL_INIT2: read_value[9:0] = level_init[29:20];
      ADDR_LEVEL_INIT3: read_value[9:0] = level_init[39:30];
      ADDR_CLEAR_VALUE: read_value = clear_value;
      default:          read_value = 32'd0;
    endcase
  end

  // port and transfer sequence
  state_t state;
  logic   settle_done;
  logic   write_pending;
  logic   take_access;
  logic   take_write;

  assign take_access = (state == IDLE) && ready_sync && req_q;
  assign take_write = take_access && write_q;

  // A reset starts in SEND_WAIT, so the defaults are sent before any access.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEND_WAIT;
      settle_done <= 1'b0;
      write_pending <= 1'b0;
      xfer_req <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (!ready_sync) begin
            state <= SEND_WAIT;
          end else if (req_q) begin
            if (write_q && sample_register) begin
              write_pending <= 1'b1;
              state <= SEND_WAIT;
            end else begin
              cfg_ack <= 1'b1;
              cfg_rdata <= write_q ? 32'd0 : read_value;
              state <= ACK;
            end
          end
        end

        SEND_WAIT: begin
          if (!ack_sync) begin
            xfer_req <= 1'b1;
            state <= SEND;
          end
        end

        SEND: begin
          if (ack_sync) begin
            xfer_req <= 1'b0;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!ack_sync) begin
            settle_done <= 1'b0;
            state <= SETTLE;
          end
        end

        // two cycles for the status synchronizers, then resend if the copies were lost
        SETTLE: begin
          settle_done <= 1'b1;
          if (settle_done) begin
            if (!ready_sync) begin
              state <= SEND_WAIT;
            end else if (write_pending) begin
              write_pending <= 1'b0;
              cfg_ack <= 1'b1;
              state <= ACK;
            end else begin
              state <= IDLE;
            end
          end
        end

        // the raw request ends the acknowledge, so it falls in the next cycle
        ACK: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= 32'd0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command of the transfer, cleared once the sample domain has taken it
  always_ff @(posedge clk) begin
    if (rst) begin
      command <= 5'd0;
    end else if (take_write && (addr_q == ADDR_COMMAND) && command_valid) begin
      command <= wdata_q[4:0];
    end else if ((state == SEND) && ack_sync) begin
      command <= 5'd0;
    end
  end

  // registers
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
    end else if (take_write) begin
      case (addr_q)
        ADDR_CONTROL: begin
          chan_en <= wdata_q[0];
          acc_force <= wdata_q[1];
        end
        ADDR_UI_STEP:     ui_step <= wdata_q[15:0];
        ADDR_UI_LENGTH:   ui_length <= wdata_q[12:0];
        ADDR_LOOP_GAIN:   loop_gain <= wdata_q[2:0];
        ADDR_PLANE_MAP0:  plane_map[29:0] <= wdata_q[29:0];
        ADDR_PLANE_MAP1:  plane_map[47:30] <= wdata_q[17:0];
        ADDR_LEVEL_INIT0: level_init[9:0] <= wdata_q[9:0];
        ADDR_LEVEL_INIT1: level_init[19:10] <= wdata_q[9:0];
        ADDR_LEVEL_INIT2: level_init[29:20] <= wdata_q[9:0];
        ADDR_LEVEL_INIT3: level_init[39:30] <= wdata_q[9:0];
        ADDR_CLEAR_VALUE: clear_value <= wdata_q;
        default: begin
        end
      endcase
    end
  end

  // copies and command stay still while the request is up
  property p_payload_stable;
    @(posedge clk) disable iff (rst !== 1'b0) xfer_req && $past(xfer_req) |-> $stable({chan_en, acc_force, ui_step, ui_length, loop_gain, plane_map, level_init, clear_value, command});
  endproperty

  a_payload_stable: assert property (p_payload_stable);

endmodule
