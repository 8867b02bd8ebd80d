release_1_1
===========

Release 1.1 adds STATUS bit 5, ``clipped``, to release 1.0 as a change in metal only. The flag is
sticky and cleared by writing 1; it is set when a branch A soft bit that the soft-bit buffer takes
was limited to the metric range. The specification of the flag, the interface specification's
STATUS row, the reference model, the cases, the testbench and the RTL are changed by
``eco/status_clipped.patch`` on a copy of the frozen tree; the frozen files themselves are those of
release 1.0, and ``make signoff`` still builds and signs off release 1.0.

``make release-1.1`` ran from a clean checkout of commit 0587b26, with ``build/`` a link to an empty
folder and sign-off at 12 cores. It rebuilt release 1.0's layout (its DEF
equal to release 1.0's), made the copy and its synthesis, planned, edited, routed and finished the
ECO at four threads, wrote the GDS and the hand-off views, recorded the ECO configuration's main
figures, ran its whole sign-off at the release bars, the receive load and the project's own checks.

The edit
--------

The edit was designed on the release 1.0 netlist before any RTL was written.
``eco/status_clipped_plan.py`` finds each net that it taps by function, simulating its fan-in
cone from the registers against the RTL's definition (32,768 values), and takes the gates from the
placed spare clusters:

======================================  ===================  =======================================
function                                net                  spare cells
======================================  ===================  =======================================
soft bit above the limit, not erased    ``_19470_``          a21oi_1 ``spare_49_4`` gives
soft bit below the limit, not erased    ``_19512_`` and      NOT(soft bit limited)
                                        ``_19594_``
buffer write strobe, inverted copy      ``net7546``          nor2_2 ``spare_49_1``: the event
datapath reset (copy)                   ``net5787``          sdfrbpq_1 ``spare_49_9``: clip_event
one wire between the bands              new                  buf_4 ``spare_58_3``, ``spare_59_3``,
                                                             ``spare_61_3``, ``spare_54_3``
STATUS write decode, inverted           ``_29778_``          nor2_2 ``spare_37_1`` (as inverter)
wr_data[5]                              ``net9010``          nand2_2 ``spare_37_0``: clear
flag next state                         new                  a21oi_1 ``spare_38_4``, inv_4
                                                             ``spare_38_2``
chip reset (copy)                       ``net5523``          sdfrbpq_1 ``spare_38_10``: clipped_flag
STATUS read decode                      ``_29860_``          and2_1 ``spare_37_7``
read value of rd_data[5]                ``_29947_``          xor2_1 ``spare_37_8``; the pin
                                                             ``_62030_/A2`` moves to its output
======================================  ===================  =======================================

Twelve gates and two flip-flops, with one moved pin and 38 nets whose connections change (14 new,
10 tapped or with the moved pin, 14 tie nets that spare inputs leave). The XOR adds the flag into
rd_data[5]'s read value, which is 0 whenever STATUS is read. Branch B's send strobes (the sum word's
enables) exist only in the north band beside the transform-bank registers, across the transform
strip from the limit decisions, so only branch A's limits are observed, and the specification says
so. The only wire between the bands starts at clip_event and has a whole cycle; it runs up the
channel east of the transform strip through four buf_4 spares (2,130 um).

The new flip-flops stay outside the scan chains: their scan inputs stay on their tie cells and
their scan enables low. The tester loses the two flip-flops and the twelve gates to scan; the flag
is tested functionally through STATUS. The chain definition and shift pattern written from the
edited netlist equal release 1.0's, and the chains flush on it (below).

Attempts
--------

1. The first plan took one cluster beside the register file (spare_37). Routed with every other
   wire held, it stopped at three violations: the A1 pin of spare_37_4 and the D pin of
   spare_37_10 lie under other nets' Metal2, since the spares' inputs had been joined to their tie
   cells on Metal1. ``scripts/spare_pin_access.py`` now lists every spare input that a Via1 can
   reach clear of other nets' Metal2 (71 of 1,856 cannot), and the planner takes only those,
   placing each cell near the gate that drives it.
2. The second plan's flag flip-flop, spare_38_9, left a Metal1 spacing violation between its Q
   wire and the cell's own shapes after 32 rounds. It is listed in
   ``eco/status_clipped_avoid.txt`` with that reason, and the planner took spare_38_10.
3. That layout routed clean, but sign-off's equivalence found clip_event different from the
   patched RTL: the lower-limit pair that the planner had chosen agreed with the RTL near the limits
   only. The planner now also draws uniform values, powers of two and numbers of every length, and
   the new pair proves equal. The new flip-flops' outputs carry the RTL's register names, by which
   equivalence pairs them (before that, both checks found two registers without a partner).
4. Its GDS moved 23,013 um2 of active fill and 10,543 um2 of gate poly fill: the choice of gate
   poly tiles follows a density sum that the new metal fill's cells shift by a rounding step.
   ``scripts/keep_base_fill.py`` puts the start's active and gate poly fill back.

