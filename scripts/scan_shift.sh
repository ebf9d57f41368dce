#!/usr/bin/env bash
# Scan shift simulation of a laid-out database through every chain of its chain file
set -euo pipefail

break_chain=""
if [ "${1:-}" = "--break" ] && [ $# -ge 2 ]; then
  break_chain=$2
  shift 2
fi
if [ $# -ne 2 ]; then
  echo "usage: scripts/scan_shift.sh [--break CHAIN] DESIGN.odb CHAINS.tsv" >&2
  exit 2
fi
odb=$(realpath -ms "$1")
chains=$(realpath -ms "$2")
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

for input in "$odb" "$chains"; do
  [ -s "$input" ] || fail "missing input $input"
done

# a folder for each variant and database, so that two judges can run side by side
out=build/scanwork/$(basename "$(dirname "$odb")")/$(basename "$odb" .odb)${break_chain:+-break$break_chain}
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# chain structure, expected lengths and the netlist
SCAN_ODB=$odb SCAN_CHAINS=$chains SCAN_OUT=$out SCAN_BREAK=$break_chain \
  openroad -no_init -exit scripts/scan_shift_netlist.tcl >"$out/openroad.log" 2>&1 \
  || fail "openroad stopped, see $out/openroad.log"

# Every Vt flavour of a cell has the same function, so the platform's RVT
# models serve all three.
sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' "$out/scc_shift.v" >"$out/scc_shift_rvt.v"

# The platform's models have no delays, so once a clock tree is built a flop
# on a deeper branch could take its neighbour's new value in the same time
# step. Flop outputs get 100 ps.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sed -e 's/buf (QN, int_fwire_IQN);/buf #0.1 (QN, int_fwire_IQN);/' \
  -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" >"$out/seq_cells.v"
[ "$(grep -c 'buf #0.1 (QN' "$out/seq_cells.v")" -gt 0 ] || fail "no flop output found in the platform's sequential models"

chain_count=$(($(wc -l <"$out/expected.tsv") - 1))
cycles=$(awk -F'\t' 'NR > 1 && $2 > longest { longest = $2 } END { print longest + 256 }' "$out/expected.tsv")
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -Pscan_shift_tb.CHAINS="$chain_count" \
  tests/scan/scan_shift_tb.sv "$out/scc_shift_rvt.v" models/fakeregfile_64x64.v models/fakeram_256x128.v \
  "$out/seq_cells.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/empty.v" \
  >"$out/iverilog.log" 2>&1 || fail "iverilog stopped, see $out/iverilog.log"
vvp -n "$out/scan_shift.vvp" +cycles="$cycles" +trace="$out/trace.txt" >"$out/vvp.log" 2>&1 \
  || fail "vvp stopped, see $out/vvp.log"

status=0
tclsh scripts/scan_shift_report.tcl "$out" "$cycles" $(($(date +%s) - start)) >"$out/scan_shift.rpt" || status=$?
cat "$out/scan_shift.rpt"
verdict=$(tail -n 1 "$out/scan_shift.rpt")
case "$status:$verdict" in
  "0:SCAN SHIFT PASS"*) ;;
  *"SCAN SHIFT FAIL"*) exit 1 ;;
  *) fail "report stopped" ;;
esac
