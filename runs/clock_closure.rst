Clock closure (release 2.1)
===========================

Release 2.0 passed sign-off but missed two of its own targets: the port registers' clock arrival
spread 0.516 ns from the mean in shift at the slow corner against the project's 0.300 ns, and worst
setup slack was +0.215 ns against +0.3 ns. Release 2.1 closes both at their cause with release 2.0's
function, floorplan, pads, power grid and scan pins. The flow now times on the views and parasitics
that sign-off uses, the two gated trees that crossed the middle macro strip are split in the RTL and
their registers held on their side, the routed trees are balanced by a stage of their own, and the ECO
after it leaves the clock network alone.

Correlation with sign-off
-------------------------

The flow extracts its routed layouts once, with the platform's extraction rules, and times them with
its own timer. Sign-off extracts the same layout with the same rules, sets every cut layer to the
technology LEF's resistance, scales capacitance by 1.12 at the slow corner and 0.88 at the fast one,
and times with OpenROAD's timer on the flow platform's standard-cell views. This section compares the
two on release 2.0's routed layout (``build/release/final`` of commit b38cb12, with sign-off's
extraction of it from the same run).

Cause
~~~~~

Every stage sources the platform's ``setRC.tcl``. Its ``set_layer_rc -via`` lines give Via1 to
Via4 2 ohm per cut in a session that has read its Liberty files (kohm units), a tenth of the
technology's 20 ohm, and the values are written into the database, where the extraction reads the
cut resistance. The wires' resistance comes from the rules file and does not depend on the
database, so release 2.0's extraction matched sign-off's on every routing layer and lost nine
tenths of every via. Vias carry about four fifths of the nets' resistance on this layout (346,000
vias at 20 ohm against 3.24 m of wire at 0.44 ohm/um), so nets came out with a quarter of
sign-off's resistance.

Two more differences lie outside the wires:

* The 49 nets between the ports and their pads (the port's pin, the pad's own metal and the bond
  pad) get 1.62 pF each from the flow's extraction. Sign-off's extraction leaves these
  nets out and times them without wire. Behind the SDC's ``sg13g2_buf_4`` driver the clk pad net
  alone adds 2.1 ns to every clk arrival at the slow corner (0.69 ns at fast), and the output
  ports lose the same on their paths.
