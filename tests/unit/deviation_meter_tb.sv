`timescale 1ns / 1ps

module deviation_meter_tb #(
  parameter int BRANCHES = 2
);

  localparam int COUNT = 20000;
  localparam int LATENCY = 49 * BRANCHES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [31:0] sample_a = '0;
  logic [31:0] sample_b = '0;
  logic last = 1'b0;
  logic skipped = 1'b0;
  logic clear = 1'b0;
  logic done;
  logic [15:0] dev_a;
  logic [15:0] dev_b;
  logic scan_en = 1'b0;

  logic [123:0] vectors [COUNT];
  int errors = 0;
  int latches = 0;
  int skips = 0;
  int clears_in_flight = 0;
  int clears_of_last = 0;
  int clears_idle = 0;
  int clears_with_start = 0;
  int shortest = 0;
  int done_pulses = 0;

  deviation_meter #(
    .BRANCHES(BRANCHES)
  ) dut (
    .*
  );

  always #4.799 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    if (errors < 10) $display("deviation_meter: %s", message);
  endtask

  // Cycles are counted in falling edges from the release of rst_n. Inputs set at cycle c are taken
  // at the next rising edge, and done of a start set at cycle c is seen at cycle c + 1 + LATENCY.
  initial begin
    logic [123:0] v;
    logic [15:0] expect_a;
    logic [15:0] expect_b;
    logic [15:0] next_a;
    logic [15:0] next_b;
    logic [3:0] flags;
    bit previous_last;
    bit wrong;
    int spacing;
    int clear_at;
    int hold;
    int base;
    int done_at;
    $readmemh($sformatf("deviation_vectors_%0d.hex", BRANCHES), vectors);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    base = 0;
    done_at = -1;
    expect_a = '0;
    expect_b = '0;
    next_a = '0;
    next_b = '0;
    previous_last = 1'b0;
    wrong = 1'b0;
    for (int i = 0; i <= COUNT; i++) begin
      v = (i < COUNT) ? vectors[i] : '0;
      flags = v[59:56];
      spacing = (i < COUNT) ? int'(v[55:48]) : LATENCY + 8;
      clear_at = v[47:40];
      hold = v[39:32];
      if (i < COUNT && spacing <= LATENCY) fail($sformatf("pair %0d only %0d cycles after the last", i, spacing));
      if (spacing == LATENCY + 1) shortest++;
      if (flags[2]) begin
        if (clear_at <= LATENCY) clears_in_flight++;
        if (clear_at <= LATENCY && previous_last) clears_of_last++;
        if (clear_at > LATENCY && clear_at < spacing) clears_idle++;
        if (clear_at + hold - 1 == spacing) clears_with_start++;
      end
      for (int c = base + 1; c <= base + spacing; c++) begin
        @(negedge clk);
        if (c == done_at) begin
          expect_a = next_a;
          expect_b = next_b;
          wrong = 1'b0;
        end
        if (done) done_pulses++;
        if (done !== (c == done_at)) begin
          fail($sformatf("done %b at cycle %0d, %0d cycles after the start of pair %0d", done, c, c - base - 1, i - 1));
        end
        if ((dev_a !== expect_a || dev_b !== expect_b) && !wrong) begin
          wrong = 1'b1;
          fail($sformatf("DEV %h %h at cycle %0d after pair %0d, expected %h %h", dev_a, dev_b, c, i - 1, expect_a,
                         expect_b));
        end
        clear = flags[2] && c >= base + clear_at && c < base + clear_at + hold;
        start = (i < COUNT) && (c == base + spacing);
        if (start) begin
          sample_a = v[123:92];
          sample_b = v[91:60];
          last = flags[0];
          skipped = flags[1];
        end
      end
      base += spacing;
      if (i < COUNT) begin
        done_at = base + 1 + LATENCY;
        next_a = v[31:16];
        next_b = (BRANCHES == 2) ? v[15:0] : 16'd0;
        if (flags[0] && !flags[1]) latches++;
        if (flags[0] && flags[1]) skips++;
        previous_last = flags[0];
      end
    end
    if (done_pulses != COUNT) fail($sformatf("%0d done pulses for %0d pairs", done_pulses, COUNT));
    if (latches == 0 || skips == 0 || clears_in_flight == 0 || clears_of_last == 0 || clears_idle == 0
        || clears_with_start == 0 || shortest == 0) begin
      fail("vectors without a latch, a skipped last pair, a clear of each kind or a pair at the shortest spacing");
    end
    $display("deviation_meter: %0d branches, %0d pairs, %0d at the shortest spacing of %0d cycles, %0d latches, %0d skipped last pairs",
             BRANCHES, COUNT, shortest, LATENCY + 1, latches, skips);
    $display("deviation_meter: clears %0d in flight (%0d of a last pair), %0d idle, %0d in the cycle of a start",
             clears_in_flight, clears_of_last, clears_idle, clears_with_start);
    $display("deviation_meter: done checked %0d cycles after every start, %0d errors", LATENCY, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
