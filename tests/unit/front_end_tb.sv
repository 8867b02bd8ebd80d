`timescale 1ns / 1ps

module front_end_tb #(
  parameter int BRANCHES = 2
);

  localparam int STREAM = 40000;
  localparam int SAMPLE = 140;
  // cycles from the step of a symbol's last pair to the configuration latch
  localparam int LATCH = 49 * BRANCHES + 1;

  logic clk = 1'b0;
  logic tuner_bclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tuner_rst_n = 1'b0;
  logic tuner_in_reset;
  logic a_ws = 1'b0;
  logic a_i = 1'b0;
  logic a_q = 1'b0;
  logic b_ws = 1'b0;
  logic b_i = 1'b0;
  logic b_q = 1'b0;
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic toggle_a;
  logic toggle_b;
  logic [31:0] front_word_a;
  logic [31:0] front_word_b;
  logic front_toggle_a;
  logic front_toggle_b;
  logic [10:0] window_offset = '0;
  logic cap_wen;
  logic cap_bank;
  logic [9:0] cap_addr;
  logic [31:0] cap_a_din;
  logic [31:0] cap_b_din;
  logic boundary;
  logic skip_boundary;
  logic signed [11:0] move_d;
  logic [15:0] dev_a;
  logic [15:0] dev_b;
  logic timing_lost;

  logic [31:0] stream_a [STREAM];
  logic [31:0] stream_b [STREAM];
  int log_file;
  int boundaries = 0;
  int drop_a = 0;
  int drop_b = 0;
  int cut_a = 0;

  assign tuner_in_reset = !tuner_rst_n;

  tuner_rx #(
    .BRANCHES(BRANCHES)
  ) u_tuner_rx (
    .tuner_bclk(tuner_bclk),
    .rst_n(tuner_rst_n),
    .a_ws(a_ws),
    .a_i(a_i),
    .a_q(a_q),
    .b_ws(b_ws),
    .b_i(b_i),
    .b_q(b_q),
    .word_a(word_a),
    .word_b(word_b),
    .toggle_a(toggle_a),
    .toggle_b(toggle_b)
  );

  // the restart cases drive the toggles directly, to place a broken pair in any cycle
  bit direct = 1'b0;
  logic [31:0] direct_word_a = '0;
  logic [31:0] direct_word_b = '0;
  logic direct_toggle_a = 1'b0;
  logic direct_toggle_b = 1'b0;

  assign front_word_a = direct ? direct_word_a : word_a;
  assign front_word_b = direct ? direct_word_b : word_b;
  assign front_toggle_a = direct ? direct_toggle_a : toggle_a;
  assign front_toggle_b = direct ? direct_toggle_b : toggle_b;

  front_end #(
    .BRANCHES(BRANCHES)
  ) dut (
    .clk(clk),
    .rst_n(core_rst_n),
    .tuner_in_reset(tuner_in_reset),
    .word_a(front_word_a),
    .word_b(front_word_b),
    .toggle_a(front_toggle_a),
    .toggle_b(front_toggle_b),
    .window_offset(window_offset),
    .cap_wen(cap_wen),
    .cap_bank(cap_bank),
    .cap_addr(cap_addr),
    .cap_a_din(cap_a_din),
    .cap_b_din(cap_b_din),
    .boundary(boundary),
    .skip_boundary(skip_boundary),
    .move_d(move_d),
    .dev_a(dev_a),
    .dev_b(dev_b),
    .timing_lost(timing_lost),
    .scan_en(1'b0)
  );

  always #4.799 clk = ~clk;

  function automatic longint now();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin
    #13.7;
    forever #41.98 tuner_bclk = ~tuner_bclk;
  end

  // tuner A: cut_a shortens one sample to seven bits, drop_a sends one
  // sample without word select
  initial begin
    int k;
    bit dropping;
    k = 0;
    forever begin
      dropping = (drop_a == 1);
      if (dropping) drop_a = 2;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        @(negedge tuner_bclk);
        a_ws = (bit_index == 15) && !dropping;
        a_i = stream_a[k][16 + bit_index];
        a_q = stream_a[k][bit_index];
        if (bit_index == 15) $fdisplay(log_file, "%s a %0d %h", dropping ? "D" : "S", now(), stream_a[k]);
        if (bit_index == 9 && cut_a == 1) begin
          $fdisplay(log_file, "C a %0d %h", now(), stream_a[k]);
          cut_a = 2;
          break;
        end
      end
      k++;
    end
  end

  // tuner B, five bits behind; drop_b sends one sample without word select
  initial begin
    int k;
    bit dropping;
    k = 0;
    repeat (5) @(negedge tuner_bclk);
    forever begin
      dropping = (drop_b == 1);
      if (dropping) drop_b = 2;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        @(negedge tuner_bclk);
        b_ws = (bit_index == 15) && !dropping;
        b_i = stream_b[k][16 + bit_index];
        b_q = stream_b[k][bit_index];
        if (bit_index == 15) $fdisplay(log_file, "%s b %0d %h", dropping ? "D" : "S", now(), stream_b[k]);
      end
      k++;
    end
  end

  // event log for the checker
  always @(front_toggle_a) $fdisplay(log_file, "T a %0d %h", now(), front_word_a);
  always @(front_toggle_b) $fdisplay(log_file, "T b %0d %h", now(), front_word_b);

  // Cycles are counted at the rising edge. The blocks below read the values of the cycle that the edge
  // ends, and cycle is that cycle's number there and in the following falling edge.
  int cycle = 0;
  int last_step = -1000;
  int last_pair = -1000;
  int first_restart = -1;
  bit restarted = 1'b0;

  always @(posedge clk) begin
    if (dut.step) last_pair = cycle;
    if (dut.step && dut.at_last) last_step = cycle;
    if (dut.restart && !restarted) begin
      $fdisplay(log_file, "X %0d", now());
      if (first_restart < 0) first_restart = cycle;
    end
    restarted = dut.restart;
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (dut.step) $fdisplay(log_file, "P %0d %h %h", now(), dut.pair_a, dut.pair_b);
    if (cap_wen) $fdisplay(log_file, "W %0d %0d %0d %h %h", now(), cap_bank, cap_addr, cap_a_din, cap_b_din);
    if (boundary || skip_boundary) begin
      $fdisplay(log_file, "B %0d %0d %0d %0d %0d", now(), skip_boundary, move_d, dev_a, dev_b);
      boundaries++;
    end
    if (timing_lost) $fdisplay(log_file, "L %0d", now());
  end

  task automatic wait_boundaries(input int count);
    int target;
    target = boundaries + count;
    while (boundaries < target) @(posedge clk);
  endtask

  task automatic core_reset(input real length_ns);
    $fdisplay(log_file, "R core 1 %0d", now());
    core_rst_n = 1'b0;
    #(length_ns);
    @(negedge clk);
    core_rst_n = 1'b1;
    $fdisplay(log_file, "R core 0 %0d", now());
  endtask

  task automatic tuner_reset(input real length_ns);
    @(negedge clk);
    $fdisplay(log_file, "R tuner 1 %0d", now());
    tuner_rst_n = 1'b0;
    #(length_ns);
    @(negedge clk);
    tuner_rst_n = 1'b1;
    $fdisplay(log_file, "R tuner 0 %0d", now());
  endtask

  task automatic set_offset(input int value);
    @(negedge clk);
    window_offset = 11'(value);
    $fdisplay(log_file, "O %0d %0d", now(), value);
  endtask

  // restart cases on directly driven toggles, one edge every SAMPLE cycles
  typedef enum int {TUNER_AFTER, BROKEN_AFTER, TUNER_BEFORE, BROKEN_BEFORE} restart_kind_t;
  typedef enum int {PLAIN, MOVE, SKIP} variant_t;

  bit plan_a [int];
  bit plan_a_kept [int];
  bit plan_b [int];
  bit plan_reset [int];
  int planned = 0;
  int next_edge = 0;
  int step_delay = 0;
  int direct_offset = 0;
  int restart_cases = 0;

  function automatic void case_failure(input string message);
    $fdisplay(log_file, "F %0d %s", now(), message);
  endfunction

  function automatic void move_window(input int value);
    direct_offset = value;
    window_offset = 11'(value);
    $fdisplay(log_file, "O %0d %0d", now(), value);
  endfunction

  // runs the planned toggles and tuner resets, one falling edge a cycle, up to cycle at
  task automatic run_until(input int at);
    while (planned < at) begin
      @(negedge clk);
      planned = cycle;
      if (plan_a.exists(cycle)) direct_word_a = $urandom;
      if (plan_a.exists(cycle) || plan_a_kept.exists(cycle)) direct_toggle_a = ~direct_toggle_a;
      if (plan_b.exists(cycle) && BRANCHES == 2) begin
        direct_word_b = $urandom;
        direct_toggle_b = ~direct_toggle_b;
      end
      if (plan_reset.exists(cycle)) begin
        tuner_rst_n = !plan_reset[cycle];
        $fdisplay(log_file, "R tuner %0d %0d", plan_reset[cycle], now());
      end
    end
  endtask

  function automatic void plan_edge(input int at);
    plan_a[at] = 1'b1;
    plan_b[at] = 1'b1;
  endfunction

  // Edges run up to the last pair of a symbol, skipped for SKIP, where the restart of the given kind
  // falls d cycles after (or before, for d <= 0) the step of that pair. A window move before the
  // boundary is pending at the latch for MOVE, and starts the skipped symbol for SKIP.
  task automatic restart_case(input restart_kind_t kind, input int d, input int hold, input variant_t variant);
    int e;
    forever begin
      run_until(next_edge - 10);
      if (dut.position == dut.position_last && (variant != SKIP || dut.skip_current)) break;
      if (dut.position == dut.position_last && !dut.skip_current) begin
        move_window(direct_offset >= 1900 ? direct_offset - 1900 : direct_offset + 100);
      end
      plan_edge(next_edge);
      next_edge += SAMPLE;
    end
    if (variant == MOVE) move_window(direct_offset == 2000 ? 1990 : 2000);
    e = next_edge;
    $fdisplay(log_file, "K %0d %s %0d %s", now(), kind.name(), d, variant.name());
    first_restart = -1;
    plan_edge(e);
    next_edge = e + SAMPLE;
    case (kind)
      TUNER_AFTER, TUNER_BEFORE: begin
        plan_reset[e + step_delay + d] = 1'b1;
        plan_reset[e + step_delay + d + hold] = 1'b0;
      end
      BROKEN_AFTER: begin
        // A's sample of the next edge waits and the one after it breaks the pair, both with A's last word
        plan_a_kept[e + d - 1] = 1'b1;
        plan_a_kept[e + d] = 1'b1;
        plan_b[e + SAMPLE] = 1'b1;
        next_edge = e + 2 * SAMPLE;
      end
      BROKEN_BEFORE: begin
        plan_a[e - 8] = 1'b1;
      end
    endcase
    run_until(e + step_delay + d + 2);
    if (kind == TUNER_AFTER || kind == BROKEN_AFTER) begin
      if (last_step != e + step_delay || first_restart != last_step + d) begin
        case_failure($sformatf("%s at %0d: step of the last pair at cycle %0d, restart at %0d, expected %0d and %0d",
                               kind.name(), d, last_step, first_restart, e + step_delay, e + step_delay + d));
      end
    end else if (last_step >= e || first_restart != e + step_delay + d) begin
      case_failure($sformatf("%s at %0d: step of a last pair at cycle %0d, restart at %0d, expected none and %0d",
                             kind.name(), d, last_step, first_restart, e + step_delay + d));
    end
    restart_cases++;
  endtask

  task automatic restart_cases_run();
    int half;
    int after [11];
    int hold [11];
    variant_t variant [11];
    half = LATCH / 2;
    after = '{1, 2, 3, half - 1, half, half + 1, LATCH - 2, LATCH - 1, LATCH, LATCH, LATCH + 1};
    hold = '{1, 8, 1, 300, 1, 20, 1, 3, 1, 150, 1};
    variant = '{PLAIN, MOVE, SKIP, MOVE, SKIP, PLAIN, MOVE, SKIP, MOVE, SKIP, MOVE};

    // the toggles change hands during a tuner reset, which ignores them
    @(negedge clk);
    $fdisplay(log_file, "R tuner 1 %0d", now());
    tuner_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    direct_toggle_a = toggle_a;
    direct_toggle_b = toggle_b;
    direct = 1'b1;
    $fdisplay(log_file, "M %0d", now());
    repeat (20) @(negedge clk);
    tuner_rst_n = 1'b1;
    $fdisplay(log_file, "R tuner 0 %0d", now());
    direct_offset = window_offset;
    planned = cycle;

    // cycles from the toggles of an edge to the step of its pair
    next_edge = cycle + 20;
    plan_edge(next_edge);
    run_until(next_edge + 10);
    step_delay = last_pair - next_edge;
    next_edge += SAMPLE;

    for (int k = 0; k < 11; k++) restart_case(TUNER_AFTER, after[k], hold[k], variant[k]);
    restart_case(TUNER_BEFORE, 0, 1, PLAIN);
    restart_case(TUNER_BEFORE, -3, 1, PLAIN);
    restart_case(TUNER_BEFORE, 0, 40, SKIP);
    if (BRANCHES == 2) begin
      after = '{2, 3, 10, 20, half, half + 1, LATCH - 2, LATCH - 1, LATCH, LATCH, LATCH + 1};
      variant = '{MOVE, PLAIN, SKIP, PLAIN, MOVE, SKIP, PLAIN, MOVE, SKIP, MOVE, MOVE};
      for (int k = 0; k < 11; k++) restart_case(BROKEN_AFTER, after[k], 1, variant[k]);
      restart_case(BROKEN_BEFORE, 0, 1, PLAIN);
      restart_case(BROKEN_BEFORE, 0, 1, SKIP);
    end

    // the symbol after the last restart, to its boundary
    forever begin
      run_until(next_edge - 10);
      if (dut.position == dut.position_last) break;
      plan_edge(next_edge);
      next_edge += SAMPLE;
    end
    plan_edge(next_edge);
    run_until(next_edge + step_delay + LATCH + 10);
  endtask

  initial begin
    $readmemh("stream_a.hex", stream_a);
    $readmemh("stream_b.hex", stream_b);
    log_file = $fopen($sformatf("front_end_%0d.log", BRANCHES), "w");
    $fdisplay(log_file, "R core 1 0");
    $fdisplay(log_file, "R tuner 1 0");
    #1000;
    @(negedge clk);
    core_rst_n = 1'b1;
    tuner_rst_n = 1'b1;
    $fdisplay(log_file, "R core 0 %0d", now());
    $fdisplay(log_file, "R tuner 0 %0d", now());

    // window moves of +3 and -2
    wait_boundaries(1);
    #100000;
    set_offset(3);
    wait_boundaries(2);
    #100000;
    set_offset(1);
    wait_boundaries(2);

    // core reset alone, three times at different phases
    #1000000;
    core_reset(2000.0);
    #523456.7;
    core_reset(45.1);
    #777777.7;
    // released clear of a toggle, which the synchronizer reload can either take or drop
    core_reset(1650.3);
    wait_boundaries(1);

    // tuner reset alone, twice
    #1000000;
    tuner_reset(5000.0);
    #300001.3;
    tuner_reset(700.0);
    wait_boundaries(1);

    // missing and cut samples: B leads, so a missing A sample breaks a pair
    #500000;
    drop_b = 1;
    #500000;
    cut_a = 1;
    #500000;
    drop_a = 1;
    wait_boundaries(1);
    set_offset(1500);
    wait_boundaries(1);
    #100000;
    restart_cases_run();
    $fdisplay(log_file, "E %0d", now());
    $fclose(log_file);
    $display("front_end_tb: simulation done, %0d branches, %0d boundaries, %0d restart cases", BRANCHES, boundaries,
             restart_cases);
    $finish;
  end

  initial begin
    #400ms;
    $display("front_end_tb: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
