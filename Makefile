# Evaporite-SCC build

include flow/flow.mk
include scripts/physical.mk
include release_1_2/flow.mk
include tests/lane_rx/lane_rx.mk

SIGNOFF_CONFIG = signoff/scc.toml

.PHONY: help
help:
	@echo "ci bench function xcheck model layout-place layout start signoff judge release handoff picture scan-shift physical"

# function checks, each with its own output folder
.PHONY: bench function
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function

# project's own checks
.PHONY: xcheck xcheck-bad model
xcheck:
	scripts/xcheck.sh

# the same check with every reset held off, which must fail
xcheck-bad:
	! scripts/xcheck.sh +skip_reset

model:
	python3 model/scc_model.py

# scan shift simulation of the routed design, and the same with chain 5
# broken, which must fail at that chain's scan_out
.PHONY: scan-shift scan-shift-bad
scan-shift:
	scripts/scan_shift.sh $(SCC_RESULTS)/6_final.odb $(SCC_RESULTS)/scan_chains.tsv

scan-shift-bad:
	! scripts/scan_shift.sh --break 5 $(SCC_RESULTS)/6_final.odb $(SCC_RESULTS)/scan_chains.tsv
	grep -q "^SCAN SHIFT FAIL: .*misses at scan_out 1," build/scanwork/$(FLOW_VARIANT)/6_final-break5/scan_shift.rpt

# layout picture of the routed design, or of another database by PICTURE_ODB
PICTURE_ODB ?= $(SCC_RESULTS)/6_final.odb

.PHONY: picture
picture:
	mkdir -p build/picture
	echo "read_db $(PICTURE_ODB)" > build/picture/def.tcl
	echo "write_def build/picture/scc.def" >> build/picture/def.tcl
	openroad -no_init -exit build/picture/def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/picture/scc.def -rd png_file=build/picture/scc.png

# hand-off views of the release: GDS, LEF, Liberty per corner, netlist, SPEF
# and SDC. HANDOFF_PARASITICS holds sign-off's SS.spef and FF.spef of the same
# database.
HANDOFF_VARIANT    ?= $(RELEASE_VARIANT)
HANDOFF_PARASITICS ?= $(RELEASE_SIGNOFF)/parasitics
HANDOFF_RESULTS     = build/flow/results/asap7/scc/$(HANDOFF_VARIANT)
HANDOFF             = build/handoff
HANDOFF_WORK        = build/handoff-work
HANDOFF_ABSTRACT    = $(HANDOFF_WORK)/results/asap7/scc/$(HANDOFF_VARIANT)
HANDOFF_LOG         = $(HANDOFF_WORK)/logs/asap7/scc/$(HANDOFF_VARIANT)/generate_abstract.log

