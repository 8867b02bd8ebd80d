include = "signoff/iboc_single.limits.toml"
design = "design_single.json"

# the flow's build folder; another one is named with -D build=FOLDER
[vars]
build = "build/single"
power_mode = "mbist"
power_test = "mbist"
power_from = "bist_start_ns"
power_to = "bist_end_ns"

[files]
synth = "$build/synth/iboc_single.v"
def = "$build/final/iboc_single.def"
gds = "$build/final/iboc_single.gds"

# modes, each from the one SDC
[[mode]]
name = "func"
sdc = ["constraints/iboc_single.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/iboc_single.sdc"]
vars = { TIMING_MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/iboc_single.sdc"]
vars = { TIMING_MODE = "mbist" }

# pad cells, whose Liberty names carry the I/O supply as well; corners and fillers come from a
# run-time view that the flow writes with those cells alone (scripts/io_filler_lib.py), since the
# kit's placeholder library, their only view, also describes the pads with limits of its own
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", "build/kit/iboc_io_fillers.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", "build/kit/iboc_io_fillers.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib", "build/kit/iboc_io_fillers.lib"]

# the kit's views, with the pad cells and bond pads of the pad ring added to the standard cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# memories, simulated by the testbench's own models, which can hold a cell fault and check the
# write-back latency of the state macros; the derivative has no 1024x16 soft-bit buffer
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sram_models.sv"

# port budgets the specification leaves to the implementation; in shift the tester holds the tuner and
# spi inputs for 10% of the period after the clk edge
[[timing.port]]
name = ["tuner_a_*", "spi_cs_n", "spi_mosi", "spi_miso", "sb_clk", "sb_data*", "sb_valid", "sb_sym_start", "bist_done", "bist_fail"]
modes = ["shift"]
input_pct = [10, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0, 0]

[[timing.port]]
name = ["scan_out*", "bist_done", "bist_fail"]
modes = ["func", "mbist"]
output_ns = [0, 0]

# board load on the output pads
[[timing.macro_pin]]
name = ["pad_*_sb_*/pad"]
reason = "the 5 pF board load on the soft-bit port is above the pad's own capacitance limit and inside its delay tables"

[[timing.macro_pin]]
name = ["pad_*_spi_miso/pad", "pad_*_bist_done/pad", "pad_*_bist_fail/pad"]
reason = "the 5 pF board load on the spi and memory test outputs is above the pad's own capacitance limit and inside its delay tables"

[[timing.macro_pin]]
name = ["pad_*_scan_out_*/pad"]
reason = "the 5 pF tester load on the scan outputs is above the pad's own capacitance limit and inside its delay tables"

# crossings into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core*u_tuner_rx*toggle_a*"]
reason = "the tuner's sample toggle is taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core*u_tuner_rx*word_a*"]
reason = "the tuner's 32-bit word is held until its next sample and loaded on the synchronized toggle edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core*u_spi_slave*wr_toggle*", "u_core*u_spi_slave*rd_toggle*"]
reason = "write and read requests toggle once a frame and are taken into clk by two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core*u_spi_slave*wr_addr*", "u_core*u_spi_slave*wr_data*", "u_core*u_spi_slave*rd_addr*"]
reason = "the request's address and data are held until the next frame and used on the synchronized toggle edge"

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
reason = "the memory test request is an outside pin taken into clk by a two-flop synchronizer"

# crossings out of clk
[[crossing]]
scheme = "other"
from = ["u_core*u_regs*rd_data*"]
reason = "read data is held in clk from the request at bit 7 and loaded into the spi shift register at bit 15, eight bit periods later"

[[crossing]]
scheme = "reset"
from = ["u_core*u_regs*tuner_reset*"]
reason = "the tuner receiver's reset bit asserts the tuner_bclk reset synchronizer asynchronously and is released through it"

# chip reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core*u_spi_slave*wr_toggle*", "u_core*u_spi_slave*wr_addr*", "u_core*u_spi_slave*wr_data*",
      "u_core*u_spi_slave*rd_toggle*", "u_core*u_spi_slave*rd_addr*"]
modes = ["func", "mbist"]
reason = "the spi holding flops take rst_n without a synchronizer because its release cannot change them. While rst_n is low the bit counter is held at 0, so at the release every holding flop's enable is low and its input equals its reset value"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core*u_spi_slave*bit_count*", "u_core*u_spi_slave*frame_done*", "u_core*u_spi_slave*shift*",
      "u_core*u_spi_slave*read_frame*", "u_core*u_spi_slave*frame_addr*", "u_core*u_spi_slave*miso_shift*"]
