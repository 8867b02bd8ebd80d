module weighting #(
  parameter int METRIC_WIDTH = 14
) (
  input  logic clk,
  input  logic power_valid,
  input  logic [15:0] variance,
  input  logic [15:0] spillover,
  input  logic [7:0] erase_ratio,
  input  logic [3:0] soft_gain,
  input  logic signed [32:0] product,
  output logic signed [METRIC_WIDTH-1:0] soft_bit,
  output logic soft_limited,
  input  logic signed [15:0] other,
  output logic signed [METRIC_WIDTH-1:0] branch_sum,
  output logic sum_limited
);

  localparam logic signed [METRIC_WIDTH-1:0] METRIC_MAX = {1'b0, {(METRIC_WIDTH - 1){1'b1}}};
  localparam logic signed [METRIC_WIDTH-1:0] METRIC_MIN = {1'b1, {(METRIC_WIDTH - 1){1'b0}}};

  // leading-one normalization of noise plus spillover
  logic [16:0] total;
  logic [4:0] lead;
  logic [22:0] normalized;
  logic [5:0] fraction;
  logic [15:0] reciprocal;

  assign total = variance + spillover;

  always_comb begin
    lead = 5'd0;
    for (int b = 1; b < 17; b++) begin
      if (total[b]) begin
        lead = 5'(b);
      end
    end
  end

  assign normalized = {total, 6'd0} >> lead;
  assign fraction = normalized[5:0];

  // round(2^21 / (64 + f))
  always_comb begin
    case (fraction)
      6'd0:  reciprocal = 16'd32768;
      6'd1:  reciprocal = 16'd32264;
      6'd2:  reciprocal = 16'd31775;
      6'd3:  reciprocal = 16'd31301;
      6'd4:  reciprocal = 16'd30840;
      6'd5:  reciprocal = 16'd30394;
      6'd6:  reciprocal = 16'd29959;
      6'd7:  reciprocal = 16'd29537;
      6'd8:  reciprocal = 16'd29127;
      6'd9:  reciprocal = 16'd28728;
      6'd10: reciprocal = 16'd28340;
      6'd11: reciprocal = 16'd27962;
      6'd12: reciprocal = 16'd27594;
      6'd13: reciprocal = 16'd27236;
      6'd14: reciprocal = 16'd26887;
      6'd15: reciprocal = 16'd26546;
      6'd16: reciprocal = 16'd26214;
      6'd17: reciprocal = 16'd25891;
      6'd18: reciprocal = 16'd25575;
      6'd19: reciprocal = 16'd25267;
      6'd20: reciprocal = 16'd24966;
      6'd21: reciprocal = 16'd24672;
      6'd22: reciprocal = 16'd24385;
      6'd23: reciprocal = 16'd24105;
      6'd24: reciprocal = 16'd23831;
      6'd25: reciprocal = 16'd23564;
      6'd26: reciprocal = 16'd23302;
      6'd27: reciprocal = 16'd23046;
      6'd28: reciprocal = 16'd22795;
      6'd29: reciprocal = 16'd22550;
      6'd30: reciprocal = 16'd22310;
      6'd31: reciprocal = 16'd22075;
      6'd32: reciprocal = 16'd21845;
      6'd33: reciprocal = 16'd21620;
      6'd34: reciprocal = 16'd21400;
      6'd35: reciprocal = 16'd21183;
      6'd36: reciprocal = 16'd20972;
      6'd37: reciprocal = 16'd20764;
      6'd38: reciprocal = 16'd20560;
      6'd39: reciprocal = 16'd20361;
      6'd40: reciprocal = 16'd20165;
      6'd41: reciprocal = 16'd19973;
      6'd42: reciprocal = 16'd19784;
      6'd43: reciprocal = 16'd19600;
      6'd44: reciprocal = 16'd19418;
      6'd45: reciprocal = 16'd19240;
      6'd46: reciprocal = 16'd19065;
      6'd47: reciprocal = 16'd18893;
      6'd48: reciprocal = 16'd18725;
      6'd49: reciprocal = 16'd18559;
      6'd50: reciprocal = 16'd18396;
      6'd51: reciprocal = 16'd18236;
      6'd52: reciprocal = 16'd18079;
      6'd53: reciprocal = 16'd17924;
      6'd54: reciprocal = 16'd17772;
      6'd55: reciprocal = 16'd17623;
      6'd56: reciprocal = 16'd17476;
      6'd57: reciprocal = 16'd17332;
      6'd58: reciprocal = 16'd17190;
      6'd59: reciprocal = 16'd17050;
      6'd60: reciprocal = 16'd16913;
      6'd61: reciprocal = 16'd16777;
      6'd62: reciprocal = 16'd16644;
      6'd63: reciprocal = 16'd16513;
      default: reciprocal = 16'd0;
    endcase
  end

  // erasure test
  logic [23:0] erase_limit;

  assign erase_limit = erase_ratio * variance;

  logic [15:0] reciprocal_s;
  logic [4:0] shift_s;
  logic erase_s;

  always_ff @(posedge clk) begin
    if (power_valid) begin
      reciprocal_s <= reciprocal;
      shift_s <= 5'd15 + lead - {1'b0, soft_gain};
      erase_s <= {4'd0, spillover, 4'd0} > erase_limit;
    end
  end

  // scaling, Q in the even cycle and I in the odd one
  logic signed [49:0] scaled;
  logic [4:0] shift_t;
  logic erase_t;

  always_ff @(posedge clk) begin
    scaled <= product * $signed({1'b0, reciprocal_s});
    shift_t <= shift_s;
    erase_t <= erase_s;
  end

  function automatic logic signed [METRIC_WIDTH-1:0] limit(input logic signed [49:0] value);
    if (value > 50'(METRIC_MAX)) begin
      limit = METRIC_MAX;
    end else if (value < 50'(METRIC_MIN)) begin
      limit = METRIC_MIN;
    end else begin
      limit = value[METRIC_WIDTH-1:0];
    end
  endfunction

  // soft bit and the branch sum
  logic signed [49:0] summed;

  assign soft_bit = erase_t ? '0 : limit(scaled >>> shift_t);
  assign summed = 50'(other) + 50'(soft_bit);
  assign branch_sum = limit(summed);

  // a soft bit of a subcarrier that is not erased, limited to the metric range
  logic signed [49:0] shifted;

  assign shifted = scaled >>> shift_t;
  assign soft_limited = !erase_t && (shifted > 50'(METRIC_MAX) || shifted < 50'(METRIC_MIN));

  // the sum of a subcarrier that this branch did not erase, limited to the metric range
  assign sum_limited = !erase_t && (summed > 50'(METRIC_MAX) || summed < 50'(METRIC_MIN));

endmodule
