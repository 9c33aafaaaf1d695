#!/usr/bin/env bash
# Workload activity of one level's netlist for the flow's power report.
# Usage: power_activity.sh LEVEL WORK_DIR NETLIST
# POWER_SIM is the simulator command, environment settings first, that takes the
# SAIF file, the scope, a start in ps, the file list and the plusargs.
set -uo pipefail

fail() {
  echo "FAIL power-activity $level: $*"
  exit 1
}

level=${1:-}
work=${2:-}
netlist=${3:-}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
timeout_seconds=${POWER_SIM_TIMEOUT:-1800}

[ -n "${POWER_SIM:-}" ] || fail "POWER_SIM is not set"
# The single-port top has its own design description and SRAM models; the
# partition's run is the whole design with the base's SRAMs.
srams=(sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
       sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v)
case $level in
  ics_top) design=design.json ;;
  ics_top_sp)
    design=designs/ics_top_sp.json
    srams=(sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
           sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v) ;;
  ics_canceller) design=designs/ics_canceller.json ;;
  *) fail "unknown level '$level'" ;;
esac
[ -s "$netlist" ] || fail "missing netlist $netlist"
for model in sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v "${srams[@]}"; do
  [ -s "$kit/$model" ] || fail "missing model $kit/$model"
done

rm -rf "$work"
mkdir -p "$work"

# workload run, scope and window
# The run is the one that sign-off's power check takes: the [power] table's
# workload, else the run named after the workload, with the first clock's
# period added last as the bench harness adds it.
python3 - "$design" "signoff/$level.toml" "$work/run.env" <<'PY' || fail "no workload run or window in $design and signoff/$level.toml"
import json, sys, tomllib
design_file, toml_file, out = sys.argv[1:]
design = json.load(open(design_file))
with open(toml_file, "rb") as stream:
    power = tomllib.load(stream).get("power", {})
runs = design["bench"]["plusargs"]
names = {",".join(word.lstrip("+") for word in run.split()): run for run in runs}
wanted = power.get("workload")
if wanted is None:
    run = next((run for name, run in names.items() if "workload" in name), runs[0])
elif wanted in names:
    run = names[wanted]
else:
    run = " ".join("+" + word.lstrip("+") for word in wanted.split())
if "to_ns" in power or isinstance(power.get("from_ns", 0), str):
    sys.exit("a window that ends early or starts at a FIGURE is not supported here")
from_ps = "" if "from_ns" not in power else str(round(float(power["from_ns"]) * 1000))
period = design["clocks"][0]["period_ns"]
instance = design["bench"].get("instance", "dut")
scope = design["bench"]["top"] + "." + instance
with open(out, "w") as stream:
    stream.write(f"run='{run} +period_ns={period}'\nscope={scope}\nfrom_ps='{from_ps}'\n")
PY
source "$work/run.env"
tr . / <<< "$scope" > "$work/scope"

# Registers and latches get 1 ns from clock to Q, as in the scan check: with
# the models' zero delays a register behind a longer clock path would take the
# value that its neighbour has just clocked in.
awk '
  /^module / { sequential = ($2 ~ /^sg13g2_(s?dfrbp|dl[hl]r)/) }
  sequential && /^[ \t]*buf \((Q|Q_N),/ { sub(/buf \(/, "buf #(1) ("); delayed++ }
  { print }
  END { print "// outputs delayed: " delayed > "/dev/stderr" }
' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v" 2> "$work/models.log"
grep -q "outputs delayed: [1-9]" "$work/models.log" || fail "no register output found in the cell models"

# The level's netlist stands in for its RTL module; the rest of the design is
# RTL: the whole block's, from the top's description (the base's for the
# partition), with its defines.
top_module=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['top'])" "$design")
block_design=$design
[ "$level" != ics_canceller ] || block_design=design.json
mapfile -t rtl_files < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$block_design")
mapfile -t defines < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1])).get('defines', [])))" "$block_design")
{
  for name in "${defines[@]}"; do
    [ -z "$name" ] || echo "+define+$name"
  done
  echo "$work/sg13g2_stdcell_delayed.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  for model in "${srams[@]}"; do
    echo "$kit/$model"
  done
  for file in "${rtl_files[@]}"; do
    grep -q "^module $top_module\b" "$file" || echo "$file"
  done
  echo "$netlist"
  echo tb/ics_tb.sv
} > "$work/files.f"
grep -c "^module $top_module\b" "$netlist" | grep -qx 1 || fail "$netlist does not define $top_module once"

echo "power-activity $level: $netlist, run $run, scope $scope${from_ps:+, from $from_ps ps}"
start=$(date +%s)
# shellcheck disable=SC2086
timeout "$timeout_seconds" env $POWER_SIM "$work/activity.saif" "$scope" "$from_ps" "$work/files.f" $run \
  > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -ne 124 ] || fail "time-out after ${timeout_seconds} s"
[ $status -eq 0 ] || fail "simulator exit $status after ${seconds} s, see $work/sim.log"
grep -q "BENCH FAIL" "$work/sim.log" && fail "fail line in $work/sim.log"
[ "$(grep -v '^\s*$' "$work/sim.log" | tail -1)" = "BENCH PASS" ] || fail "the run does not end with BENCH PASS, see $work/sim.log"
[ -s "$work/activity.saif" ] || fail "no activity file $work/activity.saif"
grep -q "^(DURATION [1-9]" "$work/activity.saif" || fail "$work/activity.saif has no duration"
echo "power-activity $level: run passed in ${seconds} s, $(grep -c '(TC ' "$work/activity.saif") nets, $(sed -n 's/^(DURATION \(.*\))/\1/p' "$work/activity.saif") ticks"
