# Scan shift report: the delay and polarity seen at each scan_out against the chain file
lassign $argv out cycles seconds

# Shortest delay at which scan_out repeats scan_in, plain or inverted, over
# at least 128 cycles. The flops start unknown, so a delay shorter than the
# chain compares x against the pattern and never matches.
proc measure {sent seen} {
  set inverted [string map {0 1 1 0} $sent]
  set total [string length $sent]
  for {set delay 0} {$delay <= $total - 128} {incr delay} {
    set window [string range $seen $delay end]
    set last [expr {$total - $delay - 1}]
    if {$window eq [string range $sent 0 $last]} {
      return [list $delay 0]
    }
    if {$window eq [string range $inverted 0 $last]} {
      return [list $delay 1]
    }
  }
  return {}
}

# expected lengths and polarities
set file [open $out/expected.tsv]
gets $file
set expected [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] chain length inverters inverted clock
  dict set expected $chain [list $length $inverters $inverted $clock]
}
close $file
set chains [dict size $expected]

# trace, one line a cycle, chain 0 rightmost
set file [open $out/trace.txt]
set lines 0
set sent [lrepeat $chains ""]
set seen [lrepeat $chains ""]
while {[gets $file line] >= 0} {
  if {![regexp "^(\[01\]{$chains}) (\[01xz\]{$chains})\$" $line -> inputs outputs]} {
    puts "trace line [expr {$lines + 1}] not parsed: $line"
    puts "SCAN SHIFT FAIL: unparsed trace"
    exit 1
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {$chains - 1 - $chain}]
    lset sent $chain "[lindex $sent $chain][string index $inputs $bit]"
    lset seen $chain "[lindex $seen $chain][string index $outputs $bit]"
  }
  incr lines
}
close $file

puts "Scan shift simulation of $out/scc_shift.v ($cycles cycles of scan_clk, $seconds s)\n"
puts [format "%-6s %-9s %7s %9s %9s %8s %9s  %s" chain clock length inverters predicted measured polarity result]
set failed 0
set flops 0
set lengths {}
dict for {chain values} [lsort -integer -stride 2 $expected] {
  lassign $values length inverters inverted clock
  incr flops $length
  lappend lengths $length
  set predicted [expr {$inverted ? "inverted" : "plain"}]
  set result [measure [lindex $sent $chain] [lindex $seen $chain]]
  if {$result eq ""} {
    set delay none
    set polarity none
  } else {
    set delay [lindex $result 0]
    set polarity [expr {[lindex $result 1] ? "inverted" : "plain"}]
  }
  set verdict [expr {$delay eq $length && $polarity eq $predicted ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failed
  }
  puts [format "%-6s %-9s %7s %9s %9s %8s %9s  %s" $chain $clock $length $inverters $predicted $delay $polarity $verdict]
}

puts "\nStructure, from $out/structure.log:"
set file [open $out/structure.log]
set structural 0
while {[gets $file line] >= 0} {
  puts "  $line"
  if {[string match MISS* $line]} {
    incr structural
  }
}
close $file

set summary "$chains chains, $flops flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
if {$lines != $cycles} {
  puts "SCAN SHIFT FAIL: trace holds $lines of $cycles cycles"
  exit 1
}
if {$failed || $structural} {
  puts "SCAN SHIFT FAIL: $summary, misses at scan_out $failed, structural misses $structural"
  exit 1
}
puts "SCAN SHIFT PASS: $summary, every scan_out as predicted"
