`timescale 1ns/1ps

module memory_fault #(
  parameter int WORDS = 512,
  parameter int BITS = 32
) (
  input logic clk
);

  import iboc_tb_pkg::*;

  // a stuck-at-1 bit, and a bit that cannot rise
  localparam int STUCK_WORD = 341;
  localparam int STUCK_BIT = BITS - 1;
  localparam int TRANSITION_WORD = 170;
  localparam int TRANSITION_BIT = 0;

  bit stuck_here = 1'b0;
  bit transition_here = 1'b0;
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
    faulty_macros[FAULT_EVERY]++;
    if ($value$plusargs("stuck=%s", list)) begin
      stuck_here = named(list, path);
    end
    if ($value$plusargs("transition=%s", list)) begin
      transition_here = named(list, path);
    end
    if (stuck_here) begin
      faulty_macros[FAULT_STUCK]++;
      note($sformatf("stuck-at-1 fault at word %0d bit %0d of %s", STUCK_WORD, STUCK_BIT, path));
    end
    if (transition_here) begin
      faulty_macros[FAULT_TRANSITION]++;
      note($sformatf("rising transition fault at word %0d bit %0d of %s", TRANSITION_WORD, TRANSITION_BIT, path));
    end
  end

  // The model writes and reads on the rising edge, so a cell set on the falling edge is what the next
  // access finds.
  always @(negedge clk) begin
    if ((stuck_here && fault_kind == FAULT_STUCK) || fault_kind == FAULT_EVERY) begin
      i_SRAM_1P_behavioral_bm_bist.memory[STUCK_WORD][STUCK_BIT] = 1'b1;
    end
    if (transition_here && fault_kind == FAULT_TRANSITION) begin
      if (last_level === 1'b0 && i_SRAM_1P_behavioral_bm_bist.memory[TRANSITION_WORD][TRANSITION_BIT] === 1'b1) begin
        i_SRAM_1P_behavioral_bm_bist.memory[TRANSITION_WORD][TRANSITION_BIT] = 1'b0;
      end
    end
    last_level = i_SRAM_1P_behavioral_bm_bist.memory[TRANSITION_WORD][TRANSITION_BIT];
  end

endmodule

// faulty wrapper instances are named by +stuck=cap_a1,xf2,... and +transition=...
bind RM_IHPSG13_1P_1024x32_c2_bm_bist memory_fault #(.WORDS(1024), .BITS(32)) u_memory_fault (.clk(A_CLK));
bind RM_IHPSG13_1P_512x32_c2_bm_bist memory_fault #(.WORDS(512), .BITS(32)) u_memory_fault (.clk(A_CLK));
bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_fault #(.WORDS(512), .BITS(64)) u_memory_fault (.clk(A_CLK));
bind RM_IHPSG13_1P_1024x16_c2_bm_bist memory_fault #(.WORDS(1024), .BITS(16)) u_memory_fault (.clk(A_CLK));
