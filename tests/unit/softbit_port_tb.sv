`timescale 1ns / 1ps

module softbit_port_tb;

  logic clk = 1'b0;
  logic chip_rst_n = 1'b0;
  logic abort = 1'b0;
  logic start = 1'b0;
  logic zero = 1'b0;
  logic [3:0] partitions = 4'd14;
  logic busy;
  logic [3:0] xf_men;
  logic [3:0] xf_ren;
  logic [3:0][8:0] xf_addr;
  logic [3:0][31:0] xf_dout;
  logic sb_clk;
  logic sb_valid;
  logic sb_sym_start;
  logic [15:0] sb_data;
  logic symbol_sent;
  logic scan_en = 1'b0;

  logic loading = 1'b1;
  logic [3:0] load_men = '0;
  logic [8:0] load_addr = '0;
  logic [31:0] load_din = '0;

  logic [15:0] expect_10 [720];
  logic [15:0] expect_11 [792];
  logic [15:0] expect_12 [864];
  logic [15:0] expect_14 [1008];
  logic [15:0] received [$];
  int symbols_seen = 0;
  int symbols_sent = 0;
  int reads = 0;
  int errors = 0;
  int stray_reads = 0;

  softbit_port dut (.*);

  always #4.799 clk = ~clk;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_sp #(.WORDS(512), .BITS(32)) u_xf (
      .clk(clk),
      .men(loading ? load_men[b] : xf_men[b]),
      .wen(loading),
      .ren(loading ? 1'b0 : xf_ren[b]),
      .addr(loading ? load_addr : xf_addr[b]),
      .din(load_din),
      .dout(xf_dout[b]),
      .bist_en(1'b0),
      .bist_men(1'b0),
      .bist_wen(1'b0),
      .bist_ren(1'b0),
      .bist_addr('0),
      .bist_din('0),
      .scan_en(1'b0)
    );
  end

  // outputs change only where sb_clk falls, and sb_clk is two high, two low
  logic [17:0] last_outputs = '0;
  logic last_sb_clk = 1'b0;
  int run_length = -100;
  always @(posedge clk) begin
    #1;
    if (chip_rst_n) begin
      if ({sb_valid, sb_sym_start, sb_data} != last_outputs && !(last_sb_clk && !sb_clk)) begin
        errors++;
        $display("%t: port outputs changed away from a falling edge of sb_clk", $realtime);
      end
      if (sb_clk == last_sb_clk) begin
        run_length++;
      end else begin
        if (run_length > 0 && run_length != 2) begin
          errors++;
          $display("%t: sb_clk level held %0d cycles", $realtime, run_length);
        end
        run_length = 1;
      end
      if (xf_men != xf_ren) begin
        errors++;
        $display("%t: read enable without memory enable", $realtime);
      end
      reads += $countones(xf_men);
      if (xf_men != 0 && (abort || !busy)) stray_reads++;
      if (symbol_sent) symbols_sent++;
    end else begin
      run_length = -100;
    end
    last_outputs = {sb_valid, sb_sym_start, sb_data};
    last_sb_clk = sb_clk;
  end

  // host: samples on the rising edge of sb_clk
  bit in_symbol = 0;
  always @(posedge sb_clk) begin
    if (sb_valid && sb_sym_start) begin
      received.delete();
      in_symbol = 1;
      symbols_seen++;
    end
    if (sb_valid && !in_symbol) begin
      errors++;
      $display("%t: sb_valid without sb_sym_start", $realtime);
    end
    if (!sb_valid && sb_data != 0) begin
      errors++;
      $display("%t: sb_data not zero between symbols", $realtime);
    end
    if (sb_valid) received.push_back(sb_data);
    else in_symbol = 0;
  end

  function automatic logic [15:0] expected_word(input int p, input int w);
    case (p)
      10: return expect_10[w];
      11: return expect_11[w];
      12: return expect_12[w];
      default: return expect_14[w];
    endcase
  endfunction

  task automatic check_symbol(input int p, input bit zeros, input int cut);
    int expected_count;
    expected_count = (cut > 0) ? cut : 72 * p;
    if (received.size() != expected_count) begin
      errors++;
      $display("symbol of %0d partitions: %0d words, expected %0d", p, received.size(), expected_count);
    end
    for (int w = 0; w < received.size() && w < 72 * p; w++) begin
      if (received[w] !== (zeros ? 16'h0 : expected_word(p, w))) begin
        errors++;
        if (errors < 10) $display("symbol of %0d partitions, word %0d: %h expected %h", p, w, received[w],
                                  zeros ? 16'h0 : expected_word(p, w));
      end
    end
  endtask

  task automatic send(input int p, input bit zeros);
    @(negedge clk);
    partitions = 4'(p);
    zero = zeros;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    zero = 1'b0;
    if (!busy) begin
      errors++;
      $display("%t: busy low after start", $realtime);
    end
  endtask

  task automatic wait_idle();
    while (busy) @(negedge clk);
    repeat (12) @(negedge clk);
  endtask

  int reads_before;
  int gap;

  initial begin
    $readmemh("softbit_10.hex", expect_10);
    $readmemh("softbit_11.hex", expect_11);
    $readmemh("softbit_12.hex", expect_12);
    $readmemh("softbit_14.hex", expect_14);
    repeat (3) @(negedge clk);
    chip_rst_n = 1'b1;

    // point a lies in bank 2 * parity(a) + a[0] at word a[10:2]
    for (int a = 0; a < 2048; a++) begin
      @(negedge clk);
      load_men = '0;
      load_men[{^a[10:0], a[0]}] = 1'b1;
      load_addr = a[10:2];
      load_din = {16'hB000 | 16'(a), 16'h4800 | 16'(a)};
    end
    @(negedge clk);
    load_men = '0;
    loading = 1'b0;

    // every mode, then a zero symbol
    for (int m = 0; m < 4; m++) begin
      int p;
      p = (m == 3) ? 14 : 10 + m;
      reads_before = reads;
      send(p, 1'b0);
      wait_idle();
      check_symbol(p, 1'b0, 0);
      if (reads - reads_before != 36 * p) begin
        errors++;
        $display("symbol of %0d partitions: %0d reads, expected %0d", p, reads - reads_before, 36 * p);
      end
    end
    reads_before = reads;
    send(12, 1'b1);
    wait_idle();
    check_symbol(12, 1'b1, 0);
    if (reads != reads_before) begin
      errors++;
      $display("zero symbol read the banks");
    end

    // back to back: the next start in the cycle after busy falls
    send(10, 1'b0);
    while (busy) @(negedge clk);
    send(11, 1'b0);
    gap = 0;
    while (!(sb_valid && sb_sym_start)) begin
      @(negedge clk);
      gap++;
    end
    check_symbol(10, 1'b0, 0);
    $display("softbit_port_tb: next symbol starts %0d cycles after busy falls", gap);
    wait_idle();
    check_symbol(11, 1'b0, 0);

    // abort in mid-symbol at four phases of sb_clk
    for (int phase = 0; phase < 4; phase++) begin
      send(14, 1'b0);
      repeat (400 + phase) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      if (xf_men != 0) begin
        errors++;
        $display("%t: read after abort", $realtime);
      end
      repeat (30) @(negedge clk);
      if (sb_valid || busy) begin
        errors++;
        $display("%t: port still active during abort", $realtime);
      end
      abort = 1'b0;
      check_symbol(14, 1'b0, received.size());
      if (received.size() < 98 || received.size() > 102) begin
        errors++;
        $display("aborted symbol kept %0d words", received.size());
      end
      send(11, 1'b0);
      wait_idle();
      check_symbol(11, 1'b0, 0);
    end

    // start in the first cycle after abort ends
    @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    send(10, 1'b1);
    wait_idle();
    check_symbol(10, 1'b1, 0);

    // chip reset in mid-symbol
    send(14, 1'b0);
    repeat (1000) @(negedge clk);
    chip_rst_n = 1'b0;
    #1;
    if (sb_valid || sb_clk || sb_data != 0 || busy) begin
      errors++;
      $display("%t: outputs not low in reset", $realtime);
    end
    repeat (5) @(negedge clk);
    chip_rst_n = 1'b1;
    send(12, 1'b0);
    wait_idle();
    check_symbol(12, 1'b0, 0);

    if (stray_reads != 0) begin
      errors++;
      $display("%0d reads while idle or aborted", stray_reads);
    end
    if (symbols_sent != symbols_seen) begin
      errors++;
      $display("%0d symbol_sent pulses for %0d symbols", symbols_sent, symbols_seen);
    end
    $display("softbit_port_tb: %0d symbols, %0d reads, %0d errors", symbols_seen, reads, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("softbit_port_tb: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
