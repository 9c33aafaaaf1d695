#!/usr/bin/env bash
# Switching activity of one bench run, as SAIF, with the cells' timing off.
# Usage: sim_activity.sh SAIF SCOPE FROM_PS FILE_LIST PLUSARGS...
# SCOPE is the instance path with dots. FROM_PS may be empty (the whole run);
# the simulator counts it in ticks of the bench's 1 ps precision.
set -euo pipefail
saif=$1 scope=$2 from_ps=$3 file_list=$4
shift 4
window=()
[ -z "$from_ps" ] || window=(--activity-from "$from_ps")
exec "${SIM:-poppy}" sim -nospecify --threads "${SIM_THREADS:-4}" --top ics_tb \
  --activity "$saif" --activity-scope "$scope" "${window[@]}" -f "$file_list" "$@"
