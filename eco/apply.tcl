# Functional ECO on a routed database: the cells and connections of a change
# list, placed in free sites with every other cell locked, and only their nets
# routed again. Run by the flow's 'run' target with SCC_CHANGE_LIST and
# SCC_ECO_IN; writes 6_1_fill.odb and its SDC in RESULTS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCC_ECO_IN) 6_eco_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FASTROUTE_TCL)

# Change list
# Lines of tab-separated fields: add INSTANCE MASTER REASON, connect
# INSTANCE/PIN NET REASON, or reroute INSTANCE/PIN - REASON. NET is new:NAME
# for a new net, or INSTANCE/PIN for the net on that pin in the start
# database. A reroute step routes the net on that pin again, unchanged.
proc split_pin {text} {
  set slash [string last / $text]
  if {$slash < 1} {
    error "eco: '$text' is not INSTANCE/PIN"
  }
  return [list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]]
}

proc start_iterm {block text} {
  lassign [split_pin $text] name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] $name has no pin $pin"
  }
  return $iterm
}

set additions {}
set connections {}
set reroutes {}
set file [open $::env(SCC_CHANGE_LIST)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4 || [lindex $fields 3] eq ""} {
    error "eco: $::env(SCC_CHANGE_LIST) line $number: want four tab-separated fields with a reason"
  }
  lassign $fields step object value reason
  switch -- $step {
    add {
      if {[$db findMaster $value] eq "NULL"} {
        error "eco: line $number: no master $value"
      }
      if {[$block findInst $object] ne "NULL"} {
        error "eco: line $number: $object is in the start database already"
      }
      lappend additions $object $value
    }
    connect {
      if {[string match new:* $value]} {
        set net [string range $value 4 end]
        if {[$block findNet $net] ne "NULL"} {
          error "eco: line $number: new net $net is in the start database already"
        }
        lappend connections $object [list new $net]
      } else {
        set iterm [start_iterm $block $value]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          error "eco: line $number: $value is not connected"
        }
        lappend connections $object [list start [$net getName]]
      }
    }
    reroute {
      set net [[start_iterm $block $object] getNet]
      if {$net eq "NULL"} {
        error "eco: line $number: $object is not connected"
      }
      lappend reroutes $net
    }
    default {
      error "eco: line $number: unknown step $step"
    }
  }
}
close $file
puts "eco: [expr {[llength $additions] / 2}] cells to add, [expr {[llength $connections] / 2}] pins to connect"

# Timing of the start database, for the touched paths, is reported by
# eco/touched_timing.tcl against sign-off's parasitics, not here.
remove_fillers
global_route -start_incremental

# Edits
set added {}
foreach {name master} $additions {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
}
set touched {}
foreach {pin target} $connections {
  lassign [split_pin $pin] name pin_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin_name"
  }
  lassign $target kind net_name
  set net [$block findNet $net_name]
  if {$kind eq "new" && $net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  puts "eco: $pin to $net_name"
}

# Placement
# Each new cell starts on the first cell that its output drives and is
# legalized into the nearest free sites, with every start cell locked.
foreach inst $added {
  set location {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        set location [[$load getInst] getLocation]
        break
      }
    }
  }
  if {$location eq {}} {
    error "eco: [$inst getName] drives nothing"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
source $::env(SCC_ROOT)/flow/scripts/supplies.tcl
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts "eco: [$inst getName] [[$inst getMaster] getName] placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# Routing
# Only the nets whose pins changed, and those of reroute steps, lose their
# wires. The incremental global route gives them new guides, and the detailed
# route keeps the other wires.
foreach net $reroutes {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets touched: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_function.rpt
foreach net [dict values $touched] {
  if {![llength [$net getGuides]]} {
    error "eco: [$net getName] has no global route guide"
  }
}

# SCC_ECO_STOP=global_route fills and writes the database here, to judge the
# change's logic and placement without the detailed route's time and memory.
if {[info exists ::env(SCC_ECO_STOP)] && $::env(SCC_ECO_STOP) eq "global_route"} {
  filler_placement $::env(FILL_CELLS)
  source $::env(SCC_ROOT)/flow/scripts/supplies.tcl
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco: stopped after the global route (SCC_ECO_STOP)"
  exit
}

# Detailed route of the touched nets alone. On the whole routed database the
# router reworks every region of the die in each pass and stops on scan
# enable pins of untouched nets without an access point (DRT-1231, run r12).
# So a scratch session reads the patched database as DEF, holds every other
# net as fixed special wiring, routes the touched nets along their guides,
# and writes their wiring, which is copied into this database. Every other
# net keeps its wires exactly.
source $::env(SCC_ROOT)/eco/wires.tcl

# The violations of a router report, each a dict of type, sources (the
# report's line), nets (their names), layer and box (database units).
proc read_violations {block path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set units [$block getDbUnitsPerMicron]
  set result {}
  set current {}
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line - type]} {
      if {[dict size $current]} {
        lappend result $current
      }
      set current [dict create type $type sources {} nets {} layer {} box {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line - sources]} {
      dict set current sources [string trim $sources]
      foreach source [split [string trim $sources]] {
        if {![string match net:* $source]} {
          continue
        }
        set name [string range $source 4 end]
        if {[$block findNet $name] eq "NULL"} {
          error "eco: $path names net $name, which is not in the database"
        }
        dict lappend current nets $name
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line - x0 y0 x1 y1 layer]} {
      dict set current layer $layer
      dict set current box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    } elseif {[string trim $line] ne ""} {
      error "eco: $path: can't read '$line'"
    }
  }
  if {[dict size $current]} {
    lappend result $current
  }
  foreach violation $result {
    if {[dict get $violation layer] eq "" || [dict get $violation sources] eq ""} {
      error "eco: $path has a violation without sources or box: $violation"
    }
  }
  return $result
}

