# Evaporite-SCC build

include flow/flow.mk
include scripts/physical.mk
include eco/eco.mk
include eco/flow.mk
include release_1_2/flow.mk
include tests/lane_rx/lane_rx.mk

SIGNOFF_CONFIG = signoff/scc.toml

.PHONY: help
help:
	@echo "ci bench function xcheck model place final signoff eco handoff picture scan-shift physical"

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

# hand-off views of release 1.2: GDS, LEF, Liberty per corner, netlist, SPEF
# and SDC. HANDOFF_PARASITICS holds sign-off's SS.spef and FF.spef of the same
# database. Release 1.2's constraint pair sources constraints/ and adds
# nothing, so the released files are handed off.
HANDOFF_VARIANT    ?= $(V1_2_VARIANT)
HANDOFF_PARASITICS ?= $(V1_2_SIGNOFF)/parasitics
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

# CI: release 1.1's function checks in full (release 1.2 has the same
# sources), release 1.0's bench (its mutants and coverage run in make
# signoff-1_1), the four-state checks, and release 1.2's flow through placement
# with the early sign-off and the floorplan and flow checks. The function checks and the flow run side by side, each in
# its own order, and each one's output is printed when it ends. The flow's own
# make is not safe in parallel, so it runs with one job.
.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) -j2 --output-sync=recurse ci-function ci-flow
	@echo "ci: every step passed"

ci-function:
	$(MAKE) function-v1_1
	$(MAKE) bench
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) xcheck-v1_1
	$(MAKE) xcheck-v1_1-bad
	$(MAKE) lane-pointer
	$(MAKE) lane-pointer-bad

ci-flow:
	$(MAKE) -j1 place-v1_2
	$(MAKE) check-floorplan check-flow signoff-early FLOW_VARIANT=$(V1_2_VARIANT) \
	  FLOW_SDC_PAIR="release_1_2/func.sdc release_1_2/shift.sdc" EARLY_CONFIG=$(V1_2_CONFIG)

# Release 1.2, the current release, from a clean checkout: its flow to GDS
# beside release 1.0's floorplan, which shows the footprint that the frozen
# check compares, then its judge and the project's own scripts. The flow's
# own make is not safe in parallel, so each branch runs with one job. The
# judge compares with the committed rows of release 1.2; the run that makes
# them passes V1_2_RECORD=--record.
.PHONY: signoff
signoff:
	$(MAKE) -j2 --output-sync=recurse flow-v1_2 start-v1_2
	$(MAKE) judge-v1_2

# Releases 1.0 and 1.1 as they were released. Release 1.0 is the flow and
# its closure ECO (the ECO variant); release 1.1 is the functional ECO on that
# database. Both judges compare with their committed rows, and release 1.0's
# synthesized netlist is compared with the checksum in its record. The two
# judges run side by side. The project's own reports run after each judge,
# which writes the parasitics that they read, and whatever fails is reported
# at the end.
SIGNOFF_RECORD ?=

.PHONY: signoff-1_1 judge judge-1_0
signoff-1_1: eco synth-v1_1
	$(MAKE) netlist-check netlist-check-bad compare-registers compare-registers-bad
	$(MAKE) eco-v1_1
	status=0; \
	$(MAKE) -k -j2 judge-1_0 judge-v1_1 || status=1; \
	$(MAKE) touched-timing || status=1; \
	exit $$status

judge-1_0:
	$(MAKE) judge FLOW_VARIANT=$(ECO_VARIANT) SIGNOFF_RECORD=

judge:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --out build/signoff/full $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -j1 -k xcheck xcheck-bad scan-shift scan-shift-bad physical physical-bad || status=1; \
	exit $$status

# release 1.0's synthesized netlist against the checksum in its record, and a
# netlist with one cell line dropped, which must fail
RELEASE_1_0_SUM = runs/r11_netlist.sha256

.PHONY: netlist-check netlist-check-bad
netlist-check:
	scripts/netlist_sum.sh $(SCC_RESULTS)/1_2_yosys.v > build/netlist_sum.txt
	grep -v "^#" $(RELEASE_1_0_SUM) | diff - build/netlist_sum.txt

netlist-check-bad:
	mkdir -p build/netlist-bad
	sed '0,/^  NAND2x1_ASAP7_75t_R /{/^  NAND2x1_ASAP7_75t_R /d}' $(SCC_RESULTS)/1_2_yosys.v > build/netlist-bad/1_2_yosys.v
	scripts/netlist_sum.sh build/netlist-bad/1_2_yosys.v > build/netlist-bad/netlist_sum.txt
	! grep -v "^#" $(RELEASE_1_0_SUM) | diff - build/netlist-bad/netlist_sum.txt