modes = ["func", "mbist"]
reason = "rst_n reaches the spi frame flops and miso_shift only through their clear, frame_reset, which spi_cs_n also drives. At power-up the host holds spi_cs_n high until rst_n is released (Integration notes, Power-up and reset), so frame_reset still holds these flops cleared when rst_n rises, and spi_sclk is stopped. A release inside a frame finds the bit counter at 0, so only bit_count[0], shift[0] and read_frame can change at the next edge, and the count restarts inside a frame that the reset has cut"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through the clk and tuner_bclk reset synchronizers"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands where a scan chain passes from one clock tree to another; open while its clock is low, it holds the bit for half a cycle so that the chain shifts across the trees without a hold race"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement, and scan_en is low in functional operation"

# the load that sizes the grid: the memory test by default; the other load is judged with
# -D power_mode=func -D power_test=workload -D power_from=busy_start_ns -D power_to=busy_end_ns
[power]
mode = "$power_mode"
workload = "test=$power_test"
from_ns = "$power_from"
to_ns = "$power_to"

# faults that the project's own layout checks must catch, each made in a copy of the final layout; a
# copy lacks the large built files that needs does not name, and the IR drop of backend-checks reads the
# typical corner's SPEF
[[fault]]
name = "layout_spare_far"
build = "python3 tests/faults/layout_damage.py spare_far $build --top iboc_single"
command = "make backend-checks TOP=iboc_single BUILD=$build THREADS=3"
says = "farther than 200 um from every spare cell"
needs = ["$build/final/iboc_single.def", "$build/final/iboc_single.v", "$build/final/iboc_single_typ.spef", "$build/floorplan/iboc_single.def"]
release = true

[[fault]]
name = "layout_decap_low"
build = "python3 tests/faults/layout_damage.py decap_low $build --top iboc_single"
command = "make backend-checks TOP=iboc_single BUILD=$build THREADS=3"
says = "of the standard-cell area, below 4 %"
needs = ["$build/final/iboc_single.def", "$build/final/iboc_single.v", "$build/final/iboc_single_typ.spef", "$build/floorplan/iboc_single.def"]
release = true

[[fault]]
name = "layout_scan_cut"
build = "python3 tests/faults/layout_damage.py scan_cut $build --top iboc_single"
command = "make scan-shift TOP=iboc_single BUILD=$build CHECK_THREADS=3"
says = "bits wrong"
needs = ["$build/final/iboc_single.def"]
release = true

[[fault]]
name = "layout_scan_swap"
build = "python3 tests/faults/layout_damage.py scan_swap $build --top iboc_single"
command = "make scan-shift TOP=iboc_single BUILD=$build CHECK_THREADS=3"
says = "links out of the chain file's order"
needs = ["$build/final/iboc_single.def"]
release = true

# hand-off views that rebuild equal from the finished layout (make handoff TOP=iboc_single, make
# handoff-files TOP=iboc_single); handoff/iboc_single/ holds the derivative's
[[rebuilt]]
committed = "handoff/iboc_single/*.csv"
built = "$build/handoff/*.csv"

[[rebuilt]]
committed = "handoff/iboc_single/*.txt"
built = "$build/handoff/*.txt"

[[rebuilt]]
committed = "handoff/iboc_single/*.sdc"
built = "$build/handoff/*.sdc"

# faults that the testbench's own checks must catch
[[fault]]
patch = "tests/faults/masked_memory_test.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/softbit_launch_off_edge.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/late_state_writeback.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/single_clip_before_write.patch"
fails = "bench:run/test=erasure,clipped"

[[fault]]
patch = "tests/faults/gate_enable_late.patch"
fails = "bench:run/test=workload"

# a clock gate whose test enable is tied low stops its registers in shift; the testbench never
# shifts, so the scan flush on the final netlist must catch it
[[fault]]
name = "layout_gate_test_low"
build = "python3 tests/faults/layout_damage.py gate_test_low $build --top iboc_single"
command = "make scan-shift TOP=iboc_single BUILD=$build CHECK_THREADS=3"
says = "bits wrong"
needs = ["$build/final/iboc_single.def"]
release = true
