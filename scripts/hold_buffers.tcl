# Hold buffers of one stage, counted by the class of path that they sit on
# openroad -no_init -exit scripts/hold_buffers.tcl with SCC_ODB and SCC_REPORT; optional SCC_PATTERN (default hold*)

source [file join [file dirname [info script]] physical_common.tcl]
read_db [input_file SCC_ODB]
set block [ord::get_db_block]
set pattern [expr {[info exists ::env(SCC_PATTERN)] ? $::env(SCC_PATTERN) : "hold*"}]

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# the loads at the end of a buffer chain, as {instance pin} or {port name}
proc chain_loads {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    set net [[$buffer findITerm Y] getNet]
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
      if {[is_buffer $load]} {
        lappend queue $load
      } else {
        lappend found [list $load [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# the driver at the start of a buffer chain
proc chain_source {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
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
    if {![is_buffer $driver]} {
      return [list $driver [[$driver getMaster] getName]]
    }
    set inst $driver
  }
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

set classes {}
set total 0
foreach inst [$block getInsts] {
  if {![string match $pattern [$inst getName]] || ![is_buffer $inst]} {
    continue
  }
  set loads [lsort -unique [lmap load [chain_loads $inst] {load_class $load}]]
  set source [source_class [chain_source $inst]]
  dict incr classes "$source -> [join $loads {, }]"
  incr total
}
if {!$total} {
  stop "no buffer matches $pattern in [input_file SCC_ODB]"
}
line "Hold buffers ($pattern) in [input_file SCC_ODB], by source and load of their chain"
line [format "%7s  %s" buffers class]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  line [format "%7d  %s" $count $class]
}
line [format "%7d  in all" $total]
finish
