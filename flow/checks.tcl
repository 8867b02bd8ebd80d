# stop on a timing endpoint without a constraint or a supply pin left open

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
# a forwarded clock's output port is the source of its generated clock, and the data is timed against it
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]] > 0} {
      lappend clock_ports $name
    }
  }
}
set endpoints {}
if {[regexp {unconstrained endpoint} $unconstrained]} {
  foreach line [lrange [split $unconstrained "\n"] 1 end] {
    set name [string trim $line]
    if {$name ne "" && $name ni $clock_ports} {
      lappend endpoints $name
    }
  }
}
if {[llength $endpoints] > 0} {
  puts $unconstrained
  error "unconstrained endpoints: $endpoints"
}

set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open > 0} {
  error "$open supply pins unconnected"
}
# cells are not on their rows until detailed placement, so only the grid is checked here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
