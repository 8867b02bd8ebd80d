chain_order
===========

Same netlist as place_baseline. The stitching now fills the chains from the core clock tree in
snake order and opens one chain with each smaller tree (tuner receiver in chain 0, spi in chain
1), so that every lockup latch sits on a crossing into clk.

Report lines after the change::

  max_delay/setup group path delay
  u_core.u_spi_slave.wr_data[4]$_DFFE_PN0P_/SCD     8.96    6.64    2.32 (MET)
  u_core.u_tuner_rx.shift_b_i[14]$_DFF_PP0_/SCD     8.97    6.60    2.37 (MET)

The lockup paths are now bounded by the constraints' crossing limit of one core period and
meet it. Two lockup latches remain, and all six chains hold 674 or 675 flip-flops.

=================================  ==============  ===========
figure                             place_baseline  chain_order
=================================  ==============  ===========
worst tuner_bclk endpoint (ns)     -2.88 (SCD)     -1.69 (D)
TNS (ns)                           -260.677        -257.403
lockup latches                     2               2
=================================  ==============  ===========

A tie-cell repair before the electrical repair went in with this run. The frozen netlist
check showed it changed nothing, and it was taken out again.