# the violations that name one of the nets
proc naming {violations names} {
  set result {}
  foreach violation $violations {
    foreach name [dict get $violation nets] {
      if {[lsearch -exact $names $name] >= 0} {
        lappend result $violation
        break
      }
    }
  }
  return $result
}

# One route of the nets in a scratch session, with keep-outs (a layer and a
# box each) that the scratch session adds as obstructions. Returns "copied"
# and nothing, or "violations" and those that the route left.
proc scratch_attempt {block nets keepouts dir} {
  file delete -force $dir
  file mkdir $dir
  set names {}
  foreach net $nets {
    lappend names [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set file [open $dir/changed.txt w]
  puts $file [join $names \n]
  close $file
  set file [open $dir/keepouts.txt w]
  foreach keepout $keepouts {
    puts $file $keepout
  }
  close $file
  # the nets' guides, from the guides of all nets
  write_guides $dir/all.guide
  set in [open $dir/all.guide]
  set out [open $dir/changed.guide w]
  set inside 0
  set keep 0
  set kept {}
  foreach line [split [read $in] \n] {
    if {!$inside && $line ne "(" && $line ne ""} {
      set keep [expr {[lsearch -exact $names $line] >= 0}]
      if {$keep} {
        lappend kept $line
      }
    }
    if {$line eq "("} {
      set inside 1
    }
    if {$keep} {
      puts $out $line
    }
    if {$line eq ")"} {
      set inside 0
    }
  }
  close $in
  close $out
  file delete $dir/all.guide
  if {[llength $kept] != [llength $names]} {
    error "eco: guides found for [llength $kept] of [llength $names] nets to route"
  }
  write_def $dir/patched.def
  set log $dir/scratch.log
  set ::env(SCC_SCRATCH_DIR) $dir
  set failed [catch {exec $::env(OPENROAD_EXE) -no_init -exit $::env(SCC_ROOT)/eco/scratch_route.tcl >& $log} message]
  file copy -force $log $::env(LOG_DIR)/6_0_eco_[file tail $dir].log
  file delete $dir/patched.def
  if {$failed} {
    if {![file exists $dir/drc.rpt] || [file size $dir/drc.rpt] == 0} {
      error "eco: the scratch route stops ($message); see $log"
    }
    return [list violations [read_violations $block $dir/drc.rpt]]
  }
  set copied [read_wire_steps $block $dir/wires.txt]
  if {[lsort $copied] ne [lsort $names]} {
    error "eco: the scratch route gave wires for [lsort $copied], not for [lsort $names]"
  }
  return [list copied {}]
}

# The router's rule check over the area of the nets' wires, 2 um around, in
# a session of its own (eco/check_route.tcl). Returns the violations that
# name one of the nets.
proc check_new_wires {block nets path} {
  set x0 {}
  set path_item [odb::new_dbWirePath]
  set shape_item [odb::new_dbWirePathShape]
  foreach net $nets {
    set iterator [odb::new_dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path_item]} {
      while {[$iterator getNextShape $shape_item]} {
        set shape [$shape_item cget -shape]
        if {$x0 eq {}} {
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$shape xMin])}]
        set y0 [expr {min($y0, [$shape yMin])}]
        set x1 [expr {max($x1, [$shape xMax])}]
        set y1 [expr {max($y1, [$shape yMax])}]
      }
    }
    odb::delete_dbWirePathItr $iterator
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set dir [file dirname $path]
  write_def $dir/checked.def
  set ::env(SCC_CHECK_DEF) $dir/checked.def
  set ::env(SCC_CHECK_BOX) [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set ::env(SCC_CHECK_REPORT) $path
  set log $dir/check_route.log
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit $::env(SCC_ROOT)/eco/check_route.tcl >& $log} message]} {
    error "eco: the router's rule check stops ($message); see $log"
  }
  file copy -force $log $::env(LOG_DIR)/6_0_eco_[file tail $dir]_check.log
  file delete $dir/checked.def
  return [naming [read_violations $block $path] [lmap net $nets {$net getName}]]
}

