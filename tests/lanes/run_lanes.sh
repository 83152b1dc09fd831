#!/bin/sh
# Usage: sh tests/lanes/run_lanes.sh LANES WORK
set -u
lanes=${1:?usage: sh tests/lanes/run_lanes.sh LANES WORK}
work=$(mkdir -p "${2:?usage: sh tests/lanes/run_lanes.sh LANES WORK}" && cd "$2" && pwd)
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
began=$(date +%s)

# CASES
rm -rf "$work/cases"
if ! python3 model/make_cases.py --lanes "$lanes" --output "$work/cases" > "$work/cases.log" 2>&1; then
  tail -n 5 "$work/cases.log"
  echo "lanes $lanes: the cases could not be generated"
  exit 1
fi

# BUILD
# The Makefile's bench build, with the lane count passed through the bench
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="tb/hae_macro_check.sv tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv tb/fakeram7_256x32.sv"
mkdir -p "$work/obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    +define+HAE_LANES="$lanes" --top-module hae_tb -Mdir "$work/obj" -o hae_tb $models $rtl tb/hae_tb.sv \
    > "$work/build.log" 2>&1; then
  grep '%Error' "$work/build.log" | head -n 5
  echo "lanes $lanes: the bench could not be built"
  exit 1
fi
built=$(date +%s)

# RUNS
# A run passes on a last line of BENCH PASS with no error line. The workload must also give the hop interval of
# its 2,500-cycle repeat and no overrun.
runs=$(python3 -c "import json
print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
passed=0
failed=0
for run in $runs; do
  log=$work/$run.log
  timeout 600 "$work/obj/hae_tb" +test="$run" +period_ns=1 +cases="$work/cases" > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  result=pass
  if [ "$last" != "BENCH PASS" ] || grep -q '%Error\|BENCH FAIL' "$log"; then
    result=FAIL
  fi
  figures=
  if [ "$run" = workload ]; then
    interval=$(sed -n 's/^FIGURE hop_interval_cycles //p' "$log")
    overruns=$(sed -n 's/^FIGURE overrun_hops //p' "$log")
    figures=", hop interval ${interval:-missing}, overruns ${overruns:-missing}"
    [ "$interval" = 2500 ] && [ "$overruns" = 0 ] || result=FAIL
  fi
  echo "lanes $lanes $run: $result ($last$figures)"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# FOUR-STATE CHECK
# The reset check of make xprop in Icarus, with the lane count passed to the design
rm -f "$work/hae_xprop.vvp" "$work/xprop.log"
if iverilog -g2012 -DHAE_LANES="$lanes" -o "$work/hae_xprop.vvp" -s hae_xprop_tb $rtl $models \
    tests/xprop/hae_xprop_tb.sv > "$work/xprop_build.log" 2>&1 &&
   vvp -n "$work/hae_xprop.vvp" > "$work/xprop.log" 2>&1 &&
   grep -qx "XPROP PASS" "$work/xprop.log"; then
  echo "lanes $lanes xprop: pass"
  passed=$((passed + 1))
else
  reason=$(grep '^XPROP' "$work/xprop.log" 2>/dev/null | tail -n 1)
  echo "lanes $lanes xprop: FAIL (${reason:-$(tail -n 1 "$work/xprop_build.log" 2>/dev/null)})"
  failed=$((failed + 1))
fi

# RESULT
finished=$(date +%s)
echo "lanes $lanes: $passed passed, $failed failed (build $((built - began)) s, runs $((finished - built)) s)"
[ "$failed" -eq 0 ]
