#!/bin/sh
set -u
mkdir -p "$LIBERTY_WORK"

# SESSIONS
# The corners run side by side, each mode in an openroad session for the block and an sta session for
# the model.
jobs=""
for corner in $LIBERTY_CORNERS; do
  (
    for mode in $LIBERTY_MODES; do
      log=$LIBERTY_WORK/check_${mode}_$corner.log
      if LIBERTY_MODE=$mode LIBERTY_CORNER=$corner LIBERTY_STEP=block \
          openroad -no_init -no_splash -threads 1 -exit scripts/check_liberty.tcl > "$log" 2>&1; then
        LIBERTY_MODE=$mode LIBERTY_CORNER=$corner LIBERTY_STEP=model \
          sta -no_init -no_splash -threads 1 -exit scripts/check_liberty.tcl >> "$log" 2>&1
      fi
    done
  ) &
  jobs="$jobs $!"
done
for job in $jobs; do
  wait "$job"
done

# RESULTS
# A mode and corner passes only on its own PASS line, which a crash or a missing file never leaves.
views=0
failed=0
for mode in $LIBERTY_MODES; do
  for corner in $LIBERTY_CORNERS; do
    views=$((views + 1))
    log=$LIBERTY_WORK/check_${mode}_$corner.log
    grep '^LIBERTY ' "$log" 2>/dev/null
    if ! grep -q "^LIBERTY PASS $mode $corner:" "$log" 2>/dev/null; then
      failed=$((failed + 1))
      grep -q "^LIBERTY FAIL $mode $corner:" "$log" 2>/dev/null || echo "LIBERTY FAIL $mode $corner: no result, see $log"
    fi
  done
done
if [ $failed -ne 0 ]; then
  echo "LIBERTY FAIL: $failed of $views"
  exit 1
fi
[ $views -eq 1 ] && echo "LIBERTY PASS: 1 view" || echo "LIBERTY PASS: $views views"
