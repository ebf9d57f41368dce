# Clock insertion delay and skew per domain, one corner and one mode
# openroad -no_init -exit scripts/clock_report.tcl with SCC_ODB, SCC_SDC, SCC_CORNER (slow or fast) and
# SCC_REPORT; optional SCC_SPEF (else parasitics are estimated from placement) and SCC_LIMITS

source [file join [file dirname [info script]] physical_common.tcl]
set corner [open_corner 1]
set process [dict get {slow SS fast FF} $corner]

# Every sink is taken at its rising edge, so a falling-edge sink stops the report.
set falling [all_registers -clock_pins -fall_clock [all_clocks]]
if {[llength $falling]} {
  stop "[llength $falling] clock pins are active on the falling edge, which this report does not measure"
}

# OpenSTA passes no clock through a clock gate whose SE is held at 1, as in
# shift, so the registers behind one are untimed there. Their trees are the
# same as in func, where the report measures them.
proc behind_clock_gate {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

# In shift one clock drives every tree through its own mux, so each sink is
# grouped by its tree's root; in func the group is the clock.
proc tree_root {pin clock} {
  set root ""
  foreach path_pin [late_path_pins $pin rise $clock] {
    if {[regexp {^(.*clock_mux[^/]*)/} [plain_name $path_pin] -> instance]} {
      set root $instance
    }
  }
  return $root
}

# Parasitics on every tree
# Each net from a sink back through repeaters, clock gates and clock muxes to
# the clock pins must have its parasitics in the SPEF, or its arrivals mean nothing.
proc clock_network_nets {sinks} {
  set found {}
  set queue {}
  foreach pin $sinks {
    lappend queue [sta::sta_to_db_pin $pin]
  }
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend queue [$inst findITerm A]
      } elseif {[string match ICG* $master]} {
        lappend queue [$inst findITerm CLK]
      } elseif {[string match *clock_mux* [$inst getName]]} {
        lappend queue [$inst findITerm A1] [$inst findITerm B1]
      }
    }
  }
  return $found
}

