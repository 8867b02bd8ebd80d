run,date,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,note
place_baseline,2026-12-22,uncommitted,detailed placement,-3.285,-260.677,not analysed,not routed,not routed,737537,first layout of the full core (50944 cells at synthesis); chains start with the small clock trees
chain_order,2026-12-22,uncommitted,detailed placement,-3.285,-257.403,not analysed,not routed,not routed,749893,each small clock tree opens its own chain; lockup paths now fall under the crossing bounds
west_pad_order,2026-12-22,uncommitted,detailed placement,-3.247,-248.201,not analysed,not routed,not routed,749927,tuner pads moved to the north half of the west side facing band N
timing_driven,2026-12-22,uncommitted,detailed placement,-2.611,-104.561,not analysed,17 edges,not routed,753442,global placement weights the worst paths
channel_blockage,2026-12-22,uncommitted,detailed placement,-2.498,-93.569,not analysed,2 edges,not routed,753346,pocket under xf3 blocked and east channel held to 50% density
check_final,2026-12-22,uncommitted,detailed placement,-2.707,-96.333,not analysed,0 edges,not routed,594363,all fixes on one frozen netlist (37080 cells at synthesis)
check_no_timing_driven,2026-12-22,uncommitted,detailed placement,-3.279,-407.715,not analysed,4 edges,not routed,593004,as check_final without timing-driven global placement
check_no_blockage,2026-12-22,uncommitted,detailed placement,-2.465,-94.473,not analysed,6 edges,not routed,594582,as check_final without the channel blockages
check_old_chain_order,2026-12-22,uncommitted,detailed placement,-2.876,-99.206,not analysed,2 edges,not routed,594346,as check_final with the small clock trees in one chain
check_old_pad_order,2026-12-22,uncommitted,detailed placement,-2.435,-106.819,not analysed,0 edges,not routed,594814,as check_final with the first west pad order
check_no_tie_repair,2026-12-22,uncommitted,detailed placement,-2.707,-96.333,not analysed,3 edges,not routed,594355,as check_final without the separate tie repair; identical timing so the repair was dropped
memory_clock_sinks,2026-12-22,uncommitted,clock tree,not kept,not kept,not kept,not routed,not routed,not measured,macros as sinks of the clk tree were its earliest clock pins (0.88 ns against a tree latency of 1.59 to 1.76 ns)
memory_clock_leaves,2026-12-22,uncommitted,clock tree,-1.860,-133.535,0.100,not routed,not routed,not measured,memory clock pins on leaves of seven registers of the register tree; 733 buffers and 71 ps of skew
backend_first_route,2026-12-22,uncommitted,detailed routing,-6.032,-635.664,-0.069,12 edges over adjusted capacity,0,784989,first clean route on the 59171-instance netlist; register paths -0.050 setup and -0.040 hold after extraction
backend_route,2026-12-22,uncommitted,finish,-5.972,-644.198,0.038,9 edges over adjusted capacity,0,590453,frozen netlist with decap and spares; register paths -0.050 setup and +0.040 hold; port paths carry 1.6 pF of bond pad; tuner inputs still against the falling edge
backend_route_spare_clock,2026-12-22,uncommitted,finish,-3.874,-182.689,0.020,12 edges over adjusted capacity,0,591879,tuner inputs against the rising edge; spare flip-flops on the clk tree; register paths +0.300 setup and +0.020 hold after extraction
backend_route_scan_sdc,2026-12-22,uncommitted,finish,-3.924,-174.042,0.030,9 edges over adjusted capacity,0,592694,scan data pins out of timing outside shift; clk paths +0.360 after extraction; the spi port paths alone miss
metal_fill,2026-12-22,uncommitted,GDS,-3.924,-174.042,0.030,9 edges over adjusted capacity,0 density markers,592694,kit density deck passes on the final GDS (Activ 35.67 %; GatPoly 16.08 %; Metal2 38.94 %)
metal_fill_keepout,2026-12-22,uncommitted,GDS,-3.924,-174.042,0.030,9 edges over adjusted capacity,0 fill markers,592694,fill squares placed by their own box; MFil.c markers 31262 -> 0
first_signoff,2026-12-22,991416f,whole sign-off (drc stopped after 35 min),-0.269,-0.456,-0.616,not recorded,drc not finished; router 0,not recorded,first whole sign-off run (runs/first_signoff.rst): port budgets against the mean arrival; shift-mode hold unrepaired; one antenna; pad terminals on TopMetal2
eco_r2,2026-12-22,c8d6f27,whole sign-off (stopped in drc),met,0.0,met,36 edges over adjusted capacity,router 0,609807,ECO stage in every mode (runs/eco_stage.rst): sign-off slack 63 of 63; electrical failed on a placeholder pad view and 329 fF loads
eco_r3,2026-12-22,d97f8ff,whole sign-off (stopped in drc),met,0.0,met,36 edges over adjusted capacity,router 0,609925,ECO load and slew margins: electrical 28 of 28; sdc failed on pad derates once the placeholder view was read first
release,2026-12-22,9ca7c7f,GDS and whole sign-off,met (+0.309 sign-off),0.0,met (+0.152 sign-off),36 edges over adjusted capacity,router 0; drc 96 fill markers (fixed in the GDS since),609925,release build at RTL freeze; sign-off failed drc alone on fill spacing (runs/signoff_release.rst)
test_clock_mux_r4,2026-12-22,de50582+cts change,ECO,+0.022 (flow),0.0,+0.073 (flow),not recorded,router 0,not recorded,test clock muxes fed from early clk tree nets: shift port skew 1.263 -> 0.093 ns but setup margin lost (runs/test_clock_mux.rst); not kept
test_clock_mux_r5,2026-12-22,de50582+cts change,clock tree (stopped),not recorded,not recorded,not recorded,not routed,not routed,not recorded,wire length weighted: tuner mux still 0.9 ns late; stopped; not kept
release_signoff,2026-12-22,9a35cc8,whole sign-off,+0.309,0.0,+0.152,36 edges over adjusted capacity,0,609925,SIGNOFF PASS on the release layout (layout of 9ca7c7f; GDS of f8ce441); runs/signoff_release.rst
test_clock_lines_tm,2026-12-22,35e66e1,whole sign-off without bench (tm),+0.712 (sign-off),0.0,+0.141 (sign-off),see route log,0,606970,test clock lines and lockup latches beside their launching flops: shift port skew 1.263 -> 0.241 ns (runs/test_clock_mux.rst); 23 checks pass incl. drc and lvs
metal_eco,2026-12-22,7754818,GDS and sign-off (bench gatesim equiv rtl frozen slack routing antenna drc lvs and others),+0.309 (sign-off),0.0,+0.152 (sign-off),incremental global route of 3 nets,router 0; drc 0,609925,metal-only ECO on the earlier release layout (runs/metal_eco.rst): STATUS bit 1 reads idle through spare inverter spare_37_2; 3 nets routed again; 13 GDS layers differ (Metal1-5 and Via1-4 and their fill); constraints of 5546020
release_1_0,2026-12-22,686447c,whole sign-off at the release bars (clean checkout),+0.712 (sign-off),0.0,+0.141 (sign-off),8 gcell edges over capacity at the second global route,0,606968,SIGNOFF PASS at the release bars; 31 checks; layout of 5016080 equal to build tm; runs/release_1_0.rst
release_1_0_again,2026-12-23,e035f2f,whole sign-off at the release bars (clean checkout),+0.712 (sign-off),0.0,+0.141 (sign-off),8 gcell edges over capacity at the second global route,0,606968,make signoff again after release 1.1's folder variables: layout equal to release 1.0; SIGNOFF PASS; 32 checks with lock; runs/release_1_1.rst
release_1_1,2026-12-23,0587b26,metal-only ECO and whole sign-off at the release bars (clean checkout),+0.712 (sign-off),0.0,+0.141 (sign-off),held-wire route of the plan's 38 nets,0,606968,STATUS.clipped in metal only on release 1.0: 14 spare cells; 38 nets rerouted; 13 GDS layers differ; SIGNOFF PASS; 33 checks with frozen; runs/release_1_1.rst
power_baseline,2026-12-23,d4328e6,release 1.0 rebuilt from 686447c and its symbol window measured,+0.712 (sign-off),0.0,+0.141 (sign-off),8 gcell edges over capacity at the second global route,0,606968,make power-baseline: final DEF equal to release 1.0; receive over one symbol 23.89 mW; idle part 23.28 mW; busy 44.34 mW; runs/power_recovery.rst
r2a,2026-12-23,49da707,GDS,+0.231 (sign-off),0.0,+0.106 (sign-off),18 gcell edges over by 21 tracks at the second global route,0,not recorded,first gated layout: symbol power 6.58 mW; one net at 333 fF; post-processing's gated tree spans the middle strip; runs/power_recovery.rst
r2b,2026-12-23,uncommitted,GDS,+0.150 (sign-off),0.0,+0.151 (sign-off),11 gcell edges over by 12 tracks,0,not recorded,gate copies north of the middle strip at global placement; equivalence of the placed netlist undecided; not kept
r2c,2026-12-23,uncommitted,GDS,+0.385 (sign-off),0.0,+0.151 (sign-off),11 gcell edges over by 12 tracks,0,not recorded,as r2b with ECO margins 0.4 ns and 30%; one pin over its slew limit; shift port skew 0.306 ns; not kept (copies)
r2d,2026-12-23,1f5e3db,GDS,+0.215 (sign-off),0.0,+0.128 (sign-off),18 gcell edges over by 21 tracks,0,645676,ECO margins 0.4 ns and 30%: electrical clean; shift port skew 0.516 ns; kept
r2f,2026-12-23,uncommitted,GDS,+0.236 (sign-off),0.0,+0.153 (sign-off),38 gcell edges over by 40 tracks,0,not recorded,gate copies at the tree stage; a leaf at fanout 9; shift port skew 0.507 ns; not kept
release_2_0,2026-12-23,b38cb12,whole sign-off at the release bars (clean checkout),+0.215 (sign-off),0.0,+0.128 (sign-off),18 gcell edges over by 21 tracks at the second global route,0,645676,SIGNOFF PASS at the release bars; 32 checks; layout equal to r2d; symbol power 6.58 mW; own port-skew check fails (listed); runs/power_recovery.rst
r21a,2026-12-23,uncommitted,GDS,-1.070 (flow),not recorded,+0.042 (flow),not recorded,0,not recorded,sign-off's standard-cell views and the technology's via resistance in the extraction; pad nets still extracted and no balance; output ports fail by the clk pad net; shift port skew 0.519 ns (flow); not kept
r21b,2026-12-23,uncommitted,GDS,-0.825 (flow),not recorded,+0.136 (flow),not recorded,0,not recorded,clock balance after routing; shift skew 0.188 ns after it (flow); pad nets still extracted; not kept
r21c,2026-12-23,uncommitted,GDS,+0.149 (flow),0.0,+0.120 (flow),not recorded,0,661524,pad nets left out and fitted wire values; 17 post-processing registers across the middle strip 0.95 ns late; 2807 hold buffers; not kept
r21d,2026-12-23,uncommitted,GDS,+0.001 (flow),0.0,+0.120 (flow),not recorded,0,655363,split gates' registers held on their side; scan enable hold padded at 3061 ends; 2938 hold buffers; not kept
r21e,2026-12-23,uncommitted,GDS,+0.098 (flow),0.0,+0.121 (flow),not recorded,0,656600,delay line at scan enable's root; 3031 hold buffers; not kept
r21f,2026-12-23,uncommitted,GDS,+0.400 (flow),0.0,+0.095 (flow),not recorded,0,659253,setup margin 0.35 ns before routing and hold margins 0.05 and 0.03 ns; 2856 hold buffers; not kept
r21g,2026-12-23,uncommitted,GDS,+0.571 (sign-off),0.0,+0.032 (sign-off),16 gcell edges over at the second global route,0,643032,hold repaired only where the margin is missed; 1502 hold buffers; shift port skew 0.213 ns on sign-off's parasitics; kept
release_2_1,2026-12-23,7dc2449,whole sign-off at the release bars (clean checkout),+0.571 (sign-off),0.0,+0.032 (sign-off),23 gcell edges over by 25 tracks at the second global route,0,643032,SIGNOFF PASS at the release bars; 32 checks; every own step passed in the same run; figures equal to r21g's; final DEF equal to the run at 9e59dc3 (which failed only the faults check); shift port skew 0.213 ns; symbol power 6.785 mW; 1502 hold buffers; runs/clock_closure.rst
r22,2026-12-24,b5d014e,whole sign-off of the metal-only ECO at the release bars (clean checkout),+0.571 (sign-off),0.0,+0.032 (sign-off),ECO route of 22 nets: 2 tracks over on 2 gcell edges at the first global route,0,643032,SIGNOFF PASS with frozen; 33 checks; the gating step failed (record file name took the cases path) and flat timing passed without sign-off's report to compare with; fixed in a70248a and 5065988; not kept
release_2_2,2026-12-24,5065988,whole sign-off of the metal-only ECO at the release bars (clean checkout),+0.571 (sign-off),0.0,+0.032 (sign-off),ECO route of 22 nets: 2 tracks over on 2 gcell edges at the first global route,0,643032,SIGNOFF PASS at the release bars with frozen; 33 checks; every own step passed in the same run; release 2.1 rebuilt to its DEF checksum; 8 spares; 22 nets on Metal1 to Metal3; 5 masks; symbol power 6.785 mW; run r22c; first run r22 at b5d014e failed the gating step only; runs/release_2_2.rst
r22m,2026-12-24,6f5c44a,whole sign-off of the metal-only ECO at the release bars (make release-2.2 on main from the release commits),+0.571 (sign-off),0.0,+0.032 (sign-off),ECO route of 22 nets as release_2_2,0,643032,SIGNOFF PASS at the release bars with frozen; 33 checks; every own step passed; release 2.1 base rebuilt from 7dc2449 to its DEF checksum and ECO from 5065988; figures equal to release_2_2; runs/release_2_2.rst Rebuilt on main
s1,2026-12-24,uncommitted,whole sign-off of the derivative (first full pass),+0.868 (sign-off),0.0,+0.027 (sign-off),12 gcell edges over by 17 tracks at the second global route,0,544032,iboc_single; SIGNOFF PASS 32 checks (not at the release bars); pad ring binds: die 2480 um; utilization 52.33%; first layout had clip_event across the middle strip and Activ density 34.89%; both fixed in the flow; runs/single_first_pass.rst
s1c,2026-12-24,6a8f1d8,make signoff from a clean checkout: release 2.2 and the derivative's first pass,+0.868 (sign-off; release 2.2 +0.571),0.0,+0.027 (sign-off; release 2.2 +0.032),12 gcell edges over by 17 tracks at the second global route,0,544032,every step passed; iboc_single SIGNOFF PASS 31 checks; release 2.2 SIGNOFF PASS 32 checks with frozen (lock N/A outside the project checkout); final DEF equal to s1; symbol power 4.394 mW; runs/single_first_pass.rst
sr1,2026-12-24,uncommitted,whole sign-off of the derivative at the release bars (make single),+0.868 (sign-off),0.0,+0.027 (sign-off),12 gcell edges over by 17 tracks at the second global route,0,544032,iboc_single release 1.0 working run: outline set in the settings and constraints from the shared source; final DEF equal to s1c; SIGNOFF PASS 32 checks with lock and the die-area goal; faults 10 of 10; symbol power 4.515 mW on the shared window rule; GDS checksum changed between builds (header dates) and fixed in e3487ae; runs/single_release.rst
sr1c,2026-12-24,e3487ae,make signoff from a clean checkout: release 2.2 and the derivative's release 1.0,+0.868 (sign-off; release 2.2 +0.571),0.0,+0.027 (sign-off; release 2.2 +0.032),12 gcell edges over by 17 tracks at the second global route,0,544032,every step passed; iboc_single SIGNOFF PASS at the release bars 32 checks; release 2.2 SIGNOFF PASS with frozen; final DEF and GDS equal to sr1 (GDS c6a39ee5...); runs/single_release.rst
r21m,2026-12-24,03d4e90,whole sign-off of release 2.1 at the release bars (make release-2.1 on main from its commit),+0.571 (sign-off),0.0,+0.032 (sign-off),as release 2.1,0,643032,SIGNOFF PASS 32 checks; every own step passed; base layout of sr1c; a first run at e3487ae failed four bench runs that read main's cases (fixed in 03d4e90); runs/single_release.rst
chip_base,2026-12-25,07f45d2,GDS,+0.334 (flow),0.0,not recorded,not recorded,0,not recorded,iboc_chip from main before the changes: spi_cs_n through the frame flops' clears to wr_data[0] hold -0.029 ns at fast (port timing with clear arcs; flow parasitics); not kept
r23a,2026-12-25,uncommitted,GDS,-11.352 (flow),-22.704,+0.072 (flow),not recorded,0,not recorded,iboc_chip with the SPI frame clear through a synchronizer: spi_cs_n into the synchronizer timed from spi_sclk with its 20 ns input delay; constraints rewritten; not kept
r23b,2026-12-25,uncommitted,whole sign-off without function checks,+0.730 (flow),0.0,+0.062 (flow),see route log,0,not recorded,pairing and block meter without the SPI change; 22 checks pass for both tops incl. LVS and the derivative's DRC; clear-arc hold +0.072 (chip) and +0.009 ns (derivative); not kept
r23c,2026-12-25,uncommitted,ECO (failed),-3.729 (flow),-272.762,-0.027 (flow),53 router violations after the ECO,53,not recorded,iboc_chip: 407 of 623 post-processing south registers north after the first global placement; incremental placement left the channel estimator 13.3 ns late at placement; fixed in b997da8
r23d,2026-12-25,uncommitted,GDS and sign-off slack,+0.159 (sign-off),0.0,+0.030 (sign-off),see route log,0,not recorded,iboc_chip with placement afresh around the held registers: setup below the +0.3 ns target (channel estimator); derivative +0.388 (flow); synthesis at high effort followed (bff089f)
r23e,2026-12-25,uncommitted,GDS and hand-off,+0.497 (flow),0.0,+0.067 (flow),see route log,0,not recorded,iboc_chip with synthesis at high effort: 35433 cells; derivative +0.650 (flow); hand-off views of f92be38 written from these layouts; the release run rebuilt both to the same DEF and GDS
r23r1,2026-12-25,f92be38,whole sign-off of both configurations at the release bars (make signoff from a clean checkout),+0.574 (sign-off; derivative +0.675),0.0,+0.062 (sign-off; derivative +0.068),see route log,0,653485,SIGNOFF FAIL in both: constrained and exceptions on the synchronized SPI frame clear (spi_cs_n into clk bounded from its spi_sclk launch); iboc_chip gatesim memory_fault from its first random start (memory models counted a pre-reset BIST enable); every other check and own step passed incl. DRC and LVS; not kept; runs/release_2_3.rst
r23r2,2026-12-25,6b7f7a9,layouts and part of sign-off (make signoff from a clean checkout; stopped),+0.850 (sign-off; derivative),0.0,+0.109 (sign-off; derivative),see route log,0,560830,final DEFs equal to the working layouts; derivative constrained 26 of 26 and exceptions 3 of 3; bench and power could not elaborate the memory models (reference to the testbench top); stopped; fixed in 5b36283
r23r3,2026-12-25,5b36283,make signoff from a clean checkout: both configurations to GDS and their whole sign-off at the release bars,+0.479 (sign-off; derivative +0.850),0.0,+0.106 (sign-off; derivative +0.108),see route log,0,676583,iboc_chip every own step passed and 31 sign-off checks; faults failed (the gate-test-low fault script read only the first connection line of a net; fixed in e2c6c0b); iboc_single electrical failed (inv_1 mask tie leaf on 20 cap_a0 pins 0.756 ns at slow; fixed in ab0ed45); runs/release_2_3.rst
r23r4,2026-12-25,e2c6c0b,whole sign-off of iboc_chip at the release bars on the layout of r23r3,+0.479 (sign-off),0.0,+0.106 (sign-off),as r23r3,0,676583,SIGNOFF PASS iboc_chip 32 checks; faults 11 of 11; release 2.3; runs/release_2_3.rst
s11,2026-12-25,ab0ed45,make single from a clean checkout: the derivative's release 1.1,+0.850 (sign-off),0.0,+0.109 (sign-off),see route log,0,560860,SIGNOFF PASS iboc_single 32 checks at the release bars; every own step passed; SPI holding flops' hold +0.170 ns through the clear arcs; symbol power 4.571 mW; runs/release_2_3.rst
w24b,2026-12-25,uncommitted,two-branch layout to GDS at four threads (first meter draw before the window-move fix),+0.615 (flow),0.0,+0.104 (flow),see route log,not run,not measured,judge run of the filter meter; placed -1.965 ns in the asynchronous group only as release 2.3 (-1.968)
w24c,2026-12-25,uncommitted,derivative global placement at three and eight threads,not reached,not reached,not reached,not routed,not run,not measured,global placement stopped: 65 transform engine north registers south of the strip after three rounds; every split-gate register held from the second round on (f555124)
w24d,2026-12-25,f555124,two-branch layout to GDS at eight threads,-1.141 (flow),-30.699,+0.062 (flow),see route log,not run,not measured,route +0.794 ns; the ECO's clear-arc hold repair sized 4049 cells against reset paths; de50cc9 follows the SPI frame flops' clear arcs only: +0.794/+0.151 (chip) and +0.826/+0.150 (derivative)
ci24,2026-12-25,e8b3ecb,sign-off lock design bench mutants coverage of both configurations,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,passed; survivor 94 (meter fill gate stuck open) in the derivative; killed by reset_tuner's host change (1457e7b)
r24a,2026-12-25,e8b3ecb,make signoff from a clean checkout (stopped after both layouts),not analysed,not analysed,not analysed,see route log,not run,not measured,final DEFs equal to the working layouts (68cbba37 and 62ea7cce); stopped to release at the commit with the new test
r24r1,2026-12-25,1457e7b,make signoff from a clean checkout: both configurations to GDS and their whole sign-off at the release bars,+0.731 (sign-off; derivative +0.852),0.0,+0.150 (sign-off; derivative +0.149),see route log,489 (NW.b1),707632,iboc_single SIGNOFF PASS 32 checks with every own step but the gating check; iboc_chip failed DRC (NW.b1: banks 1.44 um above the state macros) and both failed the gating check (histories rotated with their gates open); fixed in efbd616 and 003bcb0
r24r2,2026-12-25,b4b285b,make signoff from a clean checkout: both configurations to GDS and their whole sign-off at the release bars,+0.497 (sign-off; derivative +1.003),0.0,+0.149 (sign-off; derivative +0.152),see route log,0,711461,SIGNOFF PASS iboc_chip and iboc_single 32 checks each; every own step passed but the chip's hold-buffer count (script fault; passed at a8647d4 on this build); symbol power 9.340 and 5.647 mW; release 2.4 and 1.2; runs/release_2_4.rst
