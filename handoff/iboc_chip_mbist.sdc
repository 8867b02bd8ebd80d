###############################################################################
# Created by write_sdc
###############################################################################
current_design iboc_chip
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 9.5980 [get_ports {clk}]
set_clock_uncertainty -setup 0.2880 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name tuner_bclk -period 83.9600 [get_ports {tuner_bclk}]
set_clock_uncertainty -setup 2.5190 tuner_bclk
set_clock_uncertainty -hold 0.0500 tuner_bclk
set_propagated_clock [get_clocks {tuner_bclk}]
create_clock -name spi_sclk -period 50.0000 [get_ports {spi_sclk}]
set_clock_uncertainty -setup 1.5000 spi_sclk
set_clock_uncertainty -hold 0.0500 spi_sclk
set_propagated_clock [get_clocks {spi_sclk}]
create_generated_clock -name sb_clk -source [get_ports {clk}] -divide_by 4 [get_ports {sb_clk}]
set_clock_uncertainty -setup 1.1520 sb_clk
set_clock_uncertainty -hold 0.0500 sb_clk
set_propagated_clock [get_clocks {sb_clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_cs_n}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_cs_n}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -clock_fall -min -add_delay [get_ports {spi_cs_n}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -clock_fall -max -add_delay [get_ports {spi_cs_n}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_mosi}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_mosi}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -clock_fall -min -add_delay [get_ports {spi_mosi}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -clock_fall -max -add_delay [get_ports {spi_mosi}]
set_input_delay 0.0000 -clock [get_clocks {tuner_bclk}] -min -add_delay [get_ports {tuner_a_i}]
set_input_delay 37.7820 -clock [get_clocks {tuner_bclk}] -max -add_delay [get_ports {tuner_a_i}]
set_input_delay 0.0000 -clock [get_clocks {tuner_bclk}] -min -add_delay [get_ports {tuner_a_q}]
set_input_delay 37.7820 -clock [get_clocks {tuner_bclk}] -max -add_delay [get_ports {tuner_a_q}]
set_input_delay 0.0000 -clock [get_clocks {tuner_bclk}] -min -add_delay [get_ports {tuner_a_ws}]
set_input_delay 37.7820 -clock [get_clocks {tuner_bclk}] -max -add_delay [get_ports {tuner_a_ws}]
set_input_delay 0.0000 -clock [get_clocks {tuner_bclk}] -min -add_delay [get_ports {tuner_b_i}]
set_input_delay 37.7820 -clock [get_clocks {tuner_bclk}] -max -add_delay [get_ports {tuner_b_i}]
set_input_delay 0.0000 -clock [get_clocks {tuner_bclk}] -min -add_delay [get_ports {tuner_b_q}]
set_input_delay 37.7820 -clock [get_clocks {tuner_bclk}] -max -add_delay [get_ports {tuner_b_q}]
set_input_delay 0.0000 -clock [get_clocks {tuner_bclk}] -min -add_delay [get_ports {tuner_b_ws}]
set_input_delay 37.7820 -clock [get_clocks {tuner_bclk}] -max -add_delay [get_ports {tuner_b_ws}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {bist_done}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {bist_fail}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[0]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[10]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[11]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[12]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[13]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[14]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[15]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[1]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[2]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[3]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[4]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[5]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[6]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[7]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[8]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_data[9]}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_sym_start}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_sym_start}]
set_output_delay 0.0000 -clock [get_clocks {sb_clk}] -min -add_delay [get_ports {sb_valid}]
set_output_delay 15.3568 -clock [get_clocks {sb_clk}] -max -add_delay [get_ports {sb_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {scan_out[5]}]
set_output_delay -2.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_miso}]
set_output_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_miso}]
set_multicycle_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_ports {sb_data[0]}]\
           [get_ports {sb_data[10]}]\
           [get_ports {sb_data[11]}]\
           [get_ports {sb_data[12]}]\
           [get_ports {sb_data[13]}]\
           [get_ports {sb_data[14]}]\
           [get_ports {sb_data[15]}]\
           [get_ports {sb_data[1]}]\
           [get_ports {sb_data[2]}]\
           [get_ports {sb_data[3]}]\
           [get_ports {sb_data[4]}]\
           [get_ports {sb_data[5]}]\
           [get_ports {sb_data[6]}]\
           [get_ports {sb_data[7]}]\
           [get_ports {sb_data[8]}]\
           [get_ports {sb_data[9]}]\
           [get_ports {sb_sym_start}]\
           [get_ports {sb_valid}]] 3
