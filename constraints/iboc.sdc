# mode: func, shift or mbist
set mode func
if {[info exists ::env(TIMING_MODE)]} {
    set mode $::env(TIMING_MODE)
}
if {$mode ni {func shift mbist}} {
    error "TIMING_MODE is $mode, not func, shift or mbist"
}

# periods
set core_period [expr {$mode eq "shift" ? 50.0 : 9.598}]
set tuner_period 83.96
set spi_period 50.0
set softbit_period [expr {4 * $core_period}]
set crossing_bound 9.598

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set periods [list clk $core_period]

# tuner, spi and soft-bit clocks
if {$mode ne "shift"} {
    create_clock -name tuner_bclk -period $tuner_period [get_ports tuner_bclk]
    create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]
    create_generated_clock -name sb_clk -source [get_ports clk] -divide_by 4 [get_ports sb_clk]
    lappend periods tuner_bclk $tuner_period spi_sclk $spi_period sb_clk $softbit_period
}

# uncertainty, 3% of the period for setup
foreach {clock period} $periods {
    set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# behind the clock tree, every clock arrives through its pad and its tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode pins
if {$mode eq "shift"} {
    # test_mode switches the tuner and spi domains to clk, so that every chain shifts on one clock
    set_case_analysis 1 [get_ports test_mode]
    # the tester holds the reset released while the chains shift
    set_case_analysis 1 [get_ports rst_n]
    # the tester holds the memory test off while the chains shift
    set_case_analysis 0 [get_ports bist_en]
} else {
    # functional clocks reach the tuner and spi domains only with test_mode low
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is low outside shift, so clock gates and flops take functional data
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "func"} {
    # receive runs with the memory test off, which mbist times on its own
    set_case_analysis 0 [get_ports bist_en]
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# port budgets against the clock's edge at its pin: the ports are pads, and the board sees the clock
# and the data at the package pins, so the clock's insertion delay through the pad and the tree is
# part of every port path
set core_reference [list -clock clk]
set tester_delay [expr {0.4 * $core_period}]
# in shift the tester changes the tuner and spi inputs no sooner than 10% of the period after the clk
# edge; held only from the edge itself, the spi inputs needed 0.9 ns of hold delay at the fast corner,
# which is 2.9 ns at the slow one and more than a mode 0 host leaves after the falling edge
set tester_hold [expr {0.1 * $core_period}]

# tuner ports of the top, valid at most 45% of the bit period after the rising edge of tuner_bclk and
# sampled on the next one
set tuner_inputs [get_ports $tuner_ports]
if {$mode eq "shift"} {
    set_input_delay {*}$core_reference -max $tester_delay $tuner_inputs
    set_input_delay {*}$core_reference -min $tester_hold $tuner_inputs
} else {
    set tuner_reference [list -clock tuner_bclk]
    set_input_delay {*}$tuner_reference -max [expr {0.45 * $tuner_period}] $tuner_inputs
    set_input_delay {*}$tuner_reference -min 0.0 $tuner_inputs
}

# spi ports, valid at most 40% of the period after an edge of spi_sclk and sampled on the next rising one
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
if {$mode eq "shift"} {
    set_input_delay {*}$core_reference -max $tester_delay $spi_inputs
    set_input_delay {*}$core_reference -min $tester_hold $spi_inputs
    set_output_delay {*}$core_reference -max $tester_delay [get_ports spi_miso]
    set_output_delay {*}$core_reference -min 0.0 [get_ports spi_miso]
} else {
    set spi_reference [list -clock spi_sclk]
    set_input_delay {*}$spi_reference -max [expr {0.4 * $spi_period}] $spi_inputs
    set_input_delay {*}$spi_reference -min 0.0 $spi_inputs
    # a standard mode 0 host changes spi_mosi and lowers spi_cs_n after the falling edge, which leaves
    # the chip half a period less than a host that changes them after the rising edge
    set_input_delay {*}$spi_reference -clock_fall -add_delay -max [expr {0.4 * $spi_period}] $spi_inputs
    set_input_delay {*}$spi_reference -clock_fall -add_delay -min 0.0 $spi_inputs
    set_output_delay {*}$spi_reference -max [expr {0.4 * $spi_period}] [get_ports spi_miso]
    # spi_miso changes just after the rising edge on which the host samples the bit before, so the
    # host's hold time is taken from the chip's own clock-to-output; 2 ns of it is held
    set_output_delay {*}$spi_reference -min -2.0 [get_ports spi_miso]
}

# soft-bit port
set softbit_outputs [get_ports {sb_data[*] sb_valid sb_sym_start}]
if {$mode eq "shift"} {
    set_output_delay {*}$core_reference -max $tester_delay [get_ports sb_clk]
    set_output_delay {*}$core_reference -min 0.0 [get_ports sb_clk]
    set_output_delay {*}$core_reference -max $tester_delay $softbit_outputs
    set_output_delay {*}$core_reference -min 0.0 $softbit_outputs
} else {
    set_output_delay -clock sb_clk -max [expr {0.4 * $softbit_period}] $softbit_outputs
    set_output_delay -clock sb_clk -min 0.0 $softbit_outputs

    # the soft-bit registers load only at the clk edge that takes sb_clk low, so a word is launched
    # two clk periods ahead of the sb_clk rising edge that samples it; the testbench's soft-bit
    # monitor fails every run in which these outputs change away from a falling edge of sb_clk, or
    # in which a level of sb_clk lasts other than two clk periods
    set_multicycle_path -setup -start 2 -from [get_clocks clk] -to $softbit_outputs
    # the next word leaves at the following sb_clk falling edge, two clk periods after that rising edge
    set_multicycle_path -hold -start 3 -from [get_clocks clk] -to $softbit_outputs
}

# test pins and memory test status
set test_inputs [get_ports {scan_in[*]}]
if {$mode eq "shift"} {
    set test_inputs [get_ports {scan_en scan_in[*]}]
}
if {$mode eq "shift"} {
    set_input_delay {*}$core_reference -max $tester_delay $test_inputs
} else {
    # outside shift no flip-flop takes scan data, and the tester holds scan_in with the clock edge;
    # a chain that starts in the tuner or spi domain then keeps the hold delay that shift needs
    # within the crossing bound
    set_input_delay {*}$core_reference -max 0.0 $test_inputs
}
set_input_delay {*}$core_reference -min 0.0 $test_inputs
set test_outputs [get_ports {scan_out[*] bist_done bist_fail}]
if {$mode eq "shift"} {
    set_output_delay {*}$core_reference -max $tester_delay $test_outputs
    set_output_delay {*}$core_reference -min 0.0 $test_outputs
} else {
    # outside shift the scan outputs carry no data and the bist results are static once a run ends,
    # so these pins are only held to arrive within one period
    set_output_delay {*}$core_reference -max 0.0 $test_outputs
    set_output_delay {*}$core_reference -min 0.0 $test_outputs
}

# clock domain crossings
if {$mode ne "shift"} {
    # tuner samples cross into clk by a toggle handshake, and the 32-bit word is held for many clk periods
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tuner_bclk] -to [get_clocks clk]
    # the handshake's synchronizer and held word make hold across it meaningless
    set_false_path -hold -from [get_clocks tuner_bclk] -to [get_clocks clk]

    # the tuner receiver's reset request leaves clk through the tuner_bclk reset synchronizer
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tuner_bclk]
    # the request is synchronized and released on the second tuner_bclk edge, so hold has no meaning
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tuner_bclk]

    # a finished spi frame crosses into clk by a toggle, and the frame is held until the next one ends
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
    # the toggle is synchronized and the frame is held, so hold has no meaning
    set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

    # read data waits in a clk register and is loaded by the spi shift register eight bit periods later
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
    # the read data is stable for eight bit periods before it is loaded, so hold has no meaning
    set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
}

# rst_n is asynchronous and reaches the reset synchronizers, the tuner reset request gate in front of
# the tuner_bclk synchronizer, the spi holding flops and, through the frame clears, the spi frame flops
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# its release goes through synchronizers, or reaches spi flops that cannot change at that edge: the bit
# counter is held at 0 while rst_n is low, so every holding flop's enable is low and its input equals its
# reset value, and with spi_cs_n high the frame clear still holds the frame flops, so removal has no meaning
set_false_path -hold -from [get_ports rst_n]

# bist_en is asynchronous and goes through a two-flop synchronizer in clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports bist_en]
# the synchronizer takes either value, so hold has no meaning
set_false_path -hold -from [get_ports bist_en]

