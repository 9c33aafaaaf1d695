#!/usr/bin/env bash
# Runs each CI step as a make target and prints one summary line
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(${CI_STEPS:-model-test bench-signoff synth-canceller place-canceller equiv-placed-canceller early-signoff check-floorplan place_detail-ics_canceller scan-check-ics_canceller scan-selftest vectors-check-selftest unit-tests-selftest ring-reset-test-selftest frame-reset-test-selftest testmode-assertions-selftest sp-access-table-check reset-crossing frame-phase-readers-selftest})
passed=0
failed=0
failures=""

for step in "${steps[@]}"; do
  log="build/ci/$step.log"
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures="$failures $step"
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -n 40 "$log" | sed 's/^/    /'
  fi
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
