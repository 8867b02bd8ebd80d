// sb_valid comes from a flop that no reset reaches
module iboc_chip (clk, rst_n, tuner_bclk, tuner_a_ws, tuner_a_i, tuner_a_q, tuner_b_ws, tuner_b_i, tuner_b_q, spi_sclk, spi_cs_n,
  spi_mosi, test_mode, scan_en, bist_en, scan_in, spi_miso, bist_done, bist_fail, sb_clk, sb_data, sb_valid,
  sb_sym_start, scan_out);
  input clk;
  input rst_n;
  input tuner_bclk;
  input tuner_a_ws;
  input tuner_a_i;
  input tuner_a_q;
  input tuner_b_ws;
  input tuner_b_i;
  input tuner_b_q;
  input spi_sclk;
  input spi_cs_n;
  input spi_mosi;
  input test_mode;
  input scan_en;
  input bist_en;
  input [5:0] scan_in;
  output spi_miso;
  output bist_done;
  output bist_fail;
  output sb_clk;
  output [15:0] sb_data;
  output sb_valid;
  output sb_sym_start;
  output [5:0] scan_out;

  wire held;
  wire high;
  wire [6:0] reset_q;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 unreset (.CLK(clk), .RESET_B(high), .D(held), .Q(held));
  sg13g2_dfrbpq_1 reset_0 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .Q(reset_q[0]));
  sg13g2_dfrbpq_1 reset_1 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .Q(reset_q[1]));
  sg13g2_dfrbpq_1 reset_2 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .Q(reset_q[2]));
  sg13g2_dfrbpq_1 reset_3 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .Q(reset_q[3]));
  sg13g2_dfrbpq_1 reset_4 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .Q(reset_q[4]));
  sg13g2_dfrbpq_1 reset_5 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .Q(reset_q[5]));
  sg13g2_dfrbpq_1 reset_6 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .Q(reset_q[6]));

  assign sb_valid = held;
  assign sb_sym_start = reset_q[0];
  assign sb_clk = reset_q[1];
  assign spi_miso = reset_q[2];
  assign bist_done = reset_q[3];
  assign bist_fail = reset_q[4];
  assign scan_out = {6{reset_q[5]}};
  assign sb_data = {16{reset_q[6]}};
endmodule
