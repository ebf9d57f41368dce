# Power of a database from before routing, on a judged run's workload activity
# openroad -no_init -exit with SCC_ODB, SCC_SDC, SCC_ACTIVITY (sign-off's activity/activity.tcl) and SCC_REPORT

source [file join [file dirname [info script]] physical_common.tcl]
set odb [input_file SCC_ODB]
set activity [input_file SCC_ACTIVITY]

# typical corner, as sign-off's power check
source /opt/orfs/flow/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1212
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libs [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*]
    if {![llength $libs]} {
      stop "no typical $group ${vt}VT library in $lib_dir"
    }
    read_liberty [lindex [lsort $libs] 0]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $odb

# Placement estimate, with clock nets on M7's figures as the tree hooks use
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M7
set ::clock_tree_built 1
read_sdc [input_file SCC_SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The activity file sets ::so::activity by pin name and applies it to the pins
# and ports found; cells that the judged run did not have keep the timer's
# propagated activity.
namespace eval ::so {}
source $activity
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
    incr annotated
  }
}
if {!$annotated} {
  stop "$activity annotates no pin of $odb"
}

line "database $odb"
line "activity $activity, $annotated pins annotated by name"
set power_file [file rootname $::env(SCC_REPORT)].power
report_power -digits 6 > $power_file
set file [open $power_file]
set text [read $file]
close $file

# The configuration's [power.macro_mw] figures, which sign-off adds to the
# SRAMs' typical-only models, are added here too.
set macro_mw {fakeregfile_64x64 2.0 fakeram_256x128 5.0}
set macro_extra 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set macro_extra [expr {$macro_extra + [dict get $macro_mw $master]}]
  }
}

line [format "%-14s %10s %10s %10s %10s" group internal switching leakage "total mW"]
set found {}
foreach row [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $row -> group internal switching leakage total]} {
    set figures [lmap value [list $internal $switching $leakage $total] {expr {$value * 1e3}}]
    if {$group in {Macro Total}} {
      lset figures 3 [expr {[lindex $figures 3] + $macro_extra}]
    }
    line [format "%-14s %10.3f %10.3f %10.3f %10.3f" $group {*}$figures]
    dict set found $group [lindex $figures 3]
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $found $group]} {
    miss "report_power gave no $group row (see $power_file)"
  }
}
if {[dict exists $found Total]} {
  line [format "estimated power %.3f mW, of which %.1f mW are the configuration's SRAM figures" [dict get $found Total] $macro_extra]
}
finish
