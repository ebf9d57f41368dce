# ORFS design configuration for scc on asap7

export SCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM        = asap7
export DESIGN_NAME     = scc
export DESIGN_NICKNAME = scc
export NUM_CORES       = 8

# sources
SCC_RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(SCC_ROOT)/design.json'))['files']))")
DIFF_TAPS     ?= 7
export VERILOG_FILES      = $(addprefix $(SCC_ROOT)/,$(SCC_RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = DIFF_TAPS $(DIFF_TAPS)
export SDC_FILE           = $(SCC_ROOT)/flow/flow.sdc

# ORFS unsets SDC_FILE before the clock tree step, where the SDC is read again
export SCC_SDC_FILE       = $(SCC_ROOT)/flow/flow.sdc

# macros, typical views only
SCC_MACROS              = fakeregfile_64x64 fakeram_256x128
SCC_MACRO_LIBS          = $(foreach macro,$(SCC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS  = $(foreach macro,$(SCC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(SCC_MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# synthesis
# The stock adder map and ABC's pass inside synth give slow arithmetic on asap7
# at 1 GHz, so both are off and the flow's own ABC run maps for delay. LVT comes
# first, so flops and clock buffers are LVT.
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The synthesizer's quarter-wave sine table is a 15-bit constant array that
# Yosys counts as a 1024-word memory before it becomes logic.
export SYNTH_MEMORY_MAX_BITS  = 16384

# timing corners for repair, macros in both
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SCC_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SCC_MACRO_LIBS)
# r09 met hold in the flow at 5 ps of margin and missed it by 1.5 ps at FF
# under sign-off's extraction on five SRAM input pins (an error of 6.5 ps on
# the pins at the left edge of the macros), so the flow repairs hold to 10 ps.
export HOLD_SLACK_MARGIN  = 10

# Sign-off's extraction read up to 334 ps on nets that repair had left just
# under the 320 ps limit, so repair aims 10% below it. r08 still read 334 ps
# on a 52 um net from an AOI211x1 to its CORDIC flop, which the global-route
# estimate had put under 288 ps (repair_design at global route found 12 other
# nets), so repair aimed 20% below the limit. r09 read the same net at 333 ps
# against an estimate of 229 ps (1.45 times: a longer route and a slower
# input under extraction), so repair now aims 33% below the limit (214 ps).
export SLEW_MARGIN = 33
export SETUP_SLACK_MARGIN = 0

# floorplan
# The outline frozen at RTL freeze is written in PRE_FLOORPLAN_TCL, after scan
# replacement, so none of CORE_UTILIZATION, DIE_AREA and CORE_AREA is set here.
export SCC_CORE_MARGIN      = 2.16
# core of releases 1.0 to 1.2: 5025 sites by 402 rows
export SCC_CORE_WIDTH       = 271.350
export SCC_CORE_HEIGHT      = 108.540
export SCC_SCAN_CHAIN_LIMIT = 600
export PRE_FLOORPLAN_TCL    = $(SCC_ROOT)/flow/scripts/floorplan_start.tcl
export FOOTPRINT_TCL        = $(SCC_ROOT)/flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL  = $(SCC_ROOT)/flow/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(SCC_ROOT)/flow/scripts/regions.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(SCC_ROOT)/flow/scripts/pdn.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(SCC_ROOT)/flow/scripts/scan_stitch.tcl
# improve_placement ignores regions and moves pilot estimator cells out of
# their fence (DPL-0008), so detailed placement stops after legalization.
export ENABLE_DPO             = 0
export PRE_DETAIL_PLACE_TCL   = $(SCC_ROOT)/flow/scripts/region_members.tcl
export POST_DETAIL_PLACE_TCL  = $(SCC_ROOT)/flow/scripts/supplies.tcl

# routing, signals on M2 to M7, M8 and M9 for the grid
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(SCC_ROOT)/flow/scripts/supplies.tcl

# The SDC's port delays hang on a reference pin behind the clock muxes, where
# the metrics' report_checks -from does not end.
export SKIP_REPORT_METRICS   = 1

# clock tree
# The hooks build the core_clk trunk, list the nets for the tree builder,
# hang the SRAMs on the register tree, balance gates and cfg_clk, then read
# the SDC again for repair against the built tree.
export PRE_CTS_TCL            = $(SCC_ROOT)/flow/scripts/clock_trunk.tcl
export POST_CTS_TCL           = $(SCC_ROOT)/flow/scripts/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# final report
export PRE_FINAL_REPORT_TCL = $(SCC_ROOT)/flow/scripts/final_setup.tcl
