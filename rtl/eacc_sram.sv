// Counter SRAM: one 128x64 macro, each port on a clock of its own gated from the bank's clock
module eacc_sram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic read_clk;
  logic write_clk;

  // Port clock gates
  // The macro draws the same energy on every edge of either clock, whether the port works or idles, so
  // each port sees an edge only in a cycle in which it reads or writes. The enables are the same registers
  // that drive ren_in and wen_in, and the read data holds between reads as it does behind a low ren_in.
  // The gate drives the clock pin directly; an ICGx1 gave it 385 ps of slew at SS.
  eacc_sram_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (rd_en),
    .test_enable(test_enable),
    .gclk       (read_clk)
  );

  eacc_sram_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (wr_en),
    .test_enable(test_enable),
    .gclk       (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
