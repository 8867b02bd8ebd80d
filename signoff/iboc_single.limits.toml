# iboc_single limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned 33,000 cells for one branch, held at twice that because synthesis settings alone move the count by half
cells = 66000

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# static drop is linear in current, so 2% at 1.25 times the load is 1.6% at the workload's own power
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to Metal5, grid and ring on TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 9.598

# core clock, 140 times the sample rate
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 9.598
uncertainty_ns = [0.05, 0.288]

# scan shift at 20 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# tuner bit clock, 11.91 MHz
[[timing.clock]]
name = "tuner_bclk"
modes = ["func", "mbist"]
period_ns = 83.96
uncertainty_ns = [0.05, 2.519]

# spi up to 20 MHz
[[timing.clock]]
name = "spi_sclk"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# forwarded quarter-rate clock of the soft-bit port
[[timing.clock]]
name = "sb_clk"
modes = ["func", "mbist"]
period_ns = 38.392
uncertainty_ns = [0.05, 1.152]

# every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

# tuner data against the forwarded bit clock, one tuner
[[timing.port]]
name = ["tuner_a_*"]
modes = ["func", "mbist"]
input_pct = [0, 45]

# spi
[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

# soft-bit port against sb_clk
[[timing.port]]
name = ["sb_data*", "sb_valid", "sb_sym_start"]
modes = ["func", "mbist"]
output_pct = [0, 40]

# scan pins in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# the branch of a symbol processed
[[goal]]
figure = "bench_symbol_cycles"
max = 26000

# outline fixed at RTL freeze: the 23 pads of the east side need a 2,480 x 2,480 um die, larger than
# the core that 56% of the frozen netlist and the nine macros would need, so the ring binds and the
# 1,639.68 x 1,632.96 um core starts at 52.33% utilization
[[goal]]
figure = "die_area_um2"
max = 6150500
