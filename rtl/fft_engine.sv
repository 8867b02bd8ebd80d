module fft_engine #(
  parameter int BRANCHES = 2,
  localparam int STATE_MACROS = 2 * BRANCHES
) (
  input  logic north_clk,
  input  logic south_clk,
  input  logic rst_n,
  input  logic start,
  input  logic [1:0] command,
  input  logic branch,
  input  logic signed [11:0] rotate_d,
  output logic done,
  output logic active,
  output logic cap_men,
  output logic cap_ren,
  output logic [9:0] cap_addr,
  input  logic [31:0] cap0_dout,
  input  logic [31:0] cap1_dout,
  output logic [3:0] xf_men,
  output logic [3:0] xf_wen,
  output logic [3:0] xf_ren,
  output logic [3:0][8:0] xf_addr,
  output logic [3:0][31:0] xf_din,
  input  logic [3:0][31:0] xf_dout,
  output logic tw_men,
  output logic tw_wen,
  output logic tw_ren,
  output logic [8:0] tw_addr,
  output logic [31:0] tw_din,
  input  logic [31:0] tw_dout,
  output logic [STATE_MACROS-1:0] st_men,
  output logic [STATE_MACROS-1:0] st_wen,
  output logic [STATE_MACROS-1:0] st_ren,
  output logic [STATE_MACROS-1:0][8:0] st_addr,
  output logic [STATE_MACROS-1:0][63:0] st_din,
  input  logic [STATE_MACROS-1:0][63:0] st_dout
);

  localparam logic [1:0] TRANSFORM = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] ROTATE = 2'd2;

  localparam logic [10:0] PASS_LAST_COUNT = 11'd1028;
  localparam logic [10:0] FILL_LAST_COUNT = 11'd511;
  // the rotation visits every state macro once for each of the 267 subcarrier words
  localparam logic [10:0] ROTATE_LAST_COUNT = 11'(267 * STATE_MACROS - 1);

  // Every operation runs through one pipeline. Stage 0 holds the cycle in
  // which the reads are presented to the macros, stage 2 the cycle in which
  // the registered read data arrives, and the writes are presented in the
  // cycle after stage 4, five cycles after the reads.
  typedef struct packed {
    logic capture;
    logic [1:0] bank_low;
    logic [1:0] bank_high;
    logic [8:0] word_low;
    logic [8:0] word_high;
  } slot_t;

  typedef struct packed {
    logic swap;
    logic negate_cos;
    logic negate_sin;
  } twiddle_flags_t;

  slot_t [4:0] stage;
  twiddle_flags_t [2:0] flags;
  logic [5:0] stage_valid;
  logic done_next;

  // command state
  logic busy;
  logic issued;
  logic [1:0] mode;
  logic [3:0] pass;
  logic [10:0] count;
  logic [9:0] low_mask;
  logic [10:0] span_bit;
  logic [10:0] move;
  logic [10:0] angle;

  logic transform_mode;
  logic fill_mode;
  logic rotate_mode;
  logic issue;
  logic last_issue;
  logic pass_end;

  assign transform_mode = mode == TRANSFORM;
  assign fill_mode = mode == FILL;
  assign rotate_mode = mode == ROTATE;

  always_comb begin
    issue = 1'b0;
    last_issue = 1'b0;
    pass_end = 1'b0;
    if (busy && !issued) begin
      if (transform_mode) begin
        issue = !count[10];
        last_issue = pass == 4'd10 && count == 11'd1023;
        pass_end = count == PASS_LAST_COUNT;
      end else if (fill_mode) begin
        issue = 1'b1;
        last_issue = count == FILL_LAST_COUNT;
      end else begin
        issue = 1'b1;
        last_issue = count == ROTATE_LAST_COUNT;
      end
    end
  end

  // butterfly points
  logic [9:0] pair;
  logic [10:0] point_low;
  logic [10:0] point_high;
  logic [1:0] bank_low;
  logic [1:0] bank_high;
  logic [9:0] butterfly_angle;

  // the last pass takes i = 2 j with parity(j) = count[0], so that the bank
  // pairs {0, 3} and {1, 2} alternate
  always_comb begin
    pair = count[9:0];
    if (pass == 4'd10) begin
      pair[0] = count[0] ^ (^count[9:1]);
    end
  end

  assign point_low = {pair & ~low_mask, 1'b0} | {1'b0, pair & low_mask};
  assign point_high = point_low | span_bit;
  assign bank_low = {^point_low, point_low[0]};
  assign bank_high = {~^point_low, point_high[0]};
  assign butterfly_angle = 10'(count[9:0] << pass);

  // rotation angles, (280 + u) d for the upper sideband and its negative for
  // the lower
  logic [1:0] quarter;
  logic [8:0] distance;
  logic [10:0] rotate_angle;

  if (BRANCHES == 2) begin : g_two_branches
    assign quarter = count[1:0];
    assign distance = count[10:2];
  end else begin : g_one_branch
    assign quarter = {1'b0, count[0]};
    assign distance = count[9:1];
  end
  assign rotate_angle = quarter[0] ? angle : 11'(-angle);

  // Slot and twiddle lookup issued this cycle. The rotation takes the twiddle
  // of the negated angle, because the multiplier turns by c - j s.
  slot_t issue_slot;
  twiddle_flags_t issue_flags;
  logic [8:0] issue_entry;

  always_comb begin
    issue_slot = '0;
    issue_flags = '0;
    issue_entry = '0;
    if (transform_mode) begin
      issue_slot.capture = pass == 4'd0;
      issue_slot.bank_low = bank_low;
      issue_slot.bank_high = bank_high;
      issue_slot.word_low = point_low[10:2];
      issue_slot.word_high = point_high[10:2];
      issue_entry = butterfly_angle[8:0];
      issue_flags.swap = butterfly_angle[9];
      issue_flags.negate_cos = butterfly_angle[9];
      issue_flags.negate_sin = 1'b0;
    end else if (rotate_mode) begin
      issue_slot.bank_low = quarter;
      issue_slot.word_low = distance;
      issue_entry = rotate_angle[8:0];
      issue_flags.swap = rotate_angle[9];
      issue_flags.negate_cos = rotate_angle[10] ^ rotate_angle[9];
      issue_flags.negate_sin = !rotate_angle[10];
    end else begin
      issue_slot.word_low = count[8:0];
    end
  end

  // sequencing, with done after the last write has been presented
  assign done_next = busy && issued && stage_valid == 6'b100000;

  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issued <= 1'b0;
      mode <= TRANSFORM;
      pass <= '0;
      count <= '0;
      low_mask <= '0;
      span_bit <= '0;
      move <= '0;
      angle <= '0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        issued <= 1'b0;
        mode <= command;
        pass <= '0;
        count <= '0;
        low_mask <= 10'h3ff;
        span_bit <= 11'h400;
        move <= rotate_d[10:0];
        angle <= {rotate_d[2:0], 8'd0} + {rotate_d[6:0], 4'd0} + {rotate_d[7:0], 3'd0};
      end
    end else begin
      if (pass_end) begin
        count <= '0;
        pass <= pass + 4'd1;
        low_mask <= low_mask >> 1;
        span_bit <= span_bit >> 1;
      end else if (!issued) begin
        count <= count + 11'd1;
      end
      if (last_issue) begin
        issued <= 1'b1;
      end
      if (rotate_mode && issue && quarter == 2'(STATE_MACROS - 1)) begin
        angle <= angle + move;
      end
      if (done_next) begin
        busy <= 1'b0;
      end
    end
  end

  // Once done has cleared, the control and memory port registers hold. The
  // datapath registers would follow read data that other units change, but a
  // new command reloads them before any write takes them.
  assign active = busy || done;

  // pipeline
  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:0], issue};
      done <= done_next;
    end
  end

  always_ff @(posedge north_clk) begin
    stage[0] <= issue_slot;
    flags[0] <= issue_flags;
    for (int k = 1; k < 5; k++) begin
      stage[k] <= stage[k - 1];
    end
    for (int k = 1; k < 3; k++) begin
      flags[k] <= flags[k - 1];
    end
  end

  // operands, in the cycle of the read data
  logic [31:0] data_low;
  logic [31:0] data_high;
  logic [63:0] state_word;
  logic signed [16:0] coarse_re;
  logic signed [16:0] coarse_im;
  logic signed [15:0] fine_re;
  logic signed [15:0] fine_im;
  logic signed [15:0] entry_cos;
  logic signed [15:0] entry_sin;
  logic signed [15:0] pick_cos;
  logic signed [15:0] pick_sin;

  twiddle_gen u_twiddle_gen (
    .index(stage[2].word_low),
    .coarse_re(coarse_re),
    .coarse_im(coarse_im),
    .fine_re(fine_re),
    .fine_im(fine_im)
  );

  assign data_low = stage[2].capture ? cap0_dout : xf_dout[stage[2].bank_low];
  assign data_high = stage[2].capture ? cap1_dout : xf_dout[stage[2].bank_high];
  assign state_word = st_dout[stage[2].bank_low[BRANCHES-1:0]];
  assign entry_cos = tw_dout[31:16];
  assign entry_sin = tw_dout[15:0];
  assign pick_cos = flags[2].swap ? entry_sin : entry_cos;
  assign pick_sin = flags[2].swap ? entry_cos : entry_sin;

  logic signed [16:0] operand_re;
  logic signed [16:0] operand_im;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;
  logic [1:0][31:0] carried;

  // The rotation and the fill round at bit 15, so their first operand is
  // doubled to share the butterfly's rounding at bit 16.
  always_ff @(posedge north_clk) begin
    if (fill_mode) begin
      operand_re <= coarse_re;
      operand_im <= coarse_im;
      twiddle_cos <= fine_re;
      twiddle_sin <= fine_im;
    end else begin
      if (rotate_mode) begin
        operand_re <= {state_word[63:48], 1'b0};
        operand_im <= {state_word[47:32], 1'b0};
      end else begin
        operand_re <= {data_low[31], data_low[31:16]} - {data_high[31], data_high[31:16]};
        operand_im <= {data_low[15], data_low[15:0]} - {data_high[15], data_high[15:0]};
      end
      twiddle_cos <= flags[2].negate_cos ? -pick_cos : pick_cos;
      twiddle_sin <= flags[2].negate_sin ? -pick_sin : pick_sin;
    end
  end

  // the halved sum never needs saturation
  logic [16:0] sum_re;
  logic [16:0] sum_im;

  assign sum_re = {data_low[31], data_low[31:16]} + {data_high[31], data_high[31:16]} + 17'd1;
  assign sum_im = {data_low[15], data_low[15:0]} + {data_high[15], data_high[15:0]} + 17'd1;

  // the low point of a butterfly, or the variance and spillover of a state word
  always_ff @(posedge south_clk) begin
    carried[0] <= rotate_mode ? state_word[31:0] : {sum_re[16:1], sum_im[16:1]};
    carried[1] <= carried[0];
  end

  // complex multiply, with the rounding constant in the product sum
  logic signed [32:0] product_rc;
  logic signed [32:0] product_is;
  logic signed [32:0] product_ic;
  logic signed [32:0] product_rs;
  logic signed [33:0] total_re;
  logic signed [33:0] total_im;
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;

  assign product_rc = operand_re * twiddle_cos;
  assign product_is = operand_im * twiddle_sin;
  assign product_ic = operand_im * twiddle_cos;
  assign product_rs = operand_re * twiddle_sin;
  assign total_re = 34'(product_rc) + 34'(product_is) + 34'sd32768;
  assign total_im = 34'(product_ic) - 34'(product_rs) + 34'sd32768;

  always_ff @(posedge north_clk) begin
    scaled_re <= total_re[33:16];
    scaled_im <= total_im[33:16];
  end

  // saturation
  logic [15:0] rotated_re;
  logic [15:0] rotated_im;
  logic [31:0] rotated;

  always_comb begin
    rotated_re = scaled_re[15:0];
    if (scaled_re[17:15] != {3{scaled_re[17]}}) begin
      rotated_re = scaled_re[17] ? 16'h8000 : 16'h7fff;
    end
    rotated_im = scaled_im[15:0];
    if (scaled_im[17:15] != {3{scaled_im[17]}}) begin
      rotated_im = scaled_im[17] ? 16'h8000 : 16'h7fff;
    end
  end

  assign rotated = {rotated_re, rotated_im};

  // memory ports
  logic cap_read;
  logic xf_read;
  logic xf_write;
  logic twiddle_read;
  logic twiddle_write;
  logic st_read;
  logic st_write;
  logic [3:0] xf_read_low;
  logic [3:0] xf_read_high;
  logic [3:0] xf_write_low;
  logic [3:0] xf_write_high;
  logic [STATE_MACROS-1:0] st_read_hit;
  logic [STATE_MACROS-1:0] st_write_hit;
  logic [63:0] state_out;

  assign cap_read = transform_mode && issue && pass == 4'd0;
  assign xf_read = transform_mode && issue && pass != 4'd0;
  assign xf_write = transform_mode && stage_valid[4];
  assign twiddle_read = (transform_mode || rotate_mode) && issue;
  assign twiddle_write = fill_mode && stage_valid[4];
  assign st_read = rotate_mode && issue;
  assign st_write = rotate_mode && stage_valid[4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      xf_read_low[b] = xf_read && bank_low == 2'(b);
      xf_read_high[b] = xf_read && bank_high == 2'(b);
      xf_write_low[b] = xf_write && stage[4].bank_low == 2'(b);
      xf_write_high[b] = xf_write && stage[4].bank_high == 2'(b);
    end
    for (int q = 0; q < STATE_MACROS; q++) begin
      st_read_hit[q] = st_read && quarter == 2'(q);
      st_write_hit[q] = st_write && stage[4].bank_low == 2'(q);
    end
  end

  // A read and a write never meet in one bank because the pair of banks
  // alternates every cycle and the write follows its read by five cycles.
  // Enables are kept apart so that a clash would show at the macro.
  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_men <= 1'b0;
      cap_ren <= 1'b0;
      cap_addr <= '0;
      xf_men <= '0;
      xf_wen <= '0;
      xf_ren <= '0;
      xf_addr <= '0;
      xf_din <= '0;
      tw_men <= 1'b0;
      tw_wen <= 1'b0;
      tw_ren <= 1'b0;
      tw_addr <= '0;
    end else begin
      cap_men <= cap_read;
      cap_ren <= cap_read;
      cap_addr <= point_low[9:0];

      xf_men <= xf_read_low | xf_read_high | xf_write_low | xf_write_high;
      xf_ren <= xf_read_low | xf_read_high;
      xf_wen <= xf_write_low | xf_write_high;
      for (int b = 0; b < 4; b++) begin
        if (xf_read_low[b]) begin
          xf_addr[b] <= point_low[10:2];
        end else if (xf_read_high[b]) begin
          xf_addr[b] <= point_high[10:2];
        end else if (xf_write_low[b]) begin
          xf_addr[b] <= stage[4].word_low;
        end else begin
          xf_addr[b] <= stage[4].word_high;
        end
        xf_din[b] <= xf_write_low[b] ? carried[1] : rotated;
      end

      tw_men <= twiddle_read || twiddle_write;
      tw_ren <= twiddle_read;
      tw_wen <= twiddle_write;
      tw_addr <= twiddle_read ? issue_entry : stage[4].word_low;
    end
  end

  // state macro port
  always_ff @(posedge south_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_men <= '0;
      st_wen <= '0;
      st_ren <= '0;
      st_addr <= '0;
      state_out <= '0;
    end else begin
      st_men <= st_read_hit | st_write_hit;
      st_ren <= st_read_hit;
      st_wen <= st_write_hit;
      for (int q = 0; q < STATE_MACROS; q++) begin
        st_addr[q] <= st_read_hit[q] ? distance : stage[4].word_low;
      end
      state_out <= {rotated, carried[1]};
    end
  end

  // one write register serves the twiddle table and every state macro
  assign st_din = {STATE_MACROS{state_out}};
  assign tw_din = state_out[63:32];

endmodule
