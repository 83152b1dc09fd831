#!/bin/sh
# Hand-made mutants of the macro selects' scan shift gate, each built from a fresh copy of the project and run
# through every bench run of its design.json. Usage: sh tests/gate_mutants.sh COPY [WORK]
set -u
source=$(cd "${1:?usage: sh tests/gate_mutants.sh COPY [WORK]}" && pwd)
work=$(mkdir -p "${2:-build/mutants}" && cd "${2:-build/mutants}" && pwd)
table=$work/table.txt
printf '%-18s %s\n' mutant "failing runs" > "$table"
survivors=0
broken=0

# MUTANTS
# name|file|sed expression; the first line is the design as it is, on which every run must pass
while IFS='|' read -r name file expression <&3; do
  copy=$work/$name
  rm -rf "$copy"
  cp -r "$source" "$copy"
  if [ -n "$expression" ]; then
    sed "$expression" "$copy/$file" > "$copy/$file.mutant"
    if cmp -s "$copy/$file" "$copy/$file.mutant"; then
      printf '%-18s %s\n' "$name" "NOT APPLIED" >> "$table"
      broken=$((broken + 1))
      continue
    fi
    mv "$copy/$file.mutant" "$copy/$file"
  fi

  # BUILD
  if ! make --no-print-directory -C "$copy" sim-build SIM_WORK="$copy/sim" > "$copy/build.log" 2>&1; then
    printf '%-18s %s\n' "$name" "BUILD FAILED" >> "$table"
    broken=$((broken + 1))
    continue
  fi

  # RUNS
  # A run fails as make sim judges it, or on any error line that it printed.
  runs=$(cd "$copy" && python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
  failed=
  for run in $runs; do
    log=$copy/sim/$run.log
    (cd "$copy" && timeout 300 sim/obj/hae_tb +test="$run" +period_ns=1 > "$log" 2>&1)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || grep -q '%Error\|BENCH FAIL' "$log"; then
      failed="${failed:+$failed }$run"
    fi
  done

  if [ -z "$expression" ]; then
    printf '%-18s %s\n' "$name" "${failed:--}" >> "$table"
    [ -z "$failed" ] || broken=$((broken + 1))
  elif [ -z "$failed" ]; then
    printf '%-18s %s\n' "$name" "SURVIVED" >> "$table"
    survivors=$((survivors + 1))
  else
    printf '%-18s %s\n' "$name" "$failed" >> "$table"
  fi
done 3<<'MUTANTS'
none|rtl/hae.sv|
gate_dropped|rtl/hae.sv|s/assign scan_shift = test_mode & scan_en;/assign scan_shift = 1'b0;/
scan_en_alone|rtl/hae.sv|s/assign scan_shift = test_mode & scan_en;/assign scan_shift = scan_en;/
test_mode_alone|rtl/hae.sv|s/assign scan_shift = test_mode & scan_en;/assign scan_shift = test_mode;/
either_pin|rtl/hae.sv|s/assign scan_shift = test_mode & scan_en;/assign scan_shift = test_mode | scan_en;/
gate_late|rtl/hae.sv|s/assign scan_shift = test_mode & scan_en;/always_ff @(posedge core_clk) scan_shift <= test_mode \& scan_en;/
inverted_256x64|rtl/hae_sram_256x64.sv|s/(ce & ~scan_shift)/(ce \& scan_shift)/
inverted_256x32|rtl/hae_sram_256x32.sv|s/(ce & ~scan_shift)/(ce \& scan_shift)/
one_template|rtl/hae_template.sv|/u_buffer_1 (/,/scan_shift/s/(scan_shift)/(1'b0)/
one_capture|rtl/hae_capture.sv|/u_seg_b_3 (/,/scan_shift/s/(scan_shift)/(1'b0)/
one_accumulator|rtl/hae_accum.sv|/u_bank_5 (/,/scan_shift/s/(scan_shift)/(1'b0)/
MUTANTS

# RESULT
cat "$table"
echo "$survivors survived, $broken could not be judged"
[ "$survivors" -eq 0 ] && [ "$broken" -eq 0 ]
