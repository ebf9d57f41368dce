# Hand-off views read back as chip integration reads them
# openroad -no_init -exit scripts/handoff_check.tcl with SCC_HANDOFF (the views' folder), SCC_TOP (a top that
# instantiates scc), SCC_PLATFORM (the kit's folder), SCC_CONFIG (signoff/scc.toml), SCC_SDC (func mode) and SCC_REPORT

source [file join [file dirname [info script]] physical_common.tcl]

set handoff [input_file SCC_HANDOFF]
set top_file [input_file SCC_TOP]
set platform [input_file SCC_PLATFORM]
set config_file [input_file SCC_CONFIG]
set sdc_file [input_file SCC_SDC]

# every view present
set views {scc.gds scc.lef scc.v scc_slow.lib scc_fast.lib scc_slow.spef scc_fast.spef func.sdc shift.sdc}
set absent 0
foreach view $views {
  set path [file join $handoff $view]
  if {![file isfile $path] || [file size $path] == 0} {
    miss "view $view is missing or empty in $handoff"
    incr absent
  }
}
if {$absent} {
  finish
}
line "views: [join $views {, }] in $handoff"

# Expands a port declaration into its bits.
proc port_bits {name high low} {
  if {$high eq ""} {
    return [list $name]
  }
  set bits {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set bit $high} {$bit != $low + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Lists the first few names of a long list.
proc first_names {names} {
  set shown [lrange [lsort -dictionary $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown {, }]
}

# Compares two sets of names and reports either side's extras.
proc compare_names {what names other_names this_view other_view} {
  set only_here {}
  foreach name $names {
    if {$name ni $other_names} {
      lappend only_here $name
    }
  }
  set only_there {}
  foreach name $other_names {
    if {$name ni $names} {
      lappend only_there $name
    }
  }
  if {[llength $only_here]} {
    miss "$what: [llength $only_here] in $this_view but not in $other_view: [first_names $only_here]"
  }
  if {[llength $only_there]} {
    miss "$what: [llength $only_there] in $other_view but not in $this_view: [first_names $only_there]"
  }
  return [expr {![llength $only_here] && ![llength $only_there]}]
}

# netlist ports and masters
set netlist_ports {}
set netlist_masters {}
set file [open [file join $handoff scc.v]]
set in_module 0
set ended 0
while {[gets $file row] >= 0} {
  if {!$in_module} {
    set in_module [regexp {^module scc\M} $row]
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;} $row -> direction high low name]} {
    foreach bit [port_bits $name $high $low] {
      dict set netlist_ports $bit $direction
    }
  } elseif {[regexp {^\s*(?:input|output|inout)\M} $row]} {
    miss "netlist: can't read the declaration '[string trim $row]'"
  } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $row -> master]} {
    dict incr netlist_masters $master
  } elseif {[regexp {^endmodule} $row]} {
    set ended 1
    break
  }
}
close $file
if {!$ended || ![dict size $netlist_ports]} {
  stop "netlist: no complete module scc with ports in scc.v"
}
set instances [tcl::mathop::+ {*}[dict values $netlist_masters]]
line "netlist: [dict size $netlist_ports] port bits, $instances instances of [dict size $netlist_masters] masters"

# kit, cell and macro LEFs, then the block's own
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  lappend lefs $platform/lef/$macro.lef
}
lappend lefs [file join $handoff scc.lef]
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    stop "LEF [file tail $lef] can't be read: $message"
  }
}
set db [ord::get_db]

set unknown_masters {}
foreach master [dict keys $netlist_masters] {
  if {[$db findMaster $master] eq "NULL"} {
    lappend unknown_masters $master
  }
}
if {[llength $unknown_masters]} {
  miss "netlist: [llength $unknown_masters] masters have no LEF: [first_names $unknown_masters]"
}

# Liberty views in the timer, one corner each
define_corners slow fast
foreach corner {slow fast} {
  if {[catch {read_liberty -corner $corner [file join $handoff scc_$corner.lib]} message]} {
    miss "scc_$corner.lib can't be read by the timer: $message"
  }
}
set liberty_cells [get_lib_cells -quiet */scc]
if {[llength $liberty_cells] != 2} {
  miss "the timer found [llength $liberty_cells] Liberty cells scc, not one per corner"
} else {
  line "timer: [join [lmap cell $liberty_cells {get_full_name $cell}] { and }] read"
}

