// six chains of three scan flops, chain 4 one flop short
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

  wire [5:0] q0;
  wire [5:0] q1;
  wire [5:0] q2;

  sg13g2_sdfrbpq_1 first_0 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0[0]));
  sg13g2_sdfrbpq_1 middle_0 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(q0[0]), .SCE(scan_en), .Q(q1[0]));
  sg13g2_sdfrbpq_1 last_0 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(q1[0]), .SCE(scan_en), .Q(q2[0]));
  sg13g2_sdfrbpq_1 first_1 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .Q(q0[1]));
  sg13g2_sdfrbpq_1 middle_1 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(q0[1]), .SCE(scan_en), .Q(q1[1]));
  sg13g2_sdfrbpq_1 last_1 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(q1[1]), .SCE(scan_en), .Q(q2[1]));
  sg13g2_sdfrbpq_1 first_2 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .Q(q0[2]));
  sg13g2_sdfrbpq_1 middle_2 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(q0[2]), .SCE(scan_en), .Q(q1[2]));
  sg13g2_sdfrbpq_1 last_2 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(q1[2]), .SCE(scan_en), .Q(q2[2]));
  sg13g2_sdfrbpq_1 first_3 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .Q(q0[3]));
  sg13g2_sdfrbpq_1 middle_3 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(q0[3]), .SCE(scan_en), .Q(q1[3]));
  sg13g2_sdfrbpq_1 last_3 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(q1[3]), .SCE(scan_en), .Q(q2[3]));
  sg13g2_sdfrbpq_1 first_4 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[4]), .SCE(scan_en), .Q(q0[4]));
  sg13g2_sdfrbpq_1 middle_4 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(q0[4]), .SCE(scan_en), .Q(q1[4]));
  sg13g2_sdfrbpq_1 last_4 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(q0[4]), .SCE(scan_en), .Q(q2[4]));
  sg13g2_sdfrbpq_1 first_5 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[5]), .SCE(scan_en), .Q(q0[5]));
  sg13g2_sdfrbpq_1 middle_5 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(q0[5]), .SCE(scan_en), .Q(q1[5]));
  sg13g2_sdfrbpq_1 last_5 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(q1[5]), .SCE(scan_en), .Q(q2[5]));

  assign scan_out = q2;
  assign spi_miso = 1'b0;
  assign bist_done = 1'b0;
  assign bist_fail = 1'b0;
  assign sb_clk = 1'b0;
  assign sb_data = 16'b0;
  assign sb_valid = 1'b0;
  assign sb_sym_start = 1'b0;
endmodule
