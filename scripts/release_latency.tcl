#!/usr/bin/env tclsh
# Release latency at zero and at the largest lane skew, on the RTL and on the routed netlist, from sign-off's logs
# tclsh scripts/release_latency.tcl [SIGNOFF_FOLDER (build/signoff/full)] [REPORT] [BENCH (tb/scc_tb.sv)]
# BENCH is the bench source as the sign-off configuration's design file names it.

set root [file normalize [file join [file dirname [info script]] ..]]
set folder [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/signoff/full"}]
set report [expr {[llength $argv] > 1 ? [lindex $argv 1] : ""}]
set bench_name [expr {[llength $argv] > 2 ? [lindex $argv 2] : "tb/scc_tb.sv"}]
set limit_cycles 12
set worst_skew_ns 64.0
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

proc finish {} {
  global failures lines report
  say [expr {$failures ? "RESULT FAIL ($failures)" : "RESULT PASS"}]
  if {$report ne ""} {
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
  }
  exit [expr {$failures > 0}]
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# The skew of each run is read from the bench source, so that source must be
# the one that sign-off ran.
set bench_path $root/$bench_name
set bench [read_file $bench_path]
set bench_hash [lindex [exec sha256sum $bench_path] 0]
say "sign-off folder $folder"
set quoted [string map {. \\. / \\/} $bench_name]
if {![file readable $folder/report.json]} {
  miss "no report.json in $folder, so the bench that made the logs is unknown"
} elseif {![regexp "\"$quoted\":\\s*\"(\[0-9a-f\]{64})\"" [read_file $folder/report.json] -> run_hash]} {
  miss "report.json in $folder names no hash of $bench_name"
} elseif {$run_hash ne $bench_hash} {
  miss "$bench_name (sha256 [string range $bench_hash 0 11]) is not the bench that sign-off ran\
        ([string range $run_hash 0 11])"
} else {
  say "bench $bench_name, sha256 [string range $bench_hash 0 11], the one that sign-off ran"
}

# Lane skew of each profile: the spread of its fixed lane delays plus the
# wander on both sides. Profiles with random delays get no figure.
set profile_skew {}
foreach {match name} [regexp -all -inline -indices {function automatic void (profile_\w+)\(\);} $bench] {
  set body [string range $bench [lindex $match 1] [string first endfunction $bench [lindex $match 1]]]
  set name [string range $bench {*}$name]
  set wander 0
  regexp {set_wander\((\d+)\);} $body -> wander
  if {[regexp {longint delays \[LANES\] = '\{([\d,\s]+)\};} $body -> values]} {
    set delays [lmap value [split $values ,] {string trim $value}]
    set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
  } elseif {[regexp {lane_delay_ps\[lane\] = (\d+);} $body]} {
    set spread 0
  } else {
    continue
  }
  dict set profile_skew $name [expr {($spread + 2 * $wander) / 1000.0}]
}

# the profile that configure_run gives each run, or the default one
set run_profile {}
set default_profile ""
if {![regexp {function automatic void configure_run\(\);(.*?)endfunction} $bench -> body]} {
  miss "no configure_run in the bench"
} else {
  foreach {match run profile} [regexp -all -inline {"(\w+)":\s*(?:begin\s*)?(profile_\w+)\(\);} $body] {
    dict set run_profile $run $profile
  }
  regexp {default:\s*(profile_\w+)\(\);} $body -> default_profile
}

# runs from tb/runs.list, named as sign-off names their logs
set runs {}
foreach row [split [read_file $root/tb/runs.list] \n] {
  set row [string trim $row]
  if {$row eq "" || [string index $row 0] eq "#"} {
    continue
  }
  set words [lmap word $row {string range $word 1 end}]
  if {![regexp {^test=(\w+)$} [lindex $words 0] -> test]} {
    miss "tb/runs.list: can't read '$row'"
    continue
  }
  set profile [expr {[dict exists $run_profile $test] ? [dict get $run_profile $test] : $default_profile}]
  set skew [expr {[dict exists $profile_skew $profile] ? [dict get $profile_skew $profile] : ""}]
  lappend runs [join $words ,] $test $skew
}
set profiles {}
foreach {name test skew} $runs {
  lappend profiles "$name [expr {$skew eq "" ? "random" : [format "%.1f ns" $skew]}]"
}
say "lane skew of each run: [join [lsort -unique $profiles] {, }]"

# Every release of every run must show the same latency. The first release of
# a run is at its profile's skew, and later ones may follow faults or resets
# that move the lanes, so only the first counts for a skew.
# sign-off's log names: run.test=NAME.log on the RTL, one run.test=NAME.START.log per start on the netlist
set levels {rtl bench .log routed gatesim/final .*.log}
set row "%-7s %-9s %-22s %5s %9s %10s  %s"
say ""
say [format $row level skew run logs releases "first at" "latencies"]
set every {}
set first {}
foreach {level subfolder suffix} $levels {
  set logs_folder $folder/$subfolder
  if {![file isdirectory $logs_folder]} {
    miss "$level: no log folder $logs_folder"
    continue
  }
  foreach {name test skew} $runs {
    set logs [lsort [glob -nocomplain -directory $logs_folder "run.$name$suffix"]]
    if {![llength $logs]} {
      miss "$level $name: no log in $logs_folder"
      continue
    }
    set releases 0
    set firsts {}
    set latencies {}
    foreach log $logs {
      set tail [file tail $log]
      set text [read_file $log]
      if {![regexp -line {^BENCH PASS$} $text]} {
        miss "$level $tail: the run did not pass"
      }
      if {[regexp -line {^SIGNOFF netlist$} $text] != ($level eq "routed")} {
        miss "$level $tail: [expr {$level eq "routed" ? "not a netlist run" : "a netlist run"}]"
      }
      set found {}
      foreach line [regexp -all -inline -line {^release at.*$} $text] {
        if {![regexp {^release at core cycle \d+, first valid word at cycle \d+: latency (\d+) cycles$} $line -> cycles]} {
          miss "$level $tail: can't read '$line'"
          continue
        }
        lappend found $cycles
      }
      if {![regexp -line "^run $test: (\\d+) releases," $text -> counted] || $counted != [llength $found]} {
        miss "$level $tail: [llength $found] release latencies printed, not one for each release that the run counts"
      }
      if {![llength $found]} {
        miss "$level $tail: no release latency"
        continue
      }
      set figures [regexp -all -inline -line {^FIGURE release_latency_cycles (\d+)$} $text]
      if {[llength $figures] != 2 || [lindex $figures 1] != [tcl::mathfunc::max {*}$found]} {
        miss "$level $tail: release_latency_cycles figure missing or not the largest latency"
      }
      incr releases [llength $found]
      lappend firsts [lindex $found 0]
      lappend latencies {*}$found
      lappend every {*}$found
      if {$skew ne ""} {
        dict lappend first [list $level [format %.1f $skew]] [lindex $found 0]
      }
    }
    set skew_text [expr {$skew eq "" ? "random" : [format "%.1f ns" $skew]}]
    say [format $row $level $skew_text $name [llength $logs] $releases [join [lsort -unique -integer $firsts] /] \
      [join [lsort -unique -integer $latencies] /]]
  }
}

# both skews on both levels, one latency everywhere, within the limit
say ""
say "latency of the first release, cycles"
say [format "%-7s %8s %8s" level [format "%.1f ns" 0] [format "%.1f ns" $worst_skew_ns]]
foreach {level subfolder suffix} $levels {
  set cells {}
  foreach skew [list 0.0 [format %.1f $worst_skew_ns]] {
    if {![dict exists $first [list $level $skew]]} {
      miss "$level: no run at $skew ns of lane skew"
      lappend cells -
    } else {
      lappend cells [join [lsort -unique -integer [dict get $first [list $level $skew]]] /]
    }
  }
  say [format "%-7s %8s %8s" $level {*}$cells]
}
set values [lsort -unique -integer $every]
if {![llength $values]} {
  miss "no release latency in any log"
} else {
  say "every release: [join $values /] cycles in [llength $every] releases, limit $limit_cycles"
  if {[llength $values] > 1} {
    miss "the latency differs between releases: [join $values {, }] cycles"
  }
  if {[lindex $values end] > $limit_cycles} {
    miss "release latency [lindex $values end] cycles over $limit_cycles"
  }
}
finish