# scc as a black box in a top of its own
if {[catch {read_verilog $top_file; link_design handoff_top} message]} {
  stop "the top [file tail $top_file] does not link against the block's LEF: $message"
}
set instance [[ord::get_db_block] findInst u_scc]
if {$instance eq "NULL"} {
  stop "the top [file tail $top_file] has no instance u_scc"
}
set macro [$instance getMaster]
if {[$macro getName] ne "scc" || ![$macro isBlock]} {
  stop "u_scc is bound to [$macro getName] of class [$macro getType], not to the block scc"
}
set width [$macro getWidth]
set height [$macro getHeight]
set micron [$db getDbuPerMicron]
line "LEF: macro scc, [expr {$width / double($micron)}] by [expr {$height / double($micron)}] um"

# LEF pins against the netlist's ports
set lef_ports {}
set supply_shapes {}
set pin_layers {}
set off_edge {}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
foreach mterm [$macro getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_shapes $name [list [$mterm getSigType] $shapes]
    continue
  }
  dict set lef_ports $name [string tolower [$mterm getIoType]]
  if {![llength $shapes]} {
    miss "LEF pin $name has no shape"
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    dict incr pin_layers $layer
    if {$layer ni $signal_layers} {
      miss "LEF pin $name has a shape on $layer, outside the signal layers M1 to M7"
    }
    if {$x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height} {
      lappend off_edge $name
    }
  }
}
if {[llength $off_edge]} {
  miss "LEF: [llength $off_edge] pins do not reach the block's edge: [first_names $off_edge]"
}
if {[compare_names "port bits" [dict keys $netlist_ports] [dict keys $lef_ports] netlist LEF]} {
  set wrong_direction {}
  dict for {name direction} $netlist_ports {
    if {[dict get $lef_ports $name] ne $direction} {
      lappend wrong_direction $name
    }
  }
  if {[llength $wrong_direction]} {
    miss "LEF: [llength $wrong_direction] pins differ in direction from the netlist: [first_names $wrong_direction]"
  }
}
set layer_counts {}
dict for {layer count} $pin_layers {
  lappend layer_counts "$count on $layer"
}
line "LEF: [dict size $lef_ports] signal pins, shapes [join $layer_counts {, }]"

# supply pins, M9 only
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supply_shapes $name]} {
    miss "LEF: no supply pin $name"
    continue
  }
  lassign [dict get $supply_shapes $name] found shapes
  if {$found ne $use} {
    miss "LEF: supply pin $name is $found, not $use"
  }
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {$layers ne "M9"} {
    miss "LEF: supply pin $name has shapes on '[join $layers { }]', not on M9 alone"
  }
  line "LEF: $name $found, [llength $shapes] shapes on [join $layers { }]"
}
foreach name [dict keys $supply_shapes] {
  if {$name ni {VDD VSS}} {
    miss "LEF: unexpected supply pin $name"
  }
}

