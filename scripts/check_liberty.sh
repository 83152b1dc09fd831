#!/bin/sh
set -u
mkdir -p "$LIBERTY_WORK"

# SESSIONS
# The corners run side by side. Each mode is timed in one openroad session for the block, at every point,
# and in an sta session for each point of the models, which reads the early and the late model together.
jobs=""
for corner in $LIBERTY_CORNERS; do
  (
    for mode in $LIBERTY_MODES; do
      log=$LIBERTY_WORK/check_${mode}_$corner.log
      table=$LIBERTY_WORK/check_${mode}_$corner/block.tsv
      rm -f "$table"
      if LIBERTY_MODE=$mode LIBERTY_CORNER=$corner LIBERTY_STEP=block \
          openroad -no_init -no_splash -threads 1 -exit scripts/check_liberty.tcl > "$log" 2>&1; then
        for point in $(awk -F '\t' '$1 == "point" { print $2 }' "$table"); do
          LIBERTY_MODE=$mode LIBERTY_CORNER=$corner LIBERTY_STEP=model LIBERTY_POINT=$point \
            sta -no_init -no_splash -threads 1 -exit scripts/check_liberty.tcl >> "$log" 2>&1
        done
      fi
    done
  ) &
  jobs="$jobs $!"
done
for job in $jobs; do
  wait "$job"
done

# RESULTS
# A mode and corner passes only on a PASS line at each of its points, which a crash or a missing file
# never leaves. The driver and three table points make four.
points=4
views=0
failed=0
for mode in $LIBERTY_MODES; do
  for corner in $LIBERTY_CORNERS; do
    views=$((views + 1))
    log=$LIBERTY_WORK/check_${mode}_$corner.log
    grep -E '^LIBERTY (PASS|FAIL) ' "$log" 2>/dev/null
    misses=$(grep -c '^LIBERTY MISS ' "$log" 2>/dev/null)
    if [ "${misses:-0}" -gt 0 ]; then
      grep '^LIBERTY MISS ' "$log" | head -n 5
      [ "$misses" -gt 5 ] && echo "LIBERTY MISS $mode $corner: $((misses - 5)) more in $log"
    fi
    lumped=$(grep -c '^LIBERTY LUMPED ' "$log" 2>/dev/null)
    if [ "${lumped:-0}" -gt 0 ]; then
      grep '^LIBERTY LUMPED ' "$log" | head -n 5
      [ "$lumped" -gt 5 ] && echo "LIBERTY LUMPED $mode $corner: $((lumped - 5)) more in $log"
    fi
    passed=$(grep -c "^LIBERTY PASS $mode $corner point " "$log" 2>/dev/null)
    if [ "${passed:-0}" -ne $points ]; then
      failed=$((failed + 1))
      echo "LIBERTY FAIL $mode $corner: ${passed:-0} of $points points passed, see $log"
    fi
  done
done

# Largest difference of each kind over every view, at the SDC's driver (point 0) and at the table points
cat "$LIBERTY_WORK"/check_*_*.log 2>/dev/null | awk '
  $1 == "LIBERTY" && $2 == "LARGEST" {
    kind = ($5 == 0 ? "driver " : "tables ") $6; value = $7 + 0; size = value < 0 ? -value : value
    if (!(kind in best) || size > best[kind]) {
      best[kind] = size
      line[kind] = sprintf("LIBERTY LARGEST %s: %+.3f ps (%s ps allowed) at %s %s point %s,", kind, value, $8, $3, $4, $5)
      where = ""; for (i = 9; i <= NF; i++) where = where " " $i
      line[kind] = line[kind] where
    }
  }
  END { for (kind in line) print line[kind] }' | sort

timer="OpenSTA $(sta -version) (sta)"
if [ $failed -ne 0 ]; then
  echo "LIBERTY FAIL: $failed of $views views, timed in $timer; no other timer read the models"
  exit 1
fi
lumped=$(cat "$LIBERTY_WORK"/check_*_*.log 2>/dev/null | grep -c '^LIBERTY LUMPED ')
echo "LIBERTY PASS: $views views at $points points each, ${lumped:-0} differences at the SDC's driver listed as lumped, timed in $timer; no other timer read the models"
