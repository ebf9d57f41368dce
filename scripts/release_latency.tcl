#!/usr/bin/env tclsh
# Release latency at the largest lane skew, read from the bench logs that 'make bench' leaves
# tclsh scripts/release_latency.tcl [LOG_FOLDER (build/signoff-bench/bench)] [REPORT]

set root [file normalize [file join [file dirname [info script]] ..]]
set folder [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/signoff-bench/bench"}]
set report [expr {[llength $argv] > 1 ? [lindex $argv 1] : ""}]
set limit_cycles 12
set failures 0
set lines {}

proc say {text} {
  global lines
  lappend lines $text
  puts $text
}

proc miss {text} {
  global failures
  incr failures
  say "FAIL: $text"
}

# The bench's profile_wide puts 64 ns between the earliest and the latest lane,
# its largest skew; the runs that choose it are found in configure_run.
set file [open $root/tb/scc_tb.sv]
set bench [read $file]
close $file
set runs {}
if {[regexp {function automatic void configure_run\(\);(.*?)endfunction} $bench -> body]} {
  foreach {match run} [regexp -all -inline {"(\w+)":\s*(?:begin\s*)?profile_wide\(\);} $body] {
    lappend runs $run
  }
}
if {![llength $runs]} {
  miss "no bench run uses profile_wide"
}
say "bench logs $folder"
say "runs at the largest lane skew (profile_wide, 64 ns): [join $runs {, }]"

foreach run $runs {
  set logs [glob -nocomplain -directory $folder "run.test=$run.log" "run.test=$run,*.log"]
  if {![llength $logs]} {
    miss "$run: no log in $folder"
    continue
  }
  foreach log [lsort $logs] {
    set file [open $log]
    set text [read $file]
    close $file
    set figures [regexp -all -inline -line {^FIGURE release_latency_cycles (\S+)$} $text]
    set releases [regexp -all -line {^release at core cycle} $text]
    if {[llength $figures] != 2 || ![string is integer -strict [lindex $figures 1]]} {
      miss "[file tail $log]: no single release_latency_cycles figure"
      continue
    }
    if {![regexp -line {^BENCH PASS$} $text]} {
      miss "[file tail $log]: the run did not pass"
    }
    set latency [lindex $figures 1]
    say "[file tail $log]: $releases releases, latency $latency cycles, limit $limit_cycles"
    if {$latency > $limit_cycles} {
      miss "$run: release latency $latency cycles over $limit_cycles"
    }
  }
}

say [expr {$failures ? "RESULT FAIL ($failures)" : "RESULT PASS"}]
if {$report ne ""} {
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
}
exit [expr {$failures > 0}]