# Routes the nets, five retries at most. A held net that the scratch route
# cannot pass is routed with them. The scratch route does not hold new wires
# to corner spacing against special wiring (run r12: four M3 corners at
# 18 nm against held nets, which the router's rule check finds once the
# wires are copied). Each violation that the rule check finds on the new
# wires becomes a keep-out on its layer for the next route: its area and
# 20 nm around, the corner rule's spacing on M2 and M3. Returns the nets
# routed.
proc scratch_route {block nets round} {
  set start [clock seconds]
  set keepouts {}
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    set dir $::env(OBJECTS_DIR)/eco_scratch_${round}_$attempt
    lassign [scratch_attempt $block $nets $keepouts $dir] status violations
    set names [lmap net $nets {$net getName}]
    if {$status eq "copied"} {
      set violations [check_new_wires $block $nets $dir/check_drc.rpt]
      if {![llength $violations]} {
        puts "eco: scratch route $round: [llength $nets] nets routed, copied and checked in [expr {[clock seconds] - $start}] s"
        return $nets
      }
      set margin [expr {round(0.020 * [$block getDbUnitsPerMicron])}]
      foreach violation $violations {
        lassign [dict get $violation box] x0 y0 x1 y1
        set keepout [list [dict get $violation layer] [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
          [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        lappend keepouts $keepout
        puts "eco: [dict get $violation type] ([dict get $violation sources]) in the rule check: keep-out $keepout"
      }
      continue
    }
    set neighbours {}
    foreach violation [naming $violations $names] {
      set held 0
      foreach name [dict get $violation nets] {
        set net [$block findNet $name]
        if {[lsearch -exact $names $name] >= 0} {
          continue
        }
        if {[$net isSpecial]} {
          error "eco: [dict get $violation type] against supply net $name, which the stage cannot move"
        }
        dict set neighbours $name $net
        incr held
      }
      if {!$held} {
        error "eco: the scratch route leaves [dict get $violation type] among routed nets alone ([dict get $violation sources])"
      }
    }
    if {![dict size $neighbours]} {
      error "eco: the scratch route leaves violations that name no routed net; see $dir/drc.rpt"
    }
    foreach net [dict values $neighbours] {
      puts "eco: [$net getName] is routed again too: its wires stop the route of a touched net"
      lappend nets $net
    }
  }
  error "eco: the scratch route of round $round leaves violations after five retries"
}
set ::env(SCC_SCRATCH_END_ITER) 10
foreach net [scratch_route $block [dict values $touched] 1] {
  dict set touched [$net getName] $net
}

# A rerouted net can break an antenna rule again, so repair and route repeat
# until the check is clean, three rounds at most. Diodes go into free sites
# with every other cell locked, and their nets are routed as above.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_function_antennas.log]
  puts "eco: antenna check, round $round: $violations nets in violation"
  if {!$violations} {
    break
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  repair_antennas
  set diode_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst]} {
      $inst setPlacementStatus [dict get $before $inst]
      continue
    }
    puts "eco: antenna diode [$inst getName] ([[$inst getMaster] getName])"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set diode_nets [$net getName] $net
        dict set touched [$net getName] $net
      }
    }
  }
  if {![dict size $diode_nets]} {
    error "eco: repair_antennas added no diode for $violations nets"
  }
  foreach net [scratch_route $block [dict values $diode_nets] [expr {$round + 1}]] {
    dict set touched [$net getName] $net
  }
}
if {$violations} {
  error "eco: $violations nets still break antenna rules after three rounds"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
puts "eco: [dict size $touched] nets routed: [lsort [dict keys $touched]]"

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(SCC_ROOT)/flow/scripts/supplies.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
