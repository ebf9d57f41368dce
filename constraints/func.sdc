# scc functional mode (ps, fF)

# core and register clocks, one generator, edge-aligned
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]

# recovered lane clocks
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk_$lane -period 4000 [get_ports rx_clk_$lane]
}
set_clock_uncertainty -setup 160 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

# Functional mode: the clock muxes select the functional clocks and the scan
# flops take their D inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# lane ports, against rx_clk_i at the pin
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_inputs [get_ports [list rx_data_$lane\[*\] rx_valid_$lane]]
  set_input_delay -clock rx_clk_$lane -max 1800 $lane_inputs
  set_input_delay -clock rx_clk_$lane -min 250 $lane_inputs
}

# DDC sample bus, against the mean core_clk arrival
set ddc_outputs [get_ports {ddc_data[*] ddc_valid}]
set_output_delay {*}[at_mean_arrival core_clk] -max 450 $ddc_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $ddc_outputs

# AXI4-Lite, against the mean cfg_clk arrival
set register_clock [at_mean_arrival cfg_clk]
set_input_delay {*}$register_clock -max 800 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$register_clock -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$register_clock -max 800 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$register_clock -min 0 [get_ports s_axi_* -filter "direction == output"]

# scan ports, against the clock of each chain: 0 to 7 the lanes, 8 the
# register block, 9 to 31 the core
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain < 8} {
    set chain_clock [at_mean_arrival rx_clk_$chain]
  } elseif {$chain == 8} {
    set chain_clock $register_clock
  } else {
    set chain_clock [at_mean_arrival core_clk]
  }
  set_input_delay {*}$chain_clock -max 800 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$chain_clock -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$chain_clock -max 800 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$chain_clock -min 0 [get_ports scan_out\[$chain\]]
}

# The flow passes its constraints from stage to stage through write_sdc. A
# flop whose master is swapped (scan replacement, resizing) gets new pins, and
# an exception then loses its -to list and is written as one on every path of
# the clock. The flow's copy (flow/flow.sdc) sets scc_flow_copy, names the
# synchronizer cells instead of their D pins, and leaves out
# -ignore_clock_latency, which only tightens the bound. Sign-off reads the
# pins with the option.
if {[info exists ::scc_flow_copy]} {
  set latency_option {}
} else {
  set latency_option -ignore_clock_latency
}

# First synchronizer stages by name. An empty match would turn the exception
# into one on every path of the clock, so it stops the read instead.
proc first_stages {pattern} {
  set pins [get_pins -regexp $pattern]
  if {![llength $pins]} {
    error "no synchronizer stage matches $pattern"
  }
  if {[info exists ::scc_flow_copy]} {
    return [get_cells -of_objects $pins]
  }
  return $pins
}

# Reset pins are asynchronous and reach only the first stage of their reset
# synchronizer. The bound keeps the release within one core cycle of the pin,
# and hold does not apply to an asynchronous input.
set_max_delay 1000 {*}$latency_option -from [get_ports core_rst_n] \
  -to [first_stages {u_core_reset_sync\.stage0.*/D}]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1000 {*}$latency_option -from [get_ports cfg_rst_n] \
  -to [first_stages {u_cfg_reset_sync\.stage0.*/D}]
set_false_path -hold -from [get_ports cfg_rst_n]

for {set lane 0} {$lane < 8} {incr lane} {
  set reset_stage [first_stages "g_lane\\\[$lane\\\]\\.u_rx_reset_sync\\.stage0.*/D"]
  set core_stages [first_stages "g_lane\\\[$lane\\\]\\.u_buffer\\.u_(write_pointer|locked)_sync\\.stage0.*/D"]
  set lane_stages [first_stages "g_lane\\\[$lane\\\]\\.u_buffer\\.u_(read_pointer|release|relock)_sync\\.stage0.*/D"]

  # lane reset pin, asynchronous, as above
  set_max_delay 1000 {*}$latency_option -from [get_ports rx_rst_n_$lane] -to $reset_stage
  set_false_path -hold -from [get_ports rx_rst_n_$lane]

  # Gray write pointer and lock flag into the core's synchronizer. The lane
  # clock is asynchronous to core_clk, so the path is bounded rather than
  # timed, which also keeps the pointer bits within one core cycle of each other.
  set_max_delay 1000 {*}$latency_option -from [get_clocks rx_clk_$lane] -to $core_stages
  set_false_path -hold -from [get_clocks rx_clk_$lane] -to $core_stages

  # Gray read pointer, release and relock flags into the lane's synchronizer,
  # bounded for the same reason.
  set_max_delay 1000 {*}$latency_option -from [get_clocks core_clk] -to $lane_stages
  set_false_path -hold -from [get_clocks core_clk] -to $lane_stages
}
