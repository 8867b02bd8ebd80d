lassign [size state_b_lo] state_width state_height
lassign [size xf0] xf_width xf_height
lassign [size cap_a0] cap_width cap_height
lassign [size softbit_buf] softbit_width softbit_height
lassign [size twiddle] twiddle_height twiddle_width

# band heights
set strips [expr {$state_height + 2 * $state_height + $strip_gap + $cap_height}]
set bands [expr {$core_height - $strips}]
set south_loss [expr {($softbit_width + $band_halo) * ($softbit_height - $state_height)}]
set north_loss [expr {($twiddle_width + $band_halo) * $twiddle_height}]
set south_share [expr {$south_area / ($south_area + $north_area)}]
set south_height [expr {($south_share * ($core_width * $bands - $south_loss - $north_loss) + $south_loss) / $core_width}]
set south_height [expr {max($south_height, $softbit_height - $state_height + 2 * $band_halo)}]
set south_height [expr {min($south_height, $bands - $twiddle_height - 2 * $band_halo)}]
set north_height [expr {$bands - $south_height}]
puts [format "bands: south %.1f um for %.0f um2, north %.1f um for %.0f um2" \
  $south_height $south_area $north_height $north_area]

# south strip, pins up
put state_b_lo 0 0 MX
put state_b_up [expr {$state_width + $macro_gap}] 0 MX
put softbit_buf [expr {$core_width - $softbit_width}] 0 MX

# middle strip: state macros pins down, transform banks back to back above them pins up. The banks
# start on the first row at least strip_gap above the state macros as placed, since a row taken
# below that would bring the two macros' wells closer than the well rules allow.
set middle [expr {floor(($state_height + $south_height) / $row_height + 1e-6) * $row_height}]
put state_a_lo 0 $middle R0
put state_a_up [expr {$state_width + $macro_gap}] $middle R0
set xf_bottom [expr {ceil(($middle + $state_height + $strip_gap) / $row_height - 1e-6) * $row_height}]
foreach bank {xf0 xf1 xf2 xf3} index {0 1 2 3} {
  put $bank [expr {$index * ($xf_width + $macro_gap)}] $xf_bottom MX
}
set channel [expr {$core_width - 4 * $xf_width - 3 * $macro_gap}]
if {$channel < $east_channel_min} {
  error [format "east channel of the middle strip is %.1f um, below %.1f" $channel $east_channel_min]
}

# north strip, pins down, with the gap for the serial control wires in the middle
set north [expr {$core_height - $cap_height}]
put cap_a0 0 $north R0
put cap_a1 [expr {$cap_width + $macro_gap}] $north R0
put cap_b0 [expr {$core_width - 2 * $cap_width - $macro_gap}] $north R0
put cap_b1 [expr {$core_width - $cap_width}] $north R0

# twiddle table turned so that its pins face east, centred at the west end of band N
set band_north_bottom [expr {$xf_bottom + $xf_height}]
put twiddle 0 [expr {$band_north_bottom + ($north - $band_north_bottom - $twiddle_height) / 2}] R90

# rows outside the strips and their halos
cut_rows -halo_width_x $band_halo -halo_width_y $band_halo

# the wires between the bands turn at the east end of the middle strip: the pocket under the last
# transform bank stays empty, and the channel itself is filled only in part
set state_box [[macro state_a_up] getBBox]
set xf_box [[macro xf3] getBBox]
set halo [expr {round($band_halo * $dbu)}]
odb::dbBlockage_create $block [$state_box xMax] [$state_box yMin] [$xf_box xMax] [$xf_box yMin]
set channel_blockage [odb::dbBlockage_create $block [$xf_box xMax] [expr {[$state_box yMin] - $halo}] \
  [[$block getCoreArea] xMax] [expr {[$xf_box yMax] + $halo}]]
$channel_blockage setMaxDensity $channel_density
