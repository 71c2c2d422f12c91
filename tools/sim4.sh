#!/usr/bin/env bash
# Four-state simulation run: sim4.sh FILELIST TOP LOG [PLUSARG...]
# Exits 0 only when the run ends by $finish without an error.
set -uo pipefail

filelist=$1
top=$2
log=$3
shift 3
status="$log.status"
rm -f "$status"

poppy sim -f "$filelist" --top "$top" --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 \
  --status "$status" --status-ended "$@" > "$log" 2>&1
code=$?

ended=$(sed -n 2p "$status" 2>/dev/null)
if [ "$code" -ne 0 ] || [ "${ended%% *}" != finish ]; then
  echo "simulation failed (exit $code, ${ended:-no status}); see $log" >&2
  exit 1
fi
exit 0
