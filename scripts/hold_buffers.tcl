# Hold-fix cells of a database, counted by the class of path that they sit on
# openroad -no_init -exit scripts/hold_buffers.tcl with SCC_ODB and SCC_REPORT; optional SCC_HOLD_MAX (most
# cells allowed), SCC_HOLD_LOGS (flow logs to compare with) and SCC_PATTERN (names counted, default every hold-fix cell)

source [file join [file dirname [info script]] physical_common.tcl]
set odb [input_file SCC_ODB]
set pattern [expr {[info exists ::env(SCC_PATTERN)] && $::env(SCC_PATTERN) ne "" ? $::env(SCC_PATTERN) : "*"}]

set hold_max ""
if {[info exists ::env(SCC_HOLD_MAX)] && $::env(SCC_HOLD_MAX) ne ""} {
  set hold_max $::env(SCC_HOLD_MAX)
  if {![string is integer -strict $hold_max] || $hold_max < 0} {
    stop "SCC_HOLD_MAX must be a cell count, not '$hold_max'"
  }
}

# Insertion lines of the flow logs
# repair_timing reports RSZ-0032, port_hold.tcl and eco_fix.tcl their own
# totals. Any other RSZ-0032 wording stops the report, because a missed line
# would read as cells removed after insertion.
set logs {}
if {[info exists ::env(SCC_HOLD_LOGS)]} {
  set logs $::env(SCC_HOLD_LOGS)
}
set logged {}
set log_rows {}
foreach path $logs {
  if {![file readable $path]} {
    stop "SCC_HOLD_LOGS: $path can't be read"
  }
  set file [open $path]
  set number 0
  while {[gets $file row] >= 0} {
    incr number
    if {[regexp {\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.$} $row -> count]} {
      set origin hold*
    } elseif {[regexp {^port_hold: (\d+) delay cells$} $row -> count]} {
      set origin port_hold_*
    } elseif {[regexp {^eco: (\d+) hold delay cells in \w+$} $row -> count]} {
      set origin eco_hold_*
    } elseif {[string match *RSZ-0032* $row]} {
      close $file
      stop "$path:$number: can't read '$row'"
    } else {
      continue
    }
    dict incr logged $origin $count
    lappend log_rows [format "%7d  %-12s %s:%d" $count $origin $path $number]
  }
  close $file
}

read_db $odb
set block [ord::get_db_block]

# the one signal input and output of a cell, or nothing
proc signal_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return {}
  }
  return [concat $inputs $outputs]
}

