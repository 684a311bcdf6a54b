// Lane interpolator. The lane's time bin t = LANE + LANES * pos places its point t/32 UI after the
// window's first center, that is at offset (t * UI_LENGTH) >> 8 in 1/32 samples after sample a-1. We
// take the four samples around that offset, weight them with the four-point Lagrange coefficients of
// its fraction, round, clamp to the sample range and keep bits 9:4 as the amplitude bin. The weights
// are kept as magnitudes, since c0 and c3 are never positive and c1 and c2 never negative, and the
// products are split into four-bit parts that the next stage adds up.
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

  logic [12:0]             length_copy;
  logic [8:0]              offset_table [POSITIONS];

  logic                    valid_1;
  logic [189:0]            window_1;
  logic [2:0]              planes_1;
  logic [POS_W-1:0]        pos_1;
  logic [8:0]              offset;
  logic [15:0]             tap_select;
  logic [39:0]             taps;
  logic [23:0]             weights;

  logic                    valid_2;
  logic [39:0]             taps_2;
  logic [23:0]             weights_2;
  logic [2:0]              planes_2;
  logic [POS_W-1:0]        pos_2;

  logic                    valid_3;
  logic [13:0]             product_0;
  logic [13:0]             product_1_low;
  logic [13:0]             product_1_high;
  logic [13:0]             product_2_low;
  logic [13:0]             product_2_high;
  logic [13:0]             product_3;
  logic [2:0]              planes_3;
  logic [POS_W-1:0]        pos_3;

  logic signed [19:0]      sum;
  logic                    valid_4;
  logic signed [9:0]       scaled_4;
  logic [2:0]              planes_4;
  logic [POS_W-1:0]        pos_4;
  logic [5:0]              amplitude;

  function automatic logic [8:0] offset_of(input logic [4:0] bin, input logic [12:0] length);
    logic [9:0] whole;
    whole = 10'((18'(bin) * 18'(length)) >> 8);
    offset_of = (whole > 10'd511) ? 9'd511 : whole[8:0];
  endfunction

  // Sample offset of each of the lane's time bins; UI_LENGTH is static, so the
  // multiplies stay off the sample path. Its register sits far away, so the lane
  // takes a copy of its own first.
  always_ff @(posedge clk) begin
    length_copy <= ui_length;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++)
      offset_table[p] <= offset_of(5'(LANE + LANES * p), length_copy);
  end

  // L1 input registers
  always_ff @(posedge clk) begin
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= win_valid;
  end

  // The window registers load every cycle. The classifier holds win_x between
  // windows, and an enable would put win_valid on every window bit of every lane.
  always_ff @(posedge clk) begin
    window_1 <= win_x;
    planes_1 <= win_planes;
    pos_1    <= win_pos;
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

  // Coefficient magnitudes -c0, c1, c2 and -c3 at f/32
  always_comb begin
    case (offset[4:0])
      5'd0:    weights = {4'd0, 8'd128, 8'd0, 4'd0};
      5'd1:    weights = {4'd1, 8'd126, 8'd4, 4'd1};
      5'd2:    weights = {4'd2, 8'd124, 8'd8, 4'd1};
      5'd3:    weights = {4'd3, 8'd121, 8'd13, 4'd2};
      5'd4:    weights = {4'd4, 8'd118, 8'd17, 4'd3};
      5'd5:    weights = {4'd5, 8'd115, 8'd21, 4'd3};
      5'd6:    weights = {4'd6, 8'd112, 8'd26, 4'd4};
      5'd7:    weights = {4'd6, 8'd109, 8'd30, 4'd4};
      5'd8:    weights = {4'd7, 8'd105, 8'd35, 4'd5};
      5'd9:    weights = {4'd7, 8'd101, 8'd40, 4'd6};
      5'd10:   weights = {4'd8, 8'd97, 8'd44, 4'd6};
      5'd11:   weights = {4'd8, 8'd93, 8'd49, 4'd6};
      5'd12:   weights = {4'd8, 8'd89, 8'd54, 4'd7};
      5'd13:   weights = {4'd8, 8'd85, 8'd58, 4'd7};
      5'd14:   weights = {4'd8, 8'd81, 8'd63, 4'd8};
      5'd15:   weights = {4'd8, 8'd76, 8'd67, 4'd8};
      5'd16:   weights = {4'd8, 8'd72, 8'd72, 4'd8};
      5'd17:   weights = {4'd8, 8'd67, 8'd76, 4'd8};
      5'd18:   weights = {4'd8, 8'd63, 8'd81, 4'd8};
      5'd19:   weights = {4'd7, 8'd58, 8'd85, 4'd8};
      5'd20:   weights = {4'd7, 8'd54, 8'd89, 4'd8};
      5'd21:   weights = {4'd6, 8'd49, 8'd93, 4'd8};
      5'd22:   weights = {4'd6, 8'd44, 8'd97, 4'd8};
      5'd23:   weights = {4'd6, 8'd40, 8'd101, 4'd7};
      5'd24:   weights = {4'd5, 8'd35, 8'd105, 4'd7};
      5'd25:   weights = {4'd4, 8'd30, 8'd109, 4'd6};
      5'd26:   weights = {4'd4, 8'd26, 8'd112, 4'd6};
      5'd27:   weights = {4'd3, 8'd21, 8'd115, 4'd5};
      5'd28:   weights = {4'd3, 8'd17, 8'd118, 4'd4};
      5'd29:   weights = {4'd2, 8'd13, 8'd121, 4'd3};
      5'd30:   weights = {4'd1, 8'd8, 8'd124, 4'd2};
      default: weights = {4'd1, 8'd4, 8'd126, 4'd1};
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
      product_0      <= 14'(taps_2[9:0]) * 14'(weights_2[23:20]);
      product_1_low  <= 14'(taps_2[19:10]) * 14'(weights_2[15:12]);
      product_1_high <= 14'(taps_2[19:10]) * 14'(weights_2[19:16]);
      product_2_low  <= 14'(taps_2[29:20]) * 14'(weights_2[7:4]);
      product_2_high <= 14'(taps_2[29:20]) * 14'(weights_2[11:8]);
      product_3      <= 14'(taps_2[39:30]) * 14'(weights_2[3:0]);
      planes_3       <= planes_2;
      pos_3          <= pos_2;
    end
  end

  // L4 sum with rounding: bits 9:4 of y = sum >>> 7 are bits 5:0 of sum >>> 11
  assign sum = signed'(20'(product_1_low) + (20'(product_1_high) << 4)
                     + 20'(product_2_low) + (20'(product_2_high) << 4)
                     + 20'd64 - 20'(product_0) - 20'(product_3));

  always_ff @(posedge clk) begin
    if (rst)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      scaled_4 <= 10'(sum >>> 11);
      planes_4 <= planes_3;
      pos_4    <= pos_3;
    end
  end

  // L5 clamp to 0..1023 and amplitude bin
  assign amplitude = scaled_4[9] ? 6'd0 : ((|scaled_4[8:6]) ? 6'd63 : scaled_4[5:0]);

  always_ff @(posedge clk) begin
    if (rst)
      point_valid <= 1'b0;
    else
      point_valid <= valid_4;
  end

  always_ff @(posedge clk) begin
    if (valid_4) begin
      point_amp    <= amplitude;
      point_planes <= planes_4;
      point_pos    <= pos_4;
    end
  end

endmodule
