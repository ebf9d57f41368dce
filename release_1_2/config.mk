# ORFS design configuration of release 1.2's flow, which builds release 1.3:
# release 1.0's flow settings on the sources of design.json, with release
# 1.2's own constraints and tree hooks

SCC_RELEASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(SCC_RELEASE_DIR)/../flow/config.mk

# Run r15 repaired hold to release 1.0's 10 ps and read 6.1 ps on scan hops
# at FF under extraction, against the 6 ps that the release must keep, so
# the margin is one picosecond wider.
export HOLD_SLACK_MARGIN = 11

# Outline: a 5:2 core of 5275 sites by 422 rows (284.850 um x 113.940 um, die
# 289.170 um x 118.260 um), for 52.8% starting utilization of the scan netlist
# and the macros against 53% within 0.5. The next even row count down, 420,
# would give 53.3%.
export SCC_CORE_WIDTH  = 284.850
export SCC_CORE_HEIGHT = 113.940

# constraints
export SDC_FILE     = $(SCC_RELEASE_DIR)/flow.sdc
export SCC_SDC_FILE = $(SCC_RELEASE_DIR)/flow.sdc

# clock tree
export PRE_CTS_TCL  = $(SCC_RELEASE_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(SCC_RELEASE_DIR)/clock_balance.tcl
