# ECO fixes in one sign-off mode, against extracted parasitics
# Run by the flow's 'run' target with SCC_ECO_MODE (func or shift), SCC_ECO_IN and SCC_ECO_OUT,
# databases in RESULTS_DIR. Only endpoints that miss hold and nets that miss slew are changed.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(SCC_ECO_MODE)
read_db $::env(RESULTS_DIR)/$::env(SCC_ECO_IN)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# An endpoint is changed only if it misses hold by this extraction or lies
# within the trigger of a miss, and it then gets delay cells until it has the
# margin. r09's ECO changed every endpoint under 8 ps (559 cells in func),
# where sign-off had found five misses.
set ::scc_eco_hold_trigger 2
set ::scc_eco_hold_margin 8
set ::scc_eco_setup_margin 20
set ::scc_eco_delay_cell BUFx2_ASAP7_75t_R

# Parasitics
# The kit has one extraction rule set, so both corners read the same SPEF, as
# in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_$mode.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_$mode.spef
}

# the mode's sign-off constraints, port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SCC_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc eco_summary {title} {
  puts "eco $::env(SCC_ECO_MODE): $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
eco_summary "before"

# Hold
# Each endpoint under the margin gets delay cells in front of its pin, one
# pass at a time, while its setup slack allows a cell. A cell's own delay is
# read from its pins, and the endpoint's net loses its extracted parasitics
# when the cell splits it, so the slack seen here is pessimistic for hold.
proc hold_endpoints {slack} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $slack -group_path_count 5000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      puts "eco: hold miss at port [get_full_name $pin] is not changed here"
      continue
    }
    dict set found [get_full_name $pin] $pin
  }
  return [dict values $found]
}

set ::scc_eco_changed {}
set ::scc_eco_cells 0
set added 0
set left {}
set fixing [dict create]
foreach pin [hold_endpoints $::scc_eco_hold_trigger] {
  dict set fixing [get_full_name $pin] 1
  puts [format "eco: hold %.1f ps at %s" [get_property $pin slack_min] [get_full_name $pin]]
}
puts "eco: [dict size $fixing] endpoints under the hold trigger of $::scc_eco_hold_trigger ps in $mode"
for {set pass 0} {$pass < 16} {incr pass} {
  set endpoints {}
  if {[dict size $fixing]} {
    foreach pin [hold_endpoints $::scc_eco_hold_margin] {
      if {[dict exists $fixing [get_full_name $pin]]} {
        lappend endpoints $pin
      }
    }
  }
  if {![llength $endpoints]} {
    break
  }
  set inserted 0
  foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[get_property $pin slack_max] < $::scc_eco_setup_margin + 25} {
      dict set left $name [format "hold %.1f ps, setup %.1f ps" [get_property $pin slack_min] [get_property $pin slack_max]]
      continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set index [incr ::scc_eco_cells]
    insert_buffer -buffer_cell $::scc_eco_delay_cell -load_pins $pin \
      -location [list [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]]] \
      -buffer_name eco_hold_${mode}_$index -net_name eco_hold_${mode}_net$index
    lappend ::scc_eco_changed eco_hold_${mode}_$index
    incr inserted
  }
  puts "eco: hold pass $pass, [llength $endpoints] endpoints, $inserted delay cells"
  incr added $inserted
  if {!$inserted} {
    break
  }
}
dict for {name reason} $left {
  puts "eco: hold left at $name: $reason"
}
puts "eco: $added hold delay cells in $mode"

# Slew
# Every driver of a net over its limit is swapped for the next stronger cell
# of its kind and threshold voltage.
set resized 0
set ::scc_eco_slew_done {}
for {set pass 0} {$pass < 3} {incr pass} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set drivers {}
  foreach row [split $text \n] {
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $row -> name limit slew slack]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco: slew report names $name, which is not a pin"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  if {![dict size $drivers]} {
    break
  }
  foreach driver [dict values $drivers] {
    # A buffered net keeps its old extracted wire in this session, so its
    # driver still reads the old slew and is left alone after one change.
    if {[dict exists $::scc_eco_slew_done [get_full_name $driver]]} {
      continue
    }
    dict set ::scc_eco_slew_done [get_full_name $driver] 1
    set inst [get_cells -of_objects $driver]
    set cell [get_name [get_lib_cells -of_objects $inst]]
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)(_ASAP7_75t_[A-Z]+)$} $cell -> base drive flavour]} {
      puts "eco: [get_full_name $inst] ($cell) has no drive strength in its name"
      continue
    }
    set area [get_property [lindex [get_lib_cells */$cell] 0] area]
    set stronger ""
    set stronger_area 0
    foreach other [get_lib_cells */${base}x*${flavour}] {
      set name [get_name $other]
      if {![regexp "^[string map {. \\.} $base]x(p?\[0-9\]+(?:p\[0-9\]+)?f?)$flavour\$" $name]} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      set other_area [get_property $other area]
      if {!$barred && $other_area > $area && ($stronger eq "" || $other_area < $stronger_area)} {
        set stronger $name
        set stronger_area $other_area
      }
    }
    if {$stronger eq ""} {
      # A flop has no stronger twin that may be used, so a buffer beside it
      # takes the net's loads.
      set net [get_nets -of_objects $driver]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set box [[sta::sta_to_db_inst $inst] getBBox]
      set index [incr ::scc_eco_cells]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
        -location [list [$block dbuToMicrons [$box xMax]] [$block dbuToMicrons [$box yMin]]] \
        -buffer_name eco_slew_${mode}_$index -net_name eco_slew_${mode}_net$index
      lappend ::scc_eco_changed eco_slew_${mode}_$index
      puts "eco: [get_full_name $net] buffered after [get_full_name $inst] ($cell)"
      incr resized
      continue
    }
    replace_cell $inst $stronger
    lappend ::scc_eco_changed [[sta::sta_to_db_inst $inst] getName]
    puts "eco: [get_full_name $inst] $cell -> $stronger"
    incr resized
  }
}
puts "eco: $resized drivers resized for slew in $mode"

eco_summary "after, with the changed nets unextracted"
set file [open $::env(RESULTS_DIR)/eco_changes_$mode.txt w]
puts $file [join [lsort -unique $::scc_eco_changed] \n]
close $file
orfs_write_db $::env(RESULTS_DIR)/$::env(SCC_ECO_OUT)
