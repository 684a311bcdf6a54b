// Readout FIFO from the READ region to rd_clk, 16 words of data and last flag.
// Both pointers cross in Gray code through two-flop synchronizers. The write side
// reports its fill level for the read sequencer, counted against the stale read
// pointer so that it never reports less than the true level. The read side drives
// the readout port from registers, with the data zero while no word is offered.
module eacc_async_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  output logic [4:0]  wr_level,

  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_last
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [64:0] memory [DEPTH];

  // write side
  logic [4:0] wr_pointer;
  logic [4:0] wr_pointer_next;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray;
  logic [4:0] rd_gray_sync;

  assign wr_pointer_next = wr_pointer + 5'(wr_en);

  eacc_sync #(
    .WIDTH(5)
  ) u_sync_rd_pointer (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (rd_gray_sync)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      memory[wr_pointer[3:0]] <= {wr_last, wr_data};
    end
  end

  // The level is taken from the next write pointer, so that it moves at the same
  // edge as the sequencer's count of reads in flight.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_pointer <= 5'd0;
      wr_gray <= 5'd0;
      wr_level <= 5'd0;
    end else begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= to_gray(wr_pointer_next);
      wr_level <= wr_pointer_next - from_gray(rd_gray_sync);
    end
  end

  // read side
  logic [4:0] rd_pointer;
  logic [4:0] rd_pointer_next;
  logic [4:0] wr_gray_sync;
  logic       empty;
  logic       load;

  eacc_sync #(
    .WIDTH(5)
  ) u_sync_wr_pointer (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (wr_gray_sync)
  );

  assign empty = rd_gray == wr_gray_sync;
  assign load = !empty && (!rd_valid || rd_ready);
  assign rd_pointer_next = rd_pointer + 5'(load);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_pointer <= 5'd0;
      rd_gray <= 5'd0;
    end else begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= to_gray(rd_pointer_next);
    end
  end

  // port registers
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_valid <= 1'b0;
      rd_data <= 64'd0;
      rd_last <= 1'b0;
    end else if (load) begin
      rd_valid <= 1'b1;
      rd_data <= memory[rd_pointer[3:0]][63:0];
      rd_last <= memory[rd_pointer[3:0]][64];
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
      rd_data <= 64'd0;
      rd_last <= 1'b0;
    end
  end

  a_no_overflow: assert property (@(posedge wr_clk) disable iff (wr_rst !== 1'b0) wr_en |-> (wr_pointer - from_gray(rd_gray_sync)) < 5'(DEPTH));

  a_port_zero: assert property (@(posedge rd_clk) disable iff (rd_rst !== 1'b0) !rd_valid |-> (rd_data == 64'd0) && !rd_last);

endmodule
