memory_clock
============

The clock tree builder takes the memory clock pins (A_CLK and A_BIST_CLK of all 14 macros) as
sinks of their own. Built that way the macros' clock pins were the earliest pins of clk, well
ahead of the registers that their wrappers place at the macro pins::

  without a skew limit   macro pins 0.85 ns, tree latency 2.05 to 3.13 ns (builder's report)
  with -max_skew 0.2     macro pins 0.88 ns, tree latency 1.59 to 1.76 ns (builder's report)

An early macro clock moves read slack to the macro and takes hold margin from the registers
behind it, which the plan does not allow for.

The clock stage now takes the macro clock pins off the clk net while the tree is built and
then joins each pin to the nearest leaf of the register tree that has room. With leaves of
eight registers (the cells' fanout limit) the nearest leaf with room lay up to 770 um from
the pin. Leaves are now built with seven registers, so that every leaf keeps one pin free.

Both trees were built on the same 59,171-instance netlist:

=========================================  ===============  ===============
figure                                     macros as sinks  leaves of seven
=========================================  ===============  ===============
buffers of the clk tree                    628              733
skew of the clk tree by the builder (ps)   176              71
farthest memory pin from its buffer (um)   not applicable   209
=========================================  ===============  ===============

With leaves of eight the farthest memory pin was 770 um from its buffer; that run's log was not
kept. On the frozen netlist the tree has 620 buffers and 78 ps of skew.

On the frozen netlist the memory clock pins now arrive with their wrapper registers (mean of
early and late arrival, ns):

=========  ================  ==========================
corner     memory A_CLK      wrapper output registers
=========  ================  ==========================
slow       2.15 to 2.22      2.11 to 2.22 (560 pins)
fast       0.99 to 1.08      0.98 to 1.11
=========  ================  ==========================

Sign-off's clock checks have not been run on this tree.
