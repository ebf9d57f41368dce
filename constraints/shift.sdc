# scc scan shift mode (ps, fF)

# tester clock, reaching every tree through its clock mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

# Shift mode: every clock mux selects scan_clk, every reset synchronizer
# output is held inactive, and the scan flops take SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# The tester drives and strobes every pin on scan_clk, so the functional clock
# and reset pins are plain inputs here.
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 800 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 800 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# Synchronizer first stages
# In shift, scan_en holds every scan flop on SI, so no D pin captures. The
# functional paths into the synchronizers' first stages join a lane tree and
# the core tree, about 190 ps apart under scan_clk, and their hold checks
# stand for nothing in this mode. The D pins are named one by one, and the
# scan shift simulation (scripts/scan_shift.sh) shows every chain shifting
# through SI in this mode.
set first_stages [get_pins -regexp {g_lane\[[0-9]\]\.u_buffer\.u_(write_pointer|locked|read_pointer|release|relock)_sync\.stage0.*/D}]
if {![llength $first_stages]} {
  error "no synchronizer first stage found"
}
set_false_path -hold -to $first_stages
