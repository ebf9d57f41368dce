# Evaporite-SCC build

include flow/flow.mk
include scripts/physical.mk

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
	grep -q "^SCAN SHIFT FAIL: .*misses at scan_out 1," build/scanwork/6_final-break5/scan_shift.rpt

# layout picture of the routed design, or of another database by PICTURE_ODB
PICTURE_ODB ?= $(SCC_RESULTS)/6_final.odb

.PHONY: picture
picture:
	mkdir -p build/picture
	echo "read_db $(PICTURE_ODB)" > build/picture/def.tcl
	echo "write_def build/picture/scc.def" >> build/picture/def.tcl
	openroad -no_init -exit build/picture/def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/picture/scc.def -rd png_file=build/picture/scc.png

# hand-off views of the judged variant: GDS, LEF, Liberty per corner,
# netlist, SPEF and SDC. Each Liberty view is written in a session with only
# its own corner loaded, because with several loaded the fast view takes the
# slow corner's clock-to-output.
HANDOFF_VARIANT ?= $(FLOW_VARIANT)
HANDOFF_RESULTS = build/flow/results/asap7/scc/$(HANDOFF_VARIANT)
HANDOFF = build/handoff

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
	  $(SCC_ORFS) FLOW_VARIANT=$(HANDOFF_VARIANT) CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(HANDOFF_RESULTS)/scc_$$corner.lib $(HANDOFF)/scc_$$corner.lib || exit 1; \
	done
	cp $(HANDOFF_RESULTS)/scc.lef $(HANDOFF)/scc.lef
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/scc.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/scc.v
	cp build/signoff/full/parasitics/SS.spef $(HANDOFF)/scc_slow.spef
	cp build/signoff/full/parasitics/FF.spef $(HANDOFF)/scc_fast.spef
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/

# CI: function, flow through placement, early sign-off and the project's checks
.PHONY: ci
ci: function xcheck xcheck-bad place check-floorplan check-flow signoff-early
	@echo "ci: every step passed"

# whole flow, ECO and sign-off, outside CI. The ECO variant is what is judged.
# The project's own reports run after sign-off, which writes the parasitics
# that they read, and whatever fails is reported at the end.
.PHONY: signoff judge
signoff: eco
	$(MAKE) judge FLOW_VARIANT=$(ECO_VARIANT)

judge:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --out build/signoff/full || status=1; \
	$(MAKE) -k xcheck xcheck-bad scan-shift scan-shift-bad physical physical-bad || status=1; \
	exit $$status