set_multicycle_path -setup -start\
    -from [get_clocks {clk}]\
    -to [list [get_ports {sb_data[0]}]\
           [get_ports {sb_data[10]}]\
           [get_ports {sb_data[11]}]\
           [get_ports {sb_data[12]}]\
           [get_ports {sb_data[13]}]\
           [get_ports {sb_data[14]}]\
           [get_ports {sb_data[15]}]\
           [get_ports {sb_data[1]}]\
           [get_ports {sb_data[2]}]\
           [get_ports {sb_data[3]}]\
           [get_ports {sb_data[4]}]\
           [get_ports {sb_data[5]}]\
           [get_ports {sb_data[6]}]\
           [get_ports {sb_data[7]}]\
           [get_ports {sb_data[8]}]\
           [get_ports {sb_data[9]}]\
           [get_ports {sb_sym_start}]\
           [get_ports {sb_valid}]] 2
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [get_clocks {tuner_bclk}] 9.5980
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [get_clocks {spi_sclk}] 9.5980
set_max_delay -ignore_clock_latency\
    -from [get_clocks {tuner_bclk}]\
    -to [get_clocks {clk}] 9.5980
set_max_delay -ignore_clock_latency\
    -from [get_clocks {spi_sclk}]\
    -to [get_clocks {clk}] 9.5980
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {bist_en}]\
           [get_ports {rst_n}]] 9.5980
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_clocks {spi_sclk}]\
           [get_clocks {tuner_bclk}]]
set_false_path -hold\
    -from [list [get_clocks {spi_sclk}]\
           [get_clocks {tuner_bclk}]]\
    -to [get_clocks {clk}]
set_false_path -hold\
    -from [list [get_ports {bist_en}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {bist_done}]
set_load -pin_load 5.0000 [get_ports {bist_fail}]
set_load -pin_load 5.0000 [get_ports {sb_clk}]
set_load -pin_load 5.0000 [get_ports {sb_sym_start}]
set_load -pin_load 5.0000 [get_ports {sb_valid}]
set_load -pin_load 5.0000 [get_ports {spi_miso}]
set_load -pin_load 5.0000 [get_ports {sb_data[15]}]
set_load -pin_load 5.0000 [get_ports {sb_data[14]}]
set_load -pin_load 5.0000 [get_ports {sb_data[13]}]
set_load -pin_load 5.0000 [get_ports {sb_data[12]}]
set_load -pin_load 5.0000 [get_ports {sb_data[11]}]
set_load -pin_load 5.0000 [get_ports {sb_data[10]}]
set_load -pin_load 5.0000 [get_ports {sb_data[9]}]
set_load -pin_load 5.0000 [get_ports {sb_data[8]}]
set_load -pin_load 5.0000 [get_ports {sb_data[7]}]
set_load -pin_load 5.0000 [get_ports {sb_data[6]}]
set_load -pin_load 5.0000 [get_ports {sb_data[5]}]
set_load -pin_load 5.0000 [get_ports {sb_data[4]}]
set_load -pin_load 5.0000 [get_ports {sb_data[3]}]
set_load -pin_load 5.0000 [get_ports {sb_data[2]}]
set_load -pin_load 5.0000 [get_ports {sb_data[1]}]
set_load -pin_load 5.0000 [get_ports {sb_data[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {bist_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_cs_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_mosi}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_sclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tuner_a_i}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tuner_a_q}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tuner_a_ws}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tuner_b_i}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tuner_b_q}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tuner_b_ws}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tuner_bclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
