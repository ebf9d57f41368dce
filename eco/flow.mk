# Release 1.1: the functional ECO on release 1.0's routed database (the
# closure ECO variant), its own synthesis for equivalence, and its judge

V1_1_VARIANT  = $(ECO_VARIANT)_v1_1
V1_1_RESULTS  = build/flow/results/asap7/scc/$(V1_1_VARIANT)
V1_1_SYNTH    = build/flow/results/asap7/scc/v1_1_synth
V1_1_SIGNOFF  = build/signoff/v1_1
V1_1_PHYSICAL = build/physical-v1_1
V1_1_CHANGES  = eco/loop_shift_13.changes
V1_1_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")

# the patched RTL through the flow's own synthesis, for equivalence
.PHONY: synth-v1_1
synth-v1_1: v1_1-copy
	rm -rf $(V1_1_SYNTH) build/flow/logs/asap7/scc/v1_1_synth build/flow/objects/asap7/scc/v1_1_synth
	$(SCC_ORFS) FLOW_VARIANT=v1_1_synth SCC_RTL_FILES="$(V1_1_RTL)" synth

# The stage starts from a copy of the signed-off database. The floorplan,
# placement and chains are copied for the judge's own scripts.
.PHONY: eco-v1_1
eco-v1_1:
	test -s $(ECO_RESULTS)/6_final.odb
	rm -rf $(V1_1_RESULTS) build/flow/logs/asap7/scc/$(V1_1_VARIANT) build/flow/objects/asap7/scc/$(V1_1_VARIANT) \
	  build/flow/reports/asap7/scc/$(V1_1_VARIANT)
	mkdir -p $(V1_1_RESULTS) build/flow/reports/asap7/scc/$(V1_1_VARIANT)
	cp $(ECO_RESULTS)/6_final.odb $(V1_1_RESULTS)/6_eco_in.odb
	# the ECO variant writes no 6_final.sdc; its fill step's SDC is the same
	cp $(ECO_RESULTS)/6_1_fill.sdc $(V1_1_RESULTS)/6_eco_in.sdc
	cp $(ECO_RESULTS)/2_1_floorplan.odb $(ECO_RESULTS)/3_place.odb $(ECO_RESULTS)/scan_chains.tsv $(V1_1_RESULTS)/
	start=$$(date +%s); \
	SCC_CHANGE_LIST=$(CURDIR)/$(V1_1_CHANGES) SCC_ECO_IN=6_eco_in.odb \
	  $(SCC_ORFS) FLOW_VARIANT=$(V1_1_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/apply.tcl RUN_LOG_NAME_STEM=6_0_eco_function || exit 1; \
	$(SCC_ORFS) FLOW_VARIANT=$(V1_1_VARIANT) do-6_report do-gds || exit 1; \
	echo "eco-v1_1: $$(( $$(date +%s) - start )) s from the start database to GDS at $(NUM_CORES) threads" \
	  | tee build/flow/reports/asap7/scc/$(V1_1_VARIANT)/eco_time.txt

# The 1.1 judge compares with its rows in runs/signoff.csv (SIGNOFF_RECORD=--record
# writes them anew). Its own scripts read its parasitics and write to folders
# of their own.
.PHONY: judge-v1_1
judge-v1_1:
	status=0; \
	signoff run $(V1_1_CONFIG) -D variant=$(V1_1_VARIANT) -D start=$(ECO_VARIANT) --out $(V1_1_SIGNOFF) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -j1 -k xcheck-v1_1 xcheck-v1_1-bad scan-shift scan-shift-bad physical physical-bad wires-check wires-check-bad \
	  FLOW_VARIANT=$(V1_1_VARIANT) V1_1_RESULTS=$(V1_1_RESULTS) SIGNOFF_OUT=$(V1_1_SIGNOFF) PHYSICAL=$(V1_1_PHYSICAL) BENCH_SOURCE=build/v1_1/tb/scc_tb.sv || status=1; \
	exit $$status

# setup and hold through the changed pins, before and after, at SS and FF
# with each database's sign-off parasitics
.PHONY: touched-timing
touched-timing:
	mkdir -p $(V1_1_PHYSICAL)
	for corner in slow:SS fast:FF; do \
	  SCC_CORNER=$${corner%:*} SCC_ODB=$(ECO_RESULTS)/6_final.odb SCC_SDC=constraints/func.sdc \
	    SCC_SPEF=build/signoff/full/parasitics/$${corner#*:}.spef SCC_CHANGE_LIST=$(V1_1_CHANGES) \
	    SCC_REPORT=$(V1_1_PHYSICAL)/touched_before_$${corner%:*}.rpt openroad -no_init -exit eco/touched_timing.tcl || exit 1; \
	  SCC_CORNER=$${corner%:*} SCC_ODB=$(V1_1_RESULTS)/6_final.odb SCC_SDC=constraints/func.sdc \
	    SCC_SPEF=$(V1_1_SIGNOFF)/parasitics/$${corner#*:}.spef SCC_CHANGE_LIST=$(V1_1_CHANGES) \
	    SCC_REPORT=$(V1_1_PHYSICAL)/touched_after_$${corner%:*}.rpt openroad -no_init -exit eco/touched_timing.tcl || exit 1; \
	done

# the release bars on the 1.1 configuration
.PHONY: release-v1_1
release-v1_1:
	signoff run $(V1_1_CONFIG) -D variant=$(V1_1_VARIANT) -D start=$(ECO_VARIANT) --release --out build/signoff/v1_1-release

# The only register that differs between the two synthesized netlists is
# LOOP_SHIFT[0], whose synchronous reset value goes from 0 to 1; the change
# list rests on that. The same netlist twice must fail.
.PHONY: compare-registers compare-registers-bad
compare-registers:
	mkdir -p $(V1_1_PHYSICAL)
	python3 eco/compare_registers.py $(SCC_RESULTS)/1_2_yosys.v $(V1_1_SYNTH)/1_2_yosys.v > $(V1_1_PHYSICAL)/registers.rpt
	grep -q ", 1 changed, 0 in one only$$" $(V1_1_PHYSICAL)/registers.rpt
	grep -q '^register u_registers.loop_shift\[0\]: _SDFFE_PN0P_ in the old netlist, _SDFFE_PN1P_ in the new$$' \
	  $(V1_1_PHYSICAL)/registers.rpt

compare-registers-bad:
	mkdir -p $(V1_1_PHYSICAL)
	! python3 eco/compare_registers.py $(SCC_RESULTS)/1_2_yosys.v $(SCC_RESULTS)/1_2_yosys.v > $(V1_1_PHYSICAL)/registers_bad.rpt
	grep -q "^FAIL: no register differs$$" $(V1_1_PHYSICAL)/registers_bad.rpt

# An earlier release's views beside the current ones, and their Liberty
# compared: pins and arcs must be the same, and the largest change of each
# table kind is reported. A view with one port removed must fail.
HANDOFF_BEFORE ?= build/handoff-1_1

.PHONY: handoff-1_0 handoff-1_1 handoff-compare handoff-compare-bad
handoff-1_0:
	$(MAKE) handoff HANDOFF_VARIANT=$(ECO_VARIANT) HANDOFF_PARASITICS=build/signoff/full/parasitics
	rm -rf build/handoff-1_0
	mv build/handoff build/handoff-1_0

handoff-1_1:
	$(MAKE) handoff HANDOFF_VARIANT=$(V1_1_VARIANT) HANDOFF_PARASITICS=$(V1_1_SIGNOFF)/parasitics
	rm -rf build/handoff-1_1
	mv build/handoff build/handoff-1_1

handoff-compare:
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

# The stage's wire copy on the 1.1 database: the change list's nets written,
# copied back and written again must be the same, and a copy with one point
# dropped must fail.
V1_1_WIRES_NETS = net6112 _010598_ _048085_ eco_loop_shift_next
.PHONY: wires-check wires-check-bad
wires-check:
	mkdir -p $(V1_1_PHYSICAL)
	SCC_ODB=$(V1_1_RESULTS)/6_final.odb SCC_WIRES_DIR=$(V1_1_PHYSICAL)/wires SCC_WIRES_NETS="$(V1_1_WIRES_NETS)" \
	  openroad -no_init -exit eco/wires_check.tcl > $(V1_1_PHYSICAL)/wires_check.log 2>&1 || { cat $(V1_1_PHYSICAL)/wires_check.log; exit 1; }
	grep "^wires_check:" $(V1_1_PHYSICAL)/wires_check.log

wires-check-bad:
	mkdir -p $(V1_1_PHYSICAL)
	! SCC_ODB=$(V1_1_RESULTS)/6_final.odb SCC_WIRES_DIR=$(V1_1_PHYSICAL)/wires-bad SCC_WIRES_NETS="$(V1_1_WIRES_NETS)" SCC_WIRES_BAD=1 \
	  openroad -no_init -exit eco/wires_check.tcl > $(V1_1_PHYSICAL)/wires_check_bad.log 2>&1
	grep -q "wire steps after the copy" $(V1_1_PHYSICAL)/wires_check_bad.log
