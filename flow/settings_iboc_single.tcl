# floorplan outline: the core at the starting utilization or the pad ring's need, whichever is larger
set frozen_core_side ""

# macro strips
set east_channel_min 300.0

# placement: the transform banks of the middle strip part the bands; xf2 lies in the north strip
set middle_strip_macros {u_core.xf0.* u_core.xf1.* u_core.xf3.*}
