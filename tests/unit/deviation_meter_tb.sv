`timescale 1ns / 1ps

module deviation_meter_tb;

  localparam int COUNT = 20000;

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

  logic [95:0] vectors [COUNT];
  int errors = 0;
  int latency;
  int cycles;

  deviation_meter dut (.*);

  always #4.799 clk = ~clk;

  initial begin
    logic [15:0] peak_a;
    logic [15:0] peak_b;
    logic [15:0] expect_a;
    logic [15:0] expect_b;
    $readmemh("deviation_vectors.hex", vectors);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    expect_a = '0;
    expect_b = '0;
    peak_a = '0;
    peak_b = '0;
    for (int i = 0; i < COUNT; i++) begin
      @(negedge clk);
      start = 1'b1;
      sample_a = vectors[i][95:64];
      sample_b = vectors[i][63:32];
      last = (i < COUNT / 2) || (i % 7 == 6);
      skipped = (i >= COUNT / 2) && (i % 21 == 20);
      if (vectors[i][31:16] > peak_a) peak_a = vectors[i][31:16];
      if (vectors[i][15:0] > peak_b) peak_b = vectors[i][15:0];
      if ((i < COUNT / 2) || (i % 7 == 6)) begin
        if (!((i >= COUNT / 2) && (i % 21 == 20))) begin
          expect_a = peak_a;
          expect_b = peak_b;
        end
        peak_a = '0;
        peak_b = '0;
      end
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      latency = cycles;
      if (dev_a !== expect_a || dev_b !== expect_b) begin
        errors++;
        if (errors < 10) $display("mismatch at pair %0d: %h %h, expected %h %h", i, dev_a, dev_b, expect_a, expect_b);
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    $display("deviation_meter: %0d pairs, %0d cycles from start to done, %0d errors", COUNT, latency, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
