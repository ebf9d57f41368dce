# After the tree builder: trunk taps balanced, SRAM clock pins onto the
# register tree, clock gates moved up, leaves trimmed, cfg_clk delayed to match
# core_clk and the lane trees delayed in shift, then the SDC is read again and
# timing repaired

source $::env(SCC_ROOT)/flow/scripts/clock_procs.tcl

set block [ord::get_db_block]
set ::scc_gate_tolerance 15
set ::scc_cfg_tolerance 10

# Clock wire estimate
# The tree builder ran on M5's resistance and capacitance. On r08's routed
# database, that estimate put the core tree's mean arrival at SS 12% (func)
# and 17% (shift) above sign-off's extraction and the other trees 4 to 8%
# above, so cfg_clk and the lane trees in shift, balanced on it, landed 38
# and up to 66 ps after the core. The routed tree runs on M4 to M7 with
# double spacing, and M7's figures came within 4 to 6% on the core tree and
# 0.5 to 3% on the others, so the balance steps measure with them. The
# remaining bias is taken out of the cfg_clk and scan_clk targets below.
set_wire_rc -clock -layer M7
estimate_parasitics -placement

proc update_arrivals {} {
  estimate_parasitics -placement
}

# Register sinks of a tree, {ungated gated}, and its ungated nets with sinks
proc tree_sinks {root_name} {
  set ungated {}
  set gated {}
  set leaves {}
  foreach entry [clock_tree_nets [[ord::get_db_block] findNet $root_name]] {
    lassign $entry net below_gate
    set sinks [register_sinks $net]
    if {$below_gate} {
      lappend gated {*}$sinks
    } else {
      lappend ungated {*}$sinks
      if {[llength $sinks]} {
        lappend leaves $net
      }
    }
  }
  return [list $ungated $gated $leaves]
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [clock_arrival $iterm]}]
  }
  return [expr {$total / max(1, [llength $sinks])}]
}

