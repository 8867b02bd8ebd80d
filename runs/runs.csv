run,date,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,note
place_baseline,2026-12-22,uncommitted,detailed placement,-3.285,-260.677,not analysed,not routed,not routed,737537,first layout of the full core (50944 cells at synthesis); chains start with the small clock trees
chain_order,2026-12-22,uncommitted,detailed placement,-3.285,-257.403,not analysed,not routed,not routed,749893,each small clock tree opens its own chain; lockup paths now fall under the crossing bounds
west_pad_order,2026-12-22,uncommitted,detailed placement,-3.247,-248.201,not analysed,not routed,not routed,749927,tuner pads moved to the north half of the west side facing band N
timing_driven,2026-12-22,uncommitted,detailed placement,-2.611,-104.561,not analysed,17 edges,not routed,753442,global placement weights the worst paths
channel_blockage,2026-12-22,uncommitted,detailed placement,-2.498,-93.569,not analysed,2 edges,not routed,753346,pocket under xf3 blocked and east channel held to 50% density
check_final,2026-12-22,uncommitted,detailed placement,-2.707,-96.333,not analysed,0 edges,not routed,594363,all fixes on one frozen netlist (37080 cells at synthesis)
check_no_timing_driven,2026-12-22,uncommitted,detailed placement,-3.279,-407.715,not analysed,4 edges,not routed,593004,as check_final without timing-driven global placement
check_no_blockage,2026-12-22,uncommitted,detailed placement,-2.465,-94.473,not analysed,6 edges,not routed,594582,as check_final without the channel blockages
check_old_chain_order,2026-12-22,uncommitted,detailed placement,-2.876,-99.206,not analysed,2 edges,not routed,594346,as check_final with the small clock trees in one chain
check_old_pad_order,2026-12-22,uncommitted,detailed placement,-2.435,-106.819,not analysed,0 edges,not routed,594814,as check_final with the first west pad order
check_no_tie_repair,2026-12-22,uncommitted,detailed placement,-2.707,-96.333,not analysed,3 edges,not routed,594355,as check_final without the separate tie repair; identical timing so the repair was dropped
