module tuner_rx #(
  parameter int BRANCHES = 2
) (
  input  logic tuner_bclk,
  input  logic rst_n,
  input  logic a_ws,
  input  logic a_i,
  input  logic a_q,
  input  logic b_ws,
  input  logic b_i,
  input  logic b_q,
  output logic [31:0] word_a,
  output logic [31:0] word_b,
  output logic toggle_a,
  output logic toggle_b
);

  logic pin_a_ws;
  logic pin_a_i;
  logic pin_a_q;
  logic pin_b_ws;
  logic pin_b_i;
  logic pin_b_q;
  logic [14:0] shift_a_i;
  logic [14:0] shift_a_q;
  logic [3:0] count_a;
  logic [14:0] shift_b_i;
  logic [14:0] shift_b_q;
  logic [3:0] count_b;

  // input registers at the pads
  // the tuner data arrives late in the bit period, so each line goes straight into a flip-flop
  always_ff @(posedge tuner_bclk or negedge rst_n) begin
    if (!rst_n) begin
      pin_a_ws <= 1'b0;
      pin_a_i <= 1'b0;
      pin_a_q <= 1'b0;
    end else begin
      pin_a_ws <= a_ws;
      pin_a_i <= a_i;
      pin_a_q <= a_q;
    end
  end

  // branch A: count 0 is idle, 1 to 15 are bits received
  always_ff @(posedge tuner_bclk or negedge rst_n) begin
    if (!rst_n) begin
      shift_a_i <= '0;
      shift_a_q <= '0;
      count_a <= '0;
      word_a <= '0;
      toggle_a <= 1'b0;
    end else begin
      shift_a_i <= {shift_a_i[13:0], pin_a_i};
      shift_a_q <= {shift_a_q[13:0], pin_a_q};
      if (pin_a_ws) begin
        count_a <= 4'd1;
      end else if (count_a == 4'd15) begin
        word_a <= {shift_a_i, pin_a_i, shift_a_q, pin_a_q};
        toggle_a <= ~toggle_a;
        count_a <= 4'd0;
      end else if (count_a != 4'd0) begin
        count_a <= count_a + 4'd1;
      end
    end
  end

  // branch B
  if (BRANCHES == 2) begin : g_branch_b
    always_ff @(posedge tuner_bclk or negedge rst_n) begin
      if (!rst_n) begin
        pin_b_ws <= 1'b0;
        pin_b_i <= 1'b0;
        pin_b_q <= 1'b0;
      end else begin
        pin_b_ws <= b_ws;
        pin_b_i <= b_i;
        pin_b_q <= b_q;
      end
    end

    always_ff @(posedge tuner_bclk or negedge rst_n) begin
      if (!rst_n) begin
        shift_b_i <= '0;
        shift_b_q <= '0;
        count_b <= '0;
        word_b <= '0;
        toggle_b <= 1'b0;
      end else begin
        shift_b_i <= {shift_b_i[13:0], pin_b_i};
        shift_b_q <= {shift_b_q[13:0], pin_b_q};
        if (pin_b_ws) begin
          count_b <= 4'd1;
        end else if (count_b == 4'd15) begin
          word_b <= {shift_b_i, pin_b_i, shift_b_q, pin_b_q};
          toggle_b <= ~toggle_b;
          count_b <= 4'd0;
        end else if (count_b != 4'd0) begin
          count_b <= count_b + 4'd1;
        end
      end
    end
  end else begin : g_no_branch_b
    assign word_b = '0;
    assign toggle_b = 1'b0;
  end

endmodule
