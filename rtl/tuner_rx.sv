module tuner_rx (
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

  logic [14:0] shift_a_i;
  logic [14:0] shift_a_q;
  logic [3:0] count_a;
  logic [14:0] shift_b_i;
  logic [14:0] shift_b_q;
  logic [3:0] count_b;

  // branch A: count 0 is idle, 1 to 15 are bits received
  always_ff @(posedge tuner_bclk or negedge rst_n) begin
    if (!rst_n) begin
      shift_a_i <= '0;
      shift_a_q <= '0;
      count_a <= '0;
      word_a <= '0;
      toggle_a <= 1'b0;
    end else begin
      shift_a_i <= {shift_a_i[13:0], a_i};
      shift_a_q <= {shift_a_q[13:0], a_q};
      if (a_ws) begin
        count_a <= 4'd1;
      end else if (count_a == 4'd15) begin
        word_a <= {shift_a_i, a_i, shift_a_q, a_q};
        toggle_a <= ~toggle_a;
        count_a <= 4'd0;
      end else if (count_a != 4'd0) begin
        count_a <= count_a + 4'd1;
      end
    end
  end

  // branch B
  always_ff @(posedge tuner_bclk or negedge rst_n) begin
    if (!rst_n) begin
      shift_b_i <= '0;
      shift_b_q <= '0;
      count_b <= '0;
      word_b <= '0;
      toggle_b <= 1'b0;
    end else begin
      shift_b_i <= {shift_b_i[13:0], b_i};
      shift_b_q <= {shift_b_q[13:0], b_q};
      if (b_ws) begin
        count_b <= 4'd1;
      end else if (count_b == 4'd15) begin
        word_b <= {shift_b_i, b_i, shift_b_q, b_q};
        toggle_b <= ~toggle_b;
        count_b <= 4'd0;
      end else if (count_b != 4'd0) begin
        count_b <= count_b + 4'd1;
      end
    end
  end

endmodule
