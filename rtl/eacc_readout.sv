// Readout engine in the READ region. The sequencer reads SRAM 0 to 26, words 0 to
// 127, one word per cycle from one bank at a time, and issues a read only when the
// FIFO has room for it and for every read still in flight. Read data comes back
// through three registered AND-OR stages (per macro column, per half of the die,
// final) of the same depth from every bank, so the FIFO takes each word seven
// cycles after its request register. The frame ends when its last word has been
// written into the FIFO.
module eacc_readout #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              read_enable,
  output logic              frame_done,

  output logic [26:0]       rq_valid,
  output logic [6:0]        rq_word,
  input  logic [27*64-1:0]  rq_data,

  input  logic [4:0]        fifo_level,
  output logic              fifo_write,
  output logic [63:0]       fifo_data,
  output logic              fifo_last
);

  localparam int SRAMS = 27;
  localparam int GROUPS = 5;
  localparam int HIST_GROUP = 4;
  localparam int FIFO_DEPTH = 16;

  // SRAM to macro column (group 4 holds the histogram macros)
  function automatic int group_of(int sram);
    if (sram >= 24) begin
      return HIST_GROUP;
    end else if (LANES == 8) begin
      return (sram / 3) % 4;
    end else begin
      return sram / 6;
    end
  endfunction

  // half of the die that a group joins at the second stage
  function automatic int half_of(int group);
    if ((group == HIST_GROUP) || (group < 2)) begin
      return 0;
    end else begin
      return 1;
    end
  endfunction

  // sequencer
  logic       active;
  logic       issue_done;
  logic [4:0] sram;
  logic [6:0] word;
  logic [3:0] in_flight;
  logic       issue;
  logic       last_issue;
  logic       start;

  assign start = read_enable && !active && !frame_done;
  assign last_issue = (sram == 5'd26) && (word == 7'd127);
  assign issue = active && !issue_done && ((6'(fifo_level) + 6'(in_flight)) < 6'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (rst || !read_enable) begin
      active <= 1'b0;
      issue_done <= 1'b0;
      frame_done <= 1'b0;
      sram <= 5'd0;
      word <= 7'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        issue_done <= 1'b0;
        sram <= 5'd0;
        word <= 7'd0;
      end else if (issue) begin
        word <= word + 7'd1;
        if (word == 7'd127) begin
          sram <= sram + 5'd1;
        end
        if (last_issue) begin
          issue_done <= 1'b1;
        end
      end
      if (fifo_write && fifo_last) begin
        active <= 1'b0;
        frame_done <= 1'b1;
      end
    end
  end

  // reads between the request register and the FIFO write
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + 4'(issue) - 4'(fifo_write);
    end
  end

  // request registers, one bank at a time
  logic [4:0] request_sram;
  logic       request_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid <= '0;
      request_last <= 1'b0;
    end else begin
      for (int s = 0; s < SRAMS; s++) begin
        rq_valid[s] <= issue && (sram == 5'(s));
      end
      request_last <= issue && last_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rq_word <= word;
      request_sram <= sram;
    end
  end

  // bank latency, data valid for the capture three edges after the request
  logic [2:0]      delay_valid;
  logic [2:0]      delay_last;
  logic [2:0][4:0] delay_sram;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
      delay_last <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], |rq_valid};
      delay_last <= {delay_last[1:0], request_last};
    end
  end

  always_ff @(posedge clk) begin
    delay_sram <= {delay_sram[1:0], request_sram};
  end

  // stage 1, per macro column
  logic [SRAMS-1:0]            select;
  logic [GROUPS-1:0][63:0]     group_data;
  logic                        group_valid;
  logic                        group_last;

  always_comb begin
    for (int s = 0; s < SRAMS; s++) begin
      select[s] = delay_valid[2] && (delay_sram[2] == 5'(s));
    end
  end

  logic [GROUPS-1:0][63:0] group_merged;

  always_comb begin
    group_merged = '0;
    for (int s = 0; s < SRAMS; s++) begin
      group_merged[group_of(s)] = group_merged[group_of(s)] | (rq_data[64*s +: 64] & {64{select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    group_data <= group_merged;
  end

  // stage 2, per half
  logic [1:0][63:0] half_data;
  logic             half_valid;
  logic             half_last;

  logic [1:0][63:0] half_merged;

  always_comb begin
    half_merged = '0;
    for (int g = 0; g < GROUPS; g++) begin
      half_merged[half_of(g)] = half_merged[half_of(g)] | group_data[g];
    end
  end

  always_ff @(posedge clk) begin
    half_data <= half_merged;
  end

  // stage 3, FIFO write port
  always_ff @(posedge clk) begin
    fifo_data <= half_data[0] | half_data[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
      half_valid <= 1'b0;
      half_last <= 1'b0;
      fifo_write <= 1'b0;
      fifo_last <= 1'b0;
    end else begin
      group_valid <= delay_valid[2];
      group_last <= delay_last[2];
      half_valid <= group_valid;
      half_last <= group_last;
      fifo_write <= half_valid;
      fifo_last <= half_last;
    end
  end

  a_one_request: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(rq_valid));

  a_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) (6'(fifo_level) + 6'(in_flight)) <= 6'(FIFO_DEPTH));

endmodule
