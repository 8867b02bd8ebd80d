module deviation_meter #(
  parameter int BRANCHES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [31:0] sample_a,
  input  logic [31:0] sample_b,
  input  logic last,
  input  logic skipped,
  input  logic clear,
  output logic done,
  output logic [15:0] dev_a,
  output logic [15:0] dev_b,
  input  logic scan_en
);

  localparam int STEP_LAST = 48;
  localparam int TAPS = 23;
  localparam logic [4:0] FULL = 5'd23;

  logic busy;
  logic branch;
  logic last_branch;
  logic [5:0] step;
  logic finish_last;
  logic finish_skipped;
  logic [4:0] fill;
  logic counted;
  logic clear_wait;
  logic clear_now;
  logic [31:0] previous_a;
  logic [31:0] previous_b;
  logic [31:0] current;
  logic [31:0] previous;
  logic signed [15:0] operand_x;
  logic signed [15:0] operand_p;
  logic signed [31:0] product;
  logic signed [32:0] accumulator;
  logic signed [16:0] zr;
  logic signed [16:0] zi;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [17:0] angle;
  logic [3:0] iteration;
  logic zero_vector;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [13:0] atan;
  logic signed [15:0] history_a [TAPS];
  logic signed [15:0] history_b [TAPS];
  logic signed [15:0] new_step;
  logic [4:0] tap;
  logic [4:0] tap_half;
  logic signed [15:0] coefficient;
  logic history_a_clk;
  logic history_b_clk;
  logic [32:0] output_magnitude;
  logic [15:0] deviation;
  logic [15:0] peak_a;
  logic [15:0] peak_b;

  // the caller holds both samples until done
  assign current = branch ? sample_b : sample_a;
  assign previous = branch ? previous_b : previous_a;

  // the meter runs for 23 cycles a branch of each step and holds in between
  logic meter_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(start || busy || done || clear || clear_wait),
    .test_enable(scan_en),
    .gated_clk(meter_clk)
  );

  // atan(2^-i) in units of 2 pi / 65536
  always_comb begin
    case (iteration)
      4'd0: atan = 14'd8192;
      4'd1: atan = 14'd4836;
      4'd2: atan = 14'd2555;
      4'd3: atan = 14'd1297;
      4'd4: atan = 14'd651;
      4'd5: atan = 14'd326;
      4'd6: atan = 14'd163;
      4'd7: atan = 14'd81;
      4'd8: atan = 14'd41;
      4'd9: atan = 14'd20;
      4'd10: atan = 14'd10;
      4'd11: atan = 14'd5;
      4'd12: atan = 14'd3;
      4'd13: atan = 14'd1;
      default: atan = 14'd0;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // low-pass filter on the step angles, flat to 53 kHz and 35 dB down from 125 kHz, coefficients summing to 2^15
  always_comb begin
    case (tap_half)
      5'd0: coefficient = 16'sd146;
      5'd1: coefficient = 16'sd265;
      5'd2: coefficient = 16'sd221;
      5'd3: coefficient = -16'sd114;
      5'd4: coefficient = -16'sd673;
      5'd5: coefficient = -16'sd1121;
      5'd6: coefficient = -16'sd955;
      5'd7: coefficient = 16'sd219;
      5'd8: coefficient = 16'sd2378;
      5'd9: coefficient = 16'sd4970;
      5'd10: coefficient = 16'sd7092;
      default: coefficient = 16'sd7912;
    endcase
  end

  // a zero vector, as after a clear of the previous samples, is a step of zero; a step past half a turn wraps
  assign new_step = zero_vector ? 16'sd0 : angle[15:0];

  // The history rotates once a cycle while the taps are read from its oldest entry, so that it is back in
  // order after the last tap. The coefficients are symmetric.
  assign tap = (step > 6'd21 && step < 6'd45) ? 5'(step - 6'd22) : 5'd0;
  assign tap_half = (tap > 5'd11) ? 5'd22 - tap : tap;

  assign output_magnitude = accumulator[32] ? 33'(-accumulator) : 33'(accumulator);
  assign deviation = (output_magnitude[32:15] > 18'd65535) ? 16'hffff : output_magnitude[30:15];
  assign counted = (fill == FULL);

  // step sequence of one branch
  assign last_branch = (BRANCHES == 1) || branch;

  always_ff @(posedge meter_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      finish_last <= 1'b0;
      finish_skipped <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      step <= '0;
      finish_last <= last;
      finish_skipped <= skipped;
    end else if (busy) begin
      if (step == 6'(STEP_LAST)) begin
        step <= '0;
        busy <= !last_branch;
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  // A clear waits for the measurement in flight, whose pair stepped before the restart and belongs to the
  // symbol before it. The clear comes first when a step starts in the same cycle.
  assign clear_now = (clear || clear_wait) && !busy;

  always_ff @(posedge meter_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_wait <= 1'b0;
      fill <= '0;
    end else begin
      clear_wait <= (clear || clear_wait) && busy;
      if (clear_now) begin
        fill <= (start && !busy) ? 5'd1 : 5'd0;
      end else if (start && !busy && fill != FULL) begin
        fill <= fill + 5'd1;
      end
    end
  end

  if (BRANCHES == 2) begin : g_branch
    always_ff @(posedge meter_clk or negedge rst_n) begin
      if (!rst_n) begin
        branch <= 1'b0;
      end else if (start && !busy) begin
        branch <= 1'b0;
      end else if (busy && step == 6'(STEP_LAST)) begin
        branch <= 1'b1;
      end
    end
  end else begin : g_no_branch
    assign branch = 1'b0;
  end

  // products xr*pr, xi*pi, xi*pr, xr*pi, then the filter taps, with registered operands
  always_ff @(posedge meter_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_x <= '0;
      operand_p <= '0;
      product <= '0;
      accumulator <= '0;
      zr <= '0;
      zi <= '0;
    end else if (busy) begin
      if (step > 6'd21) begin
        operand_x <= branch ? history_b[TAPS - 1] : history_a[TAPS - 1];
        operand_p <= coefficient;
      end else begin
        case (step)
          6'd0: begin
            operand_x <= current[31:16];
            operand_p <= previous[31:16];
          end
          6'd1: begin
            operand_x <= current[15:0];
            operand_p <= previous[15:0];
          end
          6'd2: begin
            operand_x <= current[15:0];
            operand_p <= previous[31:16];
          end
          default: begin
            operand_x <= current[31:16];
            operand_p <= previous[15:0];
          end
        endcase
      end
      product <= operand_x * operand_p;
      if (step == 6'd2 || step == 6'd4 || step == 6'd24) begin
        accumulator <= 33'(product);
      end else if (step > 6'd24 && step < 6'd47) begin
        accumulator <= accumulator + 33'(product);
      end
      if (step == 6'd3) begin
        zr <= 17'((accumulator + 33'(product)) >>> 16);
      end
      if (step == 6'd5) begin
        zi <= 17'((accumulator - 33'(product)) >>> 16);
      end
    end
  end

  // vectoring rotation, starting from the right half plane
  always_ff @(posedge meter_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      angle <= '0;
      iteration <= '0;
      zero_vector <= 1'b0;
    end else if (busy) begin
      if (step == 6'd6) begin
        iteration <= '0;
        zero_vector <= (zr == 17'sd0) && (zi == 17'sd0);
        if (zr[16]) begin
          x <= -20'(zr);
          y <= -20'(zi);
          angle <= zi[16] ? -18'sd32768 : 18'sd32768;
        end else begin
          x <= 20'(zr);
          y <= 20'(zi);
          angle <= '0;
        end
      end else if (step > 6'd6 && step < 6'd21) begin
        iteration <= iteration + 4'd1;
        if (!y[19]) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          angle <= angle + 18'(atan);
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          angle <= angle - 18'(atan);
        end
      end
    end
  end

  // previous samples, step histories, running peaks and the latched peaks
  always_ff @(posedge meter_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_a <= '0;
      peak_a <= '0;
      dev_a <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clear_now) begin
        previous_a <= '0;
        peak_a <= '0;
      end else if (busy && !branch && step == 6'd47) begin
        if (counted && deviation > peak_a) begin
          peak_a <= deviation;
        end
      end else if (busy && last_branch && step == 6'(STEP_LAST)) begin
        done <= 1'b1;
        if (finish_last) begin
          peak_a <= '0;
        end
        if (finish_last && !finish_skipped) begin
          dev_a <= peak_a;
        end
      end
      if (busy && !branch && step == 6'(STEP_LAST)) begin
        previous_a <= sample_a;
      end
    end
  end

  // The history takes the new step in step 21 and rotates through the taps in steps 22 to 44. Its
  // gate opens in the same steps, and the enable keeps it right with the gate held open.
  clock_gate u_history_a_clock_gate (
    .clk(clk),
    .enable(busy && !branch && step > 6'd20 && step < 6'd45),
    .test_enable(scan_en),
    .gated_clk(history_a_clk)
  );

  always_ff @(posedge history_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        history_a[k] <= '0;
      end
    end else if (busy && !branch && step > 6'd20 && step < 6'd45) begin
      history_a[0] <= (step == 6'd21) ? new_step : history_a[TAPS - 1];
      for (int k = 1; k < TAPS; k++) begin
        history_a[k] <= history_a[k - 1];
      end
    end
  end

  if (BRANCHES == 2) begin : g_branch_b
    always_ff @(posedge meter_clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_b <= '0;
        peak_b <= '0;
        dev_b <= '0;
      end else begin
        if (clear_now) begin
          previous_b <= '0;
          peak_b <= '0;
        end else if (busy && branch && step == 6'd47) begin
          if (counted && deviation > peak_b) begin
            peak_b <= deviation;
          end
        end else if (busy && branch && step == 6'(STEP_LAST)) begin
          if (finish_last) begin
            peak_b <= '0;
          end
          if (finish_last && !finish_skipped) begin
            dev_b <= peak_b;
          end
        end
        if (busy && branch && step == 6'(STEP_LAST)) begin
          previous_b <= sample_b;
        end
      end
    end

    clock_gate u_history_b_clock_gate (
      .clk(clk),
      .enable(busy && branch && step > 6'd20 && step < 6'd45),
      .test_enable(scan_en),
      .gated_clk(history_b_clk)
    );

    always_ff @(posedge history_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < TAPS; k++) begin
          history_b[k] <= '0;
        end
      end else if (busy && branch && step > 6'd20 && step < 6'd45) begin
        history_b[0] <= (step == 6'd21) ? new_step : history_b[TAPS - 1];
        for (int k = 1; k < TAPS; k++) begin
          history_b[k] <= history_b[k - 1];
        end
      end
    end
  end else begin : g_no_branch_b
    assign previous_b = '0;
    assign dev_b = '0;
    assign history_b_clk = 1'b0;
    always_comb begin
      for (int k = 0; k < TAPS; k++) begin
        history_b[k] = '0;
      end
    end
  end

endmodule
