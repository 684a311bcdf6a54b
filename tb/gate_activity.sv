// Enable activity of every clock gate, bound into the gate wrapper
module eacc_gate_activity (
  input logic clk,
  input logic enable,
  input logic gclk
);

  timeunit 1ns;
  timeprecision 1ps;

  longint unsigned known = 0;
  longint unsigned closed = 0;
  longint unsigned window_cycles = 0;
  longint unsigned window_edges = 0;
  real window_from_ns = -1.0;
  real window_to_ns = -1.0;

  initial begin
    void'($value$plusargs("window_from_ns=%f", window_from_ns));
    void'($value$plusargs("window_to_ns=%f", window_to_ns));
  end

  always @(posedge clk) begin
    if (enable === 1'b0)
      closed++;
    if (enable === 1'b0 || enable === 1'b1)
      known++;
  end

  // Cycles of the bench's sample clock and gated edges inside the window that the run names
  always @(posedge eacc_tb.smp_clk)
    if ($realtime >= window_from_ns && $realtime < window_to_ns)
      window_cycles++;

  always @(posedge gclk)
    if ($realtime >= window_from_ns && $realtime < window_to_ns)
      window_edges++;

  final
    $display("GATE %m known %0d closed %0d window %0d edges %0d", known, closed, window_cycles, window_edges);

endmodule

bind eacc_clock_gate eacc_gate_activity u_activity (.clk(clk), .enable(enable), .gclk(gclk));
bind eacc_sram_clock_gate eacc_gate_activity u_activity (.clk(clk), .enable(enable), .gclk(gclk));
bind eacc_bank_clock_gate eacc_gate_activity u_activity (.clk(clk), .enable(enable), .gclk(gclk));
