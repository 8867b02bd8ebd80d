module front_end #(
  parameter int BRANCHES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic tuner_in_reset,
  input  logic [31:0] word_a,
  input  logic [31:0] word_b,
  input  logic toggle_a,
  input  logic toggle_b,
  input  logic [10:0] window_offset,
  output logic cap_wen,
  output logic cap_bank,
  output logic [9:0] cap_addr,
  output logic [31:0] cap_a_din,
  output logic [31:0] cap_b_din,
  output logic boundary,
  output logic skip_boundary,
  output logic signed [11:0] move_d,
  output logic [15:0] dev_a,
  output logic [15:0] dev_b,
  output logic timing_lost,
  input  logic scan_en
);

  localparam logic [12:0] SYMBOL_LAST = 13'd2159;
  localparam logic [12:0] PREFIX = 13'd112;
  // arrivals less than four cycles apart are one tuner_bclk edge; edges are 8.75 cycles apart
  localparam logic [1:0] EDGE_AGE = 2'd3;

  logic toggle_a_sync;
  logic toggle_b_sync;
  logic history_a;
  logic history_b;
  logic [1:0] settle;
  logic ready;
  logic ignore;
  logic tuner_reset_delayed;
  logic edge_a;
  logic edge_b;
  logic arrive_a;
  logic arrive_b;
  logic [31:0] sample_a;
  logic [31:0] sample_b;
  logic waiting_a;
  logic waiting_b;
  logic [31:0] held_a;
  logic [31:0] held_b;
  logic [1:0] age_a;
  logic [1:0] age_b;
  logic aging;
  logic young_a;
  logic young_b;
  logic break_a;
  logic break_b;
  logic take;
  logic pair_valid;
  logic [31:0] pair_a;
  logic [31:0] pair_b;
  logic broken;
  logic restart;
  logic fresh;
  logic [12:0] position;
  logic [12:0] position_last;
  logic skip_current;
  logic [10:0] sample_index;
  logic step;
  logic at_last;
  logic pending;
  logic pending_skipped;
  logic meter_done;
  logic [10:0] offset_latched;
  logic signed [11:0] move;

  // toggle synchronizers
  sync_2ff u_sync_a (
    .clk(clk),
    .rst_n(rst_n),
    .d(toggle_a),
    .q(toggle_a_sync)
  );

  // The synchronizers restart from zero with rst_n, so toggles are ignored
  // for three cycles after release while the history flops reload from them.
  assign ready = (settle == 2'd3);
  assign ignore = tuner_in_reset || !ready;
  assign edge_a = (toggle_a_sync != history_a) && !ignore;
  assign edge_b = (toggle_b_sync != history_b) && !ignore;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      history_a <= 1'b0;
      tuner_reset_delayed <= 1'b0;
    end else begin
      if (!ready) begin
        settle <= settle + 2'd1;
      end
      history_a <= toggle_a_sync;
      tuner_reset_delayed <= tuner_in_reset;
    end
  end

  if (BRANCHES == 2) begin : g_sync_b
    sync_2ff u_sync_b (
      .clk(clk),
      .rst_n(rst_n),
      .d(toggle_b),
      .q(toggle_b_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        history_b <= 1'b0;
      end else begin
        history_b <= toggle_b_sync;
      end
    end
  end else begin : g_no_sync_b
    assign toggle_b_sync = 1'b0;
    assign history_b = 1'b0;
  end

  // Between sample pairs the registers below hold, so their clock runs only
  // around an arrival, a pair, a restart and the boundary.
  logic capture_active;
  logic capture_clk;

  assign capture_active = edge_a || edge_b || arrive_a || arrive_b || pair_valid || broken || cap_wen || aging
                          || ignore || fresh || boundary || skip_boundary || (pending && meter_done);

  clock_gate u_capture_clock_gate (
    .clk(clk),
    .enable(capture_active),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // held words, taken on a synchronized toggle edge
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_a <= 1'b0;
      sample_a <= '0;
    end else begin
      arrive_a <= edge_a;
      if (edge_a) begin
        sample_a <= word_a;
      end
    end
  end

  if (BRANCHES == 2) begin : g_pairing
    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        arrive_b <= 1'b0;
        sample_b <= '0;
      end else begin
        arrive_b <= edge_b;
        if (edge_b) begin
          sample_b <= word_b;
        end
      end
    end

    // A sample that waits is young until its age reaches EDGE_AGE. Two samples, one of each branch,
    // pair at once when both are young, as samples of one edge, and otherwise when both are old, so
    // that the waiting branch's own sample of the later edge is still seen and breaks the pair.
    assign young_a = arrive_a || (age_a != EDGE_AGE);
    assign young_b = arrive_b || (age_b != EDGE_AGE);
    assign break_a = waiting_a && arrive_a;
    assign break_b = waiting_b && arrive_b;
    assign take = (waiting_a || arrive_a) && (waiting_b || arrive_b) && !break_a && !break_b && (young_a == young_b);
    assign aging = (waiting_a && (waiting_b || age_a != EDGE_AGE)) || (waiting_b && age_b != EDGE_AGE);

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting_a <= 1'b0;
        waiting_b <= 1'b0;
        held_a <= '0;
        held_b <= '0;
        age_a <= '0;
        age_b <= '0;
        pair_valid <= 1'b0;
        pair_a <= '0;
        pair_b <= '0;
        broken <= 1'b0;
      end else begin
        pair_valid <= 1'b0;
        broken <= 1'b0;
        if (ignore) begin
          waiting_a <= 1'b0;
          waiting_b <= 1'b0;
        end else if (take) begin
          pair_valid <= 1'b1;
          pair_a <= arrive_a ? sample_a : held_a;
          pair_b <= arrive_b ? sample_b : held_b;
          waiting_a <= 1'b0;
          waiting_b <= 1'b0;
        end else begin
          // the samples of the edge that breaks a pair wait and pair in a later cycle, at position 0
          broken <= break_a || break_b;
          if (arrive_a) begin
            waiting_a <= 1'b1;
            held_a <= sample_a;
            age_a <= '0;
          end else if (waiting_a && age_a != EDGE_AGE) begin
            age_a <= age_a + 2'd1;
          end
          if (arrive_b) begin
            waiting_b <= 1'b1;
            held_b <= sample_b;
            age_b <= '0;
          end else if (waiting_b && age_b != EDGE_AGE) begin
            age_b <= age_b + 2'd1;
          end
        end
      end
    end
  end else begin : g_single
    // Each of A's samples is a step of its own, and sample_a holds it until the next toggle edge,
    // 140 cycles later, long after the capture write and the deviation measurement.
    assign arrive_b = 1'b0;
    assign pair_valid = arrive_a;
    assign pair_a = sample_a;
    assign pair_b = '0;
    assign broken = 1'b0;
    assign aging = 1'b0;
  end

  // the pair registers hold their samples until the next pair, long after
  // the capture write and the deviation measurement
  assign cap_a_din = pair_a;
  assign cap_b_din = pair_b;

  // position within the symbol
  assign restart = ignore || broken;
  assign step = pair_valid && !restart;
  assign at_last = (position == position_last);
  assign sample_index = 11'(position - PREFIX);

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      cap_wen <= 1'b0;
      cap_bank <= 1'b0;
      cap_addr <= '0;
    end else begin
      cap_wen <= 1'b0;
      if (restart) begin
        position <= '0;
      end else if (step) begin
        position <= at_last ? 13'd0 : position + 13'd1;
        if (!skip_current && position >= PREFIX) begin
          cap_wen <= 1'b1;
          cap_bank <= sample_index[10];
          cap_addr <= sample_index[9:0];
        end
      end
    end
  end

  deviation_meter #(
    .BRANCHES(BRANCHES)
  ) u_deviation_meter (
    .clk(clk),
    .rst_n(rst_n),
    .start(step),
    .sample_a(pair_a),
    .sample_b(pair_b),
    .last(at_last),
    .skipped(skip_current),
    .clear(restart),
    .done(meter_done),
    .dev_a(dev_a),
    .dev_b(dev_b),
    .scan_en(scan_en)
  );

  // boundary, window offset latch and the skipped symbol
  assign move = $signed({1'b0, window_offset}) - $signed({1'b0, offset_latched});

  // A boundary whose last pair has stepped completes through any later restart, which cancels only the
  // skip that the boundary would start, since the pair after a restart begins a symbol of 2,160 pairs.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      offset_latched <= '0;
      pending <= 1'b0;
      pending_skipped <= 1'b0;
      skip_current <= 1'b0;
      position_last <= SYMBOL_LAST;
      boundary <= 1'b0;
      skip_boundary <= 1'b0;
      move_d <= '0;
    end else begin
      boundary <= 1'b0;
      skip_boundary <= 1'b0;
      if (restart) begin
        fresh <= 1'b1;
        skip_current <= 1'b0;
        position_last <= SYMBOL_LAST;
      end else if (step) begin
        fresh <= 1'b0;
      end
      if (step && at_last) begin
        pending <= 1'b1;
        pending_skipped <= skip_current;
      end else if (meter_done && pending) begin
        pending <= 1'b0;
        boundary <= !pending_skipped;
        skip_boundary <= pending_skipped;
        move_d <= move;
        offset_latched <= window_offset;
        if (!restart && !fresh) begin
          skip_current <= (move != 12'sd0);
          position_last <= SYMBOL_LAST + 13'(move);
        end
      end
      // the move of a boundary still pending is taken against the offset latched before the restart
      if (fresh && !pending) begin
        offset_latched <= window_offset;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_lost <= 1'b0;
    end else begin
      timing_lost <= broken || (settle == 2'd2) || (tuner_reset_delayed && !tuner_in_reset);
    end
  end

endmodule
