`timescale 1ps / 1ps

module sequencer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4799 clk = ~clk;

  logic        boundary = 1'b0;
  logic        skip_boundary = 1'b0;
  logic signed [11:0] move_d = '0;
  logic [1:0]  mode = 2'd3;
  logic [7:0]  erase_ratio_in = 8'h40;
  logic [2:0]  est_shift_in = 3'd4;
  logic [2:0]  var_shift_in = 3'd4;
  logic [2:0]  spill_shift_in = 3'd4;
  logic [8:0]  spill_range_in = 9'h092;
  logic [7:0]  spill_gain_in = 8'h10;
  logic [3:0]  soft_gain_in = 4'h8;
  logic [4:0]  block_phase = '0;

  logic        fft_start;
  logic [1:0]  fft_command;
  logic        fft_branch;
  logic signed [11:0] rotate_d;
  logic        fft_done = 1'b0;
  logic        post_start;
  logic        post_command;
  logic        post_branch;
  logic [8:0]  init_first;
  logic [8:0]  init_last;
  logic        post_done = 1'b0;
  logic [3:0]  partitions;
  logic [7:0]  erase_ratio;
  logic [2:0]  est_shift;
  logic [2:0]  var_shift;
  logic [2:0]  spill_shift;
  logic [8:0]  spill_range;
  logic [7:0]  spill_gain;
  logic [3:0]  soft_gain;
  logic [4:0]  block_pos;
  logic        port_start;
  logic        port_zero;
  logic [3:0]  port_partitions;
  logic        port_busy = 1'b0;
  logic        xf_sel_fft;
  logic        xf_sel_post;
  logic        st_sel_fft;
  logic        initializing;
  logic        busy;
  logic        active;

  sequencer dut (.*);

  int errors = 0;
  int checks = 0;
  string events[$];

  task automatic check(input string what, input int got, input int want);
    checks++;
    if (got != want) begin
      errors++;
      $display("FAIL %s: got %0d, want %0d at %0t", what, got, want, $time);
    end
  endtask

  // stub units with adjustable run times
  int fft_cycles[3] = '{120, 40, 60};
  int post_process_cycles = 70;
  int post_init_cycles = 30;
  int port_cycles = 90;

  logic fft_active = 1'b0;
  logic [1:0] fft_running = '0;
  logic post_active = 1'b0;
  logic post_running = 1'b0;
  logic port_zero_running = 1'b0;
  int   fft_left;
  int   post_left;
  int   port_left;

  always @(posedge clk) begin
    fft_done <= 1'b0;
    post_done <= 1'b0;

    if (port_busy) begin
      port_left--;
      if (port_left == 0) begin
        port_busy <= 1'b0;
      end
    end
    if (port_start) begin
      if (port_busy) begin
        errors++;
        $display("FAIL port started while busy at %0t", $time);
      end
      port_busy <= 1'b1;
      port_zero_running <= port_zero;
      port_left = port_cycles;
      events.push_back($sformatf("port %s %0d", port_zero ? string'("zero") : string'("drain"), port_partitions));
    end

    if (fft_active) begin
      fft_left--;
      if (fft_left == 0) begin
        fft_done <= 1'b1;
        fft_active <= 1'b0;
      end
    end
    if (fft_start) begin
      if (fft_active) begin
        errors++;
        $display("FAIL transform engine started while running at %0t", $time);
      end
      fft_active <= 1'b1;
      fft_running <= fft_command;
      fft_left = fft_cycles[fft_command];
      case (fft_command)
        2'd0: events.push_back($sformatf("fft transform %s", fft_branch ? "B" : "A"));
        2'd1: events.push_back("fft fill");
        default: events.push_back($sformatf("fft rotate %0d", rotate_d));
      endcase
    end

    if (post_active) begin
      post_left--;
      if (post_left == 0) begin
        post_done <= 1'b1;
        post_active <= 1'b0;
      end
    end
    if (post_start) begin
      if (post_active) begin
        errors++;
        $display("FAIL post-processing started while running at %0t", $time);
      end
      post_active <= 1'b1;
      post_running <= post_command;
      post_left = post_command ? post_init_cycles : post_process_cycles;
      if (post_command) begin
        events.push_back($sformatf("post init %0d %0d", init_first, init_last));
      end else begin
        events.push_back($sformatf("post process %s", post_branch ? "B" : "A"));
      end
    end

  end

  // ownership of the shared memories, checked in every cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (fft_active && fft_running == 2'd0 && !(xf_sel_fft && !xf_sel_post)) begin
        errors++;
        $display("FAIL transform without the transform banks at %0t", $time);
      end
      if (post_active && !post_running && !(xf_sel_post && !xf_sel_fft && !st_sel_fft)) begin
        errors++;
        $display("FAIL post-processing without its memories at %0t", $time);
      end
      if (post_active && post_running && st_sel_fft) begin
        errors++;
        $display("FAIL state initialization without the state macros at %0t", $time);
      end
      if (fft_active && fft_running == 2'd2 && !st_sel_fft) begin
        errors++;
        $display("FAIL rotation without the state macros at %0t", $time);
      end
      if (fft_active && fft_running == 2'd2 && post_active) begin
        errors++;
        $display("FAIL rotation beside post-processing at %0t", $time);
      end
      if (port_busy && !port_zero_running && (xf_sel_fft || xf_sel_post || (fft_active && fft_running == 2'd0) || (post_active && !post_running))) begin
        errors++;
        $display("FAIL drain beside another transform bank user at %0t", $time);
      end
    end
  end

  task automatic expect_events(input string what, input string want[$]);
    checks++;
    if (events != want) begin
      errors++;
      $display("FAIL %s events:", what);
      foreach (events[i]) $display("  got  %s", events[i]);
      foreach (want[i]) $display("  want %s", want[i]);
    end
    events.delete();
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    do begin
      @(posedge clk);
      guard++;
    end while ((busy || fft_active || post_active || port_busy || dut.zero_pending || port_start) && guard < 5000);
    check("idle reached", guard < 5000, 1);
    repeat (3) @(posedge clk);
  endtask

  // boundary pulses as the front end gives them, counted like the sequencer
  int symbol_count = 0;

  task automatic pulse_boundary(input int d);
    @(posedge clk);
    boundary <= 1'b1;
    move_d <= 12'(d);
    @(posedge clk);
    boundary <= 1'b0;
    move_d <= '0;
    symbol_count++;
  endtask

  task automatic pulse_skip(input int d = 0);
    @(posedge clk);
    skip_boundary <= 1'b1;
    move_d <= 12'(d);
    @(posedge clk);
    skip_boundary <= 1'b0;
    move_d <= '0;
    symbol_count++;
  endtask

  function automatic int mode_partitions(input int m);
    case (m)
      0: return 10;
      1: return 11;
      2: return 12;
      default: return 14;
    endcase
  endfunction

  task automatic symbol(input string what, input int d, input int p, input int phase, input string extra[$]);
    string want[$];
    int expected_pos;
    expected_pos = (symbol_count + phase) % 32;
    pulse_boundary(d);
    wait (fft_active);
    check({what, " partitions"}, partitions, p);
    check({what, " block position"}, block_pos, expected_pos);
    wait_idle();
    want = '{"fft transform A", "post process A", "fft transform B", "post process B", $sformatf("port drain %0d", p)};
    foreach (extra[i]) want.push_back(extra[i]);
    expect_events(what, want);
  endtask

  initial begin
    string want[$];

    $display("sequencer unit test");
    #1000;
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // initialization: fill and state words start in one cycle
    @(posedge clk);
    check("initializing from reset", initializing, 1);
    wait (fft_start);
    check("fill and state start together", {post_start, fft_command, post_command}, 4'b1011);
    check("full state range", init_last, 267);
    wait (fft_done);
    @(posedge clk);
    check("still initializing until the state words are done", initializing, 1);
    wait (!initializing);
    check("init waited for both", post_active, 0);
    wait_idle();
    expect_events("initialization", '{"fft fill", "post init 0 267"});
    symbol_count = 0;

    // plain symbol at the widest mode
    symbol("first symbol", 0, 14, 0, '{});
    check("config erase", erase_ratio, 8'h40);
    check("config gain", soft_gain, 8);

    // a mode write in the boundary cycle waits for the next boundary
    @(posedge clk);
    boundary <= 1'b1;
    erase_ratio_in <= 8'h21;
    @(posedge clk);
    boundary <= 1'b0;
    mode <= 2'd0;
    erase_ratio_in <= 8'h33;
    symbol_count++;
    wait (fft_active);
    check("boundary cycle write not latched", partitions, 14);
    check("write before the boundary latched", erase_ratio, 8'h21);
    wait_idle();
    expect_events("boundary cycle write", '{"fft transform A", "post process A", "fft transform B", "post process B", "port drain 14"});

    // narrowing needs no initialization
    symbol("narrow to 10", 0, 10, 0, '{});

    // widening initializes the new words beside transform A, which then waits for it
    mode <= 2'd3;
    post_init_cycles = 200;
    pulse_boundary(0);
    wait (fft_active);
    check("widening starts with transform A", post_active, 1);
    wait (fft_done);
    repeat (5) @(posedge clk);
    check("process A waits for the widening", post_running == 1'b1 && post_active, 1);
    wait_idle();
    post_init_cycles = 30;
    expect_events("widen 10 to 14", '{"fft transform A", "post init 0 76", "post process A", "fft transform B", "post process B", "port drain 14"});

    mode <= 2'd1;
    symbol("narrow to 11", 0, 11, 0, '{});
    mode <= 2'd2;
    pulse_boundary(0);
    wait_idle();
    expect_events("widen 11 to 12", '{"fft transform A", "post init 38 57", "post process A", "fft transform B", "post process B", "port drain 12"});
    mode <= 2'd3;
    pulse_boundary(0);
    wait_idle();
    expect_events("widen 12 to 14", '{"fft transform A", "post init 0 38", "post process A", "fft transform B", "post process B", "port drain 14"});

    // small move: rotation after the drain starts
    symbol("move +5", 5, 14, 0, '{"fft rotate 5"});
    symbol("move -16", -16, 14, 0, '{"fft rotate -16"});
    symbol("move +16", 16, 14, 0, '{"fft rotate 16"});

    // large move: all state words initialized, so the next widening has nothing to do
    mode <= 2'd0;
    symbol("move +17 at 10", 17, 10, 0, '{"post init 0 267"});
    mode <= 2'd3;
    symbol("after state init", 0, 14, 0, '{});
    symbol("move -900", -900, 14, 0, '{"post init 0 267"});

    // skipped symbol while idle goes out at once
    mode <= 2'd1;
    pulse_skip();
    repeat (3) @(posedge clk);
    check("zero symbol at once", port_busy, 1);
    wait_idle();
    expect_events("skip while idle", '{"port zero 11"});

    // skipped symbol during processing waits for the drain in progress
    mode <= 2'd3;
    block_phase <= 5'd7;
    pulse_boundary(3);
    wait (fft_running == 2'd0 && fft_branch && fft_active);
    mode <= 2'd2;
    pulse_skip();
    mode <= 2'd3;
    wait (port_start && !port_zero);
    @(posedge clk);
    #1;
    check("zero waits for the drain", port_busy && !port_zero_running, 1);
    wait_idle();
    expect_events("skip during processing", '{"fft transform A", "post process A", "fft transform B", "post process B", "port drain 14", "fft rotate 3", "port zero 12"});

    // a move latched at a skipped boundary turns or clears the state after the processing in progress
    pulse_skip(7);
    wait_idle();
    expect_events("skip with a small move", '{"port zero 14", "fft rotate 7"});
    pulse_skip(-40);
    wait_idle();
    expect_events("skip with a large move", '{"port zero 14", "post init 0 267"});
    pulse_boundary(2);
    wait (fft_running == 2'd0 && fft_branch && fft_active);
    pulse_skip(-3);
    wait_idle();
    expect_events("skip with a move during processing", '{"fft transform A", "post process A", "fft transform B", "post process B", "port drain 14", "fft rotate 2", "fft rotate -3", "port zero 14"});

    // block position counts skipped boundaries too
    symbol("block phase 7", 0, 14, 7, '{});
    block_phase <= 5'd30;
    symbol("block phase 30", 0, 14, 30, '{});
    pulse_skip();
    pulse_skip();
    wait_idle();
    expect_events("two skips", '{"port zero 14", "port zero 14"});
    symbol("after two skips", 0, 14, 30, '{});

    // a boundary while processing is counted but not started
    pulse_boundary(0);
    wait (fft_active);
    pulse_boundary(0);
    wait_idle();
    expect_events("boundary while busy", '{"fft transform A", "post process A", "fft transform B", "post process B", "port drain 14"});
    symbol("after a dropped boundary", 0, 14, 30, '{});

    // the drain waits for a zero symbol still on the port
    port_cycles = 2000;
    pulse_skip();
    pulse_boundary(0);
    wait (port_start && !port_zero);
    check("drain after the zero symbol", port_busy, 0);
    wait_idle();
    port_cycles = 90;
    expect_events("drain behind zero", '{"port zero 14", "fft transform A", "post process A", "fft transform B", "post process B", "port drain 14"});

    // datapath reset in the middle of processing restarts the initialization
    pulse_boundary(0);
    wait (post_active);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    check("no busy in reset", busy, 0);
    check("no owner in reset", {xf_sel_fft, xf_sel_post, st_sel_fft}, 0);
    rst_n <= 1'b1;
    fft_active <= 1'b0;
    post_active <= 1'b0;
    wait_idle();
    expect_events("reset mid-symbol", '{"fft transform A", "post process A", "fft fill", "post init 0 267"});
    symbol_count = 0;
    symbol("first after reset", 0, 14, 30, '{});

    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL watchdog");
    $finish;
  end

endmodule