# Obstructions on every signal layer. The chip connects to the supply pins
# on M9, so an obstruction there must leave them free.
set obstructions {}
foreach box [$macro getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set area [expr {double($width) * $height}]
set coverage {}
foreach layer $signal_layers {
  if {![dict exists $obstructions $layer]} {
    miss "LEF: no obstruction on $layer"
    continue
  }
  set covered 0.0
  foreach box [dict get $obstructions $layer] {
    lassign $box x0 y0 x1 y1
    set covered [expr {$covered + double($x1 - $x0) * ($y1 - $y0)}]
  }
  lappend coverage "$layer [format %.1f [expr {100.0 * $covered / $area}]]%"
}
line "LEF: obstructions [join $coverage {, }] of the outline, other layers [join [lsort [lmap layer [dict keys $obstructions] {if {$layer in $signal_layers} continue; set layer}]] { }]"
if {[dict exists $obstructions M9]} {
  foreach box [dict get $obstructions M9] {
    lassign $box x0 y0 x1 y1
    dict for {name supply} $supply_shapes {
      foreach shape [lindex $supply [1]] {
        lassign $shape layer a0 b0 a1 b1
        if {$layer eq "M9" && $a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
          miss "LEF: an M9 obstruction covers supply pin $name"
          break
        }
      }
    }
  }
}

# Liberty reader
# Every line must be one the hand-off's Liberty writer makes, inside a group
# where it belongs, so that nothing in a view goes unread.
set liberty_groups {
  root {library}
  library {lu_table_template type cell}
  lu_table_template {}
  type {}
  cell {pin bus}
  bus {pin}
  pin {timing}
  timing {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}
  cell_rise {} cell_fall {} rise_transition {} fall_transition {} rise_constraint {} fall_constraint {}
}
set liberty_attributes {
  library {comment delay_model simulation capacitive_load_unit leakage_power_unit current_unit
    pulling_resistance_unit time_unit voltage_unit library_features input_threshold_pct_rise
    input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall
    slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall slew_upper_threshold_pct_rise
    slew_upper_threshold_pct_fall slew_derate_from_library nom_process nom_temperature nom_voltage}
  lu_table_template {variable_1 index_1}
  type {base_type data_type bit_width bit_from bit_to}
  cell {area is_macro_cell}
  bus {bus_type direction capacitance}
  pin {direction capacitance clock}
  timing {related_pin timing_type timing_sense}
  cell_rise {index_1 values} cell_fall {index_1 values} rise_transition {index_1 values}
  fall_transition {index_1 values} rise_constraint {index_1 values} fall_constraint {index_1 values}
}
set timing_types {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}

# Numbers of a quoted, comma-separated Liberty list.
proc liberty_numbers {text} {
  set numbers {}
  foreach value [split [string map {\" {}} $text] ,] {
    set value [string trim $value]
    if {![string is double -strict $value]} {
      error "'$value' is not a number"
    }
    lappend numbers $value
  }
  return $numbers
}

# Reads one Liberty file into {library NAME units {...} templates {...} pins {NAME {direction DIR arcs {...}}}}.
# An arc is {related_pin timing_type rise fall}, each a table {index values}.
proc read_liberty_view {path} {
  global liberty_groups liberty_attributes timing_types
  set file [open $path]
  set text [read $file]
  close $file
  set text [string map [list "\\\n" " "] $text]
  set view [dict create pins {} templates {} units {}]
  set stack {root}
  set number 0
  foreach row [split $text \n] {
    incr number
    set row [string trim $row]
    set context [lindex $stack end]
    if {$row eq ""} {
      continue
    }
    if {$row eq "\}"} {
      if {[llength $stack] == 1} {
        error "line $number: a group closes that was never opened"
      }
      switch -- $context {
        pin {
          dict set view pins $pin_name [dict create direction $pin_direction arcs $arcs]
        }
        timing {
          if {$timing_type eq "" || ($related eq "" && ![string match *_clock_tree_path $timing_type])} {
            error "line $number: a timing group without timing_type or related_pin"
          }
          if {![llength [dict get $tables rise]] || ![llength [dict get $tables fall]]} {
            error "line $number: a $timing_type arc without both its rise and fall tables"
          }
          lappend arcs [list $related $timing_type [dict get $tables rise] [dict get $tables fall]]
        }
        cell_rise - rise_constraint - cell_fall - fall_constraint {
          if {!([llength $table_values] == 1 && ![llength $table_index]) &&
              !([llength $table_values] == [llength $table_index] && [llength $table_index] > 1)} {
            error "line $number: a table of [llength $table_values] values on [llength $table_index] points"
          }
          dict set tables [expr {[string match *rise* $context] ? "rise" : "fall"}] [list $table_index $table_values]
        }
        lu_table_template {
          dict set view templates $template_name $table_index
        }
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $row -> group argument]} {
      if {$group ni [dict get $liberty_groups $context]} {
        error "line $number: unread group $group in $context"
      }
      lappend stack $group
      switch -- $group {
        library {
          dict set view library $argument
        }
        cell {
          if {[dict exists $view cell]} {
            error "line $number: a second cell $argument"
          }
          dict set view cell $argument
        }
        pin {
          set pin_name $argument
          set pin_direction [expr {$context eq "bus" ? $bus_direction : ""}]
          set arcs {}
        }
        bus {
          set bus_direction ""
        }
        timing {
          set related ""
          set timing_type ""
          set tables [dict create rise {} fall {}]
        }
        lu_table_template {
          set template_name $argument
          set table_index {}
        }
        default {
          if {[string match *_constraint $group] || [string match cell_* $group] || [string match *_transition $group]} {
            if {$argument eq "scalar"} {
              set table_index {}
            } elseif {[dict exists $view templates $argument]} {
              set table_index [dict get $view templates $argument]
            } else {
              error "line $number: table template $argument is not defined"
            }
            set table_values {}
          }
        }
      }
      continue
    }
    # The writer leaves the semicolon off some simple attributes (area).
    if {[regexp {^(\w+)\s*:\s*("[^"]*"|[^\s";]+)\s*;?$} $row -> attribute value]} {
      set value [string trim $value \"]
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $row -> attribute value]} {
    } else {
      error "line $number: can't read '$row'"
    }
    if {$attribute ni [dict get $liberty_attributes $context]} {
      error "line $number: unread attribute $attribute in $context"
    }
    switch -- $attribute {
      time_unit - capacitive_load_unit {
        dict set view units $attribute [string map {{ } {} \" {}} $value]
      }
      direction {
        if {$context eq "bus"} {
          set bus_direction $value
        } else {
          set pin_direction $value
        }
      }
      related_pin {
        set related $value
      }
      timing_type {
        if {$value ni $timing_types} {
          error "line $number: unread timing type $value"
        }
        set timing_type $value
      }
      index_1 {
        set table_index [liberty_numbers $value]
      }
      values {
        set table_values [liberty_numbers $value]
      }
    }
  }
  if {[llength $stack] != 1} {
    error "the file ends inside group [lindex $stack end]"
  }
  if {![dict exists $view cell]} {
    error "no cell"
  }
  dict for {unit value} {time_unit 1ps capacitive_load_unit 1,fF} {
    if {![dict exists $view units $unit] || [dict get $view units $unit] ne $value} {
      error "$unit is not $value"
    }
  }
  return $view
}

# Value of a one-dimensional table at an index, interpolated, or extrapolated from the nearest two points.
proc table_value {table at} {
  lassign $table index values
  if {![llength $index]} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && [lindex $index $i+1] < $at} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# budgets, clocks and allowances from the sign-off configuration
set toml_reader {
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
limits = tomllib.load(open(config["include"], "rb")) if "include" in config else config
for clock in limits["timing"]["clock"]:
    if "func" in clock["modes"]:
        hold, setup = clock["uncertainty_ns"]
        print("clock", "{%s}" % " ".join(clock["name"]), clock["period_ns"], hold, setup)
for port in limits["timing"]["port"]:
    if "func" in port.get("modes", []):
        for kind in ("input", "output"):
            if kind + "_ns" in port:
                low, high = port[kind + "_ns"]
                print("port", "{%s}" % " ".join(port["name"]), kind, low, high, port.get("against", "mean"))
    elif "load_ff" in port:
        print("load", "{%s}" % " ".join(port["name"]), port["load_ff"])
for allow in config.get("allow", []):
    if allow["what"] in ("unread_input", "constant_output"):
        print("allow", "{%s}" % " ".join(allow["names"]), allow["what"])
}
if {[catch {exec python3 -c $toml_reader $config_file} budget_rows]} {
  stop "the sign-off configuration $config_file can't be read: $budget_rows"
}
set clock_budgets {}
set port_budgets {}
set allowed {}
set load_ff ""
foreach row [split $budget_rows \n] {
  switch -- [lindex $row 0] {
    clock {
      lassign $row - names period hold setup
      foreach name $names {
        lappend clock_budgets [list $name [expr {$period * 1000}] [expr {$hold * 1000}] [expr {$setup * 1000}]]
      }
    }
    port {
      lassign $row - names kind low high against
      lappend port_budgets [list $names $kind [expr {$low * 1000}] [expr {$high * 1000}] $against]
    }
    load {
      set load_ff [lindex $row 2]
    }
    allow {
      foreach name [lindex $row 1] {
        dict set allowed $name [lindex $row 2]
      }
    }
  }
}
if {![llength $clock_budgets] || ![llength $port_budgets] || $load_ff eq ""} {
  stop "the sign-off configuration $config_file gives no clocks, port budgets or load for func"
}

# A name matches a pattern of the configuration by itself or by its bus.
proc matches {patterns name} {
  regsub {\[\d+\]$} $name {} base
  foreach pattern $patterns {
    set pattern [string map {\[ \\\[ \] \\\]} $pattern]
    if {[string match $pattern $name] || [string match $pattern $base]} {
      return 1
    }
  }
  return 0
}

# Port delays of the func SDC
# The SDC runs in a safe interpreter of its own, where each command that
# names ports, clocks or delays is recorded and every other one does nothing.
set sdc_ports $netlist_ports
set sdc_delays {}
set sdc_clocks {}
set sdc_constants {}

proc sdc_expand {objects} {
  global sdc_ports
  if {[lindex $objects 0] ne "PORTS"} {
    error "'$objects' names no ports"
  }
  lassign $objects - patterns filter
  set found {}
  foreach pattern $patterns {
    set pattern [string map {\[ \\\[ \] \\\]} $pattern]
    set matched 0
    dict for {name direction} $sdc_ports {
      if {[string match $pattern $name] && ($filter eq "" || $direction eq $filter)} {
        lappend found $name
        set matched 1
      }
    }
    if {!$matched} {
      error "no port matches $pattern"
    }
  }
  return $found
}

proc sdc_delay {kind args} {
  global sdc_delays
  set sides {}
  set clock ""
  set reference pin
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -clock {
        set clock [lindex $args [incr i]]
      }
      -reference_pin {
        set reference [lindex $args [incr i]]
      }
      -add_delay {}
      default {
        if {[string index $word 0] eq "-"} {
          error "$kind delay option $word is not read"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2} {
    error "$kind delay '$args' has no single value and object"
  }
  lassign $values value objects
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach port [sdc_expand $objects] {
    foreach side $sides {
      dict set sdc_delays $port kind $kind
      dict set sdc_delays $port clock $clock
      dict set sdc_delays $port reference $reference
      dict set sdc_delays $port $side $value
    }
  }
}

proc sdc_clock {args} {
  global sdc_clocks
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  dict set sdc_clocks $name [sdc_expand [lindex $args end]]
}

proc sdc_constant {value objects} {
  global sdc_constants
  foreach port [sdc_expand $objects] {
    dict set sdc_constants $port $value
  }
}

set sdc_interpreter [interp create -safe]
interp alias $sdc_interpreter set_input_delay {} sdc_delay input
interp alias $sdc_interpreter set_output_delay {} sdc_delay output
interp alias $sdc_interpreter create_clock {} sdc_clock
interp alias $sdc_interpreter set_case_analysis {} sdc_constant
$sdc_interpreter eval {
  proc unknown {args} {}
  proc source {args} {}
  proc get_ports {args} {
    set filter ""
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      if {[lindex $args $i] eq "-filter"} {
        regexp {direction == (\w+)} [lindex $args [incr i]] -> filter
      } else {
        lappend patterns {*}[lindex $args $i]
      }
    }
    return [list PORTS $patterns $filter]
  }
  proc all_inputs {args} {
    return [list PORTS * input]
  }
  proc all_outputs {args} {
    return [list PORTS * output]
  }
  proc get_pins {args} {
    return pins
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin mean]
  }
}
set file [open $sdc_file]
set sdc_text [read $file]
close $file
if {[catch {$sdc_interpreter eval $sdc_text} message]} {
  stop "[file tail $sdc_file] can't be read for its port delays: $message"
}
interp delete $sdc_interpreter
line "[file tail $sdc_file]: [dict size $sdc_clocks] clocks, delays on [dict size $sdc_delays] ports, [dict size $sdc_constants] ports held by case analysis"

# Each judged port: its kind, clock, reference and budget, from the SDC and
# the configuration, which must agree.
set judged {}
dict for {port delay} $sdc_delays {
  set budget ""
  foreach candidate $port_budgets {
    if {[lindex $candidate 1] eq [dict get $delay kind] && [matches [lindex $candidate 0] $port]} {
      set budget $candidate
      break
    }
  }
  if {$budget eq ""} {
    miss "$port: the SDC sets an [dict get $delay kind] delay that the configuration gives no budget for"
    continue
  }
  lassign $budget - kind low high against
  set reference [expr {[dict get $delay reference] eq "mean" ? "mean" : "pin"}]
  foreach {side value} [list min $low max $high] {
    if {![dict exists $delay $side] || abs([dict get $delay $side] - $value) > 0.001} {
      miss "$port: the SDC's $side $kind delay differs from the configuration's $value ps"
    }
  }
  if {$reference ne $against} {
    miss "$port: the SDC counts its delay from the $reference, the configuration from the $against"
  }
  set clock [dict get $delay clock]
  set clock_budget ""
  foreach candidate $clock_budgets {
    if {[string match [lindex $candidate 0] $clock]} {
      set clock_budget [lrange $candidate 1 end]
      break
    }
  }
  if {$clock_budget eq "" || ![dict exists $sdc_clocks $clock]} {
    miss "$port: its clock '$clock' has no func period in the configuration or no clock port in the SDC"
    continue
  }
  dict set judged $port [list $kind $clock [dict get $sdc_clocks $clock] $reference $low $high {*}$clock_budget]
}

# Every Liberty view against the netlist and the budgets.
# The margin of each arc is what is left of its budget, with the clock's
# uncertainty taken off:
#   input setup   period - setup uncertainty - reference - max delay - setup arc
#   input hold    reference + min delay - hold uncertainty - hold arc
#   output max    period + reference - setup uncertainty - max delay - clock-to-output
#   output min    clock-to-output - reference + min delay - hold uncertainty
# where the reference is 0 for a delay at the clock pin, or else the mean
# clock arrival at the registers, taken as the midpoint of the view's
# min_clock_tree_path and max_clock_tree_path for the rising edge. Outputs are
# read at the configuration's load.
#
# Tolerance: 5 ps, for the midpoint standing in for the mean arrival. On r08
# (variant gated, commit 2511f89) the two differed by at most 2.4 ps
# (core_clk at SS, 316.7 against 314.3 ps), and linear interpolation in the
# load tables adds under 0.1 ps. The views are nominal, because
# write_timing_model leaves the SDC's derates out, so these margins are not
# sign-off's slack (on r08 they were 3 to 25 ps above it on the ports
# compared).
set tolerance 5.0
line "budget tolerance $tolerance ps, outputs at $load_ff fF"

# In func, scan_in reaches only the scan-in gates, which scan_en holds shut,
# so the views carry no arc for it.
set gated_inputs {scan_in}
foreach corner {slow fast} {
  set path [file join $handoff scc_$corner.lib]
  if {[catch {read_liberty_view $path} view]} {
    miss "scc_$corner.lib: $view"
    continue
  }
  if {[dict get $view cell] ne "scc"} {
    miss "scc_$corner.lib: its cell is [dict get $view cell], not scc"
  }
  set pins [dict get $view pins]

  set names [dict keys $pins]
  set supplies [lmap name $names {if {$name ni {VDD VSS}} continue; set name}]
  if {[compare_names "port bits" [dict keys $netlist_ports] [lmap name $names {if {$name in {VDD VSS}} continue; set name}] netlist scc_$corner.lib]} {
    dict for {name direction} $netlist_ports {
      if {[dict get $pins $name direction] ne $direction} {
        miss "scc_$corner.lib: $name is [dict get $pins $name direction], in the netlist $direction"
      }
    }
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    miss "scc_$corner.lib: supply pins '[join $supplies { }]', the LEF has VDD and VSS"
  }

  # clock insertion of each clock pin
  set insertion {}
  dict for {name pin} $pins {
    foreach arc [dict get $pin arcs] {
      lassign $arc related type rise
      if {$type in {min_clock_tree_path max_clock_tree_path}} {
        dict set insertion $name $type [table_value $rise 0]
      }
    }
  }

  set references {}
  dict for {name times} $insertion {
    lappend references [format "%s %.1f to %.1f ps" $name [dict get $times min_clock_tree_path] [dict get $times max_clock_tree_path]]
  }
  line "scc_$corner.lib: clock insertion [join $references {, }]"

  set worst {}
  set counts {}
  set unjudged {}
  dict for {port setting} $judged {
    lassign $setting kind clock clock_ports reference low high period hold_uncertainty setup_uncertainty
    set clock_port [lindex $clock_ports 0]
    if {![dict exists $pins $port]} {
      continue
    }
    if {![dict exists $insertion $clock_port min_clock_tree_path] || ![dict exists $insertion $clock_port max_clock_tree_path]} {
      miss "scc_$corner.lib: clock pin $clock_port has no clock tree path"
      continue
    }
    set latency [expr {$reference eq "pin" ? 0.0 :
      ([dict get $insertion $clock_port min_clock_tree_path] + [dict get $insertion $clock_port max_clock_tree_path]) / 2}]

    set found {}
    foreach arc [dict get $pins $port arcs] {
      lassign $arc related type rise fall
      if {$related ne $clock_port} {
        dict lappend unjudged "$type against $related" $port
        continue
      }
      if {$type eq "rising_edge"} {
        set values [list [table_value $rise $load_ff] [table_value $fall $load_ff]]
      } else {
        set values [list [table_value $rise 0] [table_value $fall 0]]
      }
      dict lappend found $type {*}$values
    }
    if {$kind eq "input"} {
      set checks {setup_rising hold_rising}
    } else {
      set checks {rising_edge}
    }
    if {![dict size $found]} {
      set allowance ""
      dict for {pattern what} $allowed {
        if {[matches [list $pattern] $port]} {
          set allowance $what
        }
      }
      if {($kind eq "input" && $allowance eq "unread_input") || ($kind eq "output" && $allowance eq "constant_output")} {
        dict lappend counts "$allowance in the sign-off configuration" $port
        continue
      }
      if {$kind eq "input" && [matches $gated_inputs $port]} {
        dict lappend counts "closed by scan_en in func" $port
        continue
      }
    }
    foreach type $checks {
      if {![dict exists $found $type]} {
        miss "scc_$corner.lib: $port has no $type arc against $clock_port"
      }
    }
    set margins {}
    if {[dict exists $found setup_rising]} {
      set arc [tcl::mathfunc::max {*}[dict get $found setup_rising]]
      lappend margins "$kind setup" [expr {$period - $setup_uncertainty - $latency - $high - $arc}] $arc
    }
    if {[dict exists $found hold_rising]} {
      set arc [tcl::mathfunc::max {*}[dict get $found hold_rising]]
      lappend margins "$kind hold" [expr {$latency + $low - $hold_uncertainty - $arc}] $arc
    }
    if {[dict exists $found rising_edge]} {
      set late [tcl::mathfunc::max {*}[dict get $found rising_edge]]
      set early [tcl::mathfunc::min {*}[dict get $found rising_edge]]
      lappend margins "$kind max" [expr {$period + $latency - $setup_uncertainty - $high - $late}] $late
      lappend margins "$kind min" [expr {$early - $latency + $low - $hold_uncertainty}] $early
    }
    foreach {check margin arc} $margins {
      set group "$check against $clock"
      regsub {rx_clk_\d} $group {rx_clk_i} group
      dict lappend counts $group $port
      if {![dict exists $worst $group] || $margin < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $margin $port $arc $latency]
      }
      if {$margin < -$tolerance} {
        miss "scc_$corner.lib: $port $check arc [format %.1f $arc] ps against $clock misses its budget by [format %.1f [expr {-$margin}]] ps"
      }
    }
  }
  dict for {name pin} $pins {
    if {[dict exists $judged $name]} {
      continue
    }
    foreach arc [dict get $pin arcs] {
      lassign $arc related type
      if {$type ni {min_clock_tree_path max_clock_tree_path}} {
        dict lappend unjudged "$type against $related" $name
      }
    }
  }
  foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] margin port arc latency
    line [format "scc_%s.lib: %-26s %3d ports, least margin %7.1f ps at %s (arc %.1f ps, reference %.1f ps)" \
      $corner $group [llength [dict get $counts $group]] $margin $port $arc $latency]
  }
  dict for {group names} $counts {
    if {![dict exists $worst $group]} {
      line "scc_$corner.lib: no arc on [llength $names] ports, $group: [first_names $names]"
    }
  }
  dict for {group names} $unjudged {
    line "scc_$corner.lib: $group outside the port budgets: [first_names $names]"
  }
}

# SPEF header and ports
foreach corner {slow fast} {
  set path [file join $handoff scc_$corner.spef]
  set file [open $path]
  set names {}
  set ports {}
  set design ""
  set section ""
  while {[gets $file row] >= 0} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $row -> design]} {
      continue
    }
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET)\M} $row -> section]} {
      if {$section eq "D_NET"} {
        break
      }
      continue
    }
    if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $row -> key name]} {
      dict set names $key [string map {\\ {}} $name]
    } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])\M} $row -> key]} {
      lappend ports [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
    }
  }
  close $file
  if {$design ne "scc"} {
    miss "scc_$corner.spef: design '$design', not scc"
  }
  compare_names "port bits" [dict keys $netlist_ports] $ports netlist scc_$corner.spef
  line "scc_$corner.spef: design $design, [llength $ports] ports"
}

finish
