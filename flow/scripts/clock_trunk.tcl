# Before the tree builder: SRAM clock pins off the tree, the core_clk trunk,
# and the list of nets that the builder may buffer

source $::env(SCC_ROOT)/flow/scripts/clock_procs.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::scc_trunk_cell BUFx12f_ASAP7_75t_L

# wire estimate on M5, as the trees are routed from M4 up
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. They leave the clock nets here and are hung on the
# register tree after it is built.
set ::scc_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend ::scc_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock_trunk: [llength $::scc_macro_clock_pins] SRAM clock pins taken off their trees"

# The estimator's fence has served global placement. Legalization treats it
# as closed to other cells, and the tree builder drops buffers inside it, so
# it is taken off before the tree.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "clock_trunk: fence [$region getName] removed"
  odb::dbRegion_destroy $region
}

# clock roots, the mux outputs
proc mux_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock_trunk: no clock mux $name"
  }
  return [output_net $inst]
}

set core_root [mux_output u_core_clock_mux.u_mux]
set cfg_root [mux_output u_cfg_clock_mux.u_mux]
set lane_roots {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend lane_roots [mux_output "g_lane\\\[$lane\\\].u_rx_clock_mux.u_mux"]
}
set ::scc_clock_roots [dict create core [$core_root getName] cfg [$cfg_root getName]]
for {set lane 0} {$lane < 8} {incr lane} {
  dict set ::scc_clock_roots rx$lane [[lindex $lane_roots $lane] getName]
}

# Points of the trunk, kept out of the SRAMs and their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 3000}] \
      [expr {[$box xMax] + 3000}] [expr {[$box yMax] + 3000}]]
  }
}

proc free_point {x y} {
  upvar macro_boxes macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return [list $x $y]
}

proc trunk_buffer {name net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scc_trunk_cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  lappend ::scc_trunk_nets [$out getName]
  return $out
}

# core_clk trunk
# An H-shaped trunk from the mux at the north centre: one buffer at the core
# centre, two branch buffers and four taps. The sinks are split west to east
# into four columns of equal count, so that the trees under the taps are of
# equal depth, and each tap sits at the centre of its column's sinks.
set ::scc_trunk_nets {}
set y_mid [expr {[$core yMin] + [$core dy] / 2}]

set sinks {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [list [lindex [iterm_point $iterm] 0] $iterm]
  }
}
set sinks [lsort -integer -index 0 $sinks]
set columns {}
set tap_x {}
for {set column 0} {$column < 4} {incr column} {
  set first [expr {$column * [llength $sinks] / 4}]
  set last [expr {($column + 1) * [llength $sinks] / 4 - 1}]
  set members [lrange $sinks $first $last]
  lappend columns $members
  set total 0
  foreach entry $members {
    incr total [lindex $entry 0]
  }
  lappend tap_x [expr {$total / [llength $members]}]
}

set branch_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] \
  [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]
set centre_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2}]
set centre [trunk_buffer clock_trunk_centre $core_root {*}[free_point $centre_x $y_mid]]
set tap_nets {}
foreach side {0 1} {
  set branch [trunk_buffer clock_trunk_branch$side $centre {*}[free_point [lindex $branch_x $side] $y_mid]]
  foreach half {0 1} {
    set column [expr {2 * $side + $half}]
    lappend tap_nets [trunk_buffer clock_trunk_tap$column $branch {*}[free_point [lindex $tap_x $column] $y_mid]]
  }
}

set counts {}
foreach members $columns net $tap_nets {
  foreach entry $members {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $net
  }
  lappend counts [llength $members]
}
puts "clock_trunk: core_clk sinks per tap, west to east: $counts, at x [lmap x $tap_x {expr {$x / 1000.0}}] um"

# Trunk wires at double spacing. A doubled width on M5 is an even multiple of
# its minimum, which the deck forbids (M5.W.3).
create_ndr -name clock_trunk -spacing *2
foreach name [concat [$core_root getName] $::scc_trunk_nets] {
  if {[string match "*_tap*" $name]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net $name
}
global_connect
foreach name {clock_trunk_centre clock_trunk_branch0 clock_trunk_branch1} {
  set_dont_touch [get_cells $name]
}

# nets for the tree builder
# Every tap, every clock gate's output and the other roots. The trunk nets
# above the taps stay as they are.
set clock_nets {}
foreach net $tap_nets {
  lappend clock_nets [$net getName]
}
foreach root [concat [list $cfg_root] $lane_roots] {
  lappend clock_nets [$root getName]
}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend clock_nets [[output_net $inst] getName]
  }
}
set scan_clock [$block findNet scan_clk]
if {$scan_clock ne "NULL"} {
  lappend clock_nets scan_clk
}

# The list is braced so that the flow's Tcl list parse keeps the escaped
# brackets of the lane net names.
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -clk_nets {[join $clock_nets { }]}"
puts "clock_trunk: [llength $clock_nets] nets for the tree builder"
