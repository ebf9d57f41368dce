# Hold endpoints under the flow's margin, as the tree step's repair sees them
# Run by the flow's 'run' target with SCC_IN (a database) and SCC_OUT (a TSV
# of endpoint, cell, slack in ps, capture clock, launch clock, startpoint and
# its cell), with the flow's constraints as SCC_SDC_FILE.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M7
set ::clock_tree_built 1
source $::env(SCC_SDC_FILE)
source $::env(SCC_ROOT)/flow/shift_ports.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

set out [open $::env(SCC_OUT) w]
foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 200000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set start_cell [expr {[get_property $start is_port] ? "port" : [get_property [get_cells -of_objects $start] ref_name]}]
  set end_cell [expr {[get_property $end is_port] ? "port" : [get_property [get_cells -of_objects $end] ref_name]}]
  puts $out [join [list [get_full_name $end] $end_cell [get_property $path slack] \
    [get_name [get_property $path endpoint_clock]] [get_name [get_property $path startpoint_clock]] \
    [get_full_name $start] $start_cell] \t]
}
close $out
