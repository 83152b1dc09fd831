#!/bin/sh
# Deliberate test bug: the chain list claims one flop more on chain 0, so the scan flush must fail.
set -eu
odb=${1:-build/flow/results/asap7/hae/base/6_final.odb}
chains=${2:-build/flow/results/asap7/hae/base/scan_chains.txt}
work=build/faults/scan_wrong_length
mkdir -p "$work"
awk '$1 == "chain" && $2 == 0 { $4 = $4 + 1 } { print }' "$chains" > "$work/scan_chains.txt"
if SCAN_WORK="$work" sh scripts/scan_flush.sh "$odb" "$work/scan_chains.txt"; then
  echo "FAULT NOT CAUGHT: the flush passed with a wrong chain length"
  exit 1
fi
echo "FAULT CAUGHT: the flush failed with a wrong chain length"
