# Pilot estimator region: north band of the west half, above the lane strips

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$block dbuToMicrons [$core xMin]]
set core_right [$block dbuToMicrons [$core xMax]]
set core_top [$block dbuToMicrons [$core yMax]]
set centre [expr {($core_left + $core_right) / 2.0}]

# The estimator would crowd the east half, which already holds the corrector,
# the synthesizer and the banks, so it is fenced in the west half.
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match u_pilot_estimator.* [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  }
}
if {![llength $members]} {
  utl::error FLW 930 "no cell of u_pilot_estimator in the netlist"
}

# band height for a local density of about half, in whole rows, at least 40
# rows, and never down into the register files
set density 0.5
set row_height 0.270
set width [expr {$centre - $core_left}]
set height [expr {max(40, ceil($area / $density / $width / $row_height)) * $row_height}]
set floor 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set floor [expr {max($floor, [$block dbuToMicrons [[$inst getBBox] yMax]] + 2 * $row_height)}]
  }
}
set bottom [expr {max($core_top - $height, $floor)}]
utl::info FLW 931 [format "pilot estimator: %d cells, %.0f um2, region %.1f x %.1f um" \
  [llength $members] $area $width [expr {$core_top - $bottom}]]

set region [odb::dbRegion_create $block pilot_estimator]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$block micronsToDbu $core_left] [$block micronsToDbu $bottom] \
  [$block micronsToDbu $centre] [$block micronsToDbu $core_top]
set group [odb::dbGroup_create $region pilot_estimator]
foreach inst $members {
  $group addInst $inst
}
