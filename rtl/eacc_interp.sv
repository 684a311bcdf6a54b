// Lane interpolator. The lane's time bin t = LANE + LANES * pos places its point t/32 UI after the
// window's first center, that is at offset (t * UI_LENGTH) >> 8 in 1/32 samples after sample a-1. We
// take the four samples around that offset, weight them with the four-point Lagrange coefficients of
// its fraction, round, clamp to the sample range and keep bits 9:4 as the amplitude bin.
module eacc_interp #(
  parameter  int LANES = 8,
  parameter  int LANE  = 0,
  localparam int POS_W = (LANES == 8) ? 2 : 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             win_valid,
  input  logic [189:0]     win_x,
  input  logic [2:0]       win_planes,
  input  logic [POS_W-1:0] win_pos,
  input  logic [12:0]      ui_length,
  output logic             point_valid,
  output logic [2:0]       point_planes,
  output logic [POS_W-1:0] point_pos,
  output logic [5:0]       point_amp
);

  localparam int POSITIONS = 1 << POS_W;

  logic [8:0]              offset_table [POSITIONS];

  logic                    valid_1;
  logic [189:0]            window_1;
  logic [2:0]              planes_1;
  logic [POS_W-1:0]        pos_1;
  logic [8:0]              offset;
  logic [15:0]             tap_select;
  logic [39:0]             taps;
  logic signed [27:0]      weights;

  logic                    valid_2;
  logic [39:0]             taps_2;
  logic signed [27:0]      weights_2;
  logic [2:0]              planes_2;
  logic [POS_W-1:0]        pos_2;

  logic                    valid_3;
  logic signed [15:0]      product_0;
  logic signed [19:0]      product_1;
  logic signed [19:0]      product_2;
  logic signed [15:0]      product_3;
  logic [2:0]              planes_3;
  logic [POS_W-1:0]        pos_3;

  logic signed [20:0]      sum;
  logic signed [9:0]       scaled;
  logic [5:0]              amplitude;

  function automatic logic [8:0] offset_of(input logic [4:0] bin, input logic [12:0] length);
    logic [9:0] whole;
    whole = 10'((18'(bin) * 18'(length)) >> 8);
    offset_of = (whole > 10'd511) ? 9'd511 : whole[8:0];
  endfunction

  // Sample offset of each of the lane's time bins; UI_LENGTH is static, so the
  // multiplies stay off the sample path
  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++)
      offset_table[p] <= offset_of(5'(LANE + LANES * p), ui_length);
  end

  // L1 input registers
  always_ff @(posedge clk) begin
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= win_valid;
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      window_1 <= win_x;
      planes_1 <= win_planes;
      pos_1    <= win_pos;
    end
  end

  // Taps w(n-1) to w(n+2) with n - 1 = offset[8:5]
  assign offset = offset_table[pos_1];

  always_comb begin
    for (int n = 0; n < 16; n++)
      tap_select[n] = offset[8:5] == 4'(n);
  end

  always_comb begin
    taps = '0;
    for (int n = 0; n < 16; n++)
      taps = taps | ({40{tap_select[n]}} & window_1[10*n +: 40]);
  end

  // Coefficients c0 to c3 at f/32, c0 and c3 never positive
  always_comb begin
    case (offset[4:0])
      5'd0:  weights = {5'sd0, 9'sd128, 9'sd0, 5'sd0};
      5'd1:  weights = {-5'sd1, 9'sd126, 9'sd4, -5'sd1};
      5'd2:  weights = {-5'sd2, 9'sd124, 9'sd8, -5'sd1};
      5'd3:  weights = {-5'sd3, 9'sd121, 9'sd13, -5'sd2};
      5'd4:  weights = {-5'sd4, 9'sd118, 9'sd17, -5'sd3};
      5'd5:  weights = {-5'sd5, 9'sd115, 9'sd21, -5'sd3};
      5'd6:  weights = {-5'sd6, 9'sd112, 9'sd26, -5'sd4};
      5'd7:  weights = {-5'sd6, 9'sd109, 9'sd30, -5'sd4};
      5'd8:  weights = {-5'sd7, 9'sd105, 9'sd35, -5'sd5};
      5'd9:  weights = {-5'sd7, 9'sd101, 9'sd40, -5'sd6};
      5'd10: weights = {-5'sd8, 9'sd97, 9'sd44, -5'sd6};
      5'd11: weights = {-5'sd8, 9'sd93, 9'sd49, -5'sd6};
      5'd12: weights = {-5'sd8, 9'sd89, 9'sd54, -5'sd7};
      5'd13: weights = {-5'sd8, 9'sd85, 9'sd58, -5'sd7};
      5'd14: weights = {-5'sd8, 9'sd81, 9'sd63, -5'sd8};
      5'd15: weights = {-5'sd8, 9'sd76, 9'sd67, -5'sd8};
      5'd16: weights = {-5'sd8, 9'sd72, 9'sd72, -5'sd8};
      5'd17: weights = {-5'sd8, 9'sd67, 9'sd76, -5'sd8};
      5'd18: weights = {-5'sd8, 9'sd63, 9'sd81, -5'sd8};
      5'd19: weights = {-5'sd7, 9'sd58, 9'sd85, -5'sd8};
      5'd20: weights = {-5'sd7, 9'sd54, 9'sd89, -5'sd8};
      5'd21: weights = {-5'sd6, 9'sd49, 9'sd93, -5'sd8};
      5'd22: weights = {-5'sd6, 9'sd44, 9'sd97, -5'sd8};
      5'd23: weights = {-5'sd6, 9'sd40, 9'sd101, -5'sd7};
      5'd24: weights = {-5'sd5, 9'sd35, 9'sd105, -5'sd7};
      5'd25: weights = {-5'sd4, 9'sd30, 9'sd109, -5'sd6};
      5'd26: weights = {-5'sd4, 9'sd26, 9'sd112, -5'sd6};
      5'd27: weights = {-5'sd3, 9'sd21, 9'sd115, -5'sd5};
      5'd28: weights = {-5'sd3, 9'sd17, 9'sd118, -5'sd4};
      5'd29: weights = {-5'sd2, 9'sd13, 9'sd121, -5'sd3};
      5'd30: weights = {-5'sd1, 9'sd8, 9'sd124, -5'sd2};
      default: weights = {-5'sd1, 9'sd4, 9'sd126, -5'sd1};
    endcase
  end

  // L2 taps and coefficients
  always_ff @(posedge clk) begin
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      taps_2    <= taps;
      weights_2 <= weights;
      planes_2  <= planes_1;
      pos_2     <= pos_1;
    end
  end

  // L3 products
  always_ff @(posedge clk) begin
    if (rst)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      product_0 <= $signed({1'b0, taps_2[9:0]}) * $signed(weights_2[27:23]);
      product_1 <= $signed({1'b0, taps_2[19:10]}) * $signed(weights_2[22:14]);
      product_2 <= $signed({1'b0, taps_2[29:20]}) * $signed(weights_2[13:5]);
      product_3 <= $signed({1'b0, taps_2[39:30]}) * $signed(weights_2[4:0]);
      planes_3  <= planes_2;
      pos_3     <= pos_2;
    end
  end

  // L4 rounding, clamp and amplitude bin: bits 9:4 of y = sum >>> 7 clamped to 0..1023
  // are sum >>> 11 clamped to 0..63
  assign sum       = 21'(product_0) + 21'(product_1) + 21'(product_2) + 21'(product_3) + 21'sd64;
  assign scaled    = 10'(sum >>> 11);
  assign amplitude = scaled[9] ? 6'd0 : ((|scaled[8:6]) ? 6'd63 : scaled[5:0]);

  always_ff @(posedge clk) begin
    if (rst)
      point_valid <= 1'b0;
    else
      point_valid <= valid_3;
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      point_amp    <= amplitude;
      point_planes <= planes_3;
      point_pos    <= pos_3;
    end
  end

endmodule
