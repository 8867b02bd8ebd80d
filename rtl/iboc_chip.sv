module iboc_chip #(
  parameter int METRIC_WIDTH = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic tuner_bclk,
  input  logic tuner_a_ws,
  input  logic tuner_a_i,
  input  logic tuner_a_q,
  input  logic tuner_b_ws,
  input  logic tuner_b_i,
  input  logic tuner_b_q,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  input  logic test_mode,
  input  logic scan_en,
  input  logic bist_en,
  input  logic [5:0] scan_in,
  output logic spi_miso,
  output logic bist_done,
  output logic bist_fail,
  output logic sb_clk,
  output logic [15:0] sb_data,
  output logic sb_valid,
  output logic sb_sym_start,
  output logic [5:0] scan_out
);

  // core side of the pads
  logic clk_core;
  logic rst_n_core;
  logic tuner_bclk_core;
  logic tuner_a_ws_core;
  logic tuner_a_i_core;
  logic tuner_a_q_core;
  logic tuner_b_ws_core;
  logic tuner_b_i_core;
  logic tuner_b_q_core;
  logic spi_sclk_core;
  logic spi_cs_n_core;
  logic spi_mosi_core;
  logic test_mode_core;
  logic scan_en_core;
  logic bist_en_core;
  logic [5:0] scan_in_core;
  logic spi_miso_core;
  logic bist_done_core;
  logic bist_fail_core;
  logic sb_clk_core;
  logic [15:0] sb_data_core;
  logic sb_valid_core;
  logic sb_sym_start_core;
  logic [5:0] scan_out_core;

  iboc_core #(
    .METRIC_WIDTH(METRIC_WIDTH),
    .BRANCHES(2)
  ) u_core (
    .clk(clk_core),
    .rst_n(rst_n_core),
    .tuner_bclk(tuner_bclk_core),
    .tuner_a_ws(tuner_a_ws_core),
    .tuner_a_i(tuner_a_i_core),
    .tuner_a_q(tuner_a_q_core),
    .tuner_b_ws(tuner_b_ws_core),
    .tuner_b_i(tuner_b_i_core),
    .tuner_b_q(tuner_b_q_core),
    .spi_sclk(spi_sclk_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .bist_en(bist_en_core),
    .scan_in(scan_in_core),
    .spi_miso(spi_miso_core),
    .bist_done(bist_done_core),
    .bist_fail(bist_fail_core),
    .sb_clk(sb_clk_core),
    .sb_data(sb_data_core),
    .sb_valid(sb_valid_core),
    .sb_sym_start(sb_sym_start_core),
    .scan_out(scan_out_core)
  );

  // north side, clockwise
  (* keep *) sg13g2_IOPadVdd pad_north_01_vdd ();
  (* keep *) sg13g2_IOPadVss pad_north_02_vss ();
  (* keep *) sg13g2_IOPadIn pad_north_03_test_mode (.pad(test_mode), .p2c(test_mode_core));
  (* keep *) sg13g2_IOPadIn pad_north_04_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIn pad_north_05_bist_en (.pad(bist_en), .p2c(bist_en_core));
  (* keep *) sg13g2_IOPadIOVdd pad_north_06_iovdd ();
  (* keep *) sg13g2_IOPadIn pad_north_07_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  (* keep *) sg13g2_IOPadIn pad_north_08_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  (* keep *) sg13g2_IOPadIn pad_north_09_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  (* keep *) sg13g2_IOPadOut16mA pad_north_10_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  (* keep *) sg13g2_IOPadIOVss pad_north_11_iovss ();
  (* keep *) sg13g2_IOPadOut16mA pad_north_12_bist_done (.pad(bist_done), .c2p(bist_done_core));
  (* keep *) sg13g2_IOPadOut16mA pad_north_13_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));
  (* keep *) sg13g2_IOPadVdd pad_north_14_vdd ();
  (* keep *) sg13g2_IOPadVss pad_north_15_vss ();

  // east side, clockwise
  (* keep *) sg13g2_IOPadIOVdd pad_east_01_iovdd ();
  (* keep *) sg13g2_IOPadOut16mA pad_east_02_sb_clk (.pad(sb_clk), .c2p(sb_clk_core));
  (* keep *) sg13g2_IOPadOut16mA pad_east_03_sb_valid (.pad(sb_valid), .c2p(sb_valid_core));
  (* keep *) sg13g2_IOPadOut16mA pad_east_04_sb_sym_start (.pad(sb_sym_start), .c2p(sb_sym_start_core));
  (* keep *) sg13g2_IOPadOut16mA pad_east_05_sb_data_15 (.pad(sb_data[15]), .c2p(sb_data_core[15]));
  (* keep *) sg13g2_IOPadIOVss pad_east_06_iovss ();
  (* keep *) sg13g2_IOPadOut16mA pad_east_07_sb_data_14 (.pad(sb_data[14]), .c2p(sb_data_core[14]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_08_sb_data_13 (.pad(sb_data[13]), .c2p(sb_data_core[13]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_09_sb_data_12 (.pad(sb_data[12]), .c2p(sb_data_core[12]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_10_sb_data_11 (.pad(sb_data[11]), .c2p(sb_data_core[11]));
  (* keep *) sg13g2_IOPadVdd pad_east_11_vdd ();
  (* keep *) sg13g2_IOPadOut16mA pad_east_12_sb_data_10 (.pad(sb_data[10]), .c2p(sb_data_core[10]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_13_sb_data_9 (.pad(sb_data[9]), .c2p(sb_data_core[9]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_14_sb_data_8 (.pad(sb_data[8]), .c2p(sb_data_core[8]));
  (* keep *) sg13g2_IOPadVss pad_east_15_vss ();
  (* keep *) sg13g2_IOPadOut16mA pad_east_16_sb_data_7 (.pad(sb_data[7]), .c2p(sb_data_core[7]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_17_sb_data_6 (.pad(sb_data[6]), .c2p(sb_data_core[6]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_18_sb_data_5 (.pad(sb_data[5]), .c2p(sb_data_core[5]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_19_sb_data_4 (.pad(sb_data[4]), .c2p(sb_data_core[4]));
  (* keep *) sg13g2_IOPadIOVdd pad_east_20_iovdd ();
  (* keep *) sg13g2_IOPadOut16mA pad_east_21_sb_data_3 (.pad(sb_data[3]), .c2p(sb_data_core[3]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_22_sb_data_2 (.pad(sb_data[2]), .c2p(sb_data_core[2]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_23_sb_data_1 (.pad(sb_data[1]), .c2p(sb_data_core[1]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_24_sb_data_0 (.pad(sb_data[0]), .c2p(sb_data_core[0]));
  (* keep *) sg13g2_IOPadIOVss pad_east_25_iovss ();

  // south side, clockwise
  (* keep *) sg13g2_IOPadOut16mA pad_south_01_scan_out_5 (.pad(scan_out[5]), .c2p(scan_out_core[5]));
  (* keep *) sg13g2_IOPadOut16mA pad_south_02_scan_out_4 (.pad(scan_out[4]), .c2p(scan_out_core[4]));
  (* keep *) sg13g2_IOPadOut16mA pad_south_03_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  (* keep *) sg13g2_IOPadIOVss pad_south_04_iovss ();
  (* keep *) sg13g2_IOPadOut16mA pad_south_05_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  (* keep *) sg13g2_IOPadOut16mA pad_south_06_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  (* keep *) sg13g2_IOPadOut16mA pad_south_07_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  (* keep *) sg13g2_IOPadVss pad_south_08_vss ();
  (* keep *) sg13g2_IOPadVdd pad_south_09_vdd ();
  (* keep *) sg13g2_IOPadIn pad_south_10_scan_in_5 (.pad(scan_in[5]), .p2c(scan_in_core[5]));
  (* keep *) sg13g2_IOPadIn pad_south_11_scan_in_4 (.pad(scan_in[4]), .p2c(scan_in_core[4]));
  (* keep *) sg13g2_IOPadIn pad_south_12_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  (* keep *) sg13g2_IOPadIOVdd pad_south_13_iovdd ();
  (* keep *) sg13g2_IOPadIn pad_south_14_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  (* keep *) sg13g2_IOPadIn pad_south_15_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  (* keep *) sg13g2_IOPadIn pad_south_16_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));

  // west side, clockwise
  (* keep *) sg13g2_IOPadVdd pad_west_01_vdd ();
  (* keep *) sg13g2_IOPadIn pad_west_02_rst_n (.pad(rst_n), .p2c(rst_n_core));
  (* keep *) sg13g2_IOPadVss pad_west_03_vss ();
  (* keep *) sg13g2_IOPadIn pad_west_04_clk (.pad(clk), .p2c(clk_core));
  (* keep *) sg13g2_IOPadVdd pad_west_05_vdd ();
  (* keep *) sg13g2_IOPadIn pad_west_06_tuner_b_q (.pad(tuner_b_q), .p2c(tuner_b_q_core));
  (* keep *) sg13g2_IOPadIn pad_west_07_tuner_b_i (.pad(tuner_b_i), .p2c(tuner_b_i_core));
  (* keep *) sg13g2_IOPadIn pad_west_08_tuner_b_ws (.pad(tuner_b_ws), .p2c(tuner_b_ws_core));
  (* keep *) sg13g2_IOPadIn pad_west_09_tuner_bclk (.pad(tuner_bclk), .p2c(tuner_bclk_core));
  (* keep *) sg13g2_IOPadIn pad_west_10_tuner_a_ws (.pad(tuner_a_ws), .p2c(tuner_a_ws_core));
  (* keep *) sg13g2_IOPadIn pad_west_11_tuner_a_i (.pad(tuner_a_i), .p2c(tuner_a_i_core));
  (* keep *) sg13g2_IOPadIn pad_west_12_tuner_a_q (.pad(tuner_a_q), .p2c(tuner_a_q_core));
  (* keep *) sg13g2_IOPadVss pad_west_13_vss ();

  // corners
  (* keep *) sg13g2_Corner corner_north_west ();
  (* keep *) sg13g2_Corner corner_north_east ();
  (* keep *) sg13g2_Corner corner_south_east ();
  (* keep *) sg13g2_Corner corner_south_west ();

endmodule
