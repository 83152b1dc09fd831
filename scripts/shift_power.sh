#!/bin/sh
set -eu
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$(pwd)/$1" ;;
  esac
}
odb=$(absolute "$1")
netlist=$(absolute "$2")
chains=$(absolute "$3")
spef=$(absolute "$4")
root=$(cd "$(dirname "$0")/.." && pwd)
sources=$(absolute "${SHIFT_POWER_SOURCES:-$root}")
work=$(absolute "${SHIFT_POWER_WORK:-build/shift_power}")
report=$(absolute "${SHIFT_POWER_REPORT:-$work/shift_power.txt}")
mkdir -p "$work"
rm -f "$work/shift.vcd" "$report"
for input in "$odb" "$netlist" "$chains" "$spef"; do
  [ -f "$input" ] || { echo "SHIFT POWER FAIL: no file $input"; exit 1; }
done

# ACTIVITY
# The scan flush's own shift and capture sequence, simulated on the netlist given with the testbench in
# SHIFT_POWER_SOURCES. The measurement needs the chains to shift correctly but not the macros to be held
# off, so a flush that fails on macro selects alone still gives the activity.
(cd "$sources" && SCAN_WORK=$work/flush SCAN_ACTIVITY=$work/shift.vcd sh scripts/scan_flush.sh "$odb" "$chains" "$netlist") || true
log=$work/flush/scan_flush.log
window=$(grep '^SCAN ACTIVITY' "$log" 2>/dev/null | sed 's/^SCAN ACTIVITY //') || true
if [ -z "$window" ] || [ ! -s "$work/shift.vcd" ]; then
  echo "SHIFT POWER FAIL: the scan flush wrote no activity, see $log"
  exit 1
fi
if ! grep -q '^SCAN PASS' "$log" && ! grep -Eq '^SCAN FAIL: 0 mismatches of [1-9]' "$log"; then
  echo "SHIFT POWER FAIL: the chains did not shift correctly, see $log"
  exit 1
fi

# POWER
cd "$root"
SHIFT_POWER_WORK=$work SHIFT_POWER_REPORT=$report SHIFT_POWER_VCD=$work/shift.vcd SHIFT_POWER_WINDOW="$window" \
  LIBERTY_ODB=$odb LIBERTY_SPEF=$spef PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 HAE_ROOT=$root \
  openroad -no_init -no_splash -threads 4 -exit scripts/shift_power.tcl > "$work/shift_power.log" 2>&1 || true
if ! grep -q '^SHIFT POWER PASS' "$report" 2>/dev/null; then
  grep -E '^Error|shift_power:' "$work/shift_power.log" | tail -n 5
  echo "SHIFT POWER FAIL: no complete report, see $work/shift_power.log"
  exit 1
fi
cat "$report"
