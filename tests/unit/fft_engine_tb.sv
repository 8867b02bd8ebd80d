module fft_engine_tb;

  localparam int TRANSFORM_CASES = 3;
  localparam int ROTATE_CASES = 5;
  localparam int STATE_WORDS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.799 clk = !clk;

  // both halves of the engine on the one clock, as the core's gates give them
  logic north_clk;
  logic south_clk;
  assign north_clk = clk;
  assign south_clk = clk;

  // engine
  logic start = 1'b0;
  logic [1:0] command = '0;
  logic branch = 1'b0;
  logic signed [11:0] rotate_d = '0;
  logic done;
  logic active;
  logic cap_men, cap_ren;
  logic [9:0] cap_addr;
  logic [31:0] cap0_dout, cap1_dout;
  logic [3:0] xf_men, xf_wen, xf_ren;
  logic [3:0][8:0] xf_addr;
  logic [3:0][31:0] xf_din;
  logic [3:0][31:0] xf_dout;
  logic tw_men, tw_wen, tw_ren;
  logic [8:0] tw_addr;
  logic [31:0] tw_din;
  logic [31:0] tw_dout;
  logic [3:0] st_men, st_wen, st_ren;
  logic [3:0][8:0] st_addr;
  logic [3:0][63:0] st_din;
  logic [3:0][63:0] st_dout;

  fft_engine dut (.*);

  // testbench side of the memory ports, selected while the engine is idle
  logic own = 1'b1;
  logic [1:0] tb_cap_men = '0, tb_cap_wen = '0, tb_cap_ren = '0;
  logic [9:0] tb_cap_addr = '0;
  logic [31:0] tb_cap_din = '0;
  logic [3:0] tb_xf_men = '0, tb_xf_wen = '0, tb_xf_ren = '0;
  logic [8:0] tb_xf_addr = '0;
  logic tb_tw_men = 1'b0, tb_tw_ren = 1'b0;
  logic [8:0] tb_tw_addr = '0;
  logic [3:0] tb_st_men = '0, tb_st_wen = '0, tb_st_ren = '0;
  logic [8:0] tb_st_addr = '0;
  logic [63:0] tb_st_din = '0;

  logic [1:0][31:0] cap_dout;
  assign cap0_dout = cap_dout[0];
  assign cap1_dout = cap_dout[1];

  for (genvar b = 0; b < 2; b++) begin : g_cap
    sram_sp #(.WORDS(1024), .BITS(32)) u_sram (
      .clk, .men(own ? tb_cap_men[b] : cap_men), .wen(own ? tb_cap_wen[b] : 1'b0),
      .ren(own ? tb_cap_ren[b] : cap_ren), .addr(own ? tb_cap_addr : cap_addr), .din(tb_cap_din),
      .dout(cap_dout[b]), .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
      .bist_addr('0), .bist_din('0), .scan_en(1'b0));
  end

  for (genvar b = 0; b < 4; b++) begin : g_xf
    sram_sp #(.WORDS(512), .BITS(32)) u_sram (
      .clk, .men(own ? tb_xf_men[b] : xf_men[b]), .wen(own ? tb_xf_wen[b] : xf_wen[b]),
      .ren(own ? tb_xf_ren[b] : xf_ren[b]), .addr(own ? tb_xf_addr : xf_addr[b]), .din(xf_din[b]),
      .dout(xf_dout[b]), .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
      .bist_addr('0), .bist_din('0), .scan_en(1'b0));
  end

  sram_sp #(.WORDS(512), .BITS(32)) u_twiddle (
    .clk, .men(own ? tb_tw_men : tw_men), .wen(own ? 1'b0 : tw_wen),
    .ren(own ? tb_tw_ren : tw_ren), .addr(own ? tb_tw_addr : tw_addr), .din(tw_din),
    .dout(tw_dout), .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr('0), .bist_din('0), .scan_en(1'b0));

  for (genvar q = 0; q < 4; q++) begin : g_state
    sram_sp #(.WORDS(512), .BITS(64)) u_sram (
      .clk, .men(own ? tb_st_men[q] : st_men[q]), .wen(own ? tb_st_wen[q] : st_wen[q]),
      .ren(own ? tb_st_ren[q] : st_ren[q]), .addr(own ? tb_st_addr : st_addr[q]),
      .din(own ? tb_st_din : st_din[q]), .dout(st_dout[q]), .bist_en(1'b0), .bist_men(1'b0),
      .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr('0), .bist_din('0), .scan_en(1'b0));
  end

  // port rules, checked every cycle
  int errors = 0;
  int xf_reads = 0, xf_writes = 0, cap_reads = 0, tw_reads = 0, tw_writes = 0, st_reads = 0, st_writes = 0;

  always @(posedge clk) begin
    if (rst_n && !own) begin
      for (int b = 0; b < 4; b++) begin
        assert (!(xf_wen[b] && xf_ren[b])) else begin
          $error("transform bank %0d read and written in one cycle", b);
          errors++;
        end
        assert (xf_men[b] == (xf_wen[b] || xf_ren[b])) else begin
          $error("transform bank %0d enable without access", b);
          errors++;
        end
        assert (!(st_wen[b] && st_ren[b])) else begin
          $error("state macro %0d read and written in one cycle", b);
          errors++;
        end
        assert (st_men[b] == (st_wen[b] || st_ren[b])) else begin
          $error("state macro %0d enable without access", b);
          errors++;
        end
        xf_reads += int'(xf_ren[b]);
        xf_writes += int'(xf_wen[b]);
        st_reads += int'(st_ren[b]);
        st_writes += int'(st_wen[b]);
      end
      assert (!(tw_wen && tw_ren) && tw_men == (tw_wen || tw_ren)) else begin
        $error("twiddle port rule broken");
        errors++;
      end
      assert (cap_men == cap_ren) else begin
        $error("capture port rule broken");
        errors++;
      end
      cap_reads += int'(cap_ren);
      tw_reads += int'(tw_ren);
      tw_writes += int'(tw_wen);
    end
  end

  // reference data
  string directory;
  logic [31:0] twiddle_expected [512];
  logic [31:0] capture_low [1024];
  logic [31:0] capture_high [1024];
  logic [31:0] points_expected [2048];
  logic [63:0] state_initial [4 * STATE_WORDS];
  logic [63:0] state_expected [4 * STATE_WORDS];
  logic [11:0] moves [ROTATE_CASES];

  function automatic logic [1:0] bank_of(int point);
    logic [10:0] a;
    a = 11'(point);
    return {^a, a[0]};
  endfunction

  task automatic run_command(input logic [1:0] which, input logic signed [11:0] d, output int cycles);
    int count;
    @(negedge clk);
    own = 1'b0;
    command = which;
    rotate_d = d;
    branch = !branch;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    count = 1;
    while (!done) begin
      @(negedge clk);
      count++;
      if (count > 20000) begin
        $error("no done after %0d cycles", count);
        errors++;
        break;
      end
    end
    @(negedge clk);
    if (done) begin
      $error("done longer than one cycle");
      errors++;
    end
    if (xf_men != 0 || tw_men || st_men != 0 || cap_men) begin
      $error("enable high after done");
      errors++;
    end
    own = 1'b1;
    cycles = count;
  endtask

  task automatic write_capture(input int bank, input int address, input logic [31:0] data);
    @(negedge clk);
    tb_cap_men[bank] = 1'b1;
    tb_cap_wen[bank] = 1'b1;
    tb_cap_addr = 10'(address);
    tb_cap_din = data;
    @(negedge clk);
    tb_cap_men = '0;
    tb_cap_wen = '0;
  endtask

  task automatic write_state(input int macro, input int address, input logic [63:0] data);
    @(negedge clk);
    tb_st_men[macro] = 1'b1;
    tb_st_wen[macro] = 1'b1;
    tb_st_addr = 9'(address);
    tb_st_din = data;
    @(negedge clk);
    tb_st_men = '0;
    tb_st_wen = '0;
  endtask

  task automatic read_transform(input int bank, input int address, output logic [31:0] data);
    @(negedge clk);
    tb_xf_men[bank] = 1'b1;
    tb_xf_ren[bank] = 1'b1;
    tb_xf_addr = 9'(address);
    @(negedge clk);
    tb_xf_men = '0;
    tb_xf_ren = '0;
    @(negedge clk);
    data = xf_dout[bank];
  endtask

  task automatic read_twiddle(input int address, output logic [31:0] data);
    @(negedge clk);
    tb_tw_men = 1'b1;
    tb_tw_ren = 1'b1;
    tb_tw_addr = 9'(address);
    @(negedge clk);
    tb_tw_men = 1'b0;
    tb_tw_ren = 1'b0;
    @(negedge clk);
    data = tw_dout;
  endtask

  task automatic read_state(input int macro, input int address, output logic [63:0] data);
    @(negedge clk);
    tb_st_men[macro] = 1'b1;
    tb_st_ren[macro] = 1'b1;
    tb_st_addr = 9'(address);
    @(negedge clk);
    tb_st_men = '0;
    tb_st_ren = '0;
    @(negedge clk);
    data = st_dout[macro];
  endtask

  task automatic clear_counts();
    xf_reads = 0;
    xf_writes = 0;
    cap_reads = 0;
    tw_reads = 0;
    tw_writes = 0;
    st_reads = 0;
    st_writes = 0;
  endtask

  task automatic expect_count(input string name, input int got, input int wanted);
    if (got != wanted) begin
      $error("%s: %0d accesses, expected %0d", name, got, wanted);
      errors++;
    end
  endtask

  initial begin
    int cycles;
    int mismatches;
    int compared;
    logic [31:0] word;
    logic [63:0] state;

    if (!$value$plusargs("vectors=%s", directory)) directory = "build/rtl_fft/vectors";
    $readmemh({directory, "/twiddle.hex"}, twiddle_expected);
    $readmemh({directory, "/moves.hex"}, moves);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // twiddle fill
    clear_counts();
    run_command(2'd1, '0, cycles);
    $display("fill: %0d cycles", cycles);
    expect_count("twiddle writes", tw_writes, 512);
    mismatches = 0;
    for (int k = 0; k < 512; k++) begin
      read_twiddle(k, word);
      if (word !== twiddle_expected[k]) begin
        if (mismatches < 10) $error("twiddle %0d: %08x, expected %08x", k, word, twiddle_expected[k]);
        mismatches++;
      end
    end
    $display("fill: 512 entries compared, %0d mismatches", mismatches);
    errors += mismatches;

    // transforms
    for (int t = 0; t < TRANSFORM_CASES; t++) begin
      $readmemh({directory, $sformatf("/capture%0d_low.hex", t)}, capture_low);
      $readmemh({directory, $sformatf("/capture%0d_high.hex", t)}, capture_high);
      $readmemh({directory, $sformatf("/points%0d.hex", t)}, points_expected);
      for (int n = 0; n < 1024; n++) begin
        write_capture(0, n, capture_low[n]);
        write_capture(1, n, capture_high[n]);
      end
      clear_counts();
      run_command(2'd0, '0, cycles);
      $display("transform %0d: %0d cycles", t, cycles);
      expect_count("capture reads", cap_reads, 1024);
      expect_count("transform bank reads", xf_reads, 10 * 2048);
      expect_count("transform bank writes", xf_writes, 11 * 2048);
      expect_count("twiddle reads", tw_reads, 11 * 1024);
      mismatches = 0;
      compared = 0;
      for (int a = 0; a < 2048; a++) begin
        read_transform(bank_of(a), a >> 2, word);
        compared++;
        if (word !== points_expected[a]) begin
          if (mismatches < 10) $error("transform %0d point %0d: %08x, expected %08x", t, a, word, points_expected[a]);
          mismatches++;
        end
      end
      $display("transform %0d: %0d bins compared, %0d mismatches", t, compared, mismatches);
      errors += mismatches;
    end

    // estimate rotations
    for (int r = 0; r < ROTATE_CASES; r++) begin
      $readmemh({directory, $sformatf("/state%0d_initial.hex", r)}, state_initial);
      $readmemh({directory, $sformatf("/state%0d_expected.hex", r)}, state_expected);
      for (int q = 0; q < 4; q++) begin
        for (int u = 0; u < STATE_WORDS; u++) begin
          write_state(q, u, state_initial[q * STATE_WORDS + u]);
        end
      end
      clear_counts();
      run_command(2'd2, moves[r], cycles);
      $display("rotation %0d (d = %0d): %0d cycles", r, $signed(moves[r]), cycles);
      expect_count("state reads", st_reads, 4 * 267);
      expect_count("state writes", st_writes, 4 * 267);
      expect_count("twiddle reads", tw_reads, 4 * 267);
      mismatches = 0;
      for (int q = 0; q < 4; q++) begin
        for (int u = 0; u < STATE_WORDS; u++) begin
          read_state(q, u, state);
          if (state !== state_expected[q * STATE_WORDS + u]) begin
            if (mismatches < 10) $error("rotation %0d macro %0d word %0d: %016x, expected %016x", r, q, u, state,
                                        state_expected[q * STATE_WORDS + u]);
            mismatches++;
          end
        end
      end
      $display("rotation %0d: %0d words compared, %0d mismatches", r, 4 * STATE_WORDS, mismatches);
      errors += mismatches;
    end

    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
