`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 6;
  localparam int PATTERN = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [15:0] sb_data;
  wire sb_clk;
  wire sb_valid;
  wire sb_sym_start;
  wire spi_miso;
  wire bist_done;
  wire bist_fail;

`ifdef IBOC_SINGLE
  iboc_single dut (
`else
  iboc_chip dut (
`endif
    .clk(clk),
    .rst_n(1'b1),
    .tuner_bclk(1'b0),
    .tuner_a_ws(1'b0),
    .tuner_a_i(1'b0),
    .tuner_a_q(1'b0),
`ifndef IBOC_SINGLE
    .tuner_b_ws(1'b0),
    .tuner_b_i(1'b0),
    .tuner_b_q(1'b0),
`endif
    .spi_sclk(1'b0),
    .spi_cs_n(1'b0),
    .spi_mosi(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .bist_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .spi_miso(spi_miso),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .sb_clk(sb_clk),
    .sb_data(sb_data),
    .sb_valid(sb_valid),
    .sb_sym_start(sb_sym_start)
  );

  // shift clock, 50 ns
  always #25 clk = ~clk;

  int length [CHAINS];
  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  logic [CHAINS-1:0] pattern [];
  logic [31:0] state;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("SCAN ERROR no length for chain %0d", c);
        $fatal(1);
      end
      if (length[c] > longest) longest = length[c];
      errors[c] = 0;
      checked[c] = 0;
    end

    // one pseudo-random word a cycle, a bit of it for each chain
    pattern = new[longest + PATTERN + 1];
    state = 32'h9e37_79b9;
    for (int cycle = 0; cycle <= longest + PATTERN; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      pattern[cycle] = state[CHAINS-1:0];
    end
    scan_in = pattern[0];

    // the bit shifted in before edge k leaves at scan_out after edge k + length - 1
    for (int cycle = 1; cycle <= longest + PATTERN; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle < length[c] + PATTERN) begin
          checked[c]++;
          if (scan_out[c] !== pattern[cycle - length[c]][c]) begin
            if (errors[c] < 4)
              $display("SCAN MISMATCH chain %0d cycle %0d: out %b, expected %b", c, cycle, scan_out[c],
                       pattern[cycle - length[c]][c]);
            errors[c]++;
          end
        end
      end
      scan_in = pattern[cycle];
    end

    for (int c = 0; c < CHAINS; c++)
      $display("SCAN chain %0d length %0d checked %0d errors %0d", c, length[c], checked[c], errors[c]);
    $display("SCAN DONE");
    $finish;
  end
endmodule
