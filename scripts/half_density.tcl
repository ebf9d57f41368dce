# Cell density of the west and east halves of the core: openroad -exit with SCC_ODB

read_db $::env(SCC_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set unit [$block getDbUnitsPerMicron]

# free area: core less macros with their halos, per half
proc overlap {x0 x1 y0 y1 box} {
  set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
  set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

foreach side {west east} x0 [list [$core xMin] $middle] x1 [list $middle [$core xMax]] {
  set free [expr {double($x1 - $x0) * [$core dy]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set free [expr {$free - [overlap $x0 $x1 [$core yMin] [$core yMax] $box]}]
      continue
    }
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
      continue
    }
    set cells [expr {$cells + [overlap $x0 $x1 [$core yMin] [$core yMax] $box]}]
  }
  if {$free <= 0} {
    error "no free area in the $side half"
  }
  puts [format "%s half: %.0f um2 of cells in %.0f um2 outside the macros, %.1f%%" $side \
    [expr {$cells / $unit / $unit}] [expr {$free / $unit / $unit}] [expr {100.0 * $cells / $free}]]
}
