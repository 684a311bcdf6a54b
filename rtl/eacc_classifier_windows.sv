// Window candidates of one cycle. Over the 64-sample buffer we find, for every center, the next
// center above it and the previous center below it with two scans of log depth. A center with a next
// center starts a window, which a lane may use when 1 <= a <= 45; a center in the current cycle with a
// previous center ends a window, which the crossing histogram may use when its two decisions differ.
module eacc_classifier_windows (
  input  logic [63:0]  center,
  input  logic [127:0] slice,
  input  logic         acc_previous,
  input  logic         acc_current,
  output logic [45:1]  lane_cand,
  output logic [91:2]  lane_second,
  output logic [31:0]  cross_cand,
  output logic [63:0]  cross_first
);

  logic [63:0] qualified;
  logic [63:0] low;
  logic [63:0] high;

  logic [63:0] up_found [7];
  logic [63:0] up_low [7];
  logic [63:0] up_high [7];
  logic [63:0] down_found [7];
  logic [63:0] down_low [7];
  logic [63:0] down_high [7];
  logic [63:0] down_qualified [7];

  assign qualified = {{32{acc_current}}, {32{acc_previous}}};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      low[i]  = slice[2*i];
      high[i] = slice[2*i+1];
    end
  end

  // First center at or above each position
  always_comb begin
    up_found[0] = center;
    up_low[0]   = low;
    up_high[0]  = high;
    for (int level = 0; level < 6; level++) begin
      up_found[level+1] = up_found[level] | (up_found[level] >> (1 << level));
      up_low[level+1]   = (up_found[level] & up_low[level]) | (~up_found[level] & (up_low[level] >> (1 << level)));
      up_high[level+1]  = (up_found[level] & up_high[level]) | (~up_found[level] & (up_high[level] >> (1 << level)));
    end
  end

  // Last center at or below each position
  always_comb begin
    down_found[0]     = center;
    down_low[0]       = low;
    down_high[0]      = high;
    down_qualified[0] = qualified;
    for (int level = 0; level < 6; level++) begin
      down_found[level+1]     = down_found[level] | (down_found[level] << (1 << level));
      down_low[level+1]       = (down_found[level] & down_low[level]) | (~down_found[level] & (down_low[level] << (1 << level)));
      down_high[level+1]      = (down_found[level] & down_high[level]) | (~down_found[level] & (down_high[level] << (1 << level)));
      down_qualified[level+1] = (down_found[level] & down_qualified[level]) | (~down_found[level] & (down_qualified[level] << (1 << level)));
    end
  end

  // Lane candidates by first center
  always_comb begin
    for (int a = 1; a <= 45; a++) begin
      lane_cand[a]       = center[a] & up_found[6][a+1] & qualified[a];
      lane_second[2*a]   = up_low[6][a+1];
      lane_second[2*a+1] = up_high[6][a+1];
    end
  end

  // Crossing candidates by second center
  always_comb begin
    for (int b = 32; b < 64; b++) begin
      cross_first[2*(b-32)]   = down_low[6][b-1];
      cross_first[2*(b-32)+1] = down_high[6][b-1];
      cross_cand[b-32]        = center[b] & down_found[6][b-1] & down_qualified[6][b-1]
                              & ((down_low[6][b-1] != low[b]) | (down_high[6][b-1] != high[b]));
    end
  end

endmodule
