#!/usr/bin/env bash
# Self-test of scripts/sdc_pair_check.py on copies of the grade's constraints: the copies as they are must
# pass, and a changed input delay, a bound line changed beyond its bound, an added line, a missing file and a
# pair of empty folders must each fail.
set -u
cd "$(dirname "$0")/../.."
folder=${BUILD_DIR:-build/tests/constraint_pairs}
mkdir -p "$folder"
failures=0
expect() {  # expect EXIT MESSAGE DESCRIPTION, with the check's output on stdin
  local code=$1 message=$2 description=$3 output
  output=$(cat)
  if ! grep -q "^exit $code$" <<<"$output" || ! grep -q -- "$message" <<<"$output"; then
    echo "FAIL: $description: no exit $code with '$message'"; echo "$output" | tail -n 5
    failures=$((failures + 1)); return
  fi
  echo "ok: $description"
}
check() { python3 scripts/sdc_pair_check.py "$@" 2>&1; echo "exit $?"; }
copy() {  # copy NAME: a fresh copy of the grade's constraints in $folder/NAME
  rm -rf "${folder:?}/$1" && mkdir -p "$folder/$1" \
    && cp constraints/g900/func.sdc constraints/g900/shift.sdc "$folder/$1/" \
    || { echo "FAIL: no copy of constraints/g900"; exit 1; }
}
plant() {  # plant NAME PATTERN EDIT: the awk EDIT on the first line of NAME/func.sdc that matches PATTERN
  local file=$folder/$1/func.sdc
  planted=$(grep -n -m 1 -- "$2" "$file" | cut -d: -f1)
  [ -n "$planted" ] || { echo "FAIL: no line '$2' to change in $file"; exit 1; }
  awk -v line="$planted" "NR == line { $3 } { print }" constraints/g900/func.sdc > "$file"
  if [ "$(diff constraints/g900/func.sdc "$file" | grep -c '^>')" -ne 1 ]; then
    echo "FAIL: line $planted of $file was not changed"; exit 1
  fi
}

# planted inputs
copy clean
copy input_delay
plant input_delay '^set_input_delay .* -max [0-9]' 'for (i = 1; i < NF; i++) if ($i == "-max") { $(i + 1) += 5; break }'
input_delay_line=$planted
copy bound_line
plant bound_line '^set_max_delay [0-9]' 'sub(/ -ignore_clock_latency/, "")'
bound_line=$planted
copy added_line
echo "set_load 4 [all_outputs]" >> "$folder/added_line/func.sdc"
copy missing
rm "$folder/missing/shift.sdc"
rm -rf "$folder/empty" && mkdir -p "$folder/empty"

check --grade "$folder/clean" | expect 0 "sdc_pair_check: PASS" "the grade's constraints as they are pass"
check --grade "$folder/input_delay" | expect 1 "sdc_pair_check: FAIL: line $input_delay_line differs" \
  "a changed input delay fails"
check --grade "$folder/bound_line" | expect 1 "sdc_pair_check: FAIL: line $bound_line differs" \
  "a bound line changed beyond its bound fails"
check --grade "$folder/added_line" | expect 1 "lines and $folder/added_line/func.sdc has" "an added line fails"
check --grade "$folder/missing" | expect 1 "shift.sdc has no pair" "a missing file fails"
check --base "$folder/empty" --grade "$folder/empty" | expect 1 "no pair to compare" "folders without a pair fail"

if [ $failures -ne 0 ]; then echo "constraint_pairs self-test: $failures failed"; exit 1; fi
echo "constraint_pairs self-test: PASS"
