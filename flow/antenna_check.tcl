# Antenna ratios of a routed layout, read from its DEF by OpenROAD's own checker. The layout tool's
# check passed a net into a memory's pin whose Metal2 wire this checker counts and the tool's did not
# (see runs/first_signoff.rst), so the ECO stage takes its list of pins from here.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
if {![file exists $::env(ANTENNA_REPORT)]} {
  error "the antenna checker wrote no report"
}
