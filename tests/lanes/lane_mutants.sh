#!/bin/sh
# Usage: sh tests/lanes/lane_mutants.sh [WORK]
set -u
source=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mkdir -p "${1:-build/lane-mutants}" && cd "${1:-build/lane-mutants}" && pwd)
table=$work/table.txt
printf '%-24s %-34s %-34s %s\n' mutant "failing runs at 4 lanes" "failing runs at 8 lanes" time > "$table"
survivors=0
broken=0

# These change no output at any lane count, so they are run and listed, and their survival fails nothing.
equivalent=" draw2_5_hop_active draw2_16_gate_pin draw2_28_readout_start "

# MUTANTS
# name|file|sed expression; the first line is the design as it is, on which every run must pass. The names
# carry the numbers of the second mutant draw. Number 20 inverts bit 0 at the output of a register that holds
# by feeding its output back, so the copy loads the bit inverted and toggles it in every cycle that holds.
# Number 104 takes the shortfall load out of its condition, so it loads at every edge.
while IFS='|' read -r name file expression <&3; do
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy/tests"
  cp -r "$source/rtl" "$source/tb" "$source/model" "$source/design.json" "$copy/"
  cp -r "$source/tests/lanes" "$source/tests/xprop" "$copy/tests/"
  if [ -n "$expression" ]; then
    sed "$expression" "$copy/$file" > "$copy/$file.mutant"
    if cmp -s "$copy/$file" "$copy/$file.mutant"; then
      printf '%-24s %s\n' "$name" "NOT APPLIED" >> "$table"
      broken=$((broken + 1))
      continue
    fi
    mv "$copy/$file.mutant" "$copy/$file"
  fi

  # RUNS AT FOUR AND EIGHT LANES
  began=$(date +%s)
  caught=0
  judged=1
  line=$(printf '%-24s' "$name")
  for lanes in 4 8; do
    log=$copy/lanes$lanes.log
    sh "$copy/tests/lanes/run_lanes.sh" "$lanes" "$copy/lanes$lanes" > "$log" 2>&1
    failing=$(sed -n "s/^lanes $lanes \([a-z_]*\): FAIL.*/\1/p" "$log" | tr '\n' ' ')
    if ! grep -q "^lanes $lanes: [0-9]* passed" "$log"; then
      failing="BUILD FAILED"
      judged=0
    elif [ -n "$failing" ]; then
      caught=1
    fi
    line="$line $(printf '%-34s' "${failing:--}")"
  done
  echo "$line $(($(date +%s) - began)) s" >> "$table"

  if [ "$judged" -eq 0 ]; then
    broken=$((broken + 1))
  elif [ -z "$expression" ]; then
    [ "$caught" -eq 0 ] || broken=$((broken + 1))
  elif [ "$caught" -eq 0 ]; then
    case "$equivalent" in
      *" $name "*) ;;
      *) survivors=$((survivors + 1)) ;;
    esac
  fi
done 3<<'MUTANTS'
none|rtl/hae.sv|
draw2_0_head|rtl/hae_control.sv|s/(slot_next\[~head\] != SLOT_EMPTY)/((slot_next[~head] \& 3'b011) != SLOT_EMPTY)/
draw2_20_cos_bit|rtl/hae_control.sv|s/accum_cos <= 18'd16384;/accum_cos <= 18'd16385;/;s/accum_cos <= result_cos;/accum_cos <= result_cos ^ 18'd1;/;/accum_sin <= result_sin;/{n;s/^    end$/    end else accum_cos[0] <= ~accum_cos[0];/}
draw2_104_shortfall|rtl/hae_interp.sv|s/shortfall <= start_shortfall;/end shortfall <= start_shortfall; begin/
draw2_5_hop_active|rtl/hae_accum.sv|/else if (last_sum)/{n;s/hop_active <= 1'b0;/hop_active <= 1'b1;/}
draw2_16_gate_pin|rtl/hae.sv|/u_gate_resample (/,/test_enable/s/(scan_en)/(~scan_en)/
draw2_28_readout_start|rtl/hae_control.sv|s/readout_start <= readout_pending & ~abort;/readout_start <= readout_pending \& ~1'b0;/
MUTANTS

# RESULT
cat "$table"
echo "$survivors survived, $broken could not be judged"
[ "$survivors" -eq 0 ] && [ "$broken" -eq 0 ]
