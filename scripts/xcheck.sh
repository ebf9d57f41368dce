#!/usr/bin/env bash
# Four-state simulation of the elaborated RTL in Icarus; extra arguments go to the simulation
set -euo pipefail
cd "$(dirname "$0")/.."

# another design file and output folder, for a patched copy of the RTL
design=${SCC_DESIGN:-design.json}
out=${SCC_XCHECK_OUT:-build/xcheck}
mkdir -p "$out"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")

# Yosys elaborates the SystemVerilog, so Icarus reads plain Verilog only. Kit cells
# and macros stay instances and get their models in Icarus.
kit_cells="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"
libs=$flow_home/platforms/asap7/lib/NLDM
[ -d "$libs" ] || libs=/opt/orfs/flow/platforms/asap7/lib/NLDM
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $libs/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz; \
  read_verilog -lib models/fakeregfile_64x64.v models/fakeram_256x128.v; read_slang $files; \
  hierarchy -top scc; proc; flatten; opt_clean; write_verilog -noattr $out/scc_elaborated.v"

iverilog -g2012 -o "$out/xcheck.vvp" -s scc_xcheck_tb tests/xcheck/scc_xcheck_tb.v "$out/scc_elaborated.v" \
  models/fakeregfile_64x64.v models/fakeram_256x128.v $kit_cells 2>&1 | tee "$out/iverilog.log"
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
