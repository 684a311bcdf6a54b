// Crossing and level histograms, three banks
module eacc_hist (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
  input  logic         cross_valid,
  input  logic [3:0]   cross_class,
  input  logic [4:0]   cross_tbin,
  input  logic         lvl_valid,
  input  logic [1:0]   lvl_dec,
  input  logic [5:0]   lvl_amp,
  input  logic         clr_valid,
  input  logic [6:0]   clr_word,
  input  logic [31:0]  clr_value,
  input  logic [2:0]   rq_valid,
  input  logic [6:0]   rq_word,
  output logic [191:0] rq_data
);

  logic [2:0] update;
  logic [6:0] cross_word;
  logic [6:0] level_word;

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

  // Classes 0 to 7 in bank 0, 8 to 15 in bank 1, levels in bank 2
  assign update[0]  = cross_valid & ~cross_class[3];
  assign update[1]  = cross_valid & cross_class[3];
  assign update[2]  = lvl_valid;
  assign cross_word = {cross_class[2:0], cross_tbin[4:1]};
  assign level_word = {lvl_dec, lvl_amp[5:1]};

  eacc_bank u_cross_low (
    .clk        (clk),
    .test_enable(test_enable),
    .rst       (rst),
    .upd_valid (update[0]),
    .upd_word  (cross_word),
    .upd_half  (cross_tbin[0]),
    .clr_valid (clear_valid),
    .clr_word  (clear_word),
    .clr_value (clear_value),
    .rq_valid  (rq_valid[0]),
    .rq_word   (rq_word),
    .rq_data   (rq_data[63:0])
  );

  eacc_bank u_cross_high (
    .clk        (clk),
    .test_enable(test_enable),
    .rst       (rst),
    .upd_valid (update[1]),
    .upd_word  (cross_word),
    .upd_half  (cross_tbin[0]),
    .clr_valid (clear_valid),
    .clr_word  (clear_word),
    .clr_value (clear_value),
    .rq_valid  (rq_valid[1]),
    .rq_word   (rq_word),
    .rq_data   (rq_data[127:64])
  );

  // The level bank takes a point in nearly every cycle and has no stage gates
  eacc_bank #(
    .STAGE_GATES (0)
  ) u_level (
    .clk        (clk),
    .test_enable(test_enable),
    .rst       (rst),
    .upd_valid (update[2]),
    .upd_word  (level_word),
    .upd_half  (lvl_amp[0]),
    .clr_valid (clear_valid),
    .clr_word  (clear_word),
    .clr_value (clear_value),
    .rq_valid  (rq_valid[2]),
    .rq_word   (rq_word),
    .rq_data   (rq_data[191:128])
  );

endmodule
