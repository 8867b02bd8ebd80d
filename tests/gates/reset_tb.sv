`timescale 1ns/1ps

module reset_tb;
  localparam real CORE_HALF = 4.799;
  localparam real TUNER_HALF = 41.98;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 2000;

  logic clk = 1'b0;
  logic tuner_bclk = 1'b0;
  logic rst_n = 1'b0;
  wire [5:0] scan_out;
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
    .rst_n(rst_n),
    .tuner_bclk(tuner_bclk),
    .tuner_a_ws(1'b0),
    .tuner_a_i(1'b0),
    .tuner_a_q(1'b0),
`ifndef IBOC_SINGLE
    .tuner_b_ws(1'b0),
    .tuner_b_i(1'b0),
    .tuner_b_q(1'b0),
`endif
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .bist_en(1'b0),
    .scan_in(6'b0),
    .scan_out(scan_out),
    .spi_miso(spi_miso),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .sb_clk(sb_clk),
    .sb_data(sb_data),
    .sb_valid(sb_valid),
    .sb_sym_start(sb_sym_start)
  );

  always #(CORE_HALF) clk = ~clk;
  always #(TUNER_HALF) tuner_bclk = ~tuner_bclk;

  wire [11:0] control = {sb_valid, sb_sym_start, sb_clk, spi_miso, bist_done, bist_fail, scan_out};
  string names [12] = '{"sb_valid", "sb_sym_start", "sb_clk", "spi_miso", "bist_done", "bist_fail",
                        "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  int unknown_cycles [12];
  int unknown_outputs;

  initial begin
    foreach (unknown_cycles[i]) unknown_cycles[i] = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // control outputs are sampled at every falling edge of clk once the reset synchronizers have released
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < 12; i++) begin
        if ($isunknown(control[11 - i])) begin
          if (unknown_cycles[i] == 0)
            $display("FOURSTATE %s is %b %0d cycles after rst_n rises", names[i],
                     control[11 - i], cycle + SETTLE_CYCLES);
          unknown_cycles[i]++;
        end
      end
    end

    unknown_outputs = 0;
    for (int i = 0; i < 12; i++) begin
      $display("FOURSTATE %-12s unknown in %0d of %0d cycles", names[i], unknown_cycles[i], RUN_CYCLES);
      if (unknown_cycles[i] != 0) unknown_outputs++;
    end
    $display("FOURSTATE control outputs unknown after reset: %0d", unknown_outputs);
    if (unknown_outputs != 0) $error("control outputs unknown after reset");
    $finish;
  end
endmodule
