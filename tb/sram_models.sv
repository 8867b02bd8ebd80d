`timescale 1ns/1ps

// Functional models of the four kit macros, used by the testbench in place of the kit's. They act
// as the kit's: the BIST port takes over while A_BIST_EN is high, a write with A_REN high also
// returns the written word, and A_DOUT holds the last word read.
//
// +stuck=NAME,... and +transition=NAME,... name wrapper instances (cap_a1, xf2, ...) with a cell
// fault, a bit stuck at 1 or a bit that cannot rise. The faults act only in the memory tests of a
// run that names them, in this order: the first test with the stuck-at faults, the second with the
// transition faults, the third with a stuck-at fault in every macro, the fourth with none and the
// fifth again with the stuck-at faults.
module sram_model #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [BITS-1:0]      A_DIN,
  output logic [BITS-1:0]      A_DOUT,
  input  logic [BITS-1:0]      A_BM,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [BITS-1:0]      A_BIST_DIN,
  input  logic [BITS-1:0]      A_BIST_BM
);

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] read_data;

  logic clock;
  logic enable;
  logic write;
  logic read;
  logic [ADDR_BITS-1:0] address;
  logic [BITS-1:0] data;
  logic [BITS-1:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign A_DOUT = read_data;

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read) begin
        read_data <= (memory[address] & ~mask) | (data & mask);
      end
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  // cell faults
  localparam int STUCK_WORD = 341;
  localparam int STUCK_BIT = BITS - 1;
  localparam int TRANSITION_WORD = 170;
  localparam int TRANSITION_BIT = 0;

  bit stuck_here = 1'b0;
  bit transition_here = 1'b0;
  bit faults_named = 1'b0;
  int memory_test = 0;
  logic last_level = 1'bx;

  function automatic bit named(input string list, input string path);
    string name;
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = {".", list.substr(from, i - 1), "."};
        from = i + 1;
        for (int p = 0; p + name.len() <= path.len(); p++) begin
          if (path.substr(p, p + name.len() - 1) == name) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    string list;
    path = $sformatf("%m");
    if ($value$plusargs("stuck=%s", list)) begin
      faults_named = 1'b1;
      stuck_here = named(list, path);
    end
    if ($value$plusargs("transition=%s", list)) begin
      faults_named = 1'b1;
      transition_here = named(list, path);
    end
    if (stuck_here) begin
      $display("%m: stuck-at-1 fault at word %0d bit %0d", STUCK_WORD, STUCK_BIT);
    end
    if (transition_here) begin
      $display("%m: rising transition fault at word %0d bit %0d", TRANSITION_WORD, TRANSITION_BIT);
    end
  end

  // A memory test holds the BIST enable for thousands of cycles. A short rise before the chip's reset
  // has acted, as a random start can give, is no test and moves no later test's faults.
  int tests_done = 0;
  int bist_cycles = 0;

  always @(posedge A_BIST_EN) begin
    bist_cycles = 0;
    memory_test = tests_done + 1;
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN) begin
      bist_cycles++;
    end
  end

  always @(negedge A_BIST_EN) begin
    if (bist_cycles > 1000) begin
      tests_done++;
    end
  end

  // The model writes and reads on the rising edge, so a cell set on the falling edge is what the next
  // access finds.
  always @(negedge clock) begin
    if (faults_named && A_BIST_EN) begin
      if ((stuck_here && (memory_test == 1 || memory_test == 5)) || memory_test == 3) begin
        memory[STUCK_WORD][STUCK_BIT] = 1'b1;
      end
      if (transition_here && memory_test == 2 && last_level === 1'b0 &&
          memory[TRANSITION_WORD][TRANSITION_BIT] === 1'b1) begin
        memory[TRANSITION_WORD][TRANSITION_BIT] = 1'b0;
      end
    end
    last_level = memory[TRANSITION_WORD][TRANSITION_BIT];
  end

  // A subcarrier's state word is written back at most five cycles after its read data is registered
  // at the macro's pins, the cycle after the read. A write more than 16 cycles after the last read of
  // its word is not that read's update: an initialization writes words whose update a reset has cut.
  localparam int WRITE_BACK_LIMIT = 5;
  localparam int UPDATE_WINDOW = 16;

  longint cycle = 0;
  longint read_at [WORDS];
  int longest = 0;

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      read_at[w] = -1;
    end
  end

  always @(posedge A_CLK) begin
    cycle++;
    if (BITS == 64 && A_MEN === 1'b1 && A_BIST_EN !== 1'b1 && !$isunknown(A_ADDR)) begin
      if (A_WEN === 1'b1) begin
        if (read_at[A_ADDR] >= 0 && cycle - read_at[A_ADDR] <= UPDATE_WINDOW) begin
          if (cycle - (read_at[A_ADDR] + 1) > longest) begin
            longest = int'(cycle - (read_at[A_ADDR] + 1));
          end
          if (cycle - (read_at[A_ADDR] + 1) > WRITE_BACK_LIMIT) begin
            $error("%m: word %0d written back %0d cycles after its registered read", A_ADDR,
                   cycle - (read_at[A_ADDR] + 1));
          end
        end
        read_at[A_ADDR] = -1;
      end else if (A_REN === 1'b1) begin
        read_at[A_ADDR] = cycle;
      end
    end
  end

  final begin
    if (BITS == 64) begin
      $display("%m: longest write-back %0d cycles after the registered read", longest);
    end
  end

endmodule

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
  sram_model #(.WORDS(1024), .BITS(32)) core (.*);
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
  sram_model #(.WORDS(512), .BITS(32)) core (.*);
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  sram_model #(.WORDS(512), .BITS(64)) core (.*);
endmodule

module RM_IHPSG13_1P_1024x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);
  sram_model #(.WORDS(1024), .BITS(16)) core (.*);
endmodule