Masks
-----

``make metal-eco-masks`` compared the GDS with release 1.0's: 13 of 58 layers differ, all of them
Metal1 to Metal5, Via1 to Via4 and the metal fill of Metal2 to Metal5. Activ, GatPoly, their fill,
the wells, contacts, Metal1's fill, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged.

::

  8/0: 7.988 um2 changed        (Metal1)
  30/0: 284.662 um2 changed     (Metal3)
  67/0: 313.033 um2 changed     (Metal5)
  67/22: 1128098.805 um2 changed  (Metal5 fill)
  13 of 58 layers differ

Nine masks change (Metal1 to Metal5, Via1 to Via4). The change could have been kept on five:
spare pins need Metal1 and Via1, and a route across the die needs one layer in each direction, so
routing the plan's nets on Metal2 and Metal3 alone would leave Metal4, Via3, Via4 and Metal5 as
they are. The route used the flow's layers, Metal1 to Metal5. The Metal5 fill changed over most of
the die because the fill's pitch follows the layer's free area (5.705 um before, 5.710 um after);
keeping the start's metal fill and removing only the squares near new wires would confine that
change to the new wires' surroundings.

Results
-------

The whole run of ``signoff/iboc_chip_clipped.toml`` at the release bars on the ECO layout:

::

  PASS  lock         1 of 1 items passed
  PASS  rebuilt      9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       9 of 9 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          27 of 27 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        7 of 7 items passed
  PASS  faults       8 of 8 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS iboc_chip-clipped: 33 passed; not applicable: levels

The recorded run before it (``--only bench,size,placement,sdc,constrained,exceptions,slack,power,
routing --record``) wrote the configuration's own rows, ``iboc_chip-clipped``, into
``runs/signoff.csv``. The frozen check compared the layout with release 1.0's: logic outside the
three changed registers (rd_data[5], spare_49_9, spare_38_10), base layers, pins, outline and
TopVia1 to TopMetal2 unchanged; cells added, removed, resized and moved 0; nets rerouted 38 against
the plan's 38. The fault in which the flag is set without the buffer write strobe was caught by
the run ``erasure,clipped``, with the seven faults of release 1.0.

=============================================  =================  =================
figure                                         release 1.0        release 1.1
=============================================  =================  =================
setup, func and mbist, slow (sign-off)         +0.712 ns          +0.712 ns
hold, every mode, fast (sign-off)              +0.141 ns          +0.141 ns
new paths, setup at slow (flow extraction)     (none)             +4.195 ns, into clip_event
new paths, hold at fast (flow extraction)      (none)             +0.388 ns, into clipped_flag
memory test power and drop (sign-off)          70.2 mW, 0.425%    70.2 mW, 0.425%
receive power and drop (sign-off)              44.3 mW, 0.335%    44.3 mW, 0.335%
own IR at 1.25 times, receive / memory test    0.42% / 0.54%      0.42% / 0.54% (44.9 / 71.0 mW)
mutants killed, control                        93.3%, 100%        93.3%, 100%
coverage, lines and branches                   97.95%, 96.34%     97.97%, 96.37%
synthesis of the RTL (sign-off count)          35,477             35,538
wire length (sign-off)                         3,163,928 um       3,167,460 um
spare cells free, farthest cell                704, 159.5 um      690, 159.5 um
decap                                          4.88%              4.88%
scan shift, six chains                         0 bits wrong       0 bits wrong
port-register skew in shift, slow              0.241 ns           0.242 ns
=============================================  =================  =================

The new paths' slacks come from the flow's extraction in the finish stage (``final/eco_slack.txt``):
the event's input from the weighting's registers has +4.195 ns at slow, the wire between the bands
+6.654 ns, the flag's next state +6.654 ns and the read path +6.037 ns; the worst hold is +0.388 ns
at fast into clipped_flag. The synthesis count is of the patched RTL, which synthesis builds afresh;
only equivalence ties it to the layout. The project's own checks on the ECO layout, in its own
folders: scan shift PASS (6 chains), four-state PASS (no control output unknown), flat timing equal
to sign-off's (+0.712 and +0.141 ns), port skew PASS, spares 690 free of 44,601 instances (1.55%)
with the 14 in use left out of the share and every input of the free ones tied, decap 4.88%, and
the IR drop of both loads on the patched RTL's testbench activity of the ECO netlist.

Release 1.0
-----------

``make signoff`` for release 1.0 ran again from a clean checkout at commit e035f2f, after the
make variables for release 1.1's folders had landed. It rebuilt the layout equal to release 1.0's
(every DEF and the final netlist equal), and ended in SIGNOFF PASS at the release bars (32 checks
passed; frozen and levels not applicable; lock passed), the receive load 44.337 mW, and the
project's own checks as before: scan shift 6 chains, four-state none unknown, flat timing +0.712
and +0.141 ns equal to sign-off's, port skew, utilization, spares, decap 4.88% and the IR drop of
both loads.
