Flow views against sign-off's views
===================================

The flow's synthesis and layout time with the kit's standard-cell Liberty (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4). Sign-off times with the flow platform's copy (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The pad views are the kit's in both. The platform's memory views differ from the kit's only in how one capacitance limit is written, so the comparison below gives every view the kit's memory files and changes the standard cells alone.

Run
---

The release layout was timed in every mode at the three corners, once on each view, with sign-off's extracted parasitics of its last whole run (``build/signoff/iboc_chip/parasitics``) and the constraints that the release was built and signed off with (commit df659c1, before the SPI change of commit bcc5931), so that the worst paths are those that sign-off judged::

    SDC_FILE=release.sdc python3 scripts/views_timing.py build/release/final/iboc_chip.def \
      --spef slow_1p08V_125C=... typ_1p20V_25C=... fast_1p32V_m40C=... --work build/h_iface/views --threads 2

A third view, the kit's file with its pin capacitance ranges deleted, was timed in the same run.

Results
-------

Worst slack in ns. The mbist figures equal those of func at every corner. On sign-off's views the run gives sign-off's own figures of the release run to the picosecond.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flow's views
     - Setup, sign-off's views
     - Hold, flow's views
     - Hold, sign-off's views
   * - func and mbist, slow
     - 0.012
     - 0.309
     - 0.416
     - 0.437
   * - func and mbist, typical
     - 2.594
     - 2.617
     - 0.247
     - 0.263
   * - func and mbist, fast
     - 2.599
     - 2.618
     - 0.138
     - 0.152
   * - shift, slow
     - 14.923
     - 15.099
     - 0.416
     - 0.437
   * - shift, typical
     - 20.235
     - 20.359
     - 0.247
     - 0.263
   * - shift, fast
     - 22.193
     - 22.219
     - 0.136
     - 0.152

No endpoint fails on either view, and the total negative slack is zero everywhere. Over the 50 worst endpoints of each path group that both views list, the flow's views take 0.06 to 0.12 ns of setup slack on average (0.455 ns at most, at the slow corner) and 0.010 to 0.030 ns of hold slack. The kit's file without its ranges gives the platform's figures at every mode and corner.

The worst setup path is the same on both views, from ``u_postproc.pipe[39]`` to ``u_channel_est.product[28]`` through 45 cells. Its data path takes 8.761 ns on the flow's views and 8.483 ns on sign-off's, and every stage is 0.3 to 7% slower. The clocks add 0.018 ns (launch 2.284 against 2.268 ns, capture 1.895 against 1.913 ns, reconvergence credit 0.203 against 0.186 ns).

.. code-block:: text

    pin                                        cell                flow signoff    load    load
    u_core.u_postproc.pipe[39]$_DFFE_PN0P_/Q   sg13g2_sdfrbpq_2  0.4410  0.4375  0.0217  0.0208
    _37419_/X                                  sg13g2_and2_2     0.8743  0.8716  0.3321  0.3313
    _37421_/X                                  sg13g2_a21o_1     0.3411  0.3297  0.0244  0.0222
    _38330_/Y                                  sg13g2_nor2_1     0.2163  0.2038  0.0130  0.0120
    _43443_/Y                                  sg13g2_xnor2_1    0.2547  0.2393  0.0142  0.0131
    data path 8.7614 ns on the flow's views, 8.4826 ns on sign-off's

Cause
-----

The two files have the same cells, arcs and table indices. Their delay tables agree within 0.3%, and no entry of any delay, transition or constraint table differs by more than 15 ps at the slow corner (248 of the entries differ by more than 2 ps, most of them in ``sg13g2_sdfrbp`` cells, which the design does not use). The difference is in the input pins. The kit's file gives every input pin a rise and a fall capacitance range, while the platform's gives one value for each, near the middle of the kit's range. The timer loads a net with the top of each range on late paths and with the bottom on early ones, so that the kit's file makes every setup path slower and every hold path faster. On the cells of the worst path the ranges span about 15 to 35% of the pin capacitance:

.. list-table::
   :header-rows: 1

   * - Cell and pin, slow corner
     - Kit, rise (fF)
     - Kit, fall (fF)
     - Platform, rise and fall (fF)
   * - sg13g2_buf_1 A
     - 1.96 to 2.29
     - 1.92 to 2.23
     - 2.15, 2.08
   * - sg13g2_nand2_1 B
     - 2.52 to 3.24
     - 2.50 to 2.94
     - 2.88, 2.69
   * - sg13g2_xnor2_1 A
     - 4.63 to 6.33
     - 4.55 to 6.10
     - 5.25, 5.15
   * - sg13g2_sdfrbpq_1 D
     - 2.34 to 2.85
     - 2.27 to 2.75
     - 2.63, 2.56

With wire capacitance added, the loads on the worst path are 0.2 to 14% higher than on sign-off's views, and the path is 3.3% slower. The third view of the run, which deletes only the range lines, removes the whole difference.

Views of the flow
-----------------

The flow keeps the kit's views. They are the kit's current revision, and they are the more pessimistic of the two in setup and in hold, so that timing that the flow closes on them also holds on sign-off's views. The release layout meets setup and hold on both (0.012 ns of setup at the slow corner on the kit's views). Moving the flow to the platform's copy would give it about 0.3 ns more of the 9.598 ns period at the slow corner, which sign-off's views would not show as lost if the kit's ranges are right. Note that sign-off's figures are therefore up to 0.3 ns more favourable in setup, and up to 0.02 ns in hold, than those of the kit's current Liberty.

Not checked
-----------

Which of the two files is nearer to the silicon was not examined, and no cell was characterized. Only the standard cells were swapped. The parasitics, derates and constraints were the same in every session, and the flow's own extraction was not used. The worst hold path differs between the views (``u_fft.span_bit[0]`` on the kit's, ``u_fft.xf_din[69]`` on the platform's), so the hold difference is given for the worst slack and by endpoint only.
