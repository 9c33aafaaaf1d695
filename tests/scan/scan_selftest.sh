#!/usr/bin/env bash
# The scan check on bad inputs, each of which it must refuse.
# Usage: scan_selftest.sh WORK_DIR CHAINS_REPORT ORDER NETLIST (partition level)
set -uo pipefail

work=${1:?work folder}
chains=${2:?chain report}
order=${3:?chain order}
netlist=${4:?netlist}
here=$(cd "$(dirname "$0")" && pwd)
check=$here/scan_check.sh

rm -rf "$work"
mkdir -p "$work"
for input in "$chains" "$order" "$netlist"; do
  [ -s "$input" ] || { echo "FAIL scan-selftest: missing $input"; exit 1; }
done

# bad inputs
python3 "$here/break_chain.py" "$netlist" "$order" "$work/cut.v" --mode cut --chain 0 --position 100 || exit 1
python3 "$here/break_chain.py" "$netlist" "$order" "$work/skip.v" --mode skip --chain 1 --position 700 || exit 1
awk '$1 == "chain" { for (i = 1; i < NF; i++) if ($i == "shift") $(i + 1) += 1 } { print }' "$chains" > "$work/long.chains"
sed '/^chain 1 /d' "$chains" > "$work/short.chains"

refused=0
expect_failure() {
  local name=$1
  shift
  echo "case $name"
  if env "$@" > "$work/$name.out" 2>&1; then
    echo "FAIL scan-selftest: the check passed $name"
    sed 's/^/  /' "$work/$name.out"
    exit 1
  fi
  grep -q "^FAIL scan-check" "$work/$name.out" || { echo "FAIL scan-selftest: $name ended without a FAIL line"; exit 1; }
  grep "^FAIL\|^  chain\|X at" "$work/$name.out" | head -4 | sed 's/^/  /'
  refused=$((refused + 1))
}

expect_failure missing_netlist "$check" ics_canceller "$work/run_missing" "$chains" "$work/none.v"
expect_failure missing_report "$check" ics_canceller "$work/run_report" "$work/none.chains" "$netlist"
expect_failure cut_link "$check" ics_canceller "$work/run_cut" "$chains" "$work/cut.v"
expect_failure skipped_register "$check" ics_canceller "$work/run_skip" "$chains" "$work/skip.v"
expect_failure wrong_shift "$check" ics_canceller "$work/run_long" "$work/long.chains" "$netlist"
expect_failure missing_chain "$check" ics_canceller "$work/run_short" "$work/short.chains" "$netlist"
expect_failure time_out SCAN_TIMEOUT=0.05 "$check" ics_canceller "$work/run_timeout" "$chains" "$netlist"

echo "PASS scan-selftest: $refused bad inputs refused"
