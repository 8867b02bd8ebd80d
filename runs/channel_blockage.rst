channel_blockage
================

A global route of timing_driven at a layer adjustment of 0.3 left 17 gcell edges over their
adjusted capacity, all along y = 1,123 to 1,159 um and x = 1,987 to 2,167 um::

  capacity:16 usage:20 congestion:4   bbox = (2037.6, 1137.6) - (2044.8, 1144.8)
  capacity:21 usage:23 congestion:2   bbox = (1987.2, 1137.6) - (1994.4, 1144.8)

That is the east end of the middle strip, where state_a_up's pins face band S and the wires
between the bands turn into the east channel. The pocket under xf3, east of state_a_up, is
closed on two sides by macros, and cells there only added wires at that corner.

The floorplan now places a hard blockage over the pocket and holds the east channel, from the
halo below state_a_up to the halo above xf3, to 50% density.

==========================  =============  ================
figure                      timing_driven  channel_blockage
==========================  =============  ================
congested gcell edges       17             2
WNS (ns)                    -2.611         -2.498
TNS (ns)                    -104.561       -93.569
==========================  =============  ================

The two edges left are over the adjusted capacity with free tracks. Detailed routing was not
run.