* Release 2.0's timing used the kit's standard-cell Liberty, whose pin capacitance ranges make
  setup paths slower (Flow views against sign-off's views).

Fix
~~~

The extraction sets every routing and cut layer to the technology LEF's resistance before it runs
and puts the estimates' values back after it (``extract_routed`` in ``flow/backend_load.tcl``). One
extraction is written three times with ``*C_UNIT`` scaled to 1.098 (slow), 0.980 (typical) and 0.863
(fast), each read for its corner, and the corner files leave out the 49 nets that have no routed
wire, as sign-off's extraction does (``write_corner_spefs``). The flow, synthesis included, times
with the platform's standard-cell Liberty, read from where sign-off reads it. For estimates before
routing, ``flow/layer_rc.tcl`` replaces ``setRC.tcl`` with values fitted to sign-off's extraction
(Calibrated values below). The figures marked "pad nets left out" below are the corner files as the
flow now writes them.

Resistance and capacitance by layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/rc_correlation.py`` reads the routed DEF's wires and vias net by net and fits, by least
squares over the 46,279 routed nets, each routing layer's resistance and capacitance per um and
each cut layer's resistance per cut to the nets' totals in a SPEF file. Couplings count in full
in the capacitance. Ratios are to sign-off's typical extraction. Signal routing uses Metal1 to
Metal5 and Via1 to Via4 only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire (um)
     - Sign-off (ohm/um)
     - R before
     - R after
     - Sign-off (fF/um)
     - C before
     - C after
     - C after, clock nets
   * - Metal1
     - 136,278
     - 0.689
     - 0.998
     - 0.998
     - 0.124
     - 0.984
     - 0.984
     - 0.983
   * - Metal2
     - 633,033
     - 0.435
     - 1.010
     - 1.010
     - 0.106
     - 1.046
     - 1.046
     - 1.136
   * - Metal3
     - 1,097,808
     - 0.443
     - 0.991
     - 0.991
     - 0.174
     - 1.007
     - 1.007
     - 1.049
   * - Metal4
     - 614,464
     - 0.432
     - 1.018
     - 1.018
     - 0.125
     - 0.965
     - 0.965
     - 0.992
   * - Metal5
     - 755,387
     - 0.442
     - 0.995
     - 0.995
     - 0.134
     - 1.014
     - 1.014
     - 1.020

Clock nets alone run 762, 17,064, 24,591, 35,003 and 43,239 um on Metal1 to Metal5, at 0.100,
0.113, 0.160, 0.098 and 0.112 fF/um in sign-off's extraction.

=====  ========  ============  ===============  ==============
cut    vias      sign-off ohm  before (ratio)   after (ratio)
=====  ========  ============  ===============  ==============
Via1   153,915   20.12         0.096            0.992
Via2   142,767   20.05         0.100            0.997
Via3   33,720    20.13         0.098            0.992
Via4   15,017    20.06         0.098            0.996
=====  ========  ============  ===============  ==============

Before is release 2.0's final SPEF. After is the same layout extracted by the flow's
``write_corner_spefs`` with ``flow/layer_rc.tcl`` sourced. Net by net against sign-off's typical
extraction:

==============  =======  ========  =====  ========  =====
extraction      nets     R median  R sum  C median  C sum
==============  =======  ========  =====  ========  =====
before          all      0.159     0.254  1.064     1.020
before          clock    0.185     0.246  1.075     1.045
after           all      0.995     0.995  1.064     1.020
after           clock    0.996     0.997  1.075     1.045
==============  =======  ========  =====  ========  =====

Sign-off's slow and fast files equal its typical one with capacitance times 1.120 and 0.880 on
every net, resistance unchanged. The factors that bring the flow's single extraction to them are
the ratios of the sums: 1.098 (slow), 0.980 (typical) and 0.863 (fast) over all nets, 1.072,
0.957 and 0.842 over the 763 clock nets alone. With the all-net factors the flow's slow file is
within 5.4% of sign-off's slow one on every layer, 1.000 in sum and 1.024 on clock nets. The
clock-net factors were timed as well and put registers up to 36 ps early at slow, against 19 ps
with the all-net ones, so the all-net factors are kept.

Clock arrival
~~~~~~~~~~~~~

``scripts/clock_correlation.py`` times the layout in func, shift and mbist at the slow and fast
corners, one session each, with the committed SDC, propagated clocks and the stated parasitics,
and reads the late and early arrival of the active edge at every clock sink, 3,523 pins in all
(3,485 flip-flops, the two lock-up latches, the 14 memories' clock pins and the 22 clock gates). The
reference is OpenROAD's timer on sign-off's views and extraction. It reproduces sign-off's own
report of the release run: the same slack at every one of the 200 worst setup and hold endpoints,
and the same sink latency (spare_0_10: 2.6916 ns in both).

Differences in ns, case minus reference, over every sink. Func and shift agree within 4 ps, so
func is shown. Register max is over the flip-flops alone, and the last column removes each clock's
mean difference, which leaves what skew sees.

==================================  ======  =============  =============  ============  =======  ===============
case                                corner  late max, p99  early max,     register max  mean     register max
                                                           p99                                   less clock mean
==================================  ======  =============  =============  ============  =======  ===============
release 2.0                         slow    3.053 1.858    2.741 1.659    1.860         1.745    0.134
release 2.0                         fast    1.249 0.757    1.117 0.673    0.759         0.720    0.070
corrected, pad nets extracted       slow    3.415 2.098    3.087 1.898    2.100         2.091    0.018
corrected, pad nets extracted       fast    1.118 0.692    1.011 0.625    0.692         0.689    0.008
corrected, pad nets left out        slow    0.019 0.012    0.017 0.011    0.019         -0.001   0.018
corrected, pad nets left out        fast    0.008 0.003    0.007 0.003    0.008         0.000    0.008
flow's timer on sign-off's files    slow    0.001 0.001    0.004 0.001    0.001         0.000    0.001
flow's timer on sign-off's files    fast    0.000 0.000    0.001 0.001    0.000         0.000    0.000
==================================  ======  =============  =============  ============  =======  ===============

The largest late differences of the first four rows are at the lock-up latches, the only sinks
that open on a falling edge, which leaves the pads of tuner_bclk and spi_sclk more slowly than
the rising one. Release 2.0's 0.134 ns
between registers of one clock comes mostly from the missing via resistance, which is what put
post-processing's launching and capturing registers 0.15 ns apart in the flow against 0.57 ns in
sign-off (Receive power recovery, Layout runs that decided something). OpenROAD's timer on the
corrected files gives the same figures as the flow's timer to 1 ps.

Slack
~~~~~

Slack at the 200 worst endpoints of the reference, case minus reference, ns. Func and mbist give
the same figures at every row.

==================================  ==============  ===========  ======  ======  ========
case                                check           worst slack  max     mean    mean abs
==================================  ==============  ===========  ======  ======  ========
reference                           setup, slow     0.215
release 2.0                         setup, slow     0.129        0.464   -0.100  0.140
corrected, pad nets extracted       setup, slow     -0.291       0.101   -0.038  0.044
corrected, pad nets left out        setup, slow     0.175        0.101   -0.038  0.044
flow's timer on sign-off's files    setup, slow     0.213        0.012   -0.002  0.002
reference                           hold, fast      0.128
release 2.0                         hold, func      0.087        0.068   0.000   0.004
release 2.0                         hold, shift     0.125        0.067   0.000   0.004
corrected, pad nets extracted       hold, func      0.089        0.066   0.000   0.001
corrected, pad nets left out        hold, every     0.131        0.009   0.001   0.001
==================================  ==============  ===========  ======  ======  ========

With the pad nets extracted, eight output ports fail setup in the flow (scan_out[1] at -0.291 ns,
bist_fail, bist_done), which sign-off passes. Left out, the worst setup endpoint is sign-off's
(``u_channel_est.real_negative``) at 0.175 against 0.215 ns.

Calibrated values
~~~~~~~~~~~~~~~~~

``flow/layer_rc.tcl`` holds the fit to sign-off's typical extraction, in kohm and pF per um, with
capacitance times 1.12 at the slow corner and 0.88 at the fast one and the same resistance at
every corner. The wire values for placement estimates weight each layer by the routed length that
signal and clock nets use on it and spread the vias' resistance over that length. Clock nets
take their own fit, since the clock tree's wider spacing lowers their capacitance per um on
Metal4 and Metal5 by a fifth. Platform values for comparison:

===============  ============  ==============  ============  ==============
layer            ohm/um        fF/um nominal   platform      platform
                                               ohm/um        fF/um
===============  ============  ==============  ============  ==============
Metal1           0.689         0.124           8.55          0.000
Metal2           0.435         0.106           2.54          0.169
Metal3           0.443         0.174           1.54          0.183
Metal4           0.432         0.125           0.631         0.166
Metal5           0.442         0.134           0.684         0.086
Via1 to Via4     20.1 per cut                  2.0 per cut
signal wire      2.59          0.140           2.07          0.173
clock wire       2.70          0.118           2.49          0.145
===============  ============  ==============  ============  ==============

Estimates before routing
~~~~~~~~~~~~~~~~~~~~~~~~

Estimates were compared with the reference on the same layout (routed, so the estimate sees the
final cells and tree) and on the decap and spare stage's checkpoint, whose global route is the
route stage's own, in func at both corners. Registers only, late arrival, ns:

=========================================  ==============  ==============  =========  =========
estimate and values                        slow max, max   fast max, max   clock      clock
                                           less mean       less mean       R sum      C sum
=========================================  ==============  ==============  =========  =========
placement, platform values                 0.512 0.429     0.254 0.284     0.615      1.004
placement, fitted values                   0.550 0.473     0.385 0.319     0.982      1.013
global route, platform values              0.203 0.171     0.266 0.152     0.605      1.035
global route, fitted values                0.406 0.191     0.244 0.127     1.000      1.117
global route, extraction rules             0.079 0.058     0.135 0.078     0.900      0.959
decap checkpoint, platform values          0.313 0.344     0.424 0.344
decap checkpoint, fitted values            0.349 0.227     0.124 0.100
decap checkpoint, extraction rules         0.206 0.159     0.087 0.087
=========================================  ==============  ==============  =========  =========

Clock sums are on the slow corner, against sign-off's slow file. The fitted values bring each
clock net's total resistance to sign-off's, but not its arrivals. Placement estimates miss the
detours of the long trunks around the memory strips (``clkbuf_0__00609_`` drives 0.33 pF in the
estimate and 0.50 pF routed, and the stage behind it takes 0.21 against 0.61 ns), and
global-route estimates price clock trunks with every net's capacitance per um, 12% over what the
tree's wider spacing gives. The estimates that the router makes from the extraction rules after
a global route come within 0.08 ns at slow and 0.14 ns at fast, which no value per um reached.
The decap checkpoint's figures also hold the changes that routing and the ECO made to the
tree.

What stays apart
~~~~~~~~~~~~~~~~

After the fix, with the pad nets left out, the flow's extraction still reads net capacitance a
few percent away from sign-off's net by net (median 1.043 at slow after scaling, 14% high on the
clock nets' Metal2). That puts registers up to 19 ps apart at slow and 8 ps at fast, spread over
several stages of a path (``u_sequencer.spill_shift[0]``, 18 ps early, by 2 to 7 ps at each of
the gate and its two last buffers). Setup slack is 38 ps pessimistic on average and 0.10 ns at
most, at ``u_channel_est.interp_i[7]``, where a different path through the same cone becomes the
worst. Hold agrees within 9 ps.

Typical corner
~~~~~~~~~~~~~~

The port registers' widest spread in release 2.1 is at the typical corner (0.213 ns in shift, against
0.172 ns at slow and 0.202 ns at fast and the bound of 0.300 ns), and the correlation above had timed
only the slow and fast corners. ``clock_correlation.py`` now takes the corners to time as ``--corners``,
with one SPEF for each of them in every case, and runs each mode at each corner in a session of its own.
Setup is compared at the slow and typical corners and hold at the typical and fast ones. ``make
correlation`` times slow, typical and fast (``CORRELATION_CORNERS``). The fit by layer was already made
against sign-off's typical extraction, so the release run's table (Release run) is the typical
corner's and is unchanged.

On run release_2_1 (commit 7dc2449) the correlation passed at all three corners, with the slow and fast
figures of the release run (Release run). At the typical corner the flow's extraction and timer
were compared with OpenROAD's timer on sign-off's views and typical extraction of the same layout.
Clock arrival at the port registers that ``port_skew.py`` finds, late edge, ns:

=====  ==========  ====  ========  ============  =============  ========  ========
mode   clock       regs  mean      flow minus    flow minus     spread    spread
                         sign-off  sign-off max  sign-off mean  sign-off  flow
=====  ==========  ====  ========  ============  =============  ========  ========
func   clk         30    2.128     0.002         0.000          0.054     0.053
func   spi_sclk    43    0.844     0.001         0.000          0.004     0.004
func   tuner_bclk  7     0.911     0.003         -0.003         0.002     0.002
shift  clk         3357  2.160     0.010         -0.001         0.213     0.205
=====  ==========  ====  ========  ============  =============  ========  ========

Over all 3,525 clock sinks the flow's arrival is within 10 ps of sign-off's late and 9 ps early (p99 9
and 8 ps), with a mean of -1 ps. The largest difference is at ``u_core.state_b_lo.dout[53]``, as at
the other two corners.

Worst slack, and the difference at the 200 worst endpoints of the reference (flow minus sign-off), ns:

======  =====  ========  =====  =====  ======  ========
check   mode   sign-off  flow   max    mean    mean abs
======  =====  ========  =====  =====  ======  ========
setup   func   2.296     2.295  0.063  -0.019  0.022
setup   mbist  2.296     2.295  0.063  -0.019  0.022
hold    func   0.101     0.102  0.015  0.001   0.002
hold    shift  0.101     0.102  0.010  0.003   0.004
hold    mbist  0.101     0.102  0.015  0.001   0.002
======  =====  ========  =====  =====  ======  ========

The reference session agrees with sign-off's own typical-corner slacks of the run at every one of the
200 worst endpoints. In both cases the worst setup endpoint is ``u_core.u_spi_slave.rd_addr[0]`` and
the worst hold endpoint the scan input of ``u_core.u_port.xf_ren[3]``. The flow reads the shift
spread 8 ps narrower than sign-off, against 11 ps at slow (0.161 against 0.172 ns) and 6 ps at
fast (0.196 against 0.202 ns), so the flow's own extraction shows the typical corner's spread to
within 8 ps wherever the flow times that corner. ``u_core.state_b_lo.dout[27]`` is the late end at
every corner. From slow to typical the mean arrival falls by 1.151 ns and this register's by
1.111 ns, which widens its offset from 0.172 to 0.213 ns. Its branch was not traced.

``make port-skew`` with ``REQUIRE_SIGNOFF_SPEF=1`` on the same layout and sign-off parasitics gave
the figures of the release run again (0.172 ns at slow, 0.213 ns at typical and 0.202 ns at fast for
clk in shift).
With the flow's slow SPEF given at the typical corner in place of its typical one, the correlation
fails, with a register 0.123 ns from sign-off's and setup up to 0.294 ns apart.

The typical corner has no slack target, and the correlation holds it to the same 30 ps bound at the
registers as the other two. The balance stage still measures the spread at the slow corner alone.

Not checked
~~~~~~~~~~~

The typical corner was not timed in the runs above; it is timed since, as Typical corner describes. Every corrected figure in this section comes from release 2.0's layout extracted again; the
layouts of release 2.1 were routed with ``flow/layer_rc.tcl`` and are judged in the sections below. Estimates were not compared on the clock tree stage's own checkpoint,
and the stage's repair was not run on them. The ``rc_correlation.py`` fit ignores patch shapes and
wire ends, and clock nets' Metal1 and Metal2 fits rest on 18,000 um of wire.


Commands
~~~~~~~~

With ``WORK`` a scratch folder, ``SIGNOFF`` sign-off's parasitics of the release run, ``LAYOUT``
the flow's layout tool as ``tools/tools.mk`` names it and ``TIMER`` as in ``flow/checks.mk``::

  python3 scripts/rc_correlation.py build/release/final/iboc_chip.def --lef $TECH_LEF \
    --spef signoff=$SIGNOFF/typ_1p20V_25C.spef before=build/release/final/iboc_chip.spef \
    after=WORK/iboc_chip.spef --reference signoff
  python3 scripts/clock_correlation.py build/release/final/iboc_chip.def --work WORK/sessions --threads 3 \
    --signoff-timing build/signoff/iboc_chip/timing \
    --case signoff signoff "$TIMER" $SIGNOFF/slow_1p08V_125C.spef $SIGNOFF/fast_1p32V_m40C.spef \
    --case release kit "$LAYOUT" build/release/final/iboc_chip.spef build/release/final/iboc_chip.spef \
    --case corrected platform "$LAYOUT" WORK/iboc_chip_slow.spef WORK/iboc_chip_fast.spef

``make correlation`` now passes ``--corners slow typ fast`` with one SPEF for each corner in every
case; without ``--corners`` the script times the slow and fast corners as above.

``rc_correlation.py`` fails where a layer's or cut's fitted value is more than 10% from the
reference's, and ``clock_correlation.py`` where a register's arrival is more than 30 ps from the
reference's. Both fail on release 2.0's files (via resistance at 0.10, registers 1.86 ns apart)
and pass on the corrected ones with the pad nets left out.

``make correlation`` runs both on a finished layout against the parasitics and timing of a sign-off
run of it (``SIGNOFF_OUT``), and the release runs it as one of its steps.

Gates split by band
-------------------

Release 2.0's placement put the registers of the transform engine's gate 134 south and 535 north of
the middle strip and those of post-processing's gate 641 south and 202 north
(``scripts/gate_clusters.py`` on its final DEF). Each unit now has a north and a south gate with the
same enable and test enable (Specification, Clock gating), 24 gates in all; equivalence pairs every
one with the RTL, the locked testbench passes with the latency of 24,875 cycles, and
``make gating-check`` is equal in every run. A fresh placement of the split RTL still put 17 of the
post-processing north gate's registers and 86 of the transform engine's south gate's on the wrong
side (run r21c below), and the 17 came 0.95 ns late after routing. Regions that hold the registers
were tried, but the placer closes a region to every other cell and the core overflowed (GPL-0301).
Global placement therefore moves each such register across the strip and holds it there while an
incremental placement lets its logic follow. On the release layout no gate has 10% or more of its
registers on each side of a strip (``scripts/gate_clusters.py``, its default share), and the split
gates sit as below; the soft-bit port's gate, which was not split, has 8 of its 127
registers south of the middle strip and 119 north, and those 8 come within the port-skew bound:

.. code-block:: text

    gate                              regs   strip 2 S/I/N
    u_core.u_fft_north_clock_gate      493      0/0/493
    u_core.u_fft_south_clock_gate      176    176/0/0
    u_core.u_post_north_clock_gate     222      0/0/222
    u_core.u_post_south_clock_gate     621    621/0/0

Clock balance after routing
---------------------------

With sign-off's parasitics the routed trees come apart by up to 0.6 ns, almost all of it between
gated trees, each of which stays within 0.03 ns inside. The latest trees are those behind the state
macros' wrapper gates, whose input nets run from the tree to both the gate and the memory leaf at
the macro's pins. The tree is built on placement estimates, which miss the detours of these nets
around the strips (Estimates before routing above), so no setting of the tree stage puts them right.

``flow/clock_balance.tcl`` runs after routing on the flow's extraction. At the slow corner in shift,
where every register is clocked by clk, it takes the latest leaf as the top of a band 0.2 ns deep and
delays every gated tree, test clock line and free-tree leaf as a whole toward the middle of the band
(delay cells in front of its gate, mux input or leaf buffer), then each leaf of a gated tree that is
still below the band. Memory leaves are delayed to the mean of their output registers, or give back
delay cells of the tree stage. It routes the changes, extracts again and repeats until nothing moves,
three rounds at most, timing the memory paths in every mode after each round. Moving a late tree's
gate one buffer up the tree and putting repeaters in front of late leaves were both tried on r21a
and r21c and made the late trees no earlier, since the longer wire took what the buffer gave.

Scan enable changes with the clk edge at its pin in shift, so its hold at every flip-flop and clock
gate must cover the clock's whole insertion delay, 1.16 ns at the fast corner after the balance. The
stage puts a line of delay cells at the root of its tree sized at the fast corner (five cells on
r21g), where hold repair had padded its ends one by one (3,061 ends, 1,676 buffers on r21d).

The ECO that follows holds every cell and net of the clock network (dont_touch, placement locked
around its legalization), so its hold buffers go on data paths only, and the skew is measured on the
final layout. Hold is repaired only at ends that miss the margin (the layout tool's option, set in its
hook; tools/README.rst).

Margins
-------

The stages before routing now time on sign-off's views and on fitted wire values, so they repair
setup to 0.35 ns (the release's 0.3 ns and 0.05 ns in hand) where they repaired it to 0. Hold found
before routing is mostly moved again by the balance, so the tree and route stages repair it to 0.05 ns
(0.1 and 0.15 before), and the ECO, whose extraction agrees with sign-off's within 9 ps of hold, to
0.03 ns (0.08 before). The ECO's setup margin stays 0.4 ns.

Runs that decided something
---------------------------

All runs are on release 2.0's floorplan at eight threads. Skew is the project's port-skew script on
the run's final layout; setup and hold are the flow's own figures on its extraction unless marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Skew in shift, slow (ns)
     - Hold buffers
     - Cell area (um2)
     - Result
   * - r21a
     - sign-off's views, vias corrected, pad nets still extracted, no balance
     - -1.070
     - +0.042
     - 0.519 (flow)
     - not counted
     - not recorded
     - output ports fail by the clk pad net's 1.6 pF; trees 0.5 ns apart between gates
   * - r21b
     - with the balance stage, platform wire values
     - -0.825
     - +0.136
     - 0.188 after balance (flow)
     - cts 696, route 105, ECO 1,600
     - not recorded
     - balance works; the pad nets were still in, because they are special nets
   * - r21c
     - pad nets left out, fitted wire values
     - +0.149
     - +0.120
     - 0.947 before balance
     - 2,807
     - 661,524
     - 17 post-processing registers south of the strip, 0.95 ns late; the band followed them
   * - r21d
     - split gates' registers held on their side
     - +0.001
     - +0.120
     - 0.145 after balance (flow)
     - 2,938 (ECO 1,725)
     - 655,363
     - no gate crosses the strip; scan enable hold -2.3 ns padded at 3,061 ends
   * - r21e
     - scan enable delay line
     - +0.098
     - +0.121
     - 0.145 (flow)
     - 3,031
     - 656,600
     - scan enable met, but 753 other ends padded in the ECO
   * - r21f
     - setup 0.35 ns before routing, hold margins 0.05 and 0.03 ns
     - +0.400
     - +0.095
     - 0.125 (flow)
     - 2,856 (ECO 1,710)
     - 659,253
     - the ECO's hold repair pads ends that meet the margin
   * - r21g
     - hold repair only where the margin is missed
     - +0.457 (+0.571 sign-off)
     - +0.032 (+0.032 sign-off)
     - 0.172 (sign-off's parasitics)
     - 1,502 (cts 564, route 394, ECO 544)
     - 643,032
     - kept: port skew passes at every corner and mode, area below release 2.0's

On r21g, sign-off's slack, clocks and electrical checks passed (63, 27 and 28 items), with setup
+0.571 ns and hold +0.032 ns; the flow read +0.457 and +0.032 ns on its own extraction. The port-skew
script on sign-off's parasitics of r21g:

.. code-block:: text

    mode   corner           clock        regs  mean ns spread ns limit ns
    func   slow_1p08V_125C  clk            30    3.291     0.092    0.192
    func   typ_1p20V_25C    clk            30    2.128     0.054    0.192
    func   fast_1p32V_m40C  clk            30    1.457     0.053    0.192
    shift  slow_1p08V_125C  clk          3357    3.311     0.172    0.300
    shift  typ_1p20V_25C    clk          3357    2.160     0.213    0.300
    shift  fast_1p32V_m40C  clk          3357    1.491     0.202    0.300

The balance of r21g put in 81 delay cells (10 ``dlygate4sd3``, 27 ``dlygate4sd2``, 13
``dlygate4sd1`` and 31 ``buf_2``), 45 of them in front of whole trees, and moved the mean clock
arrival 0.35 ns later. ``make hold-buffers`` counts the hold buffers of a build by stage and by unit
(``final/hold_buffers.csv`` in the build folder); release 2.0 had 2,966 (cts 942, route 961, ECO 1,063), and the
2,247 given in its record were those of run r2b.


Release run
-----------

``make signoff`` ran from a clean checkout of commit 7dc2449 with ``build/`` a link to an empty
folder, at eight threads: synthesis to GDS, the hand-off views, the recorded figures, the whole
sign-off at the release bars, the receive load, the power over one symbol and every own check, each
step to its end. An earlier run of the same kind at commit 9e59dc3 passed every step but sign-off
itself, whose faults check failed on the two layout faults: sign-off's copy of the layout lacked the
typical corner's SPEF that the IR drop of ``make backend-checks`` now reads, since their ``needs``
still named the single SPEF. Commit 7dc2449 names it; the two runs' final DEFs are equal, and every
figure below is the same in both.

Sign-off's verdict in the run at 7dc2449 (``build/release/logs/signoff-release.log``; times in
seconds from the run's start, checks side by side)::

  PASS  rebuilt 8, lock 3, design 14, size 2, structure 7, equiv 6, antenna 1, grid 11,
        placement 3, bench 17, parasitics 3, electrical 28, slack 63, corners 21, crossings 15,
        coverage 3, clocks 27, constrained 26, exceptions 3, sdc 34, gatesim 24, power 5,
        macros 19, routing 6, ir 2, rtl 7, mutants 2, lvs 27, goals 2, faults 10, record 21
  PASS  drc          3 of 3 items passed, 2852 s
  PASS  faults       10 of 10 items passed, 798 s
  N/A   frozen, levels
  SIGNOFF PASS iboc_chip: 32 passed; not applicable: frozen, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Source
   * - Worst setup slack, func and mbist, slow
     - +0.215 ns
     - +0.571 ns (``u_channel_est.real_negative``)
     - sign-off slack; flat timing equal
   * - Worst hold slack, every mode, fast
     - +0.128 ns
     - +0.032 ns (``u_mbist.fail_map[2]`` scan input in func, ``u_front_end.sample_a[2]`` in shift)
     - sign-off slack; flat timing equal
   * - Port skew in shift, own script, worst corner
     - 0.516 ns (slow)
     - 0.213 ns (typical), 0.172 ns slow, 0.202 ns fast, against 0.300
     - ``make port-skew`` on the run's sign-off SPEFs
   * - Port skew in func, clk, worst corner
     - 0.374 ns
     - 0.092 ns (slow), against 0.192
     - ``make port-skew``
   * - Sign-off's clocks check
     - 0.493 ns against 0.5
     - port skew 0.203 ns against 0.5; clock slew 42.5 ps against 150
     - sign-off clocks, 27 of 27
   * - Receive power over one symbol; busy interval
     - 6.58 mW; 35.4 mW
     - 6.785 mW (71.6% below 23.89, 3.1% above 6.58); 36.3 mW
     - ``make power-symbol``, ``make signoff-receive``
   * - Memory test power; static drop
     - 64.2 mW, 0.368%
     - 64.3 mW, 0.372% (receive 0.306%)
     - sign-off power and ir
   * - Placed standard-cell area
     - 645,676 um2
     - 643,032 um2
     - sign-off record
   * - Hold buffers (cts, route, ECO)
     - 2,966 (942, 961, 1,063)
     - 1,502 (564, 394, 544); release 1.0: 1,537
     - ``make hold-buffers``
   * - Standard cells at synthesis
     - 35,485
     - 35,545 (sign-off counts 35,594 with ties and pad buffers)
     - synthesis; sign-off size

The own checks of the run: scan flush six chains of 560, 560, 560, 559, 559 and 559, 256 bits each, 0
wrong; four-state run, no control output unknown after reset; flat timing equal to sign-off in every
mode and corner; port skew as above, with the 24 gates 0.51 to 1.18 ns before the mean in shift at slow
and every test-enable setup and hold met (at least 18.5 and 2.2 ns at slow); correlation passed (below);
starting utilization 0.560; spare cells 704 of 45,250 instances (1.56%), every input tied, no spare
flip-flop off the tree, farthest core cell 159.5 um; decap 4.78% of the standard-cell area; own static
drop at 1.25 times, receive 0.38% VDD and 0.27% VSS, memory test 0.47% and 0.26%; gating check 12 of 12
runs with identical ports.

``make correlation`` on the release layout, flow's extraction against sign-off's, least-squares fit
by layer (ratios to sign-off; every layer within 6%, clock arrivals within 13 ps at slow and 7 ps at
fast, slack of the 200 worst setup ends 38 ps pessimistic on average and 0.118 ns at most, hold within
9 ps):

.. code-block:: text

    layer         ohm/um  ratio    fF/um  ratio clock fF/um  ratio
    Metal1        0.6871  0.996   0.1302  0.971      0.1126  0.968
    Metal2        0.4391  1.009   0.1143  1.003      0.1073  1.050
    Metal3        0.4396  0.996   0.1728  0.986      0.1355  1.001
    Metal4        0.4397  1.007   0.1099  0.947      0.0940  0.949
    Metal5        0.4400  0.997   0.1262  1.000      0.1151  1.011
    Via1 to Via4  19.95 to 19.97 ohm per cut, 0.992 to 0.995

Worst paths: release 2.0's three worst setup ends were post-processing registers fed from across the
middle strip, whose gated tree arrived later at the launching end (+0.215 ns). In release 2.1 no gated
tree crosses the strip, and the worst end is the channel estimator's ``real_negative`` inside one band
(+0.571 ns). Worst hold moved from +0.128 to +0.032 ns, since hold is now repaired to 0.03 ns after the
balance rather than padded at every end with margin; sign-off sees no violation.

``runs/clock_trees.png`` (drawn by this run) shows the three trees with the 24 gates each framed with
its registers; ``runs/routed.png``, ``runs/congestion.png`` and ``runs/ir_mbist.png`` are of the same
run. The second global route of the route stage left 23 gcell edges over by 25 tracks, which detailed
routing cleared.
