// Enable activity of every regional clock gate, bound into the gate wrapper
module eacc_gate_activity (
  input logic clk,
  input logic enable
);

  longint unsigned known = 0;
  longint unsigned closed = 0;

  always @(posedge clk) begin
    if (enable === 1'b0)
      closed++;
    if (enable === 1'b0 || enable === 1'b1)
      known++;
  end

  final
    $display("GATE %m known %0d closed %0d", known, closed);

endmodule

bind eacc_clock_gate eacc_gate_activity u_activity (.clk(clk), .enable(enable));
