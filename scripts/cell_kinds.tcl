# Cells and cell area of a database by kind
# openroad -no_init -exit scripts/cell_kinds.tcl with SCC_ODB, SCC_REPORT and SCC_KINDS (instance, master, kind,
# area); optional SCC_SIGNOFF_REPORT (sign-off's report.json, whose placed cells and cell area must agree)

source [file join [file dirname [info script]] physical_common.tcl]
set odb [input_file SCC_ODB]
if {![info exists ::env(SCC_KINDS)] || $::env(SCC_KINDS) eq ""} {
  stop "SCC_KINDS names no file"
}

# sign-off's figures, read before the database
set signoff ""
if {[info exists ::env(SCC_SIGNOFF_REPORT)] && $::env(SCC_SIGNOFF_REPORT) ne ""} {
  set signoff [input_file SCC_SIGNOFF_REPORT]
  set file [open $signoff]
  set text [read $file]
  close $file
  if {![regexp {"figures":\s*\{([^\{\}]*)\}} $text -> figures]} {
    stop "$signoff: no figures section"
  }
  foreach figure {placed_cells cell_area_um2} {
    if {![regexp "\"$figure\":\\s*(\[0-9.eE+-\]+)\\s*\[,\n\]" $figures -> value] || ![string is double -strict $value]} {
      stop "$signoff: no figure $figure"
    }
    set signoff_figure($figure) $value
  }
}

read_db $odb
set block [ord::get_db_block]

# Clock tree cells by name: the trunk, SRAM, cfg_clk and scan clock delays of
# the flow's clock scripts, and the tree builder's buffers and dummy loads.
set clock_tree_names {clock_trunk_* sram_clock_buffer* cfg_clock_delay* scan_clock_delay_* clock_leaf_delay* clkbuf* clkload*}

# repair buffers by name prefix
set repair_origins {
  {^place\d+$} "placement repair (place*)"
  {^input\d+$} "input port buffer (input*)"
  {^output\d+$} "output port buffer (output*)"
  {^wire\d+$} "wire repair (wire*)"
  {^load_slew\d+$} "slew repair (load_slew*)"
  {^rebuffer\d+$} "rebuffer (rebuffer*)"
  {^split\d+$} "load split (split*)"
  {^scan_(in|out)_\d+_buffer$} "scan port buffer (scan_*_buffer)"
  {^eco_slew_} "ECO slew repair (eco_slew_*)"
}

proc repair_origin {name} {
  foreach {pattern origin} $::repair_origins {
    if {[regexp $pattern $name]} {
      return $origin
    }
  }
  return other
}

proc signal_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_tree_name {name} {
  foreach pattern $::clock_tree_names {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc unconnected {net} {
  return [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [string match ENDCAP* $type]} {
    return [expr {[string match DECAP* $cell] ? "decap" : "fill"}]
  }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    stop "$name ($cell) has master type $type, which no kind takes"
  }
  if {[hold_origin $name] ne ""} {
    return "hold-fix cell"
  }
  if {[regexp {^TIE(HI|LO)} $cell]} {
    return tie
  }
  if {[regexp {^ICG} $cell]} {
    return "clock gate"
  }
  if {[$master isSequential] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $cell]} {
    return register
  }
  if {[regexp {(^|\.)u_\w*clock_mux\.} $name]} {
    return "clock mux"
  }
  if {![regexp {^(BUF|HB|INV|CKINV)} $cell]} {
    return logic
  }
  set input [signal_net $inst INPUT]
  set output [signal_net $inst OUTPUT]
  set named [clock_tree_name $name]
  if {[unconnected $output] && ($named || ($input ne "NULL" && [$input getSigType] eq "CLOCK"))} {
    return "clock dummy load"
  }
  if {$named || ($output ne "NULL" && [$output getSigType] eq "CLOCK")} {
    return "clock buffer or inverter"
  }
  if {[regexp {^(BUF|HB)} $cell] || [repair_origin $name] ne "other"} {
    return "repair buffer"
  }
  return logic
}

# Count
set placed_kinds {register "clock gate" "clock buffer or inverter" "clock dummy load" "clock mux"
  "hold-fix cell" tie "repair buffer" logic}
set other_kinds {macro tap fill decap}
foreach kind [concat $placed_kinds $other_kinds] {
  set count($kind) 0
  set area($kind) 0.0
}
set repairs {}
set holds {}
set rows [list [join {instance master kind area_um2} \t]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $inst]
  set cell_area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
  if {$kind eq "repair buffer"} {
    dict incr repairs [repair_origin [$inst getName]]
  } elseif {$kind eq "hold-fix cell"} {
    dict incr holds [hold_origin [$inst getName]]
  }
  lappend rows [join [list [string map {\\ {}} [$inst getName]] [$master getName] $kind [format %.5f $cell_area]] \t]
}
set file [open $::env(SCC_KINDS) w]
puts $file [join $rows \n]
close $file

# Report
line "Cells of $odb by kind"
line [format "%-26s %7s %10s" kind cells "area um2"]
set placed 0
set placed_area 0.0
foreach kind $placed_kinds {
  line [format "%-26s %7d %10.2f" $kind $count($kind) $area($kind)]
  incr placed $count($kind)
  set placed_area [expr {$placed_area + $area($kind)}]
}
line [format "%-26s %7d %10.2f" "placed cells" $placed $placed_area]
line ""
line "not counted as placed cells"
foreach kind $other_kinds {
  line [format "%-26s %7d %10.2f" $kind $count($kind) $area($kind)]
}
line ""
line "repair buffers by origin"
foreach {origin cells} [lsort -stride 2 -index 1 -integer -decreasing $repairs] {
  line [format "%7d  %s" $cells $origin]
}
line ""
line "hold-fix cells by origin"
foreach origin $hold_origins {
  line [format "%7d  %s" [expr {[dict exists $holds $origin] ? [dict get $holds $origin] : 0}] $origin]
}
line ""
line "kinds of every instance in $::env(SCC_KINDS)"

# Sign-off's figures count the same cells, so a difference means a kind
# has taken or lost cells that sign-off counts.
if {$signoff eq ""} {
  line "sign-off report: none given (SCC_SIGNOFF_REPORT), so the totals are not compared"
} else {
  foreach {label figure ours digits} [list "placed cells" placed_cells $placed 0 "cell area um2" cell_area_um2 $placed_area 2] {
    set theirs $signoff_figure($figure)
    set difference [expr {$theirs == 0 ? ($ours == 0 ? 0.0 : 100.0) : abs($ours - $theirs) / double($theirs) * 100}]
    set text [format "%s: %.*f against sign-off's %.*f (%s), %.3f%% apart" $label $digits $ours $digits $theirs $signoff \
      $difference]
    if {$difference > 0.1} {
      miss "$text, over 0.1%"
    } else {
      line $text
    }
  }
}
finish