proc report_domains {title} {
  puts "clock_balance: $title (slow corner, ps)"
  puts [format "  %-8s %6s %8s %8s %8s" domain sinks min mean max]
  dict for {domain root} $::scc_clock_roots {
    lassign [tree_sinks $root] ungated gated
    set times {}
    foreach iterm [concat $ungated $gated] {
      lappend times [clock_arrival $iterm]
    }
    if {![llength $times]} {
      error "clock_balance: no register sinks under $root"
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-8s %6d %8.1f %8.1f %8.1f" $domain [llength $times] [lindex $times 0] $mean [lindex $times end]]
  }
}

# Arrivals are read per functional clock, so scan_clk, which reaches every
# register through the muxes, is switched off until the SDC is read again.
set_case_analysis 0 [get_ports scan_mode]
set_propagated_clock [all_clocks]
update_arrivals
report_domains "after the tree builder"

# Trunk taps
# Each tap's tree is built alone, so the four column trees and the clock
# gates' tree differ in depth and wire. An early tap gets a trunk buffer in
# front of it until its mean is within half a buffer of the latest column
# tap's. A late gate is moved to an earlier net below.
set ::scc_tap_tolerance 12
proc tap_name {column} {
  return [expr {$column eq "gates" ? "clock_trunk_gates" : "clock_trunk_tap$column"}]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set tap_means {}
  foreach column {0 1 2 3 gates} {
    lassign [tree_sinks [tap_name $column]_net] ungated gated
    dict set tap_means $column [mean_arrival [concat $ungated $gated]]
  }
  set latest [tcl::mathfunc::max {*}[lrange [dict values $tap_means] 0 3]]
  puts "clock_balance: tap means [lmap mean [dict values $tap_means] {format %.1f $mean}] ps"
  set inserted 0
  dict for {column mean} $tap_means {
    if {$latest - $mean < $::scc_tap_tolerance} {
      continue
    }
    set tap [$block findInst [tap_name $column]]
    lassign [$tap getLocation] x y
    set index 0
    while {[$block findInst clock_trunk_delay${column}_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $::scc_trunk_cell -load_pins [get_pins [tap_name $column]/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 1.08}]] \
      -buffer_name clock_trunk_delay${column}_$index -net_name clock_trunk_delay${column}_net$index
    incr inserted
  }
  if {!$inserted} {
    break
  }
  update_arrivals
}

# SRAM clock pins
# Each gets a buffer of its own beside the pin, fed from the net of its own
# tree whose driver leads the tree's mean by about a buffer and its wire. A
# leaf net would carry the pin's load and long wire into its flops.
set ::scc_macro_buffer_delay 60

# An SRAM input holds for 50 ps after its clock at every corner, while its
# setup had over 600 ps to spare at SS in release 1.1, and before repair its
# hold lay up to 27 ps short at FF. Each SRAM clock pin is therefore aimed
# ahead of its tree's mean at SS, which spares most of the delay cells on
# those inputs and gives the read data the same time. The leads keep the
# 80 ps skew limit over the tree's registers and SRAMs with 8 ps of aim: on
# the core tree (296 to 342 ps at SS in release 1.1) in both modes, and on
# scan_clk over all trees in shift, where a lane SRAM comes its lead and the
# lane tree's own shift lead (below) ahead of the core tree's mean (core 408
# to 451 ps in release 1.1). A lane tree is shallow, so its root, the clock
# mux's output, may feed the SRAM's buffer. Each buffer's input wire loads
# the tree net that feeds it, and a core lead of 50 ps made the core tree's
# latest register 9 ps later by the estimate (run r16), so the core keeps 40.
# The buffer's input wire slows every register below the net that feeds it,
# so a net far from the pin costs 0.4 ps a micron of distance in the choice:
# a lane SRAM fed over 90 um from a core tap's upper net made that net's
# registers the tree's latest by the estimate.
set ::scc_macro_feed_weight 0.4e-3
proc macro_lead {net_name} {
  if {$net_name eq [dict get $::scc_clock_roots core]} {
    return 40
  }
  return 30
}
# OpenROAD stops with EST-0104 when timing is read between connection edits
# made through odb, so each loop below reads all it needs first and then
# edits, and the arrivals are estimated again after it.
set ::scc_macro_buffers {}
set placements {}
foreach entry $::scc_macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set domain ""
  dict for {name root} $::scc_clock_roots {
    if {$root eq $net_name} {
      set domain $name
    }
  }
  if {$domain eq ""} {
    error "clock_balance: $inst_name/$pin_name came from $net_name, which is no tree root"
  }
  lassign [tree_sinks $net_name] ungated gated
  set target [expr {[mean_arrival $ungated] - [macro_lead $net_name] - $::scc_macro_buffer_delay}]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_cost 1e12
  foreach tree_entry [clock_tree_nets [$block findNet $net_name]] {
    lassign $tree_entry net below_gate
    set driver [net_driver $net]
    if {$below_gate || $driver eq "" || (![is_repeater [$driver getInst]] && [$net getName] ne $net_name)} {
      continue
    }
    lassign [iterm_point $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set cost [expr {abs([clock_arrival $driver] + 0.2e-3 * $distance - $target) + $::scc_macro_feed_weight * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  lappend placements [list $iterm $net_name $best $x $y]
}
set count 0
foreach placement $placements {
  lassign $placement iterm net_name best x y
  set buffer_net [odb::dbNet_create $block "sram_clock$count"]
  $buffer_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "sram_clock_buffer$count"]
  $buffer setLocation [expr {$x - 2000}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  puts [format "clock_balance: %s by its own buffer from %s" [pin_name $iterm] [$best getName]]
  lappend ::scc_macro_buffers [list $buffer $iterm $net_name]
  incr count
}
update_arrivals

# The buffer's delay depends on its wire and load, so each pin is measured and
# its buffer moved to another net of the same tree by the error, twice.
for {set pass 0} {$pass < 2} {incr pass} {
  set moves {}
  foreach entry $::scc_macro_buffers {
    lassign $entry buffer iterm net_name
    lassign [tree_sinks $net_name] ungated gated
    set error [expr {[clock_arrival $iterm] - [mean_arrival $ungated] + [macro_lead $net_name]}]
    if {abs($error) < 8} {
      continue
    }
    set input [$buffer findITerm A]
    lassign [iterm_point $input] x y
    set feed [net_driver [$input getNet]]
    lassign [iterm_point $feed] feed_x feed_y
    set target [expr {[clock_arrival $feed] + 0.2e-3 * (abs($feed_x - $x) + abs($feed_y - $y)) - $error}]
    set best ""
    set best_cost 1e12
    foreach tree_entry [clock_tree_nets [$block findNet $net_name]] {
      lassign $tree_entry net below_gate
      set driver [net_driver $net]
      if {$below_gate || $driver eq "" || (![is_repeater [$driver getInst]] && [$net getName] ne $net_name)
          || $net eq [[$buffer findITerm Y] getNet]} {
        continue
      }
      lassign [iterm_point $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      set cost [expr {abs([clock_arrival $driver] + 0.2e-3 * $distance - $target) + $::scc_macro_feed_weight * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne "" && $best ne [$input getNet]} {
      lappend moves [list $input $best [format "clock_balance: %s was %+.1f ps from its target, now fed from %s" \
        [pin_name $iterm] $error [$best getName]]]
    }
  }
  foreach move $moves {
    lassign $move input best message
    $input disconnect
    $input connect $best
    puts $message
  }
  update_arrivals
}

# Clock gates
# The builder hangs each gate on a leaf like a flop, so its registers come a
# gate and a subtree later than the rest. A late gate moves to an earlier net
# of the same tree, the one whose driver leads by about the lateness.
lassign [tree_sinks [dict get $::scc_clock_roots core]] ungated gated leaves
set core_mean [mean_arrival $ungated]
set candidates {}
foreach entry [clock_tree_nets [$block findNet [dict get $::scc_clock_roots core]]] {
  lassign $entry net below_gate
  set driver [net_driver $net]
  if {!$below_gate && $driver ne "" && [is_repeater [$driver getInst]]} {
    lappend candidates [list $net [clock_arrival $driver] {*}[iterm_point $driver]]
  }
}

set moves {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set gate_sinks {}
  foreach entry [clock_tree_nets [output_net $inst]] {
    lappend gate_sinks {*}[register_sinks [lindex $entry 0]]
  }
  set late [expr {[mean_arrival $gate_sinks] - $core_mean}]
  if {$late < $::scc_gate_tolerance} {
    continue
  }
  set target [expr {[clock_arrival $clock_pin] - $late}]
  lassign [iterm_point $clock_pin] x y
  set best ""
  set best_cost 1e12
  foreach candidate $candidates {
    lassign $candidate net arrival driver_x driver_y
    set cost [expr {abs($arrival - $target) + 0.0005 * (abs($driver_x - $x) + abs($driver_y - $y))}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  lappend moves [list $clock_pin $best [format "clock_balance: %s was %.1f ps late, now on %s" [$inst getName] $late [$best getName]]]
}
foreach move $moves {
  lassign $move clock_pin best message
  $clock_pin disconnect
  $clock_pin connect $best
  puts $message
}
update_arrivals

# Leaf trim
# Leaves of the core tree whose registers all come early get a buffer of the
# driver's size in front of those registers, never in front of a repeater or
# a gate on the same net, whose subtree the delay would make late.
# The SRAM clock pins lead the mean by 40 ps and set the tree's earliest
# arrival, so a leaf is delayed only where its first register comes more than
# 25 ps before the mean: an earlier register adds no skew, and each delay
# raises the mean. A leaf delay buffer adds about 30 ps at SS, so a leaf is
# delayed only where its latest register stays within 15 ps after the mean.
# Late leaves stay where the tree builder put them. Moving a leaf's driver to
# an earlier net loads that net with the leaf's wire and slows every register
# below it, and on run r19's placement such moves made the latest register
# later by 10 to 40 ps by the estimate, not earlier.
set ::scc_leaf_window 15
set ::scc_leaf_early_window 25
set ::scc_leaf_buffer_delay 30
proc leaf_trim {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set times {}
  foreach entry [clock_tree_nets [$block findNet $root_name]] {
    lassign $entry net below_gate
    set arrivals {}
    foreach iterm [register_sinks $net] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lappend arrivals [clock_arrival $iterm]
    }
    if {[llength $arrivals]} {
      lappend leaves [list $net [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
      lappend times {*}$arrivals
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early [expr {$mean - $::scc_leaf_early_window}]
  set high [expr {$mean + $::scc_leaf_window}]
  set changed 0
  foreach leaf $leaves {
    lassign $leaf net first last
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]] || [string match clock_trunk_* [[$driver getInst] getName]]} {
      continue
    }
    if {$first < $early && $last + $::scc_leaf_buffer_delay < $high} {
      set loads {}
      foreach iterm [register_sinks $net] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
          lappend loads [get_pins [pin_name $iterm]]
        }
      }
      lassign [iterm_point $driver] x y
      set index 0
      while {[$block findInst clock_leaf_delay$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clock_leaf_delay$index -net_name clock_leaf_delay_net$index
      puts [format "clock_balance: leaf %s from %.1f ps, %.1f ps before the mean, delayed" \
        [$net getName] $first [expr {$mean - $first}]]
      incr changed
    }
  }
  return $changed
}
for {set pass 0} {$pass < 3} {incr pass} {
  if {![leaf_trim [dict get $::scc_clock_roots core]]} {
    break
  }
  update_arrivals
}

# cfg_clk latency
# cfg_clk and core_clk are timed together, so buffers are added at the cfg
# root until its mean arrival is within the tolerance of the core's. With
# M7's wire figures, r08's estimate over extraction was 1.043 on the core tree
# and 1.014 on cfg_clk at SS, so the target is the core mean times 0.97.
set ::scc_cfg_scale 0.97
lassign [tree_sinks [dict get $::scc_clock_roots core]] ungated gated
set core_mean [expr {$::scc_cfg_scale * [mean_arrival [concat $ungated $gated]]}]
set cfg_root [dict get $::scc_clock_roots cfg]
set mux [[$block findInst u_cfg_clock_mux.u_mux] getLocation]
for {set count 0} {$count < 40} {incr count} {
  lassign [tree_sinks $cfg_root] ungated gated
  set lag [expr {$core_mean - [mean_arrival [concat $ungated $gated]]}]
  if {$lag < $::scc_cfg_tolerance} {
    break
  }
  set root_net [$block findNet $cfg_root]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [pin_name $iterm]]
    }
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {[lindex $mux 0] / 1000.0}] [expr {[lindex $mux 1] / 1000.0 - 2.0}]] \
    -buffer_name cfg_clock_delay$count -net_name cfg_clock_delay$count
  update_arrivals
}
if {$count == 40} {
  error "clock_balance: cfg_clk still $lag ps behind core_clk after 40 buffers"
}
puts [format "clock_balance: %d buffers on cfg_clk, %.1f ps before its target" $count $lag]

report_domains "after balancing"

# scan_clk in shift
# In shift every tree hangs from scan_clk through its mux, and the lane and
# register trees are shorter than the core tree. Each gets delay buffers
# ahead of its mux's scan input until its mean is within the tolerance of the
# core tree's, which leaves the functional trees as they are and puts the
# shift port budget's reference near the core registers.
# With M7's wire figures, r08's estimate over extraction in shift at SS was
# 1.064 on the core tree and 1.02 to 1.03 on the others, so the target is the
# core mean times 0.96.
set ::scc_scan_tolerance 10
set ::scc_scan_scale 0.96

# The lane data pins keep their hold check in shift against the mean arrival
# over every register. Release 1.1's lane trees, aimed at the core target,
# came 3 to 27 ps after that mean under extraction at SS, and each of the 536
# lane pins took about three delay cells. The lane trees are aimed this much
# earlier. Their SRAMs' lead adds to it against the core tree in scan_clk's
# skew, so the two share about 55 ps (run r15 took 35 and 55).
set ::scc_scan_lane_lead 20
set ::scc_scan_delay_cell BUFx2_ASAP7_75t_R
set_case_analysis 1 [get_ports scan_mode]
update_arrivals
proc scan_means {} {
  set means {}
  dict for {domain root} $::scc_clock_roots {
    lassign [tree_sinks $root] ungated gated
    dict set means $domain [mean_arrival [concat $ungated $gated]]
  }
  return $means
}
set step_delay {}
for {set pass 0} {$pass < 6} {incr pass} {
  set means [scan_means]
  set core_mean [expr {$::scc_scan_scale * [dict get $means core]}]
  puts "clock_balance: scan_clk tree means [dict map {domain mean} $means {format %.1f $mean}] ps"
  set inserted 0
  dict for {domain mean} $means {
    set lag [expr {$core_mean - $mean}]
    if {[string match rx* $domain]} {
      set lag [expr {$lag - $::scc_scan_lane_lead}]
    }
    if {$domain eq "core" || $lag < $::scc_scan_tolerance} {
      continue
    }
    if {[dict exists $step_delay $domain]} {
      set count [expr {max(1, int($lag / [dict get $step_delay $domain]))}]
    } else {
      set count 1
    }
    if {$domain eq "cfg"} {
      set mux_name u_cfg_clock_mux.u_mux
    } else {
      set mux_name "g_lane\\\[[string range $domain 2 end]\\\].u_rx_clock_mux.u_mux"
    }
    set mux [$block findInst $mux_name]
    lassign [$mux getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set number 0
      while {[$block findInst scan_clock_delay_${domain}_$number] ne "NULL"} {
        incr number
      }
      insert_buffer -buffer_cell $::scc_scan_delay_cell -load_pins [get_pins [pin_name [$mux findITerm A1]]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 0.27}]] \
        -buffer_name scan_clock_delay_${domain}_$number -net_name scan_clock_delay_${domain}_net$number
      incr inserted
    }
    if {![dict exists $step_delay $domain]} {
      dict set step_delay $domain 0
      dict set first_mean $domain $mean
    }
  }
  if {!$inserted} {
    break
  }
  update_arrivals
  set means [scan_means]
  dict for {domain mean} $means {
    if {[dict exists $step_delay $domain] && [dict get $step_delay $domain] == 0} {
      dict set step_delay $domain [expr {max(5.0, $mean - [dict get $first_mean $domain])}]
    }
  }
}
puts "clock_balance: scan_clk tree means after balancing [dict map {domain mean} [scan_means] {format %.1f $mean}] ps"
set_case_analysis 0 [get_ports scan_mode]
update_arrivals
source $::env(SCC_ROOT)/flow/scripts/supplies.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# timing repair against the tree
# Exceptions that came through the earlier stages' written SDC may have lost
# their -to pins to swapped flops, so every one is dropped before the read.
foreach from [concat [get_clocks {core_clk cfg_clk rx_clk_* scan_clk}] [get_ports {core_rst_n cfg_rst_n rx_rst_n_*}]] {
  unset_path_exceptions -from $from
  unset_path_exceptions -hold -from $from
}
# The scan_in port buffers are dont_touch from the stitch on, but hold repair
# stops on a port whose only load is dont_touch (RSZ-3009), so they are freed
# here. The flow's false path through the scan-in gates keeps setup repair
# from removing them.
foreach port [$block getBTerms] {
  if {[string match "scan_in*" [$port getName]] && [$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
set ::clock_tree_built 1
source $::env(SCC_SDC_FILE)
source $::env(SCC_ROOT)/flow/shift_ports.sdc
update_arrivals
repair_timing_helper
source $::env(SCC_ROOT)/flow/scripts/port_hold.tcl
# Release 1.1 read scan_in[6] at +0.9 ps and rx_rst_n_3 at +4.6 ps of shift
# hold at SS, where this step had left both at 15 ps or more, so the ports
# get twice that margin against the 6 ps that the release must keep.
fix_port_hold 30 25 update_arrivals
detailed_placement
check_placement -verbose
source $::env(SCC_ROOT)/flow/scripts/supplies.tcl
set_case_analysis 0 [get_ports scan_mode]
report_domains "after repair"
unset_case_analysis [get_ports scan_mode]
