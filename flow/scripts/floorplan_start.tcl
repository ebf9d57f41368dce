# Floorplan start: scan netlist first, then the outline frozen at RTL freeze

source $::env(SCC_ROOT)/flow/scripts/scan_replace.tcl

# Outline
# The core is a 5:2 rectangle with its long side south, sized for 53% starting
# utilization of the scan netlist and the macros. Its width and height are
# fixed figures of the flow configuration (SCC_CORE_WIDTH, SCC_CORE_HEIGHT).
# The utilization report (scripts/utilization_report.tcl) derives the
# utilization again from the floorplan database and fails if the netlist no
# longer fits 53%.
set margin $::env(SCC_CORE_MARGIN)
set width $::env(SCC_CORE_WIDTH)
set height $::env(SCC_CORE_HEIGHT)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
}
utl::info FLW 904 [format "outline: core %.2f x %.2f um, starting utilization %.2f%%" \
  $width $height [expr {100.0 * $cell_area / ($width * $height)}]]
