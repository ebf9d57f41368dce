# Shift-mode port budgets for the flow's repair (ps)

# The flow times both modes in one session, with scan_mode and scan_en free.
# In shift the tester drives and strobes every pin on scan_clk, as
# constraints/shift.sdc gives it, so the same budgets are added here on
# scan_clk beside the functional ones. The scan controls are constants in
# every mode and get none.
set tester [at_mean_arrival scan_clk]
set reset_pins [get_ports {core_rst_n cfg_rst_n rx_rst_n_*}]
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_mode|scan_en|core_rst_n|cfg_rst_n|rx_rst_n_[0-9])$} [get_name $port]]} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$tester -add_delay -max 800 $shift_inputs

# Shift hold at the inputs rests on where each tree lands against the mean
# scan_clk arrival. r08's placement estimate put the lane trees level with
# the core, and extraction put them 45 to 66 ps later, so 237 lane inputs
# missed shift hold. The flow repairs these paths 15 ps beyond the budget.
set_input_delay {*}$tester -add_delay -min -15 $shift_inputs
set_output_delay {*}$tester -add_delay -max 800 [all_outputs]
set_output_delay {*}$tester -add_delay -min 0 [all_outputs]

# Reset pins
# The functional bound of 1000 ps from each reset pin would count from the
# shift budget's 800 ps here, so the flow gives them a shift maximum of 0 ns
# (shift setup has 10 ns). The functional hold exception on these pins would
# also cut their shift hold check, which sign-off keeps, so it is dropped.
set_input_delay {*}$tester -add_delay -max 0 $reset_pins
set_input_delay {*}$tester -add_delay -min 0 $reset_pins
foreach pin $reset_pins {
  unset_path_exceptions -hold -from $pin
}
