# Clock tree queries shared by the trunk and balance hooks

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match "ICG*" [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of a clock tree below a root net, through repeaters only. Each entry is
# {net gated}, where gated is 1 below a clock gate.
proc clock_tree_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    lappend found $entry
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne ""} {
          lappend queue [list $next $gated]
        }
      } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [output_net $inst]
        if {$next ne ""} {
          lappend queue [list $next 1]
        }
      }
    }
  }
  return $found
}

# Flop and macro clock pins on a tree net
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![is_clock_gate [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}
