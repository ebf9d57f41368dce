# Flow constraints: the functional mode, with the scan controls left free and scan_clk added

set ::scc_flow_copy 1
source $::env(SCC_ROOT)/constraints/func.sdc

# scan_out setup guard
# Each chain's last flop reaches its scan_out pin against an 0.8 ns output
# delay. Under the ECO's extraction of r10 the fifteen worst func setup
# endpoints at SS were all scan_out pins (+1.6 ps at scan_out[14], a flop
# 20 um from its pin with four functional loads on its QN), and the ECO's full
# reroute of r09 moved such a path by 28 ps. The flow repairs these paths
# against 825 ps, 25 ps beyond the budget. Flow only: sign-off keeps 800.
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain < 8} {
    set guard_clock [at_mean_arrival rx_clk_$chain]
  } elseif {$chain == 8} {
    set guard_clock [at_mean_arrival cfg_clk]
  } else {
    set guard_clock [at_mean_arrival core_clk]
  }
  set_output_delay {*}$guard_clock -max 825 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$guard_clock -min 0 [get_ports scan_out\[$chain\]]
}

# Both scan controls are released so that the flow times and repairs the shift
# paths too. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_mode scan_en}]

# tester clock through the clock muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan_clk and the functional clocks never run together, because scan_mode
# selects one of them at every clock mux.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk cfg_clk rx_clk_*}]

# Under scan_clk the functional paths into the synchronizers' first stages
# join two trees of different latency. Shift uses only SI, where the D checks
# are off, and these paths are clock crossings in every other mode, so the
# flow does not repair their hold.
# Only the D pins are named: first_stages gives the flow whole cells, and the
# cells' SI pins, where lane chains 2, 4, 6 and 7 begin, need their shift hold
# repaired (r09 saw no hold check there).
set sync_first_stages [first_stages {g_lane\[[0-9]\]\.u_buffer\.u_(write_pointer|locked|read_pointer|release|relock)_sync\.stage0.*/D}]
set_false_path -hold -from [get_clocks scan_clk] \
  -to [get_pins -of_objects $sync_first_stages -filter "lib_pin_name == D"]

# scan_in through the scan-in gates
# Each chain's scan data passes an AND gate that scan_en opens (the gates are
# added at global placement, so this applies from the clock tree step on).
# In func, sign-off holds scan_en at 0 by case analysis, so every gate's output
# is 0 and no functional clock's data crosses it; the bench also holds scan_en
# at 0 in every run. The flow leaves scan_en free, so without this line repair
# would keep the functional 0.8 ns budget of scan_in on these paths, refuse
# the delay cells that shift hold needs (they would break that budget's
# setup), and strip the port buffers to shorten them (four in r08). Flow only:
# the sign-off SDCs carry no exception here.
set scan_in_gate_pins [get_pins -quiet scan_in_gate*/A]
if {[llength $scan_in_gate_pins]} {
  set_false_path -from [get_clocks {core_clk cfg_clk rx_clk_*}] -through $scan_in_gate_pins
}