# The flow's abstract step runs in a work folder of its own, on a link to the
# routed database, with sign-off's parasitics of one corner as 6_final.spef.
# Each Liberty view is written in a session with only its own corner loaded,
# because with several loaded the fast view takes the slow corner's
# clock-to-output.
# The views are written from func.sdc without its set_driving_cell line.
# write_timing_model counts the driver of the clock port into every arc, and
# the chip drives that pin with its own tree (r08 at SS: 5 to 10 ps on the
# arcs compared, the latest core_clk insertion 354.8 ps instead of 349.2 ps).
# Each library is renamed after its corner, because a timer that reads both
# otherwise holds two libraries named scc (STA-1140).
# The abstract obstructs every layer that the block uses. M9 holds nothing
# but the supply pins, and the chip joins them there, so its obstruction is
# dropped.
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF) $(addprefix $(HANDOFF_WORK)/,results logs objects reports)
	mkdir -p $(HANDOFF) $(HANDOFF_ABSTRACT)
	for file in $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_PARASITICS)/FF.spef; do \
	  test -s $$file || { echo "handoff: no $$file"; exit 1; }; \
	done
	ln -s $(abspath $(HANDOFF_RESULTS))/6_final.odb $(HANDOFF_ABSTRACT)/6_final.odb
	sed '/^set_driving_cell /d' constraints/func.sdc > $(HANDOFF_ABSTRACT)/6_final.sdc
	! grep -n set_driving_cell $(HANDOFF_ABSTRACT)/6_final.sdc
	for view in slow:SS fast:FF; do \
	  corner=$${view%:*}; \
	  ln -sf $(abspath $(HANDOFF_PARASITICS))/$${view#*:}.spef $(HANDOFF_ABSTRACT)/6_final.spef || exit 1; \
	  $(SCC_ORFS) NUM_CORES=4 WORK_HOME=$(CURDIR)/$(HANDOFF_WORK) FLOW_VARIANT=$(HANDOFF_VARIANT) \
	    CORNERS=$$corner do-generate_abstract || exit 1; \
	  grep -q "^read_spef .*6_final.spef" $(HANDOFF_LOG) || { echo "handoff: $$corner view written without parasitics"; exit 1; }; \
	  ! grep -E "^\[(WARNING|ERROR)" $(HANDOFF_LOG) || { echo "handoff: warnings in $(HANDOFF_LOG)"; exit 1; }; \
	  sed '1s/^library (scc) {$$/library (scc_'$$corner') {/' $(HANDOFF_ABSTRACT)/scc_$$corner.lib > $(HANDOFF)/scc_$$corner.lib || exit 1; \
	  grep -q "^library (scc_$$corner) {" $(HANDOFF)/scc_$$corner.lib || exit 1; \
	  cp $(HANDOFF_LOG) $(HANDOFF_WORK)/generate_abstract_$$corner.log || exit 1; \
	done
	awk '/^  OBS/ {obstruction = 1} obstruction && /^ *LAYER / {skip = ($$2 == "M9")} /^  END/ {obstruction = 0; skip = 0} !skip' \
	  $(HANDOFF_ABSTRACT)/scc.lef > $(HANDOFF)/scc.lef
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/scc.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/scc.v
	cp $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF)/scc_slow.spef
	cp $(HANDOFF_PARASITICS)/FF.spef $(HANDOFF)/scc_fast.spef
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/

# the views read back as the chip reads them
HANDOFF_CHECK = build/handoff-check
HANDOFF_BAD   = $(HANDOFF_WORK)/bad

handoff_views = SCC_TOP=tests/cases/handoff_top.v SCC_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	SCC_CONFIG=$(or $(1),$(SIGNOFF_CONFIG)) SCC_SDC=constraints/func.sdc openroad -no_init -threads 1 -exit scripts/handoff_check.tcl
handoff_gds = klayout -b -r scripts/handoff_check.py -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: handoff-check handoff-check-bad
handoff-check:
	mkdir -p $(HANDOFF_CHECK)
	SCC_HANDOFF=$(HANDOFF) SCC_REPORT=$(HANDOFF_CHECK)/views.rpt $(handoff_views)
	$(handoff_gds) -rd handoff=$(HANDOFF) -rd report=$(HANDOFF_CHECK)/gds.rpt

