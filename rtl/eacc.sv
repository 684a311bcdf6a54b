// Mauchline-EACC, the PAM4 eye accumulator of one channel. The sample clock is cut
// into twelve regional gated clocks (FRONT, CLASS, one per lane, HIST, READ) whose
// enables come from the control on the ungated smp_clk. Every reset pin passes a
// synchronizer in its own domain, and in the domains whose half of a crossing it
// must clear.
module eacc #(
  parameter int LANES = 8
) (
  input  logic         smp_clk,
  input  logic         smp_rst_n,
  input  logic [319:0] smp_data,
  input  logic [15:0]  smp_phase,
  input  logic         smp_acc,
  output logic [63:0]  dec_data,
  output logic [31:0]  dec_valid,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic [63:0]  rd_data,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic         rd_last,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int POS_W = (LANES == 8) ? 2 : 3;
  localparam int BANKS_PER_LANE = (LANES == 8) ? 3 : 6;

  // chains are stitched in layout
  assign scan_out = 8'd0;

  // resets
  logic smp_rst;
  logic rd_rst;
  logic cfg_rst;
  logic cfg_rst_smp;
  logic rd_rst_smp;
  logic smp_rst_rd;
  logic read_rst;
  logic fifo_rd_rst;

  eacc_reset_sync u_smp_reset (
    .clk      (smp_clk),
    .rst_n_pin(smp_rst_n),
    .rst      (smp_rst)
  );

  eacc_reset_sync u_rd_reset (
    .clk      (rd_clk),
    .rst_n_pin(rd_rst_n),
    .rst      (rd_rst)
  );

  eacc_reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n_pin(cfg_rst_n),
    .rst      (cfg_rst)
  );

  eacc_reset_sync u_cfg_reset_smp (
    .clk      (smp_clk),
    .rst_n_pin(cfg_rst_n),
    .rst      (cfg_rst_smp)
  );

  eacc_reset_sync u_rd_reset_smp (
    .clk      (smp_clk),
    .rst_n_pin(rd_rst_n),
    .rst      (rd_rst_smp)
  );

  eacc_reset_sync u_smp_reset_rd (
    .clk      (rd_clk),
    .rst_n_pin(smp_rst_n),
    .rst      (smp_rst_rd)
  );

  // either reset empties the FIFO on both sides
  assign read_rst = smp_rst || rd_rst_smp;
  assign fifo_rd_rst = rd_rst || smp_rst_rd;

  // register file
  logic        xfer_req;
  logic        xfer_ack;
  logic        reg_chan_en;
  logic        reg_acc_force;
  logic [15:0] reg_ui_step;
  logic [12:0] reg_ui_length;
  logic [2:0]  reg_loop_gain;
  logic [47:0] reg_plane_map;
  logic [39:0] reg_level_init;
  logic [31:0] reg_clear_value;
  logic [4:0]  reg_command;
  logic        status_running;
  logic        status_clearing;
  logic        status_reading;
  logic        status_ready;

  eacc_regfile #(
    .LANES(LANES)
  ) u_regfile (
    .clk         (cfg_clk),
    .rst         (cfg_rst),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .xfer_req    (xfer_req),
    .xfer_ack    (xfer_ack),
    .chan_en     (reg_chan_en),
    .acc_force   (reg_acc_force),
    .ui_step     (reg_ui_step),
    .ui_length   (reg_ui_length),
    .loop_gain   (reg_loop_gain),
    .plane_map   (reg_plane_map),
    .level_init  (reg_level_init),
    .clear_value (reg_clear_value),
    .command     (reg_command),
    .smp_running (status_running),
    .smp_clearing(status_clearing),
    .smp_reading (status_reading),
    .smp_ready   (status_ready)
  );

  // control
  logic             gate_front;
  logic             gate_class;
  logic [LANES-1:0] gate_lane;
  logic             gate_hist;
  logic             gate_read;
  logic [15:0]      ui_step;
  logic [12:0]      ui_length;
  logic [2:0]       loop_gain;
  logic [47:0]      plane_map;
  logic [39:0]      level_init;
  logic             load_levels;
  logic             flags_enable;
  logic             run;
  logic             acc_force;
  logic             clr_valid;
  logic [6:0]       clr_word;
  logic [31:0]      clr_value;
  logic             read_enable;
  logic             frame_done;

  eacc_control #(
    .LANES(LANES)
  ) u_control (
    .clk            (smp_clk),
    .rst            (smp_rst),
    .cfg_rst        (cfg_rst_smp),
    .rd_rst         (rd_rst_smp),
    .xfer_req       (xfer_req),
    .xfer_ack       (xfer_ack),
    .chan_en_in     (reg_chan_en),
    .acc_force_in   (reg_acc_force),
    .ui_step_in     (reg_ui_step),
    .ui_length_in   (reg_ui_length),
    .loop_gain_in   (reg_loop_gain),
    .plane_map_in   (reg_plane_map),
    .level_init_in  (reg_level_init),
    .clear_value_in (reg_clear_value),
    .command_in     (reg_command),
    .status_running (status_running),
    .status_clearing(status_clearing),
    .status_reading (status_reading),
    .status_ready   (status_ready),
    .gate_front     (gate_front),
    .gate_class     (gate_class),
    .gate_lane      (gate_lane),
    .gate_hist      (gate_hist),
    .gate_read      (gate_read),
    .ui_step        (ui_step),
    .ui_length      (ui_length),
    .loop_gain      (loop_gain),
    .plane_map      (plane_map),
    .level_init     (level_init),
    .load_levels    (load_levels),
    .flags_enable   (flags_enable),
    .run            (run),
    .acc_force      (acc_force),
    .clr_valid      (clr_valid),
    .clr_word       (clr_word),
    .clr_value      (clr_value),
    .read_enable    (read_enable),
    .frame_done     (frame_done)
  );

  // regional gates
  logic             clk_front;
  logic             clk_class;
  logic [LANES-1:0] clk_lane;
  logic             clk_hist;
  logic             clk_read;

  eacc_clock_gate u_gate_front (
    .clk        (smp_clk),
    .enable     (gate_front),
    .test_enable(scan_en),
    .gclk       (clk_front)
  );

  eacc_clock_gate u_gate_class (
    .clk        (smp_clk),
    .enable     (gate_class),
    .test_enable(scan_en),
    .gclk       (clk_class)
  );

  eacc_clock_gate u_gate_hist (
    .clk        (smp_clk),
    .enable     (gate_hist),
    .test_enable(scan_en),
    .gclk       (clk_hist)
  );

  eacc_clock_gate u_gate_read (
    .clk        (smp_clk),
    .enable     (gate_read),
    .test_enable(scan_en),
    .gclk       (clk_read)
  );

  // front
  logic [319:0] fe_x;
  logic [31:0]  fe_center;
  logic [63:0]  fe_q;
  logic         fe_acc;

  eacc_front u_front (
    .clk         (clk_front),
    .rst         (smp_rst),
    .smp_data    (smp_data),
    .smp_phase   (smp_phase),
    .smp_acc     (smp_acc),
    .ui_step     (ui_step),
    .loop_gain   (loop_gain),
    .level_init  (level_init),
    .load_levels (load_levels),
    .flags_enable(flags_enable),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .fe_x        (fe_x),
    .fe_center   (fe_center),
    .fe_q        (fe_q),
    .fe_acc      (fe_acc)
  );

  // classifier
  logic             win_valid;
  logic [199:0]     win_x;
  logic [2:0]       win_planes;
  logic [POS_W-1:0] win_pos;
  logic             cross_valid;
  logic [3:0]       cross_class;
  logic [4:0]       cross_tbin;
  logic             lvl_valid;
  logic [1:0]       lvl_dec;
  logic [5:0]       lvl_amp;

  eacc_classifier #(
    .LANES(LANES)
  ) u_classifier (
    .clk        (clk_class),
    .rst        (smp_rst),
    .fe_x       (fe_x),
    .fe_center  (fe_center),
    .fe_q       (fe_q),
    .fe_acc     (fe_acc),
    .acc_force  (acc_force),
    .run        (run),
    .ui_step    (ui_step),
    .plane_map  (plane_map),
    .win_valid  (win_valid),
    .win_x      (win_x),
    .win_planes (win_planes),
    .win_pos    (win_pos),
    .cross_valid(cross_valid),
    .cross_class(cross_class),
    .cross_tbin (cross_tbin),
    .lvl_valid  (lvl_valid),
    .lvl_dec    (lvl_dec),
    .lvl_amp    (lvl_amp)
  );

  // lanes, SRAM 3k+b at eight lanes and 6k+b at four
  logic [26:0]      rq_valid;
  logic [6:0]       rq_word;
  logic [27*64-1:0] rq_data;

  eacc_clock_gate u_gate_lane0 (
    .clk        (smp_clk),
    .enable     (gate_lane[0]),
    .test_enable(scan_en),
    .gclk       (clk_lane[0])
  );

  eacc_lane #(
    .LANES(LANES),
    .LANE (0)
  ) u_lane0 (
    .clk        (clk_lane[0]),
    .test_enable(scan_en),
    .rst        (smp_rst),
    .win_valid  (win_valid),
    .win_x      (win_x),
    .win_planes (win_planes),
    .win_pos    (win_pos),
    .ui_length  (ui_length),
    .clr_valid  (clr_valid),
    .clr_word   (clr_word),
    .clr_value  (clr_value),
    .rq_valid   (rq_valid[BANKS_PER_LANE*0 +: BANKS_PER_LANE]),
    .rq_word    (rq_word),
    .rq_data    (rq_data[64*BANKS_PER_LANE*0 +: 64*BANKS_PER_LANE])
  );

  eacc_clock_gate u_gate_lane1 (
    .clk        (smp_clk),
    .enable     (gate_lane[1]),
    .test_enable(scan_en),
    .gclk       (clk_lane[1])
  );

  eacc_lane #(
    .LANES(LANES),
    .LANE (1)
  ) u_lane1 (
    .clk        (clk_lane[1]),
    .test_enable(scan_en),
    .rst        (smp_rst),
    .win_valid  (win_valid),
    .win_x      (win_x),
    .win_planes (win_planes),
    .win_pos    (win_pos),
    .ui_length  (ui_length),
    .clr_valid  (clr_valid),
    .clr_word   (clr_word),
    .clr_value  (clr_value),
    .rq_valid   (rq_valid[BANKS_PER_LANE*1 +: BANKS_PER_LANE]),
    .rq_word    (rq_word),
    .rq_data    (rq_data[64*BANKS_PER_LANE*1 +: 64*BANKS_PER_LANE])
  );

  eacc_clock_gate u_gate_lane2 (
    .clk        (smp_clk),
    .enable     (gate_lane[2]),
    .test_enable(scan_en),
    .gclk       (clk_lane[2])
  );

  eacc_lane #(
    .LANES(LANES),
    .LANE (2)
  ) u_lane2 (
    .clk        (clk_lane[2]),
    .test_enable(scan_en),
    .rst        (smp_rst),
    .win_valid  (win_valid),
    .win_x      (win_x),
    .win_planes (win_planes),
    .win_pos    (win_pos),
    .ui_length  (ui_length),
    .clr_valid  (clr_valid),
    .clr_word   (clr_word),
    .clr_value  (clr_value),
    .rq_valid   (rq_valid[BANKS_PER_LANE*2 +: BANKS_PER_LANE]),
    .rq_word    (rq_word),
    .rq_data    (rq_data[64*BANKS_PER_LANE*2 +: 64*BANKS_PER_LANE])
  );

  eacc_clock_gate u_gate_lane3 (
    .clk        (smp_clk),
    .enable     (gate_lane[3]),
    .test_enable(scan_en),
    .gclk       (clk_lane[3])
  );

  eacc_lane #(
    .LANES(LANES),
    .LANE (3)
  ) u_lane3 (
    .clk        (clk_lane[3]),
    .test_enable(scan_en),
    .rst        (smp_rst),
    .win_valid  (win_valid),
    .win_x      (win_x),
    .win_planes (win_planes),
    .win_pos    (win_pos),
    .ui_length  (ui_length),
    .clr_valid  (clr_valid),
    .clr_word   (clr_word),
    .clr_value  (clr_value),
    .rq_valid   (rq_valid[BANKS_PER_LANE*3 +: BANKS_PER_LANE]),
    .rq_word    (rq_word),
    .rq_data    (rq_data[64*BANKS_PER_LANE*3 +: 64*BANKS_PER_LANE])
  );

  if (LANES == 8) begin : g_upper_lanes
    eacc_clock_gate u_gate_lane4 (
      .clk        (smp_clk),
      .enable     (gate_lane[4]),
      .test_enable(scan_en),
      .gclk       (clk_lane[4])
    );

    eacc_lane #(
      .LANES(LANES),
      .LANE (4)
    ) u_lane4 (
      .clk        (clk_lane[4]),
      .test_enable(scan_en),
      .rst        (smp_rst),
      .win_valid  (win_valid),
      .win_x      (win_x),
      .win_planes (win_planes),
      .win_pos    (win_pos),
      .ui_length  (ui_length),
      .clr_valid  (clr_valid),
      .clr_word   (clr_word),
      .clr_value  (clr_value),
      .rq_valid   (rq_valid[BANKS_PER_LANE*4 +: BANKS_PER_LANE]),
      .rq_word    (rq_word),
      .rq_data    (rq_data[64*BANKS_PER_LANE*4 +: 64*BANKS_PER_LANE])
    );

    eacc_clock_gate u_gate_lane5 (
      .clk        (smp_clk),
      .enable     (gate_lane[5]),
      .test_enable(scan_en),
      .gclk       (clk_lane[5])
    );

    eacc_lane #(
      .LANES(LANES),
      .LANE (5)
    ) u_lane5 (
      .clk        (clk_lane[5]),
      .test_enable(scan_en),
      .rst        (smp_rst),
      .win_valid  (win_valid),
      .win_x      (win_x),
      .win_planes (win_planes),
      .win_pos    (win_pos),
      .ui_length  (ui_length),
      .clr_valid  (clr_valid),
      .clr_word   (clr_word),
      .clr_value  (clr_value),
      .rq_valid   (rq_valid[BANKS_PER_LANE*5 +: BANKS_PER_LANE]),
      .rq_word    (rq_word),
      .rq_data    (rq_data[64*BANKS_PER_LANE*5 +: 64*BANKS_PER_LANE])
    );

    eacc_clock_gate u_gate_lane6 (
      .clk        (smp_clk),
      .enable     (gate_lane[6]),
      .test_enable(scan_en),
      .gclk       (clk_lane[6])
    );

    eacc_lane #(
      .LANES(LANES),
      .LANE (6)
    ) u_lane6 (
      .clk        (clk_lane[6]),
      .test_enable(scan_en),
      .rst        (smp_rst),
      .win_valid  (win_valid),
      .win_x      (win_x),
      .win_planes (win_planes),
      .win_pos    (win_pos),
      .ui_length  (ui_length),
      .clr_valid  (clr_valid),
      .clr_word   (clr_word),
      .clr_value  (clr_value),
      .rq_valid   (rq_valid[BANKS_PER_LANE*6 +: BANKS_PER_LANE]),
      .rq_word    (rq_word),
      .rq_data    (rq_data[64*BANKS_PER_LANE*6 +: 64*BANKS_PER_LANE])
    );

    eacc_clock_gate u_gate_lane7 (
      .clk        (smp_clk),
      .enable     (gate_lane[7]),
      .test_enable(scan_en),
      .gclk       (clk_lane[7])
    );

    eacc_lane #(
      .LANES(LANES),
      .LANE (7)
    ) u_lane7 (
      .clk        (clk_lane[7]),
      .test_enable(scan_en),
      .rst        (smp_rst),
      .win_valid  (win_valid),
      .win_x      (win_x),
      .win_planes (win_planes),
      .win_pos    (win_pos),
      .ui_length  (ui_length),
      .clr_valid  (clr_valid),
      .clr_word   (clr_word),
      .clr_value  (clr_value),
      .rq_valid   (rq_valid[BANKS_PER_LANE*7 +: BANKS_PER_LANE]),
      .rq_word    (rq_word),
      .rq_data    (rq_data[64*BANKS_PER_LANE*7 +: 64*BANKS_PER_LANE])
    );
  end

  // histograms, SRAM 24 to 26
  eacc_hist u_hist (
    .clk        (clk_hist),
    .test_enable(scan_en),
    .rst        (smp_rst),
    .cross_valid(cross_valid),
    .cross_class(cross_class),
    .cross_tbin (cross_tbin),
    .lvl_valid  (lvl_valid),
    .lvl_dec    (lvl_dec),
    .lvl_amp    (lvl_amp),
    .clr_valid  (clr_valid),
    .clr_word   (clr_word),
    .clr_value  (clr_value),
    .rq_valid   (rq_valid[26:24]),
    .rq_word    (rq_word),
    .rq_data    (rq_data[64*24 +: 3*64])
  );

  // readout
  logic        fifo_write;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic [4:0]  fifo_level;

  eacc_readout #(
    .LANES(LANES)
  ) u_readout (
    .clk        (clk_read),
    .rst        (read_rst),
    .read_enable(read_enable),
    .frame_done (frame_done),
    .rq_valid   (rq_valid),
    .rq_word    (rq_word),
    .rq_data    (rq_data),
    .fifo_level (fifo_level),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_data),
    .fifo_last  (fifo_last)
  );

  eacc_async_fifo u_fifo (
    .wr_clk  (clk_read),
    .wr_rst  (read_rst),
    .wr_en   (fifo_write),
    .wr_data (fifo_data),
    .wr_last (fifo_last),
    .wr_level(fifo_level),
    .rd_clk  (rd_clk),
    .rd_rst  (fifo_rd_rst),
    .rd_ready(rd_ready),
    .rd_valid(rd_valid),
    .rd_data (rd_data),
    .rd_last (rd_last)
  );

endmodule
