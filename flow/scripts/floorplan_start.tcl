# Floorplan start: scan netlist first, then the outline sized from it

source $::env(SCC_ROOT)/flow/scripts/scan_replace.tcl

# The core holds the scan netlist's cells and the macros at the starting
# utilization, as a 5:2 rectangle with its long side south.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(SCC_UTILIZATION) / 100.0)}]

# rows of 0.27 um and sites of 0.054 um
set row_height 0.270
set site_width 0.054
set height [expr {round(sqrt($core_area / $::env(SCC_ASPECT_RATIO)) / $row_height) * $row_height}]
set width [expr {round($height * $::env(SCC_ASPECT_RATIO) / $site_width) * $site_width}]
utl::info FLW 904 [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $width $height]

# The waveform banks are 84 um tall and leave the channel below them for the
# corrector's output rows, so a flatter core needs a new floorplan.
if {$height < $::env(SCC_MIN_CORE_HEIGHT)} {
  utl::error FLW 905 [format "core height %.2f um is below %s um: recheck the floorplan" \
    $height $::env(SCC_MIN_CORE_HEIGHT)]
}

set margin $::env(SCC_CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
