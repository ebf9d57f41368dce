# Starting utilization at the floorplan, and the SLVT share of a later database
# openroad -no_init -exit scripts/utilization_report.tcl with SCC_FLOORPLAN_ODB (2_1_floorplan.odb),
# SCC_ODB (the database whose cells are counted) and SCC_REPORT; optional SCC_LIMITS

source [file join [file dirname [info script]] physical_common.tcl]
set floorplan_odb [input_file SCC_FLOORPLAN_ODB]
set odb [input_file SCC_ODB]
read_limits

proc um2 {block width height} {
  return [expr {[$block dbuToMicrons $width] * [$block dbuToMicrons $height]}]
}

# The starting floorplan holds the scan netlist, its tie cells and the macros,
# before any tap cell, placement or repair.
set database [odb::dbDatabase_create]
odb::read_db $database $floorplan_odb
set block [[$database getChip] getBlock]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
set late_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 $block [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
            || ([$master getType] eq "CORE" && [$inst getPlacementStatus] ne "NONE")} {
    incr late_cells
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
line "floorplan database $floorplan_odb"
if {$late_cells} {
  miss "$late_cells tap, filler or placed cells: not the starting floorplan"
}
if {$cells == 0 || $macro_area == 0} {
  stop "the floorplan holds $cells standard cells and [format %.0f $macro_area] um2 of macros"
}
set core_area [um2 $block [$core dx] [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
line ""
line "Outline, um"
line [format "%-6s %9s %9s %11s" "" width height area]
line [format "%-6s %9.3f %9.3f %11.1f" die [$block dbuToMicrons [$die dx]] [$block dbuToMicrons [$die dy]] \
  [um2 $block [$die dx] [$die dy]]]
line [format "%-6s %9.3f %9.3f %11.1f" core [$block dbuToMicrons [$core dx]] [$block dbuToMicrons [$core dy]] $core_area]
line ""
line [format "standard cells %d, %.1f um2; macros %.1f um2" $cells $cell_area $macro_area]
line [format "starting utilization %.2f%%, target %s%% within %s" $utilization $limit(utilization_pct) \
  $limit(utilization_tolerance_pct)]
if {abs($utilization - $limit(utilization_pct)) > $limit(utilization_tolerance_pct)} {
  miss [format "starting utilization %.2f%% is not %s%% within %s" $utilization $limit(utilization_pct) \
    $limit(utilization_tolerance_pct)]
}
odb::dbDatabase_destroy $database

# threshold voltage of every logic cell, from the kit's name suffix
read_db $odb
set block [ord::get_db_block]
set counts {}
set areas {}
set total 0
set total_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  set area [um2 $block [$master getWidth] [$master getHeight]]
  dict incr counts $flavour
  dict set areas $flavour [expr {([dict exists $areas $flavour] ? [dict get $areas $flavour] : 0.0) + $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}
line ""
line "database $odb"
if {[llength $unknown]} {
  miss "[llength $unknown] cells of no known threshold voltage, first [lindex $unknown 0]"
}
if {$total == 0} {
  stop "the database holds no standard cell"
}
line "Standard cells by threshold voltage, tap cells and fillers left out"
line [format "%-6s %7s %7s %10s %7s" vt cells share "area um2" share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  set area [expr {[dict exists $areas $flavour] ? [dict get $areas $flavour] : 0.0}]
  line [format "%-6s %7d %6.2f%% %10.1f %6.2f%%" $label $count [expr {100.0 * $count / $total}] $area \
    [expr {100.0 * $area / $total_area}]]
}
set slvt [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $total}]
line [format "SLVT share %.2f%% of %d cells, limit %s%%" $slvt $total $limit(slvt_pct)]
if {$slvt > $limit(slvt_pct)} {
  miss [format "SLVT share %.2f%% over %s%%" $slvt $limit(slvt_pct)]
}

finish
