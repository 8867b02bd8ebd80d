source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_def $::env(STAGE_DIR)/$top.def
set block [ord::get_db_block]

# dont_touch as the edited database had it
set handle [open $::env(BUILD_DIR)/edit/dont_touch.txt]
foreach line [split [string trim [read $handle]] \n] {
  regexp {^(\S+) (.*)$} $line -> kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "no $kind $name to set dont_touch on"
  }
  $object setDoNotTouch 1
}
close $handle

write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/readback.def
