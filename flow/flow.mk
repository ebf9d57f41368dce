# ORFS targets of release 1.0's flow (flow/config.mk), whose floorplan shows the footprint that
# the release keeps; every output goes to build/flow

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES     = 8

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on
# make's command line. DFFHQx4 has no scan twin.
SCC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SCC_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(SCC_DONT_USE)"
SCC_FLOW = $(SCC_ORFS) FLOW_VARIANT=$(FLOW_VARIANT)

SCC_RESULTS = build/flow/results/asap7/scc/$(FLOW_VARIANT)

.PHONY: synth floorplan place cts grt route final
synth floorplan place cts grt route final:
	$(SCC_FLOW) $@

.PHONY: flow-clean
flow-clean:
	rm -rf build/flow/*/asap7/scc/$(FLOW_VARIANT)

# checks on the placed design
.PHONY: check-floorplan check-flow signoff-early timing-placed
check-floorplan:
	SCC_FLOORPLAN_ODB=$(SCC_RESULTS)/2_1_floorplan.odb SCC_PLACED_ODB=$(SCC_RESULTS)/3_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# the same check with a pending list that still lists the starting
# utilization as open, which must fail once the floorplan meets it
.PHONY: check-floorplan-bad
check-floorplan-bad:
	mkdir -p build/check-floorplan-bad
	! SCC_PENDING=tests/cases/pending_listing_utilization.txt SCC_FLOORPLAN_ODB=$(SCC_RESULTS)/2_1_floorplan.odb \
	  SCC_PLACED_ODB=$(SCC_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl \
	  > build/check-floorplan-bad/check.log
	grep -q "^FAIL: starting utilization .* is 53% within 0.5, but 'utilization' is still listed as open$$" \
	  build/check-floorplan-bad/check.log

# the constraints of both modes, and the configuration of the release built
FLOW_SDC_PAIR ?= constraints/func.sdc constraints/shift.sdc
EARLY_CONFIG  ?= signoff/scc.toml

check-flow:
	for sdc in $(FLOW_SDC_PAIR); do \
	  SCC_ODB=$(SCC_RESULTS)/3_place.odb SCC_SDC=$$sdc openroad -no_init -exit scripts/check_flow.tcl || exit 1; \
	done

signoff-early:
	signoff run $(EARLY_CONFIG) -D variant=$(FLOW_VARIANT) --early $(SCC_RESULTS)/3_place.odb --out build/signoff-early

timing-placed:
	SCC_ODB=$(SCC_RESULTS)/3_place.odb SCC_SDC=constraints/func.sdc SCC_REPORT=build/flow/reports/asap7/scc/$(FLOW_VARIANT)/placed_func.rpt \
	  openroad -no_init -exit flow/scripts/placed_timing.tcl
	SCC_ODB=$(SCC_RESULTS)/3_place.odb SCC_SDC=constraints/shift.sdc SCC_REPORT=build/flow/reports/asap7/scc/$(FLOW_VARIANT)/placed_shift.rpt \
	  openroad -no_init -exit flow/scripts/placed_timing.tcl
