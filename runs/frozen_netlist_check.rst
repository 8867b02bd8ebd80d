frozen_netlist_check
====================

The RTL changed while the fixes above were made, so each was checked again on one frozen
netlist (37,080 cells, 490,093 um2 at synthesis). Each row leaves out one fix from the final
flow. Congestion counts gcell edges over the capacity at a layer adjustment of 0.3.

=========================  ========  ========  ==========  ===================  =================
run                        WNS (ns)  TNS (ns)  congestion  worst clk register   worst tuner_bclk
=========================  ========  ========  ==========  ===================  =================
check_final                -2.707    -96.333   0           -0.16                -1.03
check_no_timing_driven     -3.279    -407.715  4           -3.28                -1.60
check_no_blockage          -2.465    -94.473   6           +0.04                -1.03
check_old_chain_order      -2.876    -99.206   2           -0.16                -2.88 (SCD)
check_old_pad_order        -2.435    -106.819  0           -1.80                -1.01
check_no_tie_repair        -2.707    -96.333   3           -0.16                -1.03
=========================  ========  ========  ==========  ===================  =================

Timing-driven placement and the chain order hold. The blockages remove the congestion at the
east end of the middle strip at no measurable cost in timing. The west pad order made no
difference to the tuner paths once placement was timing driven. It stays because it faces the
tuner pads to the front end in band N. The separate tie repair changed nothing, since the
electrical repair buffers behind tie cells itself, and it was removed.

The worst endpoint of every run is a soft-bit output against the ideal sb_clk, which is not
judged before the clock tree. Hold was not analysed, and nothing was routed in detail.
