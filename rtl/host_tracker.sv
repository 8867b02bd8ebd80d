module host_tracker (
  input  logic clk,
  input  logic target_clk,
  input  logic [8:0] target_u,
  input  logic [15:0] deviation,
  input  logic [8:0] spill_range,
  input  logic [7:0] spill_gain,
  input  logic read_valid,
  input  logic signed [15:0] hr,
  input  logic signed [15:0] hi,
  input  logic [15:0] spillover,
  input  logic [2:0] spill_shift,
  input  logic error_reference,
  input  logic signed [15:0] yr_s,
  input  logic signed [15:0] yi_s,
  input  logic signed [15:0] hr_s,
  input  logic signed [15:0] hi_s,
  input  logic reference_positive,
  input  logic real_negative,
  input  logic imag_negative,
  input  logic [15:0] variance_s,
  input  logic [15:0] spillover_s,
  input  logic [2:0] var_shift,
  output logic [15:0] variance_new,
  output logic [15:0] spillover_new
);

  // spillover target from the distance to the host, one cycle before the read data
  logic [11:0] reach;
  logic signed [12:0] excess;
  logic [19:0] target_product;
  logic [15:0] target;

  assign reach = {3'd0, spill_range} + {1'd0, deviation[15:5]};
  assign excess = $signed({1'b0, reach}) - $signed(13'd280 + {4'd0, target_u});
  assign target_product = excess < 0 ? 20'd0 : spill_gain * excess[11:0];

  always_ff @(posedge target_clk) begin
    target <= target_product > 20'd65535 ? 16'hffff : target_product[15:0];
  end

  // read stage: spillover recursion and the QPSK point of the stored estimate
  logic signed [16:0] spill_delta;
  logic signed [31:0] scaled_r;
  logic signed [31:0] scaled_i;
  logic signed [15:0] gr;
  logic signed [15:0] gi;

  assign spill_delta = $signed({1'b0, target}) - $signed({1'b0, spillover});
  assign scaled_r = hr * 16'sd23170 + 32'sd16384;
  assign scaled_i = hi * 16'sd23170 + 32'sd16384;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      spillover_new <= $signed({1'b0, spillover}) + (spill_delta >>> spill_shift);
    end
    gr <= scaled_r >>> 15;
    gi <= scaled_i >>> 15;
  end

  // decision error e = Y - X, with X = t H for a reference and
  // G (ar + j ai) for data; each term is added or subtracted by inverting it
  // and carrying one in
  logic signed [17:0] term_r0;
  logic signed [17:0] term_r1;
  logic signed [17:0] term_i0;
  logic signed [17:0] term_i1;
  logic minus_r0;
  logic minus_r1;
  logic minus_i0;
  logic minus_i1;

  always_comb begin
    if (error_reference) begin
      term_r0 = hr_s;
      term_i0 = hi_s;
      term_r1 = '0;
      term_i1 = '0;
      minus_r0 = reference_positive;
      minus_i0 = reference_positive;
      minus_r1 = 1'b0;
      minus_i1 = 1'b0;
    end else begin
      term_r0 = gr;
      term_i0 = gr;
      term_r1 = gi;
      term_i1 = gi;
      minus_r0 = !real_negative;
      minus_r1 = imag_negative;
      minus_i0 = !imag_negative;
      minus_i1 = !real_negative;
    end
  end

  logic signed [17:0] error_r;
  logic signed [17:0] error_i;

  assign error_r = yr_s + (term_r0 ^ $signed({18{minus_r0}})) + (term_r1 ^ $signed({18{minus_r1}}))
                   + $signed({16'd0, minus_r0}) + $signed({16'd0, minus_r1});
  assign error_i = yi_s + (term_i0 ^ $signed({18{minus_i0}})) + (term_i1 ^ $signed({18{minus_i1}}))
                   + $signed({16'd0, minus_i0}) + $signed({16'd0, minus_i1});

  // The error power saturates once either component leaves the 9-bit range,
  // so only small squares are needed.
  logic in_range;
  logic signed [8:0] short_r;
  logic signed [8:0] short_i;
  logic signed [17:0] square_r;
  logic signed [17:0] square_i;
  logic [17:0] power;
  logic [15:0] error_power;

  assign in_range = (error_r[17:8] == '0 || error_r[17:8] == '1)
                    && (error_i[17:8] == '0 || error_i[17:8] == '1);
  assign short_r = error_r[8:0];
  assign short_i = error_i[8:0];
  assign square_r = short_r * short_r;
  assign square_i = short_i * short_i;
  assign power = square_r + square_i;

  always_ff @(posedge clk) begin
    error_power <= in_range && power < 18'd65536 ? power[15:0] : 16'hffff;
  end

  // variance recursion with the spillover taken out of the error power
  logic signed [16:0] clean;
  logic signed [17:0] clean_less_v;
  logic signed [17:0] variance_delta;
  logic [15:0] variance_sum;

  assign clean = $signed({1'b0, error_power}) - $signed({1'b0, spillover_s});
  assign clean_less_v = $signed({2'b0, error_power}) - $signed({2'b0, spillover_s})
                        - $signed({2'b0, variance_s});
  assign variance_delta = clean < 0 ? -$signed({2'b0, variance_s}) : clean_less_v;
  assign variance_sum = $signed({1'b0, variance_s}) + (variance_delta >>> var_shift);
  assign variance_new = variance_sum == 16'd0 ? 16'd1 : variance_sum;

endmodule
