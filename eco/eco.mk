# Release 1.1 (LOOP_SHIFT resets to 13) as a patched copy of the 1.0 sources

V1_1        = build/v1_1
V1_1_BAD    = build/v1_1-bad
V1_1_PATCH  = eco/loop_shift_13.patch
V1_1_CONFIG = signoff/scc_v1_1.toml

.PHONY: v1_1-copy function-v1_1 bench-v1_1 bench-v1_1-bad xcheck-v1_1 xcheck-v1_1-bad

# The patch must apply exactly to the 1.0 sources, so a hunk that needs fuzz
# or lands at an offset fails as well as a rejected one.
v1_1-copy:
	rm -rf $(V1_1)
	mkdir -p $(V1_1)
	cp -r rtl tb $(V1_1)/
	patch -d $(V1_1) -p1 --no-backup-if-mismatch --fuzz=0 -i $(abspath $(V1_1_PATCH)) > $(V1_1)/patch.log \
	  || { cat $(V1_1)/patch.log; exit 1; }
	cat $(V1_1)/patch.log
	! grep -E -i "offset|fuzz|reject|fail" $(V1_1)/patch.log
	! find $(V1_1) -name "*.rej" -o -name "*.orig" | grep .

function-v1_1: v1_1-copy
	signoff run $(V1_1_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function-v1_1

bench-v1_1: v1_1-copy
	signoff run $(V1_1_CONFIG) --only lock,design,bench --out build/signoff-bench-v1_1

# The 1.1 testbench on the 1.0 RTL, which must fail at the LOOP_SHIFT readback
# after reset and at the harmonics that the loop learns in the workload.
# Its own copy and design file leave build/v1_1 alone, so it can run beside function-v1_1.
v1_1_bad_log = build/signoff-bench-v1_1-bad/bench/run.test=workload.log

bench-v1_1-bad:
	rm -rf $(V1_1_BAD)
	mkdir -p $(V1_1_BAD)
	cp -r rtl tb $(V1_1_BAD)/
	patch -d $(V1_1_BAD) -p1 --no-backup-if-mismatch --fuzz=0 -i $(abspath $(V1_1_PATCH))
	cp rtl/scc_registers.sv $(V1_1_BAD)/rtl/scc_registers.sv
	! cmp -s tb/scc_tb.sv $(V1_1_BAD)/tb/scc_tb.sv
	sed 's|"build/v1_1/|"$(V1_1_BAD)/|' eco/design.json > $(V1_1_BAD)/design.json
	! grep -n '"build/v1_1/' $(V1_1_BAD)/design.json
	sed 's|^design = "eco/design.json"$$|design = "$(V1_1_BAD)/design.json"|' $(V1_1_CONFIG) > $(V1_1_BAD)/scc_v1_1_bad.toml
	grep -q '^design = "$(V1_1_BAD)/design.json"$$' $(V1_1_BAD)/scc_v1_1_bad.toml
	! signoff run $(V1_1_BAD)/scc_v1_1_bad.toml --only design,bench --out build/signoff-bench-v1_1-bad
	grep -q "after power-up: register 0x0c reads 0x0000000c, expected 0x0000000d" $(v1_1_bad_log)
	grep -q "LOOP_SHIFT left at its reset value: register 0x0c reads 0x0000000c, expected 0x0000000d" $(v1_1_bad_log)
	grep -q "workload: harmonic [1-8] is I .* the loop model gives" $(v1_1_bad_log)

xcheck-v1_1: v1_1-copy
	SCC_DESIGN=eco/design.json SCC_XCHECK_OUT=build/xcheck-v1_1 scripts/xcheck.sh

# the same with every reset held off, which must fail
xcheck-v1_1-bad: v1_1-copy
	! SCC_DESIGN=eco/design.json SCC_XCHECK_OUT=build/xcheck-v1_1-bad scripts/xcheck.sh +skip_reset
