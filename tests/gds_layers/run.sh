#!/usr/bin/env bash
# Self-test of scripts/gds_layers.py on two small GDS files: it must pass when the expected layer alone
# differs, and fail on a planted wire, on a layer that was expected to differ but does not, and on a file
# that is not there. scripts/vt_overlap.py must pass on them and fail on a planted SLVT shape over LVT.
set -u
cd "$(dirname "$0")/../.."
folder=${BUILD_DIR:-build/tests/gds_layers}
mkdir -p "$folder"
compare() { klayout -zz -r scripts/gds_layers.py -rd before="$folder/before.gds" -rd after="$1" \
  -rd report="$folder/report.txt" -rd lyp="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout/asap7.lyp" "${@:2}"; }
failures=0
expect() {  # expect STATUS MESSAGE DESCRIPTION, with the comparison's output on stdin
  local status=$1 message=$2 description=$3 output
  output=$(cat)
  if [ "$status" = pass ] && ! grep -q -E "^(gds_layers|vt_overlap): PASS" <<<"$output"; then
    echo "FAIL: $description: no PASS"; echo "$output" | tail -n 5; failures=$((failures + 1)); return
  fi
  if [ "$status" = fail ] && ! grep -q -- "$message" <<<"$output"; then
    echo "FAIL: $description: no '$message'"; echo "$output" | tail -n 5; failures=$((failures + 1)); return
  fi
  echo "ok: $description"
}
klayout -zz -r tests/gds_layers/make_pair.py -rd folder="$folder" >/dev/null || { echo "FAIL: no test files"; exit 1; }
compare "$folder/after.gds" -rd expect=LVT | expect pass "" "a threshold swap changes LVT alone"
compare "$folder/after.gds" | expect fail "layer LVT differs and is not expected to" "an unexpected layer fails"
compare "$folder/before.gds" -rd expect=LVT | expect fail "LVT was expected to differ and does not" "a layer that does not differ fails"
cp "$folder/after.gds" "$folder/planted.gds"
klayout -zz -r tests/faults/add_gds_shape.py -rd gds="$folder/planted.gds" -rd layer=30/0 >/dev/null
compare "$folder/planted.gds" -rd expect=LVT | expect fail "layer M3 differs and is not expected to" "a planted M3 wire fails"
compare "$folder/missing.gds" -rd expect=LVT | expect fail "no file" "a missing file fails"
# the whole-die threshold-layer overlap check on the same files
klayout -zz -r scripts/vt_overlap.py -rd gds="$folder/before.gds" | expect pass "" "LVT cells alone do not overlap"
cp "$folder/before.gds" "$folder/overlap.gds"
klayout -zz -r tests/faults/add_gds_shape.py -rd gds="$folder/overlap.gds" -rd layer=97/0 >/dev/null
klayout -zz -r scripts/vt_overlap.py -rd gds="$folder/overlap.gds" | expect fail "threshold layers overlap" "an SLVT shape over LVT fails"
if [ $failures -ne 0 ]; then echo "gds_layers self-test: $failures failed"; exit 1; fi
echo "gds_layers self-test: PASS"
