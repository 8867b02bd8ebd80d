module channel_est (
  input  logic clk,
  input  logic odd,
  input  logic weight_valid,
  input  logic weight_upper,
  input  logic [4:0] weight_position,
  input  logic read_valid,
  input  logic signed [15:0] yr,
  input  logic signed [15:0] yi,
  input  logic signed [15:0] hr,
  input  logic signed [15:0] hi,
  input  logic sync_known,
  input  logic sync_positive,
  input  logic error_valid,
  input  logic error_first,
  input  logic error_reference,
  input  logic error_upper,
  input  logic signed [15:0] yr_s,
  input  logic signed [15:0] yi_s,
  input  logic signed [15:0] hr_s,
  input  logic signed [15:0] hi_s,
  input  logic [2:0] est_shift,
  output logic reference_positive,
  output logic real_negative,
  output logic imag_negative,
  output logic signed [15:0] estimate_r,
  output logic signed [15:0] estimate_i,
  input  logic signed [15:0] equal_hr,
  input  logic signed [15:0] equal_hi,
  input  logic signed [15:0] equal_yr,
  input  logic signed [15:0] equal_yi,
  output logic signed [32:0] product
);

  // interpolation weights, round(j * 65536 / 19)
  logic [15:0] weight;

  always_comb begin
    case (weight_position)
      5'd1:    weight = 16'd3449;
      5'd2:    weight = 16'd6899;
      5'd3:    weight = 16'd10348;
      5'd4:    weight = 16'd13797;
      5'd5:    weight = 16'd17246;
      5'd6:    weight = 16'd20696;
      5'd7:    weight = 16'd24145;
      5'd8:    weight = 16'd27594;
      5'd9:    weight = 16'd31043;
      5'd10:   weight = 16'd34493;
      5'd11:   weight = 16'd37942;
      5'd12:   weight = 16'd41391;
      5'd13:   weight = 16'd44840;
      5'd14:   weight = 16'd48290;
      5'd15:   weight = 16'd51739;
      5'd16:   weight = 16'd55188;
      5'd17:   weight = 16'd58637;
      5'd18:   weight = 16'd62087;
      default: weight = 16'd0;
    endcase
  end

  // Each sideband keeps the raw estimate of the partition's first reference
  // and the slope to its second one.
  logic signed [15:0] base_r [2];
  logic signed [15:0] base_i [2];
  logic signed [16:0] slope_r [2];
  logic signed [16:0] slope_i [2];

  // The three multiplier pairs serve one use in even cycles and another in
  // odd cycles, because a step takes two cycles:
  // pair a, Re(Y conj H) on the read data, then raw . H for the inversion test
  // pair b, Im(Y conj H) on the read data, then Im(Y conj H') for the soft bits
  // pair c, Re(Y conj H') for the soft bits, then slope times weight
  logic signed [15:0] raw_r;
  logic signed [15:0] raw_i;
  logic signed [16:0] left_c0;
  logic signed [16:0] left_c1;
  logic signed [15:0] left_a0;
  logic signed [15:0] left_a1;
  logic signed [15:0] right_a0;
  logic signed [15:0] right_a1;
  logic signed [15:0] left_b0;
  logic signed [15:0] left_b1;
  logic signed [15:0] right_b0;
  logic signed [15:0] right_b1;
  logic signed [16:0] right_c0;
  logic signed [16:0] right_c1;
  logic signed [32:0] dot_a;
  logic signed [32:0] cross_b;
  logic signed [33:0] mult_c0;
  logic signed [33:0] mult_c1;

  always_comb begin
    if (odd) begin
      left_a0 = raw_r;
      left_a1 = raw_i;
      right_a0 = hr_s;
      right_a1 = hi_s;
      left_b0 = equal_yi;
      left_b1 = equal_yr;
      right_b0 = equal_hr;
      right_b1 = equal_hi;
      left_c0 = slope_r[weight_upper];
      left_c1 = slope_i[weight_upper];
      right_c0 = {1'b0, weight};
      right_c1 = {1'b0, weight};
    end else begin
      left_a0 = yr;
      left_a1 = yi;
      right_a0 = hr;
      right_a1 = hi;
      left_b0 = yi;
      left_b1 = yr;
      right_b0 = hr;
      right_b1 = hi;
      left_c0 = equal_hr;
      left_c1 = equal_hi;
      right_c0 = equal_yr;
      right_c1 = equal_yi;
    end
  end

  assign dot_a = left_a0 * right_a0 + left_a1 * right_a1;
  assign cross_b = left_b0 * right_b0 - left_b1 * right_b1;
  assign mult_c0 = left_c0 * right_c0;
  assign mult_c1 = left_c1 * right_c1;

  // Im(Y conj H') after the odd cycle, Re(Y conj H') after the even one
  always_ff @(posedge clk) begin
    product <= odd ? cross_b : 33'(mult_c0 + mult_c1);
  end

  // interpolated estimate of a data step
  logic signed [15:0] interp_r;
  logic signed [15:0] interp_i;

  always_ff @(posedge clk) begin
    if (weight_valid) begin
      interp_r <= base_r[weight_upper] + (mult_c0 >>> 16);
      interp_i <= base_i[weight_upper] + (mult_c1 >>> 16);
    end
  end

  // read stage: reference sign and decision signs
  logic unset;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      reference_positive <= sync_known ? sync_positive : dot_a >= 0;
      real_negative <= dot_a < 0;
      imag_negative <= cross_b < 0;
      unset <= hr == 16'sd0 && hi == 16'sd0;
    end
  end

  // raw estimate and the test for an inverted estimate
  logic signed [15:0] negated_r;
  logic signed [15:0] negated_i;

  assign negated_r = yr_s == -16'sd32768 ? 16'sd32767 : -yr_s;
  assign negated_i = yi_s == -16'sd32768 ? 16'sd32767 : -yi_s;

  always_comb begin
    if (!error_reference) begin
      raw_r = interp_r;
      raw_i = interp_i;
    end else if (reference_positive) begin
      raw_r = yr_s;
      raw_i = yi_s;
    end else begin
      raw_r = negated_r;
      raw_i = negated_i;
    end
  end

  logic replace;
  logic signed [15:0] raw_r_s;
  logic signed [15:0] raw_i_s;

  always_ff @(posedge clk) begin
    replace <= unset || dot_a < 0;
    raw_r_s <= raw_r;
    raw_i_s <= raw_i;
  end

  // A reference moves the partition on: the old second reference becomes the
  // base. The first reference of a sideband starts from a flat slope.
  logic signed [15:0] next_base_r;
  logic signed [15:0] next_base_i;

  assign next_base_r = error_first ? raw_r : base_r[error_upper] + slope_r[error_upper];
  assign next_base_i = error_first ? raw_i : base_i[error_upper] + slope_i[error_upper];

  always_ff @(posedge clk) begin
    if (error_valid && error_reference) begin
      base_r[error_upper] <= next_base_r;
      base_i[error_upper] <= next_base_i;
      slope_r[error_upper] <= raw_r - next_base_r;
      slope_i[error_upper] <= raw_i - next_base_i;
    end
  end

  // smoothing
  logic signed [16:0] delta_r;
  logic signed [16:0] delta_i;
  logic signed [15:0] smooth_r;
  logic signed [15:0] smooth_i;

  assign delta_r = raw_r_s - hr_s;
  assign delta_i = raw_i_s - hi_s;
  assign smooth_r = hr_s + (delta_r >>> est_shift);
  assign smooth_i = hi_s + (delta_i >>> est_shift);
  assign estimate_r = replace ? raw_r_s : smooth_r;
  assign estimate_i = replace ? raw_i_s : smooth_i;

endmodule
