// Bank engine of one counter SRAM. An update reads its word at B1, registers the word at B2, adds one
// to the addressed half at B3 and writes that half back at B4, one update per cycle. The three updates
// issued 1 to 3 cycles earlier have not reached the SRAM when the read happens, so a matching update
// takes the newest of their values instead of the read data. The two older of them are merged into
// one register at B2 already, which leaves a four-way choice ahead of the increment. Clear writes both
// halves of a word through the same write registers, and a readout read returns the whole word from
// the B2 register. The registers of B2 to B4 load in only some cycles, so each stage takes a gated copy of
// the clock with its load condition as the gate's enable. A bank that loads them in nearly every cycle is
// built with STAGE_GATES at 0, and then those registers take the bank's clock with the same load
// conditions as register enables.
module eacc_bank #(
  parameter int STAGE_GATES = 1
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst,
  input  logic        upd_valid,
  input  logic [6:0]  upd_word,
  input  logic        upd_half,
  input  logic        clr_valid,
  input  logic [6:0]  clr_word,
  input  logic [31:0] clr_value,
  input  logic        rq_valid,
  input  logic [6:0]  rq_word,
  output logic [63:0] rq_data
);

  logic        read_0;
  logic        update_0;
  logic [6:0]  word_0;
  logic        half_0;

  logic        read_1;
  logic        update_1;
  logic [6:0]  word_1;
  logic        half_1;

  logic        update_2;
  logic [6:0]  word_2;
  logic        half_2;
  logic [63:0] data_2;
  logic        take_3;
  logic        take_older;
  logic [31:0] count_older;
  logic        take_low;
  logic        take_high;

  logic        write_3;
  logic        update_3;
  logic [6:0]  word_3;
  logic        half_3;
  logic [31:0] count_3;
  logic        mask_low_3;
  logic        mask_high_3;

  logic        update_4;
  logic [6:0]  word_4;
  logic        half_4;
  logic [31:0] count_4;

  logic [63:0] read_data;
  logic        match_3;
  logic        match_4;
  logic        match_5;
  logic [31:0] current;
  logic [31:0] sum;
  logic        carry;
  logic [31:0] incremented;

  // B0 address register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_0   <= 1'b0;
      update_0 <= 1'b0;
    end else begin
      read_0   <= upd_valid | rq_valid;
      update_0 <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid | rq_valid)
      word_0 <= ({7{upd_valid}} & upd_word) | ({7{~upd_valid}} & rq_word);
    if (upd_valid)
      half_0 <= upd_half;
  end

  // B1 SRAM read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_1   <= 1'b0;
      update_1 <= 1'b0;
    end else begin
      read_1   <= read_0;
      update_1 <= update_0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_0) begin
      word_1 <= word_0;
      half_1 <= half_0;
    end
  end

  // Compare with the updates that will hold the three in-flight values at B3
  assign match_3 = update_2 & (word_1 == word_2) & (half_1 == half_2);
  assign match_4 = update_3 & (word_1 == word_3) & (half_1 == half_3);
  assign match_5 = update_4 & (word_1 == word_4) & (half_1 == half_4);

  // B2 valid
  always_ff @(posedge clk) begin
    if (rst)
      update_2 <= 1'b0;
    else
      update_2 <= update_1;
  end

  assign rq_data = data_2;

  // B3 saturating increment of the newest value
  // The carry out of the increment marks a full counter, which then stays at all ones.
  assign current = ({32{take_3}} & count_3)
                 | ({32{take_older}} & count_older)
                 | ({32{take_low}} & data_2[31:0])
                 | ({32{take_high}} & data_2[63:32]);

  assign {carry, sum} = {1'b0, current} + 33'd1;
  assign incremented = sum | {32{carry}};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_3  <= 1'b0;
      update_3 <= 1'b0;
    end else begin
      write_3  <= update_2 | clr_valid;
      update_3 <= update_2;
    end
  end

  // B4 history valid
  always_ff @(posedge clk) begin
    if (rst)
      update_4 <= 1'b0;
    else
      update_4 <= update_3;
  end

  // Stage registers of B2 to B4
  if (STAGE_GATES != 0) begin : g_stage_gates
    logic data_clk;
    logic choice_clk;
    logic write_clk;
    logic history_clk;

    eacc_bank_clock_gate u_b2_data_gate (
      .clk        (clk),
      .enable     (read_1),
      .test_enable(test_enable),
      .gclk       (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_2 <= read_data;
    end

    eacc_bank_clock_gate u_b2_gate (
      .clk        (clk),
      .enable     (update_1),
      .test_enable(test_enable),
      .gclk       (choice_clk)
    );

    always_ff @(posedge choice_clk) begin
      word_2      <= word_1;
      half_2      <= half_1;
      take_3      <= match_3;
      take_older  <= ~match_3 & (match_4 | match_5);
      count_older <= ({32{match_4}} & count_3) | ({32{~match_4}} & count_4);
      take_low    <= ~match_3 & ~match_4 & ~match_5 & ~half_1;
      take_high   <= ~match_3 & ~match_4 & ~match_5 & half_1;
    end

    eacc_bank_clock_gate u_b3_gate (
      .clk        (clk),
      .enable     (update_2 | clr_valid),
      .test_enable(test_enable),
      .gclk       (write_clk)
    );

    always_ff @(posedge write_clk) begin
      word_3      <= ({7{clr_valid}} & clr_word) | ({7{~clr_valid}} & word_2);
      count_3     <= ({32{clr_valid}} & clr_value) | ({32{~clr_valid}} & incremented);
      mask_low_3  <= clr_valid | ~half_2;
      mask_high_3 <= clr_valid | half_2;
      if (update_2)
        half_3 <= half_2;
    end

    eacc_bank_clock_gate u_b4_gate (
      .clk        (clk),
      .enable     (update_3),
      .test_enable(test_enable),
      .gclk       (history_clk)
    );

    always_ff @(posedge history_clk) begin
      word_4  <= word_3;
      half_4  <= half_3;
      count_4 <= count_3;
    end
  end else begin : g_stage_enables
    always_ff @(posedge clk) begin
      if (read_1)
        data_2 <= read_data;
      if (update_1) begin
        word_2      <= word_1;
        half_2      <= half_1;
        take_3      <= match_3;
        take_older  <= ~match_3 & (match_4 | match_5);
        count_older <= ({32{match_4}} & count_3) | ({32{~match_4}} & count_4);
        take_low    <= ~match_3 & ~match_4 & ~match_5 & ~half_1;
        take_high   <= ~match_3 & ~match_4 & ~match_5 & half_1;
      end
    end

    always_ff @(posedge clk) begin
      if (update_2 | clr_valid) begin
        word_3      <= ({7{clr_valid}} & clr_word) | ({7{~clr_valid}} & word_2);
        count_3     <= ({32{clr_valid}} & clr_value) | ({32{~clr_valid}} & incremented);
        mask_low_3  <= clr_valid | ~half_2;
        mask_high_3 <= clr_valid | half_2;
      end
      if (update_2)
        half_3 <= half_2;
    end

    always_ff @(posedge clk) begin
      if (update_3) begin
        word_4  <= word_3;
        half_4  <= half_3;
        count_4 <= count_3;
      end
    end
  end

  // B4 write of one half, or of both halves for a clear
  eacc_sram u_sram (
    .clk        (clk),
    .test_enable(test_enable),
    .rd_en      (read_0),
    .rd_addr    (word_0),
    .rd_data    (read_data),
    .wr_en      (write_3),
    .wr_addr    (word_3),
    .wr_data    ({count_3, count_3}),
    .wr_mask    ({{32{mask_high_3}}, {32{mask_low_3}}})
  );

  // Updates, clears and readout reads come in different states
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(upd_valid && (clr_valid || rq_valid)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(update_2 && clr_valid));

endmodule
