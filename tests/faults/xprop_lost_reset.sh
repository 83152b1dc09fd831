#!/bin/sh
# Deliberate test bug: the readout loses the reset of its active flag, so the four-state check must fail.
set -e
work=build/faults/xprop_lost_reset
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
sed -i "s/^      active <= 1'b0;\$//" "$work/rtl/hae_readout.sv"
test "$(grep -c "active <= 1'b0" "$work/rtl/hae_readout.sv")" -eq 1
files=$(python3 -c "import json; print(' '.join('$work/' + f for f in json.load(open('design.json'))['files']))")
if make --no-print-directory xprop XPROP_WORK="$work" XPROP_RTL="$files"; then
  echo "FAULT NOT CAUGHT: the four-state check passed without the readout's reset"
  exit 1
fi
echo "FAULT CAUGHT: the four-state check failed without the readout's reset"
