lassign [size state_a_lo] state_width state_height
lassign [size xf0] xf_width xf_height
lassign [size cap_a0] cap_width cap_height
lassign [size twiddle] twiddle_height twiddle_width

# band heights. Band N loses the turned twiddle table and gains the strip's free width beside the
# capture banks and the pocket under xf2, which is shorter than they are
set strips [expr {$state_height + $xf_height + $cap_height}]
set bands [expr {$core_height - $strips}]
set north_loss [expr {($twiddle_width + $band_halo) * $twiddle_height}]
set north_gain [expr {($core_width - 2 * $cap_width - $macro_gap) * $cap_height - $xf_width * $xf_height}]
set south_share [expr {$south_area / ($south_area + $north_area)}]
set south_height [expr {$south_share * ($core_width * $bands - $north_loss + $north_gain) / $core_width}]
set south_height [expr {min($south_height, $bands - $twiddle_height - 2 * $band_halo)}]
set north_height [expr {$bands - $south_height}]
puts [format "bands: south %.1f um for %.0f um2, north %.1f um for %.0f um2" \
  $south_height $south_area $north_height $north_area]

# south strip, pins up, one state macro at each end and the scan wires' gap between them
put state_a_lo 0 0 MX
put state_a_up [expr {$core_width - $state_width}] 0 MX

# middle strip, pins up, the channel that joins the bands at its east end
set middle [expr {$state_height + $south_height}]
foreach bank {xf0 xf1 xf3} index {0 1 2} {
  put $bank [expr {$index * ($xf_width + $macro_gap)}] $middle MX
}
set channel [expr {$core_width - 3 * $xf_width - 2 * $macro_gap}]
if {$channel < $east_channel_min} {
  error [format "east channel of the middle strip is %.1f um, below %.1f" $channel $east_channel_min]
}

# north strip, pins down, with the gap for the serial control wires between cap_a1 and xf2
set north [expr {$core_height - $cap_height}]
put cap_a0 0 $north R0
put cap_a1 [expr {$cap_width + $macro_gap}] $north R0
put xf2 [expr {$core_width - $xf_width}] [expr {$core_height - $xf_height}] R0

# twiddle table turned so that its pins face east, centred at the west end of band N
set band_north_bottom [expr {$middle + $xf_height}]
put twiddle 0 [expr {$band_north_bottom + ($north - $band_north_bottom - $twiddle_height) / 2}] R90

# rows outside the strips and their halos
cut_rows -halo_width_x $band_halo -halo_width_y $band_halo

# the gap between the state macros carries the scan wires and holds no cells, and the wires between
# the bands turn in the east channel, which is filled only in part
set low_box [[macro state_a_lo] getBBox]
set up_box [[macro state_a_up] getBBox]
odb::dbBlockage_create $block [$low_box xMax] [$low_box yMin] [$up_box xMin] [$up_box yMax]
set xf_box [[macro xf3] getBBox]
set halo [expr {round($band_halo * $dbu)}]
set channel_blockage [odb::dbBlockage_create $block [$xf_box xMax] [expr {[$xf_box yMin] - $halo}] \
  [[$block getCoreArea] xMax] [expr {[$xf_box yMax] + $halo}]]
$channel_blockage setMaxDensity $channel_density