# arrival of each sink, midway between early and late
set sinks [clock_sinks]
if {[info exists ::unannotated_drivers]} {
  set tree_nets [clock_network_nets $sinks]
  set bare {}
  foreach name $::unannotated_drivers {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[set port [get_ports -quiet $name]] ne ""} {
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      stop "unannotated driver $name is not in the database"
    }
    if {$net ne "NULL" && [dict exists $tree_nets [$net getName]]} {
      lappend bare $name
    }
  }
  line "[dict size $tree_nets] clock tree nets, [llength $bare] of them driven without parasitics"
  if {[llength $bare]} {
    miss "[llength $bare] clock tree drivers have no parasitics in the SPEF, first [lindex $bare 0]"
  }
}
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_cells [string map {\\ {}} [$inst getName]] 1
  }
}
set sink_times {}
set unclocked {}
set gated 0
set shift [expr {[lmap clock [all_clocks] {get_name $clock}] eq "scan_clk"}]
foreach pin $sinks {
  set found [arrivals $pin rise clock]
  if {![dict size $found] && $shift && [behind_clock_gate $pin]} {
    incr gated
    continue
  }
  if {[dict size $found] != 1 || [lindex $found 1] eq ""} {
    lappend unclocked "[plain_name $pin] ([dict keys $found])"
    continue
  }
  lassign $found clock window
  lassign $window early late
  set group $clock
  if {$shift} {
    set group [tree_root $pin $clock]
    if {$group eq ""} {
      miss "[plain_name $pin] is clocked by $clock through no clock mux"
      continue
    }
  }
  set macro [dict exists $macro_cells [plain_name [get_cells -of_objects $pin]]]
  lappend sink_times [list [plain_name $pin] $clock $group $macro [expr {($early + $late) / 2}]]
}
if {$gated} {
  line "$gated clock pins behind clock gates get no scan_clk arrival from OpenSTA and are measured in func"
}
if {[llength $unclocked]} {
  miss "[llength $unclocked] clock pins have no single clock, first: [lindex $unclocked 0]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {count min mean max skew register_skew} of the sinks whose field at index matches key
proc spread {sink_times index key} {
  set all {}
  set registers {}
  foreach sink $sink_times {
    if {[lindex $sink $index] eq $key} {
      lappend all [lindex $sink 4]
      if {![lindex $sink 3]} {
        lappend registers [lindex $sink 4]
      }
    }
  }
  if {![llength $all]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set register_skew [expr {[llength $registers] ? [tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers] : 0.0}]
  return [list [llength $all] $low [mean $all] $high [expr {$high - $low}] $register_skew]
}

set row "%-32s %6s %7s %7s %7s %7s %9s %10s %6s"
line ""
line "Clock trees at $process, ps. Each arrival is midway between the early and late arrival at a register"
line "or macro clock pin, so the 5% derates cancel. Skew is the largest less the smallest arrival, also"
line "over the registers alone."
line [format $row clock sinks min mean max skew "registers" insertion skew]
line [format $row "" "" "" "" "" "" "only" limit limit]
set means {}
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
  set figures [spread $sink_times 1 $clock]
  if {![llength $figures]} {
    miss "$clock reaches no register or macro clock pin"
    continue
  }
  lassign $figures count low average high skew register_skew
  dict set means $clock $average

  # Lane trees are held to a shorter insertion at SS for the lane input hold.
  set insertion_limit ""
  if {$clock eq "core_clk" || [string match rx_clk_* $clock]} {
    set insertion_limit $limit(insertion_ps)
  }
  if {[string match rx_clk_* $clock] && $corner eq "slow"} {
    set insertion_limit [expr {min($insertion_limit, $limit(lane_insertion_slow_ps))}]
  }
  line [format "%-32s %6d %7.1f %7.1f %7.1f %7.1f %9.1f %10s %6s" $clock $count $low $average $high $skew \
    $register_skew $insertion_limit $limit(skew_ps)]
  if {$insertion_limit ne "" && $high > $insertion_limit} {
    miss [format "%s insertion %.1f ps over %s ps" $clock $high $insertion_limit]
  }

  # In shift scan_clk is one domain over all eleven trees, so its skew is
  # taken over every sink as well as under each mux.
  if {$skew > $limit(skew_ps)} {
    miss [format "%s skew %.1f ps over %s ps" $clock $skew $limit(skew_ps)]
  }
}

# cfg_clk is timed together with core_clk, so its tree follows the core tree.
if {[dict exists $means core_clk] && [dict exists $means cfg_clk]} {
  set offset [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]
  line [format "cfg_clk mean less core_clk mean: %.1f ps, limit %s" $offset $limit(cfg_mean_offset_ps)]
  if {abs($offset) > $limit(cfg_mean_offset_ps)} {
    miss [format "cfg_clk mean is %.1f ps from core_clk mean, over %s ps" $offset $limit(cfg_mean_offset_ps)]
  }
}

# shift trees, each held to the skew limit
set group_means $means
if {$shift} {
  line ""
  line "scan_clk per tree, ps"
  line [format $row "tree root" sinks min mean max skew "registers" "" skew]
  foreach root [lsort -dictionary -unique [lmap sink $sink_times {lindex $sink 2}]] {
    lassign [spread $sink_times 2 $root] count low average high skew register_skew
    dict set group_means $root $average
    line [format "%-32s %6d %7.1f %7.1f %7.1f %7.1f %9.1f %10s %6s" $root $count $low $average $high $skew \
      $register_skew "" $limit(skew_ps)]
    if {$skew > $limit(skew_ps)} {
      miss [format "scan_clk skew %.1f ps under %s, over %s ps" $skew $root $limit(skew_ps)]
    }
  }
}

# SRAM clock pins against their tree's mean
line ""
line "Macro clock pins, ps"
line [format "%-44s %-32s %8s %8s" pin tree arrival "to mean"]
set macro_count 0
foreach sink [lsort -index 0 -dictionary $sink_times] {
  lassign $sink name clock group macro arrival
  if {$macro} {
    incr macro_count
    line [format "%-44s %-32s %8.1f %+8.1f" $name $group $arrival [expr {$arrival - [dict get $group_means $group]}]]
  }
}
if {!$macro_count} {
  miss "no macro clock pin is clocked"
}

finish
