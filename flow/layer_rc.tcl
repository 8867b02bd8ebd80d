# wire resistance and capacitance for the estimates before routing, fitted to sign-off's extraction of
# release 2.0's routed layout (Clock closure correlation, Calibrated values). Values are in kohm and pF
# per um, the units of a session that has read its Liberty files; sourced before them, the same numbers
# would be read in ohm, farad and metre.

# routing layers at the nominal corner: resistance, capacitance
set layer_values {
  Metal1 6.89E-04 1.24E-04
  Metal2 4.35E-04 1.06E-04
  Metal3 4.43E-04 1.74E-04
  Metal4 4.32E-04 1.25E-04
  Metal5 4.42E-04 1.34E-04
}
foreach {layer resistance capacitance} $layer_values {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# one cut; the top vias carry no signal and keep the technology's values
set_layer_rc -via Via1 -resistance 2.01E-02
set_layer_rc -via Via2 -resistance 2.01E-02
set_layer_rc -via Via3 -resistance 2.01E-02
set_layer_rc -via Via4 -resistance 2.01E-02
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03

# placement estimates have no vias, so their resistance is spread over the routed length of each kind of net
set wire_values {
  signal 2.59E-03 1.40E-04
  clock 2.70E-03 1.18E-04
}
foreach {kind resistance capacitance} $wire_values {
  set_wire_rc -$kind -resistance $resistance -capacitance $capacitance
}

# sign-off scales capacitance by corner and keeps resistance
if {[info exists layout_corners]} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {$corner ni $layout_corners} continue
    foreach {layer resistance capacitance} $layer_values {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
    }
    foreach {kind resistance capacitance} $wire_values {
      set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
    }
  }
}