# Chains run through hold-fix cells of any master and through plain buffers.
proc in_chain {inst} {
  if {[hold_origin [$inst getName]] eq "" && ![regexp {^BUF} [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[llength [signal_pins $inst]] == 2}]
}

# the loads at the end of a chain, as {instance pin} or {port name}
proc chain_loads {inst} {
  set found {}
  set seen [dict create $inst 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    set net [[lindex [signal_pins $cell] 1] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[in_chain $load]} {
        if {![dict exists $seen $load]} {
          dict set seen $load 1
          lappend queue $load
        }
      } else {
        lappend found [list $load [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# the driver at the start of a chain
proc chain_source {inst} {
  set seen {}
  while {![dict exists $seen $inst]} {
    dict set seen $inst 1
    set net [[lindex [signal_pins $inst] 0] getNet]
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {![in_chain $driver]} {
      return [list $driver [[$driver getMaster] getName]]
    }
    set inst $driver
  }
  return none
}

proc load_class {load} {
  lassign $load inst pin
  if {$inst eq "port"} {
    return "output port"
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[string match scan_in_gate* [$inst getName]]} {
    return "scan-in gate"
  }
  if {[string match SDFH* [$master getName]]} {
    return [expr {$pin eq "SI" ? "scan input (SI)" : "register data ($pin)"}]
  }
  if {[$master isSequential]} {
    return "register data ($pin)"
  }
  return "logic"
}

proc source_class {source} {
  lassign $source inst name
  if {$inst eq "port"} {
    if {[string match scan_in* $name]} {
      return "scan_in port"
    }
    if {[regexp {rst_n} $name]} {
      return "reset port"
    }
    return "input port"
  }
  if {$inst eq "none"} {
    return "undriven"
  }
  if {[[$inst getMaster] isBlock]} {
    return "SRAM output"
  }
  if {[[$inst getMaster] isSequential]} {
    return "register"
  }
  return "logic"
}

# Summary classes of the run records. A chain whose loads fall in more than
# one class counts as other.
set summary_of {
  "register -> logic" "register to logic"
  "input port -> logic" "input port to logic"
  "register -> scan input (SI)" "register to scan input"
  "logic -> SRAM input" "logic to SRAM input"
  "logic -> register data (D)" "logic to register data"
  "scan_in port -> scan-in gate" "scan_in port to its gate"
  "reset port -> register data (D)" "reset port to register data"
}

# Count
set classes {}
set summary [dict create]
foreach label [dict values $summary_of] {
  dict set summary $label 0
}
dict set summary other 0
set origins [dict create]
foreach origin $hold_origins {
  dict set origins $origin 0
}
set masters {}
set unchained 0
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set origin [hold_origin $name]
  if {$origin eq "" || ![string match $pattern $name]} {
    continue
  }
  incr total
  dict incr origins $origin
  dict incr masters [[$inst getMaster] getName]
  if {![llength [signal_pins $inst]]} {
    incr unchained
    dict incr classes "not a one-input cell"
    dict incr summary other
    continue
  }
  set loads [lsort -unique [lmap load [chain_loads $inst] {load_class $load}]]
  set class "[source_class [chain_source $inst]] -> [join $loads {, }]"
  dict incr classes $class
  dict incr summary [expr {[dict exists $summary_of $class] ? [dict get $summary_of $class] : "other"}]
}
if {!$total} {
  stop "no hold-fix cell ([join $hold_origins {, }]) matches $pattern in $odb"
}

# Report
line "Hold-fix cells in $odb"
if {$pattern ne "*"} {
  line "names matching $pattern only"
}
line ""
line "by source and load of their chain"
line [format "%7s  %s" cells class]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  line [format "%7d  %s" $count $class]
}
line ""
line "by class of path"
line [format "%7s  %s" cells class]
dict for {label count} $summary {
  line [format "%7d  %s" $count $label]
}
line ""
line "by origin"
line [format "%7s  %7s  %s" cells logs origin]
dict for {origin count} $origins {
  set inserted -
  if {[llength $logs]} {
    set inserted [expr {[dict exists $logged $origin] ? [dict get $logged $origin] : 0}]
  }
  line [format "%7d  %7s  %s" $count $inserted $origin]
}
line ""
line "by master"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  line [format "%7d  %s" $count $master]
}
line ""
line [format "%7d  in all" $total]
if {$unchained} {
  line "$unchained hold-fix cells have more or fewer than one signal input and output, so their path is not classed"
}

# Flow logs
# Later repair may remove cells, so a count that differs from the logs is
# reported but does not fail.
if {![llength $logs]} {
  line "flow logs: none given (SCC_HOLD_LOGS), so the counts are not compared with them"
} else {
  line "flow logs: [llength $logs] read, insertion lines:"
  foreach row $log_rows {
    line $row
  }
  if {![llength $log_rows]} {
    line "      none"
  }
  dict for {origin count} $origins {
    set inserted [expr {[dict exists $logged $origin] ? [dict get $logged $origin] : 0}]
    if {$inserted != $count} {
      line "$origin: $count cells in the database, $inserted inserted by the logs"
    }
  }
}

if {$hold_max ne ""} {
  if {$total > $hold_max} {
    miss "$total hold-fix cells, over the limit of $hold_max"
  } else {
    line "limit $hold_max hold-fix cells (SCC_HOLD_MAX): met"
  }
}
finish
