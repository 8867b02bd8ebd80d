`timescale 1ns/1ps

// A subcarrier's state word must be written back at most five clk cycles after its read data is
// registered at the macro's pins (the cycle after the read).
module state_writeback #(
  parameter int WORDS = 512
) (
  input logic                     clk,
  input logic                     men,
  input logic                     wen,
  input logic                     ren,
  input logic [$clog2(WORDS)-1:0] addr,
  input logic                     bist_en
);

  import iboc_tb_pkg::*;

  localparam int LIMIT = 5;

  // A write more than 16 cycles after the last read of its word is not that read's update: an
  // initialization writes words whose update a reset has cut.
  localparam int WINDOW = 16;

  longint cycle = 0;
  longint read_at [WORDS];
  int longest = 0;

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      read_at[w] = -1;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (men === 1'b1 && bist_en !== 1'b1 && !$isunknown(addr)) begin
      if (wen === 1'b1) begin
        if (read_at[addr] >= 0 && cycle - read_at[addr] <= WINDOW) begin
          if (cycle - (read_at[addr] + 1) > longest) begin
            longest = int'(cycle - (read_at[addr] + 1));
          end
          if (cycle - (read_at[addr] + 1) > LIMIT) begin
            fail($sformatf("%m: word %0d written back %0d cycles after its registered read", addr,
                           cycle - (read_at[addr] + 1)));
          end
        end
        read_at[addr] = -1;
      end else if (ren === 1'b1) begin
        read_at[addr] = cycle;
      end
    end
  end

  final begin
    $display("%m: longest write-back %0d cycles after the registered read", longest);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist state_writeback #(.WORDS(512)) u_state_writeback (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .bist_en(A_BIST_EN)
);
