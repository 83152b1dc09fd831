#!/bin/sh
# Deliberate test bug: the built chain list claims one flop more on chain 0, so the scan flush must fail.
# Run in a copy of the project: it changes the chain list of the build in place.
set -eu
chains=${SCAN_CHAINS:-build/flow/results/asap7/hae/base/scan_chains.txt}
awk '$1 == "chain" && $2 == 0 { $4 = $4 + 1 } { print }' "$chains" > "$chains.fault"
mv "$chains.fault" "$chains"
