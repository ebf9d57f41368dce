# Pilot estimator region: north band of the west half, above the lane strips

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$block dbuToMicrons [$core xMin]]
set core_right [$block dbuToMicrons [$core xMax]]
set core_top [$block dbuToMicrons [$core yMax]]
set centre [expr {($core_left + $core_right) / 2.0}]

# The estimator would crowd the east half, which already holds the corrector,
# the synthesizer and the banks, so it is held to the west half. The region is
# inclusive, so repair buffers on its nets may still land inside it.
# Registers keep their RTL names, gates don't. The estimator's gates are the
# fan-in cones of its registers, less any gate that also feeds other logic.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]}]
}

set member [dict create]
set cone [dict create]
set driver_of [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[string match u_pilot_estimator.* [$inst getName]]} {
    dict set member $inst 1
    lappend pending $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set driver_of [$iterm getNet] $inst
    }
  }
}
for {set index 0} {$index < [llength $pending]} {incr index} {
  set inst [lindex $pending $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $driver_of $net]} {
      continue
    }
    set driver [dict get $driver_of $net]
    if {![dict exists $member $driver] && ![dict exists $cone $driver] && ![is_register $driver]} {
      dict set cone $driver 1
      lappend pending $driver
    }
  }
}
proc feeds_outside {inst member cone} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {[$other isInputSignal] && ![dict exists $member $load] && ![dict exists $cone $load]} {
        return 1
      }
    }
  }
  return 0
}

set pending [dict keys $cone]
for {set index 0} {$index < [llength $pending]} {incr index} {
  set inst [lindex $pending $index]
  if {![dict exists $cone $inst] || ![feeds_outside $inst $member $cone]} {
    continue
  }
  dict unset cone $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $driver_of $net]
        && [dict exists $cone [dict get $driver_of $net]]} {
      lappend pending [dict get $driver_of $net]
    }
  }
}

set members [concat [dict keys $member] [dict keys $cone]]
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
}
if {![llength $members]} {
  utl::error FLW 930 "no cell of u_pilot_estimator in the netlist"
}

# band height for a local density of 60%, in whole rows, at least 40 rows,
# and never down into the register files
set density 0.6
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
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$block micronsToDbu $core_left] [$block micronsToDbu $bottom] \
  [$block micronsToDbu $centre] [$block micronsToDbu $core_top]
set group [odb::dbGroup_create $region pilot_estimator]
foreach inst $members {
  $group addInst $inst
}
