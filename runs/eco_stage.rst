eco_stage
=========

Builds r2 and r3: ``make gds`` from synthesis with the constraints of commit df659c1 (port budgets
against the clock pin, scan data timed) and the flow of c8d6f27 (r2) and d97f8ff (r3), which adds
the ECO stage between routing and finish. r2 ran at 8 threads throughout; r3 took r2's database up
to detailed placement and ran the clock tree onwards at 7 threads, with the ECO's load and slew
margins. Both reached the same routed database before the ECO.

The ECO loads func, shift and mbist from the one SDC, each at the slow, typical and fast corners,
times all nine scenes on the parasitics extracted from the routes, and repairs load and slew, then
setup with a margin of 0.2 ns, then hold with 0.08 ns; then it routes the touched nets again.

Figures from the stage's log (flow extraction, worst slack in ns)
-----------------------------------------------------------------

=============================  ==============  =============  =============
scene                          before the ECO  after, r2      after, r3
=============================  ==============  =============  =============
func, slow, setup              -0.470          +0.165         +0.212
func, slow, hold               +0.238          +0.415         +0.415
func, fast, hold               +0.086          +0.143         +0.143
shift, slow, hold              -2.602          +0.415         +0.415
shift, typical, hold           -1.719          +0.246         +0.247
shift, fast, hold              -1.199          +0.143         +0.143
mbist                          as func         as func        as func
=============================  ==============  =============  =============

In r3 the ECO resized 214 cells for setup (191 smaller, 23 larger) and 38 for load, inserted 29
load buffers, 170 setup buffers and 668 hold buffers, and routed 809 nets again, with no router or
antenna violation after. Before it, global routing had ended with 36 gcell edges one track over
their adjusted capacity and none over their real capacity.

Sign-off
--------

r2 (``signoff run ... -D build=build/r2``, stopped during drc once r3 was built): slack 63 of 63,
constrained, clocks, sdc, crossings, antenna and routing passed. electrical failed on two things:

::

  fail slew/func/slow_1p08V_125C: 12 pins over; worst pad_north_13_bist_fail/c2p 0.6757 ns (at most 0.2)
  fail capacitance/func/slow_1p08V_125C: 14 pins over; worst max_cap11609/X 328.9 fF (at most 300)

The 0.2 ns limit came from the kit's placeholder I/O view, which the configuration read after the
characterised one (whose limit is 2.5 ns); it is now read first. The loads were under 300 fF in the
flow's extraction and 12% over it in sign-off's slow corner; the ECO now keeps loads 15% and slews
10% under their limits. In r3 electrical passes (28 of 28) and slack still passes (63 of 63).

Diagnosis of the first attempt
------------------------------

A first ECO run timed its scenes without parasitics: define_scene had been given no SPEF, and
OpenSTA warned (STA-9772) only at the first report. It showed every scene met and added 440 hold
buffers on paths that did not need them, and finish's own timing, on the extracted wires, then
showed the crossing paths into the scan data pins 2.63 ns over their bound. The stage now writes
and reads back its extraction and names it in every scene.
