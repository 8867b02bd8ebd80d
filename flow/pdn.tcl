source flow/settings.tcl
source flow/load.tcl
read_db $::env(BUILD_DIR)/floorplan/$top.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, straps and the ring that the supply pads feed
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# memories: Metal5 across their Metal4 supply pins, up to the TopMetal1 straps
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_1P_*} -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$band_halo / 2}]]
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch \
  -offset [expr {$macro_stripe_pitch / 2}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
