# Physical reports for targets that sign-off does not measure

SCC_RESULTS   ?= build/flow/results/asap7/scc/$(FLOW_VARIANT)
ODB           ?= $(SCC_RESULTS)/6_final.odb
FLOORPLAN_ODB ?= $(SCC_RESULTS)/2_1_floorplan.odb
PLACED_ODB    ?= $(SCC_RESULTS)/3_place.odb
SDC           ?= constraints/func.sdc
SHIFT_SDC     ?= constraints/shift.sdc
SPEF_SLOW     ?= build/signoff/full/parasitics/SS.spef
SPEF_FAST     ?= build/signoff/full/parasitics/FF.spef
BENCH_LOGS    ?= build/signoff/full/bench
PHYSICAL      ?= build/physical

OPENROAD = openroad -no_init -exit
spef_slow = $(SPEF_SLOW)
spef_fast = $(SPEF_FAST)

# one target for each corner and mode, so that make -k runs every report
.PHONY: physical gray-report clock-report utilization-report release-latency physical-bad
physical: gray-report clock-report utilization-report release-latency
gray-report: gray-slow gray-fast
clock-report: clock-func-slow clock-func-fast clock-shift-slow clock-shift-fast

.PHONY: gray-slow gray-fast
gray-slow gray-fast: gray-%:
	mkdir -p $(PHYSICAL)
	SCC_ODB=$(ODB) SCC_SDC=$(SDC) SCC_CORNER=$* SCC_SPEF=$(spef_$*) SCC_REPORT=$(PHYSICAL)/gray_$*.rpt \
	  $(OPENROAD) scripts/gray_report.tcl

.PHONY: clock-func-slow clock-func-fast clock-shift-slow clock-shift-fast
clock-func-slow clock-func-fast: clock-func-%:
	mkdir -p $(PHYSICAL)
	SCC_ODB=$(ODB) SCC_SDC=$(SDC) SCC_CORNER=$* SCC_SPEF=$(spef_$*) SCC_REPORT=$(PHYSICAL)/clock_func_$*.rpt \
	  $(OPENROAD) scripts/clock_report.tcl

clock-shift-slow clock-shift-fast: clock-shift-%:
	mkdir -p $(PHYSICAL)
	SCC_ODB=$(ODB) SCC_SDC=$(SHIFT_SDC) SCC_CORNER=$* SCC_SPEF=$(spef_$*) SCC_REPORT=$(PHYSICAL)/clock_shift_$*.rpt \
	  $(OPENROAD) scripts/clock_report.tcl

utilization-report:
	mkdir -p $(PHYSICAL)
	SCC_FLOORPLAN_ODB=$(FLOORPLAN_ODB) SCC_ODB=$(ODB) SCC_REPORT=$(PHYSICAL)/utilization.rpt \
	  $(OPENROAD) scripts/utilization_report.tcl

release-latency:
	mkdir -p $(PHYSICAL)
	tclsh scripts/release_latency.tcl $(BENCH_LOGS) $(PHYSICAL)/release_latency.rpt

# each report on a bad input, which must fail for the reason named
physical-bad:
	mkdir -p $(PHYSICAL)/bad
	! SCC_LIMITS=tests/cases/physical_limits_unreachable.txt SCC_ODB=$(ODB) SCC_CORNER=slow SCC_SDC=$(SDC) SCC_REPORT=$(PHYSICAL)/bad/gray.rpt $(OPENROAD) scripts/gray_report.tcl
	grep -q "^FAIL: lane 0 write pointer: spread" $(PHYSICAL)/bad/gray.rpt
	! SCC_ODB=$(PLACED_ODB) SCC_CORNER=slow SCC_SDC=$(SDC) SCC_REPORT=$(PHYSICAL)/bad/clock.rpt $(OPENROAD) scripts/clock_report.tcl
	grep -q "^FAIL: no clock tree" $(PHYSICAL)/bad/clock.rpt
	python3 scripts/spef_drop_net.py clock_trunk_tap0_net $(SPEF_SLOW) $(PHYSICAL)/bad/no_tap0.spef
	! SCC_ODB=$(ODB) SCC_CORNER=slow SCC_SDC=$(SDC) SCC_SPEF=$(PHYSICAL)/bad/no_tap0.spef SCC_REPORT=$(PHYSICAL)/bad/clock_spef.rpt $(OPENROAD) scripts/clock_report.tcl
	grep -q "^FAIL: 1 clock tree drivers have no parasitics in the SPEF, first clock_trunk_tap0/Y" $(PHYSICAL)/bad/clock_spef.rpt
	! SCC_FLOORPLAN_ODB=$(PLACED_ODB) SCC_ODB=$(ODB) SCC_REPORT=$(PHYSICAL)/bad/utilization.rpt $(OPENROAD) scripts/utilization_report.tcl
	grep -q "not the starting floorplan" $(PHYSICAL)/bad/utilization.rpt
	! SCC_LIMITS=tests/cases/physical_limits_loose.txt SCC_FLOORPLAN_ODB=$(FLOORPLAN_ODB) SCC_ODB=$(ODB) SCC_REPORT=$(PHYSICAL)/bad/loose.rpt $(OPENROAD) scripts/utilization_report.tcl
	grep -q "would loosen" $(PHYSICAL)/bad/loose.rpt
	! tclsh scripts/release_latency.tcl tests/cases/release_latency_late $(PHYSICAL)/bad/release_latency.rpt
	grep -q "^FAIL: workload: release latency 13" $(PHYSICAL)/bad/release_latency.rpt
