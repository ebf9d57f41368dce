# The current release, 1.3: the sources of design.json built by release 1.2's
# flow (settings, constraint pair and tree hooks in this folder)

RELEASE_CONFIG    = signoff/scc.toml
RELEASE_VARIANT  ?= v1_3
RELEASE_RESULTS   = build/flow/results/asap7/scc/$(RELEASE_VARIANT)
RELEASE_SIGNOFF   = build/signoff/$(RELEASE_VARIANT)
RELEASE_PHYSICAL  = build/physical-$(RELEASE_VARIANT)

SCC_ORFS_RELEASE = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/release_1_2/config.mk \
	WORK_HOME=$(CURDIR)/build/flow \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(SCC_DONT_USE)" \
	FLOW_VARIANT=$(RELEASE_VARIANT)

.PHONY: layout-synth layout-floorplan layout-place layout-cts layout-grt layout-route layout-final layout
layout-synth layout-floorplan layout-place layout-cts layout-grt layout-route layout-final: layout-%:
	$(SCC_ORFS_RELEASE) $*

# The flow's own make is not safe in parallel.
layout:
	$(MAKE) -j1 layout-final

# Release 1.0's floorplan of the same sources, whose ports, pins, pin order
# and outline the frozen check holds the layout to
RELEASE_START ?= base

.PHONY: start
start:
	$(MAKE) -j1 floorplan FLOW_VARIANT=$(RELEASE_START)

# The judge and the project's own scripts on the layout, each script with the
# layout's parasitics. The judge compares with the committed rows;
# JUDGE_RECORD=--record writes them.
JUDGE_RECORD ?=
release_scripts = FLOW_VARIANT=$(RELEASE_VARIANT) SIGNOFF_OUT=$(RELEASE_SIGNOFF) PHYSICAL=$(RELEASE_PHYSICAL) \
	HOLD_VARIANTS=$(RELEASE_VARIANT)

.PHONY: judge own release
judge:
	status=0; \
	signoff run $(RELEASE_CONFIG) -D variant=$(RELEASE_VARIANT) -D start=$(RELEASE_START) --out $(RELEASE_SIGNOFF) $(JUDGE_RECORD) || status=1; \
	$(MAKE) own || status=1; \
	exit $$status

own:
	$(MAKE) -j1 -k xcheck xcheck-bad lane-pointer lane-pointer-bad scan-shift scan-shift-bad physical physical-bad \
	  physical-breakdown physical-breakdown-bad $(release_scripts)

release:
	signoff run $(RELEASE_CONFIG) -D variant=$(RELEASE_VARIANT) -D start=$(RELEASE_START) --release --out build/signoff/$(RELEASE_VARIANT)-release

# Hold endpoints under the flow's margin on a tree step database, by class and
# slack, for the run records. A table with a short row must fail.
HOLD_ENDPOINTS_ODB    ?= $(RELEASE_RESULTS)/4_1_cts_balanced.odb
HOLD_ENDPOINTS_CONFIG ?= release_1_2/config.mk
HOLD_ENDPOINTS_OUT    ?= $(RELEASE_PHYSICAL)

.PHONY: hold-endpoints hold-endpoints-bad
hold-endpoints:
	mkdir -p $(HOLD_ENDPOINTS_OUT)
	test -s $(HOLD_ENDPOINTS_ODB)
	SCC_IN=$(abspath $(HOLD_ENDPOINTS_ODB)) SCC_OUT=$(abspath $(HOLD_ENDPOINTS_OUT))/hold_endpoints.tsv \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(HOLD_ENDPOINTS_CONFIG) WORK_HOME=$(CURDIR)/build/flow-scratch \
	  NUM_CORES=4 DONT_USE_CELLS="$(SCC_DONT_USE)" FLOW_VARIANT=$(RELEASE_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/hold_endpoints.tcl
	python3 scripts/hold_endpoints.py $(HOLD_ENDPOINTS_OUT)/hold_endpoints.tsv | tee $(HOLD_ENDPOINTS_OUT)/hold_endpoints.rpt

hold-endpoints-bad:
	mkdir -p $(HOLD_ENDPOINTS_OUT)
	! python3 scripts/hold_endpoints.py tests/cases/hold_endpoints_short_row.tsv 2> $(HOLD_ENDPOINTS_OUT)/hold_endpoints_bad.txt
	grep -q "hold_endpoints_short_row.tsv:2: can't read the row" $(HOLD_ENDPOINTS_OUT)/hold_endpoints_bad.txt
