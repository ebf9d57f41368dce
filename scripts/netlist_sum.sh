#!/usr/bin/env bash
# Checksum of a synthesized netlist without its attribute lines, which name the checkout's path
set -euo pipefail

if [ $# -ne 1 ] || [ ! -s "$1" ]; then
  echo "netlist_sum: no netlist '${1:-}'" >&2
  exit 1
fi
lines=$(grep -c -v '^ *(\* .* \*)$' "$1")
sum=$(grep -v '^ *(\* .* \*)$' "$1" | sha256sum | cut -d' ' -f1)
echo "$sum  1_2_yosys.v, $lines lines without attributes"
