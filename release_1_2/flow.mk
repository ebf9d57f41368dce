# Release 1.2: a new build of release 1.1's function with release 1.2's flow

V1_2          = build/v1_2
V1_2_CONFIG   = signoff/scc_v1_2.toml
V1_2_VARIANT ?= v1_2
V1_2_RESULTS  = build/flow/results/asap7/scc/$(V1_2_VARIANT)
V1_2_SIGNOFF  = build/signoff/v1_2
V1_2_PHYSICAL = build/physical-v1_2

SCC_ORFS_V1_2 = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/release_1_2/config.mk \
	WORK_HOME=$(CURDIR)/build/flow \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(SCC_DONT_USE)" \
	FLOW_VARIANT=$(V1_2_VARIANT)

# Release 1.1's sources, made in a folder of their own that no other target
# empties or patches. The copy is made aside and synchronized by content, so
# that an unchanged source keeps its date and the flow does not run again.
.PHONY: v1_2-copy
v1_2-copy:
	mkdir -p build
	copy=$$(mktemp -d build/v1_2-copy.XXXXXX) && \
	cp -r rtl tb $$copy/ && \
	{ patch -d $$copy -p1 --no-backup-if-mismatch --fuzz=0 -i $(abspath $(V1_1_PATCH)) > $$copy/patch.log \
	  || { cat $$copy/patch.log; exit 1; }; } && \
	! grep -E -i "offset|fuzz|reject|fail" $$copy/patch.log && \
	! find $$copy -name "*.rej" -o -name "*.orig" | grep . && \
	mkdir -p $(V1_2) && \
	rsync -rc --delete $$copy/ $(V1_2)/ && \
	rm -rf $$copy

.PHONY: synth-v1_2 floorplan-v1_2 place-v1_2 cts-v1_2 grt-v1_2 route-v1_2 final-v1_2
synth-v1_2: v1_2-copy
	$(SCC_ORFS_V1_2) synth

floorplan-v1_2 place-v1_2 cts-v1_2 grt-v1_2 route-v1_2 final-v1_2: %-v1_2: synth-v1_2
	$(SCC_ORFS_V1_2) $*

# release 1.0's floorplan, whose ports, pins and outline the frozen check holds
V1_2_START ?= base

.PHONY: flow-v1_2 start-v1_2
flow-v1_2:
	$(MAKE) -j1 final-v1_2

start-v1_2:
	$(MAKE) -j1 floorplan FLOW_VARIANT=$(V1_2_START)

# The judge and the project's own scripts on the 1.2 database, each script
# with the 1.2 constraints, parasitics and sources. V1_2_RECORD=--record
# writes the judge's rows.
V1_2_RECORD ?=
v1_2_scripts = FLOW_VARIANT=$(V1_2_VARIANT) SDC=release_1_2/func.sdc SHIFT_SDC=release_1_2/shift.sdc \
	SIGNOFF_OUT=$(V1_2_SIGNOFF) PHYSICAL=$(V1_2_PHYSICAL) BENCH_SOURCE=build/v1_2/tb/scc_tb.sv \
	SCC_DESIGN=release_1_2/design.json HOLD_VARIANTS=$(V1_2_VARIANT)

.PHONY: judge-v1_2 release-v1_2 own-v1_2
judge-v1_2:
	status=0; \
	signoff run $(V1_2_CONFIG) -D variant=$(V1_2_VARIANT) -D start=$(V1_2_START) --out $(V1_2_SIGNOFF) $(V1_2_RECORD) || status=1; \
	$(MAKE) own-v1_2 || status=1; \
	exit $$status

own-v1_2:
	$(MAKE) -j1 -k xcheck-v1_2 xcheck-v1_2-bad scan-shift scan-shift-bad physical physical-bad \
	  physical-breakdown physical-breakdown-bad $(v1_2_scripts)

release-v1_2:
	signoff run $(V1_2_CONFIG) -D variant=$(V1_2_VARIANT) -D start=$(V1_2_START) --release --out build/signoff/v1_2-release

# the four-state check on the 1.2 sources, and the same with every reset held
# off, which must fail
.PHONY: xcheck-v1_2 xcheck-v1_2-bad
xcheck-v1_2: v1_2-copy
	SCC_DESIGN=release_1_2/design.json SCC_XCHECK_OUT=build/xcheck-v1_2 scripts/xcheck.sh

xcheck-v1_2-bad: v1_2-copy
	! SCC_DESIGN=release_1_2/design.json SCC_XCHECK_OUT=build/xcheck-v1_2-bad scripts/xcheck.sh +skip_reset

# Hold endpoints under the flow's margin on a tree step database, by class and
# slack, for the run records (r13 ran it on release 1.0's r11 with
# HOLD_ENDPOINTS_CONFIG=flow/config.mk). A table with a short row must fail.
HOLD_ENDPOINTS_ODB    ?= $(V1_2_RESULTS)/4_1_cts_balanced.odb
HOLD_ENDPOINTS_CONFIG ?= release_1_2/config.mk
HOLD_ENDPOINTS_OUT    ?= $(V1_2_PHYSICAL)

.PHONY: hold-endpoints hold-endpoints-bad
hold-endpoints:
	mkdir -p $(HOLD_ENDPOINTS_OUT)
	test -s $(HOLD_ENDPOINTS_ODB)
	SCC_IN=$(abspath $(HOLD_ENDPOINTS_ODB)) SCC_OUT=$(abspath $(HOLD_ENDPOINTS_OUT))/hold_endpoints.tsv \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(HOLD_ENDPOINTS_CONFIG) WORK_HOME=$(CURDIR)/build/flow-scratch \
	  NUM_CORES=4 DONT_USE_CELLS="$(SCC_DONT_USE)" FLOW_VARIANT=$(FLOW_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/hold_endpoints.tcl
	python3 scripts/hold_endpoints.py $(HOLD_ENDPOINTS_OUT)/hold_endpoints.tsv | tee $(HOLD_ENDPOINTS_OUT)/hold_endpoints.rpt

hold-endpoints-bad:
	mkdir -p $(HOLD_ENDPOINTS_OUT)
	! python3 scripts/hold_endpoints.py tests/cases/hold_endpoints_short_row.tsv 2> $(HOLD_ENDPOINTS_OUT)/hold_endpoints_bad.txt
	grep -q "hold_endpoints_short_row.tsv:2: can't read the row" $(HOLD_ENDPOINTS_OUT)/hold_endpoints_bad.txt
