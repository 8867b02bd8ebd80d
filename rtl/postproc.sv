module postproc #(
  parameter int METRIC_WIDTH = 14,
  parameter int BRANCHES = 2,
  localparam int STATE_MACROS = 2 * BRANCHES
) (
  input  logic north_clk,
  input  logic south_clk,
  input  logic rst_n,
  input  logic start,
  input  logic command,
  input  logic branch,
  input  logic [8:0] init_first,
  input  logic [8:0] init_last,
  output logic done,
  output logic active,
  input  logic [3:0] partitions,
  input  logic [2:0] est_shift,
  input  logic [2:0] var_shift,
  input  logic [2:0] spill_shift,
  input  logic [8:0] spill_range,
  input  logic [7:0] spill_gain,
  input  logic [7:0] erase_ratio,
  input  logic [3:0] soft_gain,
  input  logic [4:0] block_pos,
  input  logic [15:0] dev_a,
  input  logic [15:0] dev_b,
  output logic [3:0] xf_men,
  output logic [3:0] xf_wen,
  output logic [3:0] xf_ren,
  output logic [3:0][8:0] xf_addr,
  output logic [3:0][31:0] xf_din,
  input  logic [3:0][31:0] xf_dout,
  output logic [STATE_MACROS-1:0] st_men,
  output logic [STATE_MACROS-1:0] st_wen,
  output logic [STATE_MACROS-1:0] st_ren,
  output logic [STATE_MACROS-1:0][8:0] st_addr,
  output logic [STATE_MACROS-1:0][63:0] st_din,
  input  logic [STATE_MACROS-1:0][63:0] st_dout,
  output logic sb_men,
  output logic sb_wen,
  output logic sb_ren,
  output logic [9:0] sb_addr,
  output logic [15:0] sb_din,
  input  logic [15:0] sb_dout,
  output logic clip_event
);

  localparam logic [63:0] INIT_WORD = {32'd0, 16'd1024, 16'd0};

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       is_reference;
    logic       upper;
    logic [4:0] position;
    logic [8:0] u;
    logic [1:0] bank;
    logic [8:0] word;
  } step_t;

  function automatic logic [10:0] bitrev11(input logic [10:0] k);
    for (int i = 0; i < 11; i++) begin
      bitrev11[i] = k[10 - i];
    end
  endfunction

  // sequence state
  logic initializing;
  logic processing;
  logic issuing;
  logic odd;
  logic branch_q;
  logic first_step;
  logic upper;
  logic [4:0] position;
  logic [8:0] base;
  logic [3:0] drain;
  logic [8:0] init_addr;
  logic [8:0] init_end;
  logic idle;
  logic init_write;
  logic issue;

  assign idle = !initializing && !processing;
  assign active = !idle || done || clip_event;
  assign init_write = initializing && init_addr < init_end;
  assign issue = processing && issuing && odd;

  // next subcarrier: the first reference, then per partition the next
  // reference followed by its 18 data subcarriers, lower sideband first
  logic [8:0] first_u;
  logic [8:0] step_u;
  logic [10:0] step_k;
  logic [10:0] step_point;
  logic last_step;
  step_t step;

  always_comb begin
    case (partitions)
      4'd10:   first_u = 9'd76;
      4'd11:   first_u = 9'd57;
      4'd12:   first_u = 9'd38;
      4'd13:   first_u = 9'd19;
      default: first_u = 9'd0;
    endcase
  end

  always_comb begin
    if (first_step) begin
      step_u = first_u;
    end else if (position == 5'd0) begin
      step_u = base + 9'd19;
    end else begin
      step_u = base + {4'd0, position};
    end

    if (upper) begin
      step_k = 11'd280 + {2'd0, step_u};
    end else begin
      step_k = 11'd1768 - {2'd0, step_u};
    end
    step_point = bitrev11(step_k);

    step.valid = issuing;
    step.first = first_step;
    step.is_reference = first_step || position == 5'd0;
    step.upper = upper;
    step.position = position;
    step.u = step_u;
    step.bank = {^step_point, step_point[0]};
    step.word = step_point[10:2];
  end

  assign last_step = upper && !first_step && position == 5'd18 && base == 9'd247;

  // control
  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b0;
      processing <= 1'b0;
      issuing <= 1'b0;
      first_step <= 1'b0;
      upper <= 1'b0;
      position <= 5'd0;
      base <= 9'd0;
      drain <= 4'd0;
      init_addr <= 9'd0;
      init_end <= 9'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start && idle) begin
        if (command) begin
          initializing <= 1'b1;
          init_addr <= init_first;
          init_end <= init_last;
        end else begin
          processing <= 1'b1;
          issuing <= 1'b1;
          first_step <= 1'b1;
          upper <= 1'b0;
          position <= 5'd0;
          base <= 9'd0;
        end
      end

      if (initializing) begin
        if (init_write) begin
          init_addr <= init_addr + 9'd1;
        end else begin
          initializing <= 1'b0;
          done <= 1'b1;
        end
      end

      if (processing) begin
        if (issue) begin
          upper <= !upper;
          if (upper) begin
            if (first_step) begin
              first_step <= 1'b0;
              position <= 5'd0;
              base <= first_u;
            end else if (position == 5'd18) begin
              position <= 5'd0;
              base <= base + 9'd19;
            end else begin
              position <= position + 5'd1;
            end
          end
          if (last_step) begin
            issuing <= 1'b0;
            drain <= 4'd9;
          end
        end
        if (!issuing) begin
          if (drain == 4'd0) begin
            processing <= 1'b0;
            done <= 1'b1;
          end else begin
            drain <= drain - 4'd1;
          end
        end
      end
    end
  end

  // cycle parity and branch
  always_ff @(posedge south_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      if (start && idle && !command) begin
        odd <= 1'b1;
      end
      if (processing) begin
        odd <= !odd;
      end
    end
  end

  if (BRANCHES == 2) begin : g_branch
    always_ff @(posedge south_clk or negedge rst_n) begin
      if (!rst_n) begin
        branch_q <= 1'b0;
      end else if (start && idle && !command) begin
        branch_q <= branch;
      end
    end
  end else begin : g_no_branch
    assign branch_q = 1'b0;
  end

  // Steps are read in even cycles. A step read in cycle t sits in pipe[m]
  // during cycles t + 2m and t + 2m + 1.
  step_t [4:0] pipe;

  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe <= '0;
    end else if (processing && odd) begin
      pipe[0] <= step;
      for (int m = 1; m < 5; m++) begin
        pipe[m] <= pipe[m - 1];
      end
    end
  end

  // stage strobes
  logic [4:0] data_step;
  logic weight_valid;
  logic read_valid;
  logic error_valid;
  logic write_valid;
  logic power_valid;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      data_step[m] = pipe[m].valid && !pipe[m].is_reference;
    end
  end

  assign weight_valid = odd && data_step[0];
  assign read_valid = !odd && pipe[1].valid;
  assign error_valid = odd && pipe[1].valid;
  assign write_valid = !odd && pipe[2].valid;
  assign power_valid = odd && data_step[2];

  // read data, and its registered copy for the two cycles after the read
  logic [31:0] bin_read;
  logic [63:0] state_read;
  logic signed [15:0] yr;
  logic signed [15:0] yi;
  logic signed [15:0] hr;
  logic signed [15:0] hi;

  assign bin_read = xf_dout[pipe[1].bank];
  assign state_read = st_dout[BRANCHES'({branch_q, pipe[1].upper})];
  assign yr = bin_read[31:16];
  assign yi = bin_read[15:0];
  assign hr = state_read[63:48];
  assign hi = state_read[47:32];

  logic signed [15:0] yr_s;
  logic signed [15:0] yi_s;
  logic signed [15:0] hr_s;
  logic signed [15:0] hi_s;
  logic [15:0] variance_s;
  logic [15:0] spillover_s;

  always_ff @(posedge south_clk) begin
    if (read_valid) begin
      yr_s <= yr;
      yi_s <= yi;
      hr_s <= hr;
      hi_s <= hi;
      variance_s <= state_read[31:16];
      spillover_s <= state_read[15:0];
    end
  end

  // bin for the equalizer products, held over the two cycles after the write
  logic signed [15:0] weight_yr;
  logic signed [15:0] weight_yi;

  always_ff @(posedge south_clk) begin
    if (write_valid) begin
      weight_yr <= yr_s;
      weight_yi <= yi_s;
    end
  end

  // reference sequence
  logic sync_known;
  logic sync_positive;

  assign sync_known = block_pos[4:3] == 2'd0;

  always_comb begin
    case (block_pos[2:0])
      3'd0, 3'd1, 3'd3, 3'd6: sync_positive = 1'b1;
      default:                sync_positive = 1'b0;
    endcase
  end

  // datapath
  logic [63:0] state_word;
  logic reference_positive;
  logic real_negative;
  logic imag_negative;
  logic signed [15:0] estimate_r;
  logic signed [15:0] estimate_i;
  logic signed [32:0] product;
  logic [15:0] variance_new;
  logic [15:0] spillover_new;
  logic signed [METRIC_WIDTH-1:0] soft_bit;
  logic signed [METRIC_WIDTH-1:0] branch_sum;
  logic soft_limited;
  logic sum_limited;

  channel_est u_channel_est (
    .clk(south_clk),
    .odd(odd),
    .weight_valid(weight_valid),
    .weight_upper(pipe[0].upper),
    .weight_position(pipe[0].position),
    .read_valid(read_valid),
    .yr(yr),
    .yi(yi),
    .hr(hr),
    .hi(hi),
    .sync_known(sync_known),
    .sync_positive(sync_positive),
    .error_valid(error_valid),
    .error_first(pipe[1].first),
    .error_reference(pipe[1].is_reference),
    .error_upper(pipe[1].upper),
    .yr_s(yr_s),
    .yi_s(yi_s),
    .hr_s(hr_s),
    .hi_s(hi_s),
    .est_shift(est_shift),
    .reference_positive(reference_positive),
    .real_negative(real_negative),
    .imag_negative(imag_negative),
    .estimate_r(estimate_r),
    .estimate_i(estimate_i),
    .equal_hr(state_word[63:48]),
    .equal_hi(state_word[47:32]),
    .equal_yr(weight_yr),
    .equal_yi(weight_yi),
    .product(product)
  );

  host_tracker u_host_tracker (
    .clk(south_clk),
    .target_clk(north_clk),
    .target_u(pipe[0].u),
    .deviation(branch_q ? dev_b : dev_a),
    .spill_range(spill_range),
    .spill_gain(spill_gain),
    .read_valid(read_valid),
    .hr(hr),
    .hi(hi),
    .spillover(state_read[15:0]),
    .spill_shift(spill_shift),
    .error_reference(pipe[1].is_reference),
    .yr_s(yr_s),
    .yi_s(yi_s),
    .hr_s(hr_s),
    .hi_s(hi_s),
    .reference_positive(reference_positive),
    .real_negative(real_negative),
    .imag_negative(imag_negative),
    .variance_s(variance_s),
    .spillover_s(spillover_s),
    .var_shift(var_shift),
    .variance_new(variance_new),
    .spillover_new(spillover_new)
  );

  weighting #(
    .METRIC_WIDTH(METRIC_WIDTH)
  ) u_weighting (
    .clk(south_clk),
    .power_valid(power_valid),
    .variance(state_word[31:16]),
    .spillover(state_word[15:0]),
    .erase_ratio(erase_ratio),
    .soft_gain(soft_gain),
    .product(product),
    .soft_bit(soft_bit),
    .soft_limited(soft_limited),
    .other(sb_dout),
    .branch_sum(branch_sum),
    .sum_limited(sum_limited)
  );

  // state macros: reads in even cycles, write-back in the odd cycle four
  // cycles after the read data is registered
  logic [8:0] state_addr;
  logic [BRANCHES-1:0] issue_macro;
  logic [BRANCHES-1:0] write_macro;

  assign issue_macro = BRANCHES'({branch_q, upper});
  assign write_macro = BRANCHES'({branch_q, pipe[2].upper});

  always_ff @(posedge south_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_men <= '0;
      st_wen <= '0;
      st_ren <= '0;
      state_word <= 64'd0;
    end else begin
      st_men <= '0;
      st_wen <= '0;
      st_ren <= '0;
      if (init_write) begin
        st_men <= '1;
        st_wen <= '1;
        state_word <= INIT_WORD;
      end
      if (issue) begin
        st_men[issue_macro] <= 1'b1;
        st_ren[issue_macro] <= 1'b1;
      end
      if (write_valid) begin
        st_men[write_macro] <= 1'b1;
        st_wen[write_macro] <= 1'b1;
        state_word <= {estimate_r, estimate_i, variance_new, spillover_new};
      end
    end
  end

  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_addr <= 9'd0;
    end else begin
      if (init_write) begin
        state_addr <= init_addr;
      end
      if (issue) begin
        state_addr <= step_u;
      end
      if (write_valid) begin
        state_addr <= pipe[2].u;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < STATE_MACROS; m++) begin
      st_addr[m] = state_addr;
      st_din[m] = state_word;
    end
  end

  // Soft bits leave the weighting Q first, in the odd cycle seven cycles
  // after the read, and I in the even cycle after it. With two branches,
  // branch A writes them to the soft-bit buffer, and branch B reads branch A's
  // pair so that it arrives with them and writes the sums to the bin's word in
  // the following odd cycle. A single branch writes its own soft bits there.
  logic [8:0] bin_addr;
  logic [31:0] bin_word;
  logic output_branch;
  logic signed [METRIC_WIDTH-1:0] bank_value;
  logic sum_write;

  assign output_branch = (BRANCHES == 1) || branch_q;
  assign bank_value = (BRANCHES == 2) ? branch_sum : soft_bit;
  assign sum_write = output_branch && !odd && data_step[4];

  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_men <= 4'd0;
      xf_wen <= 4'd0;
      xf_ren <= 4'd0;
      bin_addr <= 9'd0;
      bin_word <= 32'd0;
    end else begin
      xf_men <= 4'd0;
      xf_wen <= 4'd0;
      xf_ren <= 4'd0;
      if (issue) begin
        xf_men[step.bank] <= 1'b1;
        xf_ren[step.bank] <= 1'b1;
        bin_addr <= step.word;
      end
      if (output_branch && odd && data_step[3]) begin
        bin_word[15:0] <= 16'(bank_value);
      end
      if (sum_write) begin
        xf_men[pipe[4].bank] <= 1'b1;
        xf_wen[pipe[4].bank] <= 1'b1;
        bin_addr <= pipe[4].word;
        bin_word[31:16] <= 16'(bank_value);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      xf_addr[m] = bin_addr;
      xf_din[m] = bin_word;
    end
  end

  logic [8:0] data_count;
  logic buffer_read;
  logic buffer_write;
  logic [1:0] sum_step_delay;
  logic sum_step;
  logic q_limited;

  if (BRANCHES == 2) begin : g_buffer
    assign buffer_read = branch_q && data_step[2];
    assign buffer_write = !branch_q && (odd ? data_step[3] : data_step[4]);

    always_ff @(posedge south_clk or negedge rst_n) begin
      if (!rst_n) begin
        sb_men <= 1'b0;
        sb_wen <= 1'b0;
        sb_ren <= 1'b0;
        sb_addr <= 10'd0;
        sb_din <= 16'd0;
        data_count <= 9'd0;
      end else begin
        sb_men <= 1'b0;
        sb_wen <= 1'b0;
        sb_ren <= 1'b0;
        if (start && idle) begin
          data_count <= 9'd0;
        end
        if (buffer_read) begin
          sb_men <= 1'b1;
          sb_ren <= 1'b1;
          sb_addr <= {data_count, !odd};
          if (odd) begin
            data_count <= data_count + 9'd1;
          end
        end
        if (buffer_write) begin
          sb_men <= 1'b1;
          sb_wen <= 1'b1;
          sb_addr <= {data_count, odd};
          sb_din <= 16'(soft_bit);
          if (!odd) begin
            data_count <= data_count + 9'd1;
          end
        end
      end
    end

    // Branch B's soft bits leave the weighting, and their sums are captured, two cycles after sb_ren.
    // The step is delayed from sb_ren so that it stays beside the weighting and clip_event instead of
    // being taken from the sum word's enables in the north band.
    always_ff @(posedge south_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_step_delay <= 2'd0;
      end else begin
        sum_step_delay <= {sum_step_delay[0], sb_ren};
      end
    end

    assign sum_step = sum_step_delay[1];

    // a limited soft bit of branch A written to the buffer, or of branch B, or a limited sum
    always_ff @(posedge south_clk or negedge rst_n) begin
      if (!rst_n) begin
        clip_event <= 1'b0;
      end else begin
        clip_event <= sum_step ? (soft_limited || sum_limited) : (buffer_write && soft_limited);
      end
    end

    // the delayed buffer read marks branch B's output step by the schedule alone
    always_ff @(posedge south_clk) begin
      if (rst_n) begin
        assert (sum_step == (branch_q && (odd ? data_step[3] : data_step[4])));
      end
    end
  end else begin : g_single
    assign sb_men = 1'b0;
    assign sb_wen = 1'b0;
    assign sb_ren = 1'b0;
    assign sb_addr = '0;
    assign sb_din = '0;

    // The limit decisions are taken with the write of the word into the transform bank, so that a
    // reset that cuts post-processing before that write leaves the flag alone. Q's decision is
    // held from its odd cycle until I leaves the weighting with the write.
    always_ff @(posedge south_clk or negedge rst_n) begin
      if (!rst_n) begin
        q_limited <= 1'b0;
      end else if (odd && data_step[3]) begin
        q_limited <= soft_limited;
      end
    end

    always_ff @(posedge south_clk or negedge rst_n) begin
      if (!rst_n) begin
        clip_event <= 1'b0;
      end else begin
        clip_event <= sum_write && (soft_limited || q_limited);
      end
    end
  end

  // a state macro is never read and written in one cycle
  always_ff @(posedge south_clk) begin
    if (rst_n) begin
      assert (!(|(st_wen & st_ren)));
    end
  end

endmodule
