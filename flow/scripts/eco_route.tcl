# ECO placement and routing: only the cells that the fix sessions added or resized move, and only their nets
# are routed again. Reads SCC_ECO_IN and writes 6_1_fill.odb and its SDC, in RESULTS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCC_ECO_IN) 6_eco_in.sdc
source $::env(SCC_ROOT)/flow/scripts/clock_procs.tcl
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# cells that the fix sessions added or resized. insert_buffer appends a
# number to the names that it is given, so added cells are found by prefix and
# only resized cells by the names in the lists.
set changed {}
foreach inst [$block getInsts] {
  if {[regexp {^eco_(hold|slew)_} [$inst getName]]} {
    dict set changed [$inst getName] $inst
  }
}
foreach mode {func shift} {
  set file [open $::env(RESULTS_DIR)/eco_changes_$mode.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq "" || [regexp {^eco_(hold|slew)_} $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_route: $name from the $mode fixes is not in the database"
    }
    dict set changed $name $inst
  }
  close $file
}
puts "eco_route: [dict size $changed] cells added or resized"

# nothing to place or route
if {![dict size $changed]} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

remove_fillers

# SCC_ECO_GLOBAL_ROUTE=incremental routes globally as r09's ECO did, around
# the legalization only, to show the guide check below failing on it.
set ::scc_eco_incremental [expr {[info exists ::env(SCC_ECO_GLOBAL_ROUTE)] && $::env(SCC_ECO_GLOBAL_ROUTE) eq "incremental"}]
if {$::scc_eco_incremental} {
  global_route -start_incremental
}

# the nets of the changed cells, for the log
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] $net
  }
}

# Unchanged cells are locked while the changed ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Detailed routing on a routed database with only the touched nets' wires
# gone stood at 1.3 million violations in its first pass (r08): the router
# reads every net's guide and routes against the old wires. So every signal
# and clock wire is destroyed here and the whole block is routed again.
# The fix sessions create their nets in sessions of their own, so an
# incremental global route in this one never saw them: on r09 143 of them got
# no guide and stayed open after a detailed route with 0 violations. So the
# global route here is a full one, with the flow's own pin access and
# arguments, and every net gets a new guide.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco_route: [dict size $touched] nets touched, wires of $destroyed nets destroyed"
if {$::scc_eco_incremental} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
} else {
  pin_access
  if {![info exists ::env(GLOBAL_ROUTE_ARGS)]} {
    error "eco_route: GLOBAL_ROUTE_ARGS is not set"
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

# every signal net with two or more pins has a guide now
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![llength [$net getGuides]]} {
    puts "eco_route: [$net getName] has no global route guide"
    incr unguided
  }
}
if {$unguided} {
  error "eco_route: $unguided nets have no guide after the global route"
}
puts "eco_route: every net has a guide"

# SCC_ECO_STOP=global_route ends the session here, to try the placement and
# global route of a change without the detailed route's memory and time.
if {[info exists ::env(SCC_ECO_STOP)] && $::env(SCC_ECO_STOP) eq "global_route"} {
  puts "eco_route: stopped after the global route (SCC_ECO_STOP)"
  exit
}

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {![catch {check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log} violations] && $violations} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(SCC_ROOT)/flow/scripts/supplies.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
