#!/usr/bin/env bash
# Scan shift simulation of one level's stitched netlist.
# Usage: scan_check.sh LEVEL WORK_DIR CHAINS_REPORT NETLIST [PARTITION_NETLIST]
# SCAN_SIM is the simulator command that takes a file list as its next argument.
set -uo pipefail

fail() {
  echo "FAIL scan-check $level: $*"
  exit 1
}

level=${1:-}
work=${2:-}
chains=${3:-}
netlist=${4:-}
partition_netlist=${5:-}
here=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
timeout_seconds=${SCAN_TIMEOUT:-1800}

[ -n "${SCAN_SIM:-}" ] || fail "SCAN_SIM is not set"
# Each top has its delay-line SRAM's models; the partition has none.
top=0
srams=()
case $level in
  ics_top)
    chain_count=8 top=1
    srams=(sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
           sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v) ;;
  ics_top_sp)
    chain_count=8 top=1
    srams=(sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
           sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v) ;;
  ics_canceller) chain_count=2 ;;
  *) fail "unknown level '$level'" ;;
esac
[ -s "$chains" ] || fail "missing chain report $chains"
[ -s "$netlist" ] || fail "missing netlist $netlist"
if [ $top = 1 ]; then
  [ -s "$partition_netlist" ] || fail "missing partition netlist $partition_netlist"
fi
for model in sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v "${srams[@]}"; do
  [ -s "$kit/$model" ] || fail "missing model $kit/$model"
done

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
[ -z "$partition_netlist" ] || partition_netlist=$(realpath "$partition_netlist")

# Registers and latches get 1 ns from clock to Q. With the kit's zero delays a
# register behind a longer clock path (a gate, an inverter, the partition's
# buffers) would take the value that its neighbour has just clocked in.
awk '
  /^module / { sequential = ($2 ~ /^sg13g2_(s?dfrbp|dl[hl]r)/) }
  sequential && /^[ \t]*buf \((Q|Q_N),/ { sub(/buf \(/, "buf #(1) ("); delayed++ }
  { print }
  END { print "// outputs delayed: " delayed > "/dev/stderr" }
' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v" 2> "$work/models.log"
grep -q "outputs delayed: [1-9]" "$work/models.log" || fail "no register output found in the cell models"

{
  [ $top = 1 ] && echo "+define+SCAN_TOP"
  echo "$work/sg13g2_stdcell_delayed.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  if [ $top = 1 ]; then
    for model in "${srams[@]}"; do
      echo "$kit/$model"
    done
    echo "$partition_netlist"
  fi
  echo "$netlist"
  echo "$here/scan_shift_tb.sv"
} > "$work/files.f"

# expected shift of each chain from the stitch report
plusargs=()
while read -r word index rest; do
  [ "$word" = chain ] || continue
  shift_cycles=$(sed -n 's/.* shift \([0-9][0-9]*\) .*/\1/p' <<< "$rest")
  [ -n "$shift_cycles" ] || fail "unparsed line in $chains: chain $index $rest"
  plusargs+=("+shift$index=$shift_cycles")
done < "$chains"
[ ${#plusargs[@]} -eq $chain_count ] || fail "$chains lists ${#plusargs[@]} chains, not $chain_count"

echo "scan-check $level: $netlist"
start=$(date +%s)
timeout "$timeout_seconds" $SCAN_SIM "$work/files.f" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "^(chain|scan shift|SCAN)" "$work/sim.log" | sed "s/^/  /"
[ $status -ne 124 ] || fail "time-out after ${timeout_seconds} s"
[ $status -eq 0 ] || fail "simulator exit $status after ${seconds} s, see $work/sim.log"
grep -q "^SCAN PASS: $chain_count chains" "$work/sim.log" || fail "no pass line in $work/sim.log"
grep -q "SCAN FAIL" "$work/sim.log" && fail "fail line in $work/sim.log"
echo "PASS scan-check $level: $chain_count chains shifted in ${seconds} s"
