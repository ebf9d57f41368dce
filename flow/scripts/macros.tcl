# Macro plan: register files in the lane strips, waveform banks at the east end

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$block dbuToMicrons [$core xMin]]
set core_right [$block dbuToMicrons [$core xMax]]
set core_bottom [$block dbuToMicrons [$core yMin]]
set core_top [$block dbuToMicrons [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set row_height 0.270
set site_width 0.054
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Places a macro in R0, so its pins face west, with its keep-out.
proc place_macro_at {inst x y} {
  upvar block block halo_x halo_x halo_y halo_y
  $inst setOrient R0
  $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [$block micronsToDbu $halo_x] [$block micronsToDbu $halo_y] \
    [$block micronsToDbu $halo_x] [$block micronsToDbu $halo_y]
}

proc macros_of {block master_name} {
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# lane strips: the west half in eight strips, lane 0 westmost; each register
# file sits at the east side of its strip, above the lane's receiver band
set strip_width [expr {$core_width / 2.0 / 8}]
set receiver_band 10.8
foreach inst [macros_of $block fakeregfile_64x64] {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    utl::error FLW 920 "register file [$inst getName] belongs to no lane"
  }
  set width [$block dbuToMicrons [[$inst getMaster] getWidth]]
  set x [expr {$core_left + ($lane + 1) * $strip_width - $width - $halo_x}]
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + round($receiver_band / $row_height) * $row_height}]
  place_macro_at $inst $x $y
}

# waveform banks: flush with the north and east edges, side by side, with a
# routing channel between them that the pins of the eastern bank face. The
# channel carries about 270 of that bank's nets, and at 6.5 um the detailed
# router found no path for some of them.
set banks [macros_of $block fakeram_256x128]
if {[llength $banks] != 2} {
  utl::error FLW 921 "expected two waveform banks, found [llength $banks]"
}
set bank_width [$block dbuToMicrons [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [$block dbuToMicrons [[[lindex $banks 0] getMaster] getHeight]]
set channel 21.6
# The banks' pins are 24 nm squares on M4 at their west edge. Placed flush
# with the core's corner, they sat off the M4 and M5 tracks, and the router
# found no way into the eastern bank's pins. Each bank therefore moves down
# by whole rows until its pins' centres are on M4 tracks, and west by whole
# sites until they are on M5 tracks.
proc on_track {value offset pitch} {
  return [expr {round(($value - $offset) * 1000) % round($pitch * 1000) == 0}]
}
set pin_box [lindex [[lindex [[[[lindex $banks 0] getMaster] findMTerm {addr_in[0]}] getMPins] 0] getGeometry] 0]
set pin_y [$block dbuToMicrons [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set pin_x [$block dbuToMicrons [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
set m4_grid [$block findTrackGrid $m4]
set m5_grid [$block findTrackGrid $m5]
set m4_offset [$block dbuToMicrons [lindex [$m4_grid getGridY] 0]]
set m5_offset [$block dbuToMicrons [lindex [$m5_grid getGridX] 0]]
set m4_pitch [$block dbuToMicrons [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]]
set m5_pitch [$block dbuToMicrons [expr {[lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]}]]
set bank_y [expr {$core_bottom + floor(($core_top - $bank_height - $core_bottom) / $row_height) * $row_height}]
while {![on_track [expr {$bank_y + $pin_y}] $m4_offset $m4_pitch]} {
  set bank_y [expr {$bank_y - $row_height}]
}
proc track_x {x} {
  upvar core_left core_left site_width site_width m5_offset m5_offset m5_pitch m5_pitch pin_x pin_x
  set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
  while {![on_track [expr {$x + $pin_x}] $m5_offset $m5_pitch]} {
    set x [expr {$x - $site_width}]
  }
  return $x
}
set east_x [track_x [expr {$core_right - $bank_width}]]
set west_x [track_x [expr {$east_x - $channel - $bank_width}]]
utl::info FLW 922 "waveform banks at x $west_x and $east_x, y $bank_y"
place_macro_at [lindex $banks 0] $west_x $bank_y
place_macro_at [lindex $banks 1] $east_x $bank_y

# The channel between the banks stays free of logic, so only buffers land there.
set channel_blockage [odb::dbBlockage_create $block \
  [$block micronsToDbu [expr {$west_x + $bank_width}]] [$block micronsToDbu $bank_y] \
  [$block micronsToDbu $east_x] [$block micronsToDbu $core_top]]
$channel_blockage setSoft
