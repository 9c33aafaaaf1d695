#!/usr/bin/env bash
# Runs the whole bench on a copy of the RTL built with another FAR_TAPS, against
# model vectors made for that size.
# usage: run_variant.sh FAR_TAPS WORK_DIR   (SIM_BENCH_COMMAND: simulator command
# taking a file list and plusargs, from the make include of the tools; FILE_LIST
# and DESIGN_JSON: the configuration's file list and design description,
# rtl/files.f and design.json unless set)
set -euo pipefail
taps=$1
work=$2
root=$(pwd)
: "${SIM_BENCH_COMMAND:?set by make from the tools include}"

rm -rf "$work"
mkdir -p "$work/tests/cases"
cp -r rtl "$work/rtl"
cp -r tb "$work/tb"

# sized copy of the package
sed -i -E "s/(parameter int FAR_TAPS = )[0-9]+;/\1$taps;/" "$work/rtl/ics_pkg.sv"
grep -q "parameter int FAR_TAPS = $taps;" "$work/rtl/ics_pkg.sv" || { echo "FAIL: FAR_TAPS not set in the package copy"; exit 1; }

# vectors for that size
python3 tests/cases/make_vectors.py --far-taps "$taps" --out "$work/tests/cases" > "$work/vectors.log" 2>&1 \
  || { echo "FAIL: vector generation for FAR_TAPS $taps"; tail -5 "$work/vectors.log"; exit 1; }

# The file list keeps its comments and +define+ lines, which the simulator
# reads, and names the sources under rtl/, so the sized copy stands in.
file_list=${FILE_LIST:-rtl/files.f}
sed -e '/^\s*$/d' "$file_list" > "$work/files.f"
grep -q '^rtl/' "$work/files.f" || { echo "FAIL: $file_list names no file under rtl/"; exit 1; }
if grep -vE '^(//|\+define\+|rtl/)' "$work/files.f" | grep -q .; then
  echo "FAIL: $file_list has lines that the sized copy can't take: $(grep -vE '^(//|\+define\+|rtl/)' "$work/files.f" | head -1)"
  exit 1
fi
design=${DESIGN_JSON:-design.json}
runs=$(python3 -c "import json, sys; print(' '.join(p for p in json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")

# Both configurations pass the same bench, so a file list of the other one
# would pass unnoticed: its files and defines must be the design's.
python3 - "$design" "$work/files.f" <<'PY_END' || exit 1
import json, sys
design = json.load(open(sys.argv[1]))
lines = [line.strip() for line in open(sys.argv[2]) if not line.startswith("//")]
files = [line for line in lines if not line.startswith("+define+")]
defines = sorted(name for line in lines if line.startswith("+define+") for name in line[8:].split("+") if name)
if files != design["files"] or defines != sorted(design.get("defines", [])):
    sys.exit(f"FAIL: the file list's files or defines ({', '.join(defines) or 'none'}) are not those of {sys.argv[1]}"
             f" ({', '.join(sorted(design.get('defines', []))) or 'none'})")
PY_END
echo "FAR_TAPS $taps: $file_list, runs of $design"

passed=0
failed=0
cd "$work"
for run in $runs; do
  name=${run#+test=}
  log="run.$name.log"
  if timeout 300 $SIM_BENCH_COMMAND files.f tb/ics_tb.sv "$run" +period_ns=8.138 > "$log" 2>&1 \
     && [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS FAR_TAPS=$taps $name"
    passed=$((passed + 1))
  else
    echo "FAIL FAR_TAPS=$taps $name (see $work/$log)"
    grep -m 3 -E "error|Error|FAIL" "$log" | sed 's/^/    /' || true
    failed=$((failed + 1))
  fi
done
cd "$root"
echo "FAR_TAPS $taps: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
