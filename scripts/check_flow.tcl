# Flow check on a placed database: constraints that match, constrained endpoints,
# legal macros and cells, connected supplies.
# openroad -exit -no_init scripts/check_flow.tcl, with SCC_ODB and SCC_SDC (one mode a run)

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach name {SCC_ODB SCC_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name names no file"
    exit 1
  }
}

# slow corner views of the cells in every Vt, and the SRAMs' typical views
source /opt/orfs/flow/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1212
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(SCC_ODB)
set block [ord::get_db_block]

# Every query in the SDC must match: OpenSTA only warns about one that doesn't.
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(SCC_SDC)} message]
set sdc_log [utl::redirectStringEnd]
if {$read_error} {
  fail "SDC stops: $message"
}
foreach line [split $sdc_log \n] {
  if {[regexp {STA-\d+} $line] && [regexp -nocase {not found|no match|matches no} $line]} {
    fail "SDC: $line"
  }
}

# Clock and reset ports from design.json. A clock port of another mode has no
# input delay here, and a reset pin is bounded by set_max_delay instead, so the
# first stage of its reset synchronizer counts as constrained.
set file [open [file join [file dirname [info script]] .. design.json]]
set design [read $file]
close $file
set design_ports [regexp -all -inline {"port":\s*"([^"]+)"} $design]
set clock_and_reset_ports [lmap {match name} $design_ports {set name}]
set reset_ports [lmap {match name} [regexp -all -inline {"port":\s*"([^"]+)",\s*"active"} $design] {set name}]

proc reached_only_from {pin ports} {
  set sink [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
  if {![llength $sink]} {
    return 0
  }
  set starts [get_fanin -to $sink -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[get_full_name $start] ni $ports} {
      return 0
    }
  }
  return 1
}

# Whether a register's clock comes through a clock gate. OpenSTA passes no edge
# through an ICG whose SE is held at 1, as in shift, so the registers behind one
# are untimed here although sign-off times them.
proc behind_clock_gate {pin} {
  if {[string first / $pin] < 0} {
    return 0
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

proc launched_behind_clock_gate {pin} {
  set sink [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
  if {![llength $sink]} {
    return 0
  }
  set starts [get_fanin -to $sink -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {![string match */CLK [get_full_name $start]]} {
      return 0
    }
    if {![behind_clock_gate [get_full_name $start]]} {
      return 0
    }
  }
  return 1
}

# unconstrained endpoints, unclocked registers, loops and the like
utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
set section ""
set gated 0
foreach line [split $setup_log \n] {
  if {[regexp {Warning: There (?:is|are) \d+ (.*)\.} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*missing set_input_delay*" $section] && $name in $clock_and_reset_ports} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $section] && [reached_only_from $name $reset_ports]} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $section] && ([behind_clock_gate $name] || [launched_behind_clock_gate $name])} {
    incr gated
    continue
  }
  fail "check_setup, $section: $name"
}
if {$gated} {
  puts "note: $gated endpoints behind or launched behind a clock gate with its test enable held at 1 are untimed by OpenSTA here"
}

# macros: inside the core, on the manufacturing grid, fixed, no overlaps
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# standard cells legal
utl::redirectStringBegin
set placement_error [catch {check_placement -verbose} message]
set placement_log [utl::redirectStringEnd]
if {$placement_error} {
  puts [string range $placement_log 0 2000]
  fail "check_placement: $message"
}

# supplies: every supply pin on a net of its kind, and each grid connected
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open} {
  fail "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

if {$failures} {
  puts "flow check: $failures failed"
  exit 1
}
puts "flow check: passed"
