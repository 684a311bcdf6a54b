// Level tracker of the slicer. Every decided sample votes up or down on the
// level that it was sliced to, the votes are counted per group of eight slots
// at E3 and summed per level at E4, and the four levels move at E5 by the net
// vote times 2^LOOP_GAIN. At E6 the midpoints are written into one copy for
// each slot group, so the slicers see a change six cycles after the samples
// behind it, and the levels for the sign errors follow a cycle later.
module eacc_level_tracker (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [31:0]          center,
  input  logic [31:0][1:0]     slice,
  input  logic [31:0]          vote_up,
  input  logic [31:0]          vote_down,
  input  logic [2:0]           loop_gain,
  input  logic [39:0]          level_init,
  input  logic                 load_levels,
  output logic [3:0][2:0][9:0] threshold_copy,
  output logic [3:0][3:0][9:0] level_copy
);

  localparam logic [3:0][15:0] LEVEL_RESET = {16'hE000, 16'hA000, 16'h6000, 16'h2000};

  function automatic logic [2:0][9:0] midpoints(input logic [3:0][15:0] levels);
    for (int k = 0; k < 3; k++) begin
      midpoints[k] = 10'(({1'b0, levels[k]} + {1'b0, levels[k+1]}) >> 7);
    end
  endfunction

  function automatic logic [3:0][9:0] integer_parts(input logic [3:0][15:0] levels);
    for (int k = 0; k < 4; k++) begin
      integer_parts[k] = levels[k][15:6];
    end
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    count_ones = '0;
    for (int j = 0; j < 8; j++) begin
      count_ones = count_ones + {3'b000, bits[j]};
    end
  endfunction

  // Qualified votes of each slot
  logic [3:0][31:0] up_on;
  logic [3:0][31:0] down_on;

  for (genvar k = 0; k < 4; k++) begin : g_vote
    for (genvar i = 0; i < 32; i++) begin : g_slot
      assign up_on[k][i] = center[i] & vote_up[i] & (slice[i] == 2'(k));
      assign down_on[k][i] = center[i] & vote_down[i] & (slice[i] == 2'(k));
    end
  end

  // E3 net votes per group and level
  logic signed [4:0] group_net [4][4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 4; k++) begin
        group_net[g][k] <= {1'b0, count_ones(up_on[k][8*g +: 8])} - {1'b0, count_ones(down_on[k][8*g +: 8])};
      end
    end
  end

  // E4 level steps
  // LOOP_GAIN is copied beside the shifters first, since its register sits far away.
  logic [2:0]         gain;
  logic signed [6:0]  net_total [4];
  logic signed [13:0] level_step [4];

  always_ff @(posedge clk) begin
    gain <= loop_gain;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      net_total[k] = 7'(group_net[0][k]) + 7'(group_net[1][k]) + 7'(group_net[2][k]) + 7'(group_net[3][k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      level_step[k] <= 14'(net_total[k]) <<< gain;
    end
  end

  // E5 levels
  logic [3:0][15:0] level;
  logic [3:0][15:0] level_moved;

  for (genvar k = 0; k < 4; k++) begin : g_level
    logic signed [17:0] sum;

    assign sum = 18'(signed'({2'b00, level[k]})) + 18'(level_step[k]);
    assign level_moved[k] = sum[17] ? 16'h0000 : sum[16] ? 16'hFFFF : sum[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level <= LEVEL_RESET;
    end else if (load_levels) begin
      for (int k = 0; k < 4; k++) begin
        level[k] <= {level_init[10*k +: 10], 6'b000000};
      end
    end else begin
      level <= level_moved;
    end
  end

  // E6 threshold copies for the slot groups
  // The four copies are equal registers on purpose, each placed beside its
  // group's comparators, so synthesis must keep them apart.
  logic [3:0][9:0] level_integer;

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_copy <= {4{midpoints(LEVEL_RESET)}};
      level_integer <= integer_parts(LEVEL_RESET);
    end else begin
      threshold_copy <= {4{midpoints(level)}};
      level_integer <= integer_parts(level);
    end
  end

  // E7 level copies for the slot groups
  // The sign errors are taken one stage after the slice values, so the level
  // copies follow the threshold copies one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      level_copy <= {4{integer_parts(LEVEL_RESET)}};
    end else begin
      level_copy <= {4{level_integer}};
    end
  end

  // One vote per decided slot
  a_one_vote: assert property (@(posedge clk) disable iff (rst !== 1'b0) (center & vote_up & vote_down) == '0);

endmodule
