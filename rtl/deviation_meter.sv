module deviation_meter #(
  parameter int BRANCHES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [31:0] sample_a,
  input  logic [31:0] sample_b,
  input  logic last,
  input  logic block_last,
  input  logic skipped,
  input  logic clear,
  output logic done,
  output logic [15:0] dev_a,
  output logic [15:0] dev_b,
  input  logic scan_en
);

  localparam int STEP_LAST = 22;

  logic busy;
  logic branch;
  logic last_branch;
  logic [4:0] step;
  logic finish_last;
  logic finish_block;
  logic finish_skipped;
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
  logic signed [21:0] sum_a;
  logic signed [21:0] sum_b;
  logic signed [21:0] sum_next;
  logic [21:0] sum_magnitude;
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
    .enable(start || busy || done || clear),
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
  // a zero vector, as from the cleared history, adds no angle to the block
  assign sum_next = (branch ? sum_b : sum_a) + (zero_vector ? 22'sd0 : 22'(angle));
  assign sum_magnitude = sum_next[21] ? 22'(-sum_next) : 22'(sum_next);
  // mean step of a block of 16 pairs
  assign deviation = (sum_magnitude[21:4] > 18'd65535) ? 16'hffff : sum_magnitude[19:4];

  // step sequence of one branch
  assign last_branch = (BRANCHES == 1) || branch;

  always_ff @(posedge meter_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      finish_last <= 1'b0;
      finish_block <= 1'b0;
      finish_skipped <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      step <= '0;
      finish_last <= last;
      finish_block <= block_last;
      finish_skipped <= skipped;
    end else if (busy) begin
      if (step == 5'(STEP_LAST)) begin
        step <= '0;
        busy <= !last_branch;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  if (BRANCHES == 2) begin : g_branch
    always_ff @(posedge meter_clk or negedge rst_n) begin
      if (!rst_n) begin
        branch <= 1'b0;
      end else if (start && !busy) begin
        branch <= 1'b0;
      end else if (busy && step == 5'(STEP_LAST)) begin
        branch <= 1'b1;
      end
    end
  end else begin : g_no_branch
    assign branch = 1'b0;
  end

  // products xr*pr, xi*pi, xi*pr, xr*pi, with registered operands
  always_ff @(posedge meter_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_x <= '0;
      operand_p <= '0;
      product <= '0;
      accumulator <= '0;
      zr <= '0;
      zi <= '0;
    end else if (busy) begin
      case (step)
        5'd0: begin
          operand_x <= current[31:16];
          operand_p <= previous[31:16];
        end
        5'd1: begin
          operand_x <= current[15:0];
          operand_p <= previous[15:0];
        end
        5'd2: begin
          operand_x <= current[15:0];
          operand_p <= previous[31:16];
        end
        default: begin
          operand_x <= current[31:16];
          operand_p <= previous[15:0];
        end
      endcase
      product <= operand_x * operand_p;
      if (step == 5'd2 || step == 5'd4) begin
        accumulator <= 33'(product);
      end
      if (step == 5'd3) begin
        zr <= 17'((accumulator + 33'(product)) >>> 16);
      end
      if (step == 5'd5) begin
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
      if (step == 5'd6) begin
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
      end else if (step > 5'd6 && step < 5'd21) begin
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

  // history, block sums, running peaks and the latched peaks
  always_ff @(posedge meter_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_a <= '0;
      sum_a <= '0;
      peak_a <= '0;
      dev_a <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        sum_a <= '0;
        peak_a <= '0;
      end else if (busy && step == 5'd21) begin
        if (!branch) begin
          sum_a <= finish_block ? 22'sd0 : sum_next;
          if (finish_block && deviation > peak_a) begin
            peak_a <= deviation;
          end
        end
      end else if (busy && last_branch && step == 5'(STEP_LAST)) begin
        done <= 1'b1;
        if (finish_last) begin
          sum_a <= '0;
          peak_a <= '0;
        end
        if (finish_last && !finish_skipped) begin
          dev_a <= peak_a;
        end
      end
      if (busy && !branch && step == 5'(STEP_LAST)) begin
        previous_a <= sample_a;
      end
    end
  end

  if (BRANCHES == 2) begin : g_branch_b
    always_ff @(posedge meter_clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_b <= '0;
        sum_b <= '0;
        peak_b <= '0;
        dev_b <= '0;
      end else begin
        if (clear) begin
          sum_b <= '0;
          peak_b <= '0;
        end else if (busy && step == 5'd21) begin
          if (branch) begin
            sum_b <= finish_block ? 22'sd0 : sum_next;
            if (finish_block && deviation > peak_b) begin
              peak_b <= deviation;
            end
          end
        end else if (busy && branch && step == 5'(STEP_LAST)) begin
          if (finish_last) begin
            sum_b <= '0;
            peak_b <= '0;
          end
          if (finish_last && !finish_skipped) begin
            dev_b <= peak_b;
          end
        end
        if (busy && branch && step == 5'(STEP_LAST)) begin
          previous_b <= sample_b;
        end
      end
    end
  end else begin : g_no_branch_b
    assign previous_b = '0;
    assign sum_b = '0;
    assign dev_b = '0;
  end

endmodule
