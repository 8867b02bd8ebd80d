timing_driven
=============

In west_pad_order the worst clk path (channel estimator, -3.14 ns) ran through nets of
0.20 and 0.23 pF inside one unit, and a nor2_2 on such a net had a 1.46 ns slew. The cells of
the path were spread over band S because global placement saw only wire length. Global
placement now weights the nets of the worst paths, and sizes cells on them as it goes (9.2% more
cell area during placement, most of which the electrical repair no longer adds).

==================================  ==============  =============
figure                              west_pad_order  timing_driven
==================================  ==============  =============
WNS (ns)                            -3.247          -2.611
TNS (ns)                            -248.201        -104.561
worst register-to-register (ns)     -3.14           +0.12
buffers from electrical repair      5,710           746
HPWL (um)                           2,332,873       2,841,232
==================================  ==============  =============

The worst remaining endpoints are ports: sb_sym_start and sb_valid (-2.61, ideal forwarded
clock) and scan_out[3] and scan_out[5] (-0.69 and -0.59, the scan outputs held to 40% of the
core period in func mode). The synthesized netlist differed from west_pad_order's, because the
RTL changed between the two runs; the frozen netlist check repeats the comparison on one netlist.
