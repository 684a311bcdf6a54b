// Rotating choice: the lowest request at or above the start position, else the lowest request
module eacc_classifier_pick #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] start,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_below [LEVELS+1];
  logic [WIDTH-1:0] request_below [LEVELS+1];
  logic             upper_any;

  assign upper = request & start;

  // Requests below each position, as prefix ORs of log depth
  always_comb begin
    upper_below[0]   = upper << 1;
    request_below[0] = request << 1;
    for (int level = 0; level < LEVELS; level++) begin
      upper_below[level+1]   = upper_below[level] | (upper_below[level] << (1 << level));
      request_below[level+1] = request_below[level] | (request_below[level] << (1 << level));
    end
  end

  assign upper_any = |upper;
  assign any       = |request;

  assign grant = ({WIDTH{upper_any}} & upper & ~upper_below[LEVELS])
               | ({WIDTH{~upper_any}} & request & ~request_below[LEVELS]);

endmodule
