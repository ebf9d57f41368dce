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

# the flow's own detailed route settings
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_function_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# On a routed database the router can find no access point for a pin of an
# untouched net and stop (DRT-1231). The nets of such pins lose their wires
# too, and the route runs again, twice at most. Each pin found so is printed,
# to go into the change list as a reroute step.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt > 2 || ![string match *DRT-1231* $message]} {
    error "eco: detailed route stops: $message"
  }
  set file [open $log_file]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  foreach {line pin} $pins {
    set iterm [start_iterm $block $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 names $pin, which is on no net"
    }
    set net [$iterm getNet]
    puts "eco: DRT-1231 at $pin, net [$net getName] routed again (reroute step for the change list)"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
  }
}

# A rerouted net can break an antenna rule again, so repair and route repeat
# until the check is clean, three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_function_antennas.log]
  puts "eco: antenna check, round $round: $violations nets in violation"
  if {!$violations} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}
if {$violations} {
  error "eco: $violations nets still break antenna rules after three rounds"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(SCC_ROOT)/flow/scripts/supplies.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
