# Flow constraints of release 1.2: release 1.0's flow constraints with more
# hold margin where release 1.1's extraction read less than the estimate

source $::env(SCC_ROOT)/flow/flow.sdc

# SRAM inputs
# Under extraction the SRAM input pins, which lie on the macros' left edges at
# the end of long wires, read up to 6.5 ps less hold than the flow's estimate
# (r09), and release 1.1 kept only 1.8 ps at FF on one of them. The flow
# repairs their hold with 5 ps more uncertainty than the clock's (run r15,
# with 10 ps more, kept at least 14.2 ps on them).
set_clock_uncertainty -hold 15 [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "lib_pin_name =~ *clk"]

# cfg_clk registers
# The cfg_clk tree is balanced on an estimate that release 1.1 found 7 ps off
# its core-to-register paths (+3.1 ps of hold at FF into s_axi_rdata), and in
# shift, where both trees hang from scan_clk, run r15 read +4.1 ps at FF on
# the same paths that the flow had repaired to its margin. The flow repairs
# hold into these registers with 5 ps more uncertainty in both modes.
set_clock_uncertainty -hold 15 [all_registers -clock [get_clocks cfg_clk] -clock_pins]
