`timescale 1ns / 1ps

module deviation_meter_tb #(
  parameter int BRANCHES = 2
);

  localparam int COUNT = 20000;
  localparam int LATENCY = 23 * BRANCHES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [31:0] sample_a = '0;
  logic [31:0] sample_b = '0;
  logic last = 1'b0;
  logic block_last = 1'b0;
  logic skipped = 1'b0;
  logic clear = 1'b0;
  logic done;
  logic [15:0] dev_a;
  logic [15:0] dev_b;
  logic scan_en = 1'b0;

  logic [99:0] vectors [COUNT];
  int errors = 0;
  int latches = 0;
  int clears = 0;
  int cycles;
  int latency_low = 1000;
  int latency_high = 0;

  deviation_meter #(
    .BRANCHES(BRANCHES)
  ) dut (
    .*
  );

  always #4.799 clk = ~clk;

  // done is one pulse per pair
  int done_pulses = 0;
  always @(posedge clk) if (done) done_pulses++;

  initial begin
    logic [15:0] expect_a;
    logic [15:0] expect_b;
    logic [15:0] latched_a;
    $readmemh("deviation_vectors.hex", vectors);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    latched_a = '0;
    for (int i = 0; i < COUNT; i++) begin
      @(negedge clk);
      if (vectors[i][35]) begin
        clear = 1'b1;
        clears++;
        @(negedge clk);
        clear = 1'b0;
        @(negedge clk);
      end
      start = 1'b1;
      sample_a = vectors[i][99:68];
      sample_b = vectors[i][67:36];
      last = vectors[i][32];
      block_last = vectors[i][33];
      skipped = vectors[i][34];
      expect_a = vectors[i][31:16];
      expect_b = (BRANCHES == 2) ? vectors[i][15:0] : 16'd0;
      @(negedge clk);
      start = 1'b0;
      // clock edges from the one that takes start to the one that raises done
      cycles = 0;
      while (!done && cycles < 100) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles < latency_low) latency_low = cycles;
      if (cycles > latency_high) latency_high = cycles;
      if (dev_a !== expect_a || dev_b !== expect_b) begin
        errors++;
        if (errors < 10) $display("mismatch at pair %0d: %h %h, expected %h %h", i, dev_a, dev_b, expect_a, expect_b);
      end
      if (expect_a != latched_a) latches++;
      latched_a = expect_a;
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    repeat (60) @(negedge clk);
    if (latency_low != LATENCY || latency_high != LATENCY) begin
      errors++;
      $display("deviation_meter: %0d to %0d cycles from start to done, expected %0d", latency_low, latency_high, LATENCY);
    end
    if (latches == 0 || clears == 0) begin
      errors++;
      $display("deviation_meter: vectors without a latched peak or a clear");
    end
    if (done_pulses != COUNT) begin
      errors++;
      $display("deviation_meter: %0d done pulses for %0d pairs", done_pulses, COUNT);
    end
    $display("deviation_meter: %0d branches, %0d pairs, %0d new peaks latched, %0d clears, %0d cycles from start to done, %0d errors",
             BRANCHES, COUNT, latches, clears, latency_high, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
