#!/usr/bin/env bash
# Switching activity of one window of a run as SAIF:
# activity.sh FILELIST TOP SCOPE FROM_PS TO_PS SAIF LOG [PLUSARG...]
set -uo pipefail

filelist=$1
top=$2
scope=$3
from_ps=$4
to_ps=$5
saif=$6
log=$7
shift 7
status="$log.status"
rm -f "$status" "$saif"

poppy sim -f "$filelist" --top "$top" --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 \
  --activity "$saif" --activity-scope "$scope" --activity-from "$from_ps" -timeout "$to_ps" \
  --status "$status" --status-ended "$@" > "$log" 2>&1
code=$?

# The run is stopped at TO_PS, so the record covers exactly the window, and the time-out that the simulator
# reports for that stop is the expected end. Times count in ticks of 1 ps, the finest precision of the sources.
read -r how when < <(sed -n 2p "$status" 2>/dev/null)
if [ "${how:-}" = timeout ] && [ "${when:-}" = "$to_ps" ] && [ -s "$saif" ]; then
  exit 0
fi
echo "activity run failed (exit $code, ended ${how:-unknown} at ${when:-?}, window end $to_ps); see $log" >&2
exit 1
