# Before the tree builder: release 1.0's trunk and net list, with no dummy
# loads and with the clock gates off the taps

source $::env(SCC_ROOT)/flow/scripts/clock_trunk.tcl

# Dummy loads
# In release 1.1 the builder balanced its branches with 1,109 dummy loads,
# 1.8 mW and 130.5 um2 in the workload. The leaf trim after the tree evens
# out the branches instead. BUFx4 leaves would save about 1 mW more, but they
# made the core tree's skew 9 ps and its latest register 5 ps worse by the
# estimate, which scan_clk's skew over all trees cannot spare (run r16).
set ::env(CTS_ARGS) [string map {"-sink_clustering_enable" "-sink_clustering_enable -dont_use_dummy_load"} $::env(CTS_ARGS)]

# Clock gates
# The tree builder takes a clock gate on a tap's net for a macro: it gives the
# gates a tree of their own and puts the tap's registers behind one more
# buffer, so that a tap with gates comes a buffer level and its wire after a
# tap without. The gates therefore leave the taps for a fifth tap of their
# own, fed from the branch on their side and placed at their centre. The tap's
# buffer drives the gates' clock pins itself, since a tree of the builder's
# below it made the gated registers two buffer levels later than the others,
# and the balance hook delays the tap until its registers meet the columns'.
set gate_pins {}
foreach net_name $::scc_trunk_nets {
  if {![string match clock_trunk_tap*_net $net_name]} {
    continue
  }
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
      lappend gate_pins $iterm
    }
  }
}
if {![llength $gate_pins]} {
  error "clock_trunk: no clock gate on the core_clk taps"
}
set gate_x 0
set gate_y 0
foreach iterm $gate_pins {
  lassign [iterm_point $iterm] x y
  incr gate_x $x
  incr gate_y $y
}
set gate_x [expr {$gate_x / [llength $gate_pins]}]
set gate_y [expr {$gate_y / [llength $gate_pins]}]
set side [expr {abs($gate_x - [lindex $branch_x 0]) <= abs($gate_x - [lindex $branch_x 1]) ? 0 : 1}]
set gate_net [trunk_buffer clock_trunk_gates [$block findNet clock_trunk_branch${side}_net] \
  {*}[free_point $gate_x $gate_y]]
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $gate_net
}
puts [format "clock_trunk: %d clock gates on their own tap at (%.1f, %.1f) um, fed from branch %d" \
  [llength $gate_pins] [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}] $side]
puts "clock_trunk: tree builder arguments $::env(CTS_ARGS)"
