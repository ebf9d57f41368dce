# Lane receiver alone in Icarus: the Gray write pointer check, and the same
# check on a copy whose Gray register clears on the lock flag's edge, which
# must fail
LANE_POINTER_SOURCES = rtl/scc_pkg.sv rtl/scc_descrambler.sv rtl/scc_lane_rx.sv
LANE_POINTER_BENCH   = tests/lane_rx/lane_pointer_tb.sv
LANE_POINTER_BAD     = build/lane-pointer-bad

.PHONY: lane-pointer lane-pointer-bad
lane-pointer:
	rm -rf build/lane-pointer
	mkdir -p build/lane-pointer
	iverilog -g2012 -o build/lane-pointer/sim $(LANE_POINTER_SOURCES) $(LANE_POINTER_BENCH)
	vvp -n build/lane-pointer/sim > build/lane-pointer/sim.log || { cat build/lane-pointer/sim.log; exit 1; }
	cat build/lane-pointer/sim.log
	grep -q "^LANE POINTER PASS: " build/lane-pointer/sim.log

lane-pointer-bad:
	rm -rf $(LANE_POINTER_BAD)
	mkdir -p $(LANE_POINTER_BAD)
	cp -r rtl $(LANE_POINTER_BAD)/
	patch -d $(LANE_POINTER_BAD) -p1 --no-backup-if-mismatch --fuzz=0 -i $(abspath tests/cases/lane_rx_pointer_jump.patch)
	iverilog -g2012 -o $(LANE_POINTER_BAD)/sim $(addprefix $(LANE_POINTER_BAD)/,$(LANE_POINTER_SOURCES)) $(LANE_POINTER_BENCH)
	! vvp -n $(LANE_POINTER_BAD)/sim > $(LANE_POINTER_BAD)/sim.log
	cat $(LANE_POINTER_BAD)/sim.log
	grep -q "^LANE POINTER FAIL: [0-9]* multi-bit moves of the Gray write pointer with the lane locked in the cycle before" $(LANE_POINTER_BAD)/sim.log