# the check on copies of the views with one fault each, which must fail for
# the reason named
handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	for fault in no_pin unread_group no_port no_file; do \
	  mkdir -p $(HANDOFF_BAD)/$$fault && ln -s $(abspath $(HANDOFF))/* $(HANDOFF_BAD)/$$fault/ || exit 1; \
	done
	rm $(HANDOFF_BAD)/no_pin/scc.lef
	awk '/^  PIN rx_valid_3$$/ {skip = 1} !skip; /^  END rx_valid_3$$/ {skip = 0}' $(HANDOFF)/scc.lef > $(HANDOFF_BAD)/no_pin/scc.lef
	! SCC_HANDOFF=$(HANDOFF_BAD)/no_pin SCC_REPORT=$(HANDOFF_BAD)/no_pin.rpt $(handoff_views)
	grep -q "^FAIL: port bits: 1 in netlist but not in LEF: rx_valid_3$$" $(HANDOFF_BAD)/no_pin.rpt
	! $(handoff_gds) -rd handoff=$(HANDOFF_BAD)/no_pin -rd report=$(HANDOFF_BAD)/no_pin_gds.rpt
	grep -q "^FAIL: 1 GDS labels name no LEF pin: rx_valid_3$$" $(HANDOFF_BAD)/no_pin_gds.rpt
	rm $(HANDOFF_BAD)/unread_group/scc_slow.lib
	sed '/^    pin("ddc_valid") {$$/r tests/cases/handoff_internal_power.txt' $(HANDOFF)/scc_slow.lib > $(HANDOFF_BAD)/unread_group/scc_slow.lib
	! SCC_HANDOFF=$(HANDOFF_BAD)/unread_group SCC_REPORT=$(HANDOFF_BAD)/unread_group.rpt $(handoff_views)
	grep -q "^FAIL: scc_slow.lib: line [0-9]*: unread group internal_power in pin$$" $(HANDOFF_BAD)/unread_group.rpt
	rm $(HANDOFF_BAD)/no_port/scc_fast.lib
	awk '/^    pin\("ddc_valid"\) \{$$/ {skip = 1} !skip; skip && /^    \}$$/ {skip = 0}' $(HANDOFF)/scc_fast.lib > $(HANDOFF_BAD)/no_port/scc_fast.lib
	! SCC_HANDOFF=$(HANDOFF_BAD)/no_port SCC_REPORT=$(HANDOFF_BAD)/no_port.rpt $(handoff_views)
	grep -q "^FAIL: port bits: 1 in netlist but not in scc_fast.lib: ddc_valid$$" $(HANDOFF_BAD)/no_port.rpt
	rm $(HANDOFF_BAD)/no_file/scc_fast.spef
	! SCC_HANDOFF=$(HANDOFF_BAD)/no_file SCC_REPORT=$(HANDOFF_BAD)/no_file.rpt $(handoff_views)
	grep -q "^FAIL: view scc_fast.spef is missing or empty in $(HANDOFF_BAD)/no_file$$" $(HANDOFF_BAD)/no_file.rpt
	! SCC_HANDOFF=$(HANDOFF) SCC_REPORT=$(HANDOFF_BAD)/tight.rpt $(call handoff_views,tests/cases/handoff_budgets_tight.toml)
	grep -q "^FAIL: scc_slow.lib: .* output max arc .* against core_clk misses its budget by" $(HANDOFF_BAD)/tight.rpt

# An earlier release's views (HANDOFF_BEFORE) beside the current ones, and
# their Liberty compared: pins and arcs must be the same, and the largest
# change of each table kind is reported. A view with one port removed must fail.
.PHONY: handoff-compare handoff-compare-bad
handoff-compare:
	test -n "$(HANDOFF_BEFORE)"
	for corner in slow fast; do \
	  python3 scripts/liberty_compare.py $(HANDOFF_BEFORE)/scc_$$corner.lib build/handoff/scc_$$corner.lib \
	    > build/handoff-compare-$$corner.rpt || { cat build/handoff-compare-$$corner.rpt; exit 1; }; \
	  cat build/handoff-compare-$$corner.rpt; \
	done

handoff-compare-bad:
	mkdir -p build/handoff-compare-bad
	awk '/^    pin\("ddc_valid"\) \{$$/ {skip = 1} !skip; skip && /^    \}$$/ {skip = 0}' build/handoff/scc_fast.lib \
	  > build/handoff-compare-bad/scc_fast.lib
	! python3 scripts/liberty_compare.py build/handoff/scc_fast.lib build/handoff-compare-bad/scc_fast.lib \
	  > build/handoff-compare-bad/compare.rpt
	grep -q "^pins differ: only old \['ddc_valid'\], only new \[\]$$" build/handoff-compare-bad/compare.rpt

# CI: the function checks (lock, design, bench, mutants, coverage), the
# four-state check and the lane pointer check, each with its failing twin, and
# beside them the layout flow through global placement with the early
# sign-off and the floorplan and flow checks. The two branches run side by
# side, each in its own order, and each one's output is printed when it ends.
# The flow's own make is not safe in parallel, so it runs with one job.
.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) -j2 --output-sync=recurse ci-function ci-flow
	@echo "ci: every step passed"

ci-function:
	$(MAKE) function
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) lane-pointer
	$(MAKE) lane-pointer-bad

ci-flow:
	$(MAKE) -j1 layout-place
	$(MAKE) check-floorplan check-floorplan-bad check-flow signoff-early FLOW_VARIANT=$(RELEASE_VARIANT)

# The release from a clean checkout: its layout beside release 1.0's
# floorplan, which shows the footprint that the frozen check compares, then
# the judge and the project's own scripts. The flow's own make is not safe in
# parallel, so each branch runs with one job. The judge compares with the
# committed rows; the run that makes them passes JUDGE_RECORD=--record.
.PHONY: signoff
signoff:
	$(MAKE) -j2 --output-sync=recurse layout start
	$(MAKE) judge
