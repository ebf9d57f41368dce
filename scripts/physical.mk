# Physical reports for targets that sign-off does not measure

SCC_RESULTS   ?= build/flow/results/asap7/scc/$(FLOW_VARIANT)
ODB           ?= $(SCC_RESULTS)/6_final.odb
FLOORPLAN_ODB ?= $(SCC_RESULTS)/2_1_floorplan.odb
PLACED_ODB    ?= $(SCC_RESULTS)/3_place.odb
SDC           ?= constraints/func.sdc
SHIFT_SDC     ?= constraints/shift.sdc
SIGNOFF_OUT   ?= build/signoff/full
SPEF_SLOW     ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SPEF_FAST     ?= $(SIGNOFF_OUT)/parasitics/FF.spef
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

# bench and netlist logs of sign-off's bench and gatesim checks; BENCH_SOURCE
# is the bench as the judged configuration's design file names it
BENCH_SOURCE ?= tb/scc_tb.sv
release-latency:
	mkdir -p $(PHYSICAL)
	tclsh scripts/release_latency.tcl $(SIGNOFF_OUT) $(PHYSICAL)/release_latency.rpt $(BENCH_SOURCE)

# Hold-fix cells, cells by kind and power by group of a signed-off database.
# The hold report reads the logs of the variant and of those that it was made
# from (r11, r11_eco, r11_eco_v1_1). HOLD_MAX, if given, is the most hold-fix
# cells allowed.
SIGNOFF_LIMITS ?= signoff/scc.limits.toml
HOLD_VARIANTS  ?= $(sort $(FLOW_VARIANT) $(FLOW_VARIANT:%_v1_1=%) $(patsubst %_eco,%,$(FLOW_VARIANT:%_v1_1=%)))
HOLD_LOGS      ?= $(wildcard $(foreach variant,$(HOLD_VARIANTS),build/flow/logs/asap7/scc/$(variant)/*.log))
HOLD_MAX       ?=

.PHONY: physical-breakdown hold-cells cell-kinds power-breakdown
physical-breakdown: hold-cells cell-kinds power-breakdown

hold-cells:
	mkdir -p $(PHYSICAL)
	SCC_ODB=$(ODB) SCC_HOLD_LOGS="$(HOLD_LOGS)" SCC_HOLD_MAX=$(HOLD_MAX) SCC_REPORT=$(PHYSICAL)/hold_cells.rpt \
	  $(OPENROAD) scripts/hold_buffers.tcl

cell-kinds:
	mkdir -p $(PHYSICAL)
	SCC_ODB=$(ODB) SCC_KINDS=$(PHYSICAL)/cell_kinds.tsv SCC_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	  SCC_REPORT=$(PHYSICAL)/cell_kinds.rpt $(OPENROAD) scripts/cell_kinds.tcl

power-breakdown: cell-kinds
	python3 scripts/power_breakdown.py --power $(SIGNOFF_OUT)/power/instances.tsv --kinds $(PHYSICAL)/cell_kinds.tsv \
	  --limits $(SIGNOFF_LIMITS) --signoff-report $(SIGNOFF_OUT)/report.json \
	  --report $(PHYSICAL)/power_breakdown.rpt --table $(PHYSICAL)/power_breakdown.rst

# documents and pictures made from the reports above, named after the run and
# commit that built the database (make gray-doc RUN=r08 COMMIT=2511f89)
.PHONY: gray-doc latency-doc pin-doc unit-picture
gray-doc:
	python3 scripts/gray_doc.py --run "$(RUN)" --commit "$(COMMIT)" --slow $(PHYSICAL)/gray_slow.rpt \
	  --fast $(PHYSICAL)/gray_fast.rpt --output doc/gray_report.rst

latency-doc:
	python3 scripts/latency_doc.py --run "$(RUN)" --commit "$(COMMIT)" --report $(PHYSICAL)/release_latency.rpt \
	  --output doc/latency.rst

ROUTED_DEF ?= $(SCC_RESULTS)/6_final.def

pin-doc:
	python3 scripts/pin_order.py --run "$(RUN)" --commit "$(COMMIT)" --def $(ROUTED_DEF) --output doc/pin_order.rst

# The legend's font needs a Qt application, which -zz leaves out.
unit-picture:
	test -n "$(RUN)" -a -n "$(COMMIT)"
	QT_QPA_PLATFORM=offscreen klayout -z -r scripts/unit_picture.py -rd def_file=$(ROUTED_DEF) \
	  -rd png_file=doc/images/scc_units.png -rd caption="run $(RUN), commit $(COMMIT)"

# each report on a bad input, which must fail for the reason named
.PHONY: gray-bad release-latency-bad
physical-bad: gray-bad release-latency-bad
	mkdir -p $(PHYSICAL)/bad
	! SCC_ODB=$(PLACED_ODB) SCC_CORNER=slow SCC_SDC=$(SDC) SCC_REPORT=$(PHYSICAL)/bad/clock.rpt $(OPENROAD) scripts/clock_report.tcl
	grep -q "^FAIL: no clock tree" $(PHYSICAL)/bad/clock.rpt
	python3 scripts/spef_drop_net.py clock_trunk_tap0_net $(SPEF_SLOW) $(PHYSICAL)/bad/no_tap0.spef
	! SCC_ODB=$(ODB) SCC_CORNER=slow SCC_SDC=$(SDC) SCC_SPEF=$(PHYSICAL)/bad/no_tap0.spef SCC_REPORT=$(PHYSICAL)/bad/clock_spef.rpt $(OPENROAD) scripts/clock_report.tcl
	grep -q "^FAIL: 1 clock tree drivers have no parasitics in the SPEF, first clock_trunk_tap0/Y" $(PHYSICAL)/bad/clock_spef.rpt
	! SCC_FLOORPLAN_ODB=$(PLACED_ODB) SCC_ODB=$(ODB) SCC_REPORT=$(PHYSICAL)/bad/utilization.rpt $(OPENROAD) scripts/utilization_report.tcl
	grep -q "not the starting floorplan" $(PHYSICAL)/bad/utilization.rpt
	! SCC_LIMITS=tests/cases/physical_limits_loose.txt SCC_FLOORPLAN_ODB=$(FLOORPLAN_ODB) SCC_ODB=$(ODB) SCC_REPORT=$(PHYSICAL)/bad/loose.rpt $(OPENROAD) scripts/utilization_report.tcl
	grep -q "would loosen" $(PHYSICAL)/bad/loose.rpt

# The Gray report on limits that nothing meets, on a database that lacks one
# bus and one bit, and on a SPEF without one bus net. The generator refuses a
# report with a line that it can't read.
gray-bad:
	mkdir -p $(PHYSICAL)/bad
	! SCC_LIMITS=tests/cases/physical_limits_unreachable.txt SCC_ODB=$(ODB) SCC_CORNER=slow SCC_SDC=$(SDC) SCC_SPEF=$(SPEF_SLOW) SCC_REPORT=$(PHYSICAL)/bad/gray.rpt $(OPENROAD) scripts/gray_report.tcl
	grep -q "^FAIL: lane 0 write pointer: spread" $(PHYSICAL)/bad/gray.rpt
	SCC_ODB=$(ODB) SCC_BAD_ODB=$(PHYSICAL)/bad/gray_missing.odb $(OPENROAD) tests/cases/gray_missing_synchronizers.tcl
	! SCC_ODB=$(PHYSICAL)/bad/gray_missing.odb SCC_CORNER=slow SCC_SDC=$(SDC) SCC_REPORT=$(PHYSICAL)/bad/gray_missing.rpt $(OPENROAD) scripts/gray_report.tcl
	grep -q "^FAIL: lane 2 read pointer: no first synchronizer stage found" $(PHYSICAL)/bad/gray_missing.rpt
	grep -q "^FAIL: lane 5 write pointer: no synchronizer for bit 3" $(PHYSICAL)/bad/gray_missing.rpt
	grep -q "^FAIL: no SPEF given" $(PHYSICAL)/bad/gray_missing.rpt
	python3 scripts/spef_drop_net.py 'u_aligner\.g_lane\[3\]\.u_reader\.gray_q\[2\]' $(SPEF_SLOW) $(PHYSICAL)/bad/no_gray_net.spef
	! SCC_ODB=$(ODB) SCC_CORNER=slow SCC_SDC=$(SDC) SCC_SPEF=$(PHYSICAL)/bad/no_gray_net.spef SCC_REPORT=$(PHYSICAL)/bad/gray_spef.rpt $(OPENROAD) scripts/gray_report.tcl
	grep -q "^FAIL: lane 3 read pointer bit 2: driver .* has no parasitics in the SPEF" $(PHYSICAL)/bad/gray_spef.rpt
	! python3 scripts/gray_doc.py --run r00 --commit 0000000 --slow tests/cases/gray_report_unparsed.rpt \
	  --fast tests/cases/gray_report_unparsed.rpt --output $(PHYSICAL)/bad/gray_report.rst 2> $(PHYSICAL)/bad/gray_doc.txt
	grep -q "gray_report_unparsed.rpt:15: can't read" $(PHYSICAL)/bad/gray_doc.txt

# sign-off logs with a late release on the netlist, no zero-skew netlist run
# and a bench that is not the one sign-off ran. The generator refuses the
# failed report.
release-latency-bad:
	mkdir -p $(PHYSICAL)/bad
	! tclsh scripts/release_latency.tcl tests/cases/release_latency_late $(PHYSICAL)/bad/release_latency.rpt
	grep -q "^FAIL: tb/scc_tb.sv .* is not the bench that sign-off ran" $(PHYSICAL)/bad/release_latency.rpt
	grep -q "^FAIL: routed: no run at 0.0 ns of lane skew" $(PHYSICAL)/bad/release_latency.rpt
	grep -q "^FAIL: the latency differs between releases: 11, 13 cycles" $(PHYSICAL)/bad/release_latency.rpt
	grep -q "^FAIL: release latency 13 cycles over 12" $(PHYSICAL)/bad/release_latency.rpt
	! python3 scripts/latency_doc.py --run r00 --commit 0000000 --report $(PHYSICAL)/bad/release_latency.rpt \
	  --output $(PHYSICAL)/bad/latency.rst 2> $(PHYSICAL)/bad/latency_doc.txt
	grep -q "release_latency.rpt:2: the report fails" $(PHYSICAL)/bad/latency_doc.txt

# each breakdown report on a bad input, which must fail for the reason named
.PHONY: physical-breakdown-bad hold-cells-bad cell-kinds-bad power-breakdown-bad
physical-breakdown-bad: hold-cells-bad cell-kinds-bad power-breakdown-bad

# a limit one cell under the count, and a repair log in a wording that the
# report does not know
hold-cells-bad: hold-cells
	mkdir -p $(PHYSICAL)/bad
	count=$$(sed -n 's/^ *\([0-9][0-9]*\)  in all$$/\1/p' $(PHYSICAL)/hold_cells.rpt) && test -n "$$count" && \
	! SCC_ODB=$(ODB) SCC_HOLD_MAX=$$((count - 1)) SCC_REPORT=$(PHYSICAL)/bad/hold_cells_max.rpt $(OPENROAD) scripts/hold_buffers.tcl && \
	grep -q "^FAIL: $$count hold-fix cells, over the limit of $$((count - 1))$$" $(PHYSICAL)/bad/hold_cells_max.rpt
	! SCC_ODB=$(ODB) SCC_HOLD_LOGS=tests/cases/hold_log_unparsed.log SCC_REPORT=$(PHYSICAL)/bad/hold_cells_log.rpt \
	  $(OPENROAD) scripts/hold_buffers.tcl
	grep -q "^FAIL: tests/cases/hold_log_unparsed.log:4: can't read" $(PHYSICAL)/bad/hold_cells_log.rpt

# the placed database against the routed database's sign-off figures
cell-kinds-bad:
	mkdir -p $(PHYSICAL)/bad
	! SCC_ODB=$(PLACED_ODB) SCC_KINDS=$(PHYSICAL)/bad/cell_kinds_placed.tsv SCC_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	  SCC_REPORT=$(PHYSICAL)/bad/cell_kinds_placed.rpt $(OPENROAD) scripts/cell_kinds.tcl
	grep -q "^FAIL: placed cells: .* against sign-off's .*, over 0.1%$$" $(PHYSICAL)/bad/cell_kinds_placed.rpt

# an instance table without its rows, and a kinds table without its first
# instance
power_breakdown_bad = python3 scripts/power_breakdown.py --limits $(SIGNOFF_LIMITS) --signoff-report $(SIGNOFF_OUT)/report.json

power-breakdown-bad: cell-kinds
	mkdir -p $(PHYSICAL)/bad
	head -n 1 $(SIGNOFF_OUT)/power/instances.tsv > $(PHYSICAL)/bad/instances_header.tsv
	! $(power_breakdown_bad) --power $(PHYSICAL)/bad/instances_header.tsv --kinds $(PHYSICAL)/cell_kinds.tsv \
	  --report $(PHYSICAL)/bad/power_no_rows.rpt --table $(PHYSICAL)/bad/power_no_rows.rst
	grep -q "^FAIL: $(PHYSICAL)/bad/instances_header.tsv has no instance rows$$" $(PHYSICAL)/bad/power_no_rows.rpt
	sed 2d $(PHYSICAL)/cell_kinds.tsv > $(PHYSICAL)/bad/cell_kinds_short.tsv
	! $(power_breakdown_bad) --power $(SIGNOFF_OUT)/power/instances.tsv --kinds $(PHYSICAL)/bad/cell_kinds_short.tsv \
	  --report $(PHYSICAL)/bad/power_short.rpt --table $(PHYSICAL)/bad/power_short.rst
	grep -qxF "FAIL: power table instances not in $(PHYSICAL)/bad/cell_kinds_short.tsv: 1 ($$(sed -n '2s/\t.*//p' $(PHYSICAL)/cell_kinds.tsv))" \
	  $(PHYSICAL)/bad/power_short.rpt
