# outline frozen at RTL freeze: the pad ring binds, and the core fills the die inside it in whole
# sites and rows at the shared offsets, 420.00 um from the west edge and 423.36 um from the south
set frozen_core_side ""
set frozen_die_side 2480
set frozen_core_width 1639.68
set frozen_core_height 1632.96

# macro strips
set east_channel_min 300.0

# placement: the transform banks of the middle strip part the bands; xf2 lies in the north strip
set middle_strip_macros {u_core.xf0.* u_core.xf1.* u_core.xf3.*}
