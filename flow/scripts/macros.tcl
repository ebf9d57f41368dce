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
set bank_y [expr {$core_top - $bank_height}]
set east_x [expr {$core_right - $bank_width}]
set west_x [expr {$east_x - $channel - $bank_width}]
place_macro_at [lindex $banks 0] $west_x $bank_y
place_macro_at [lindex $banks 1] $east_x $bank_y

# The channel between the banks stays free of logic, so only buffers land there.
set channel_blockage [odb::dbBlockage_create $block \
  [$block micronsToDbu [expr {$west_x + $bank_width}]] [$block micronsToDbu $bank_y] \
  [$block micronsToDbu $east_x] [$block micronsToDbu $core_top]]
$channel_blockage setSoft
