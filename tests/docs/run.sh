#!/usr/bin/env bash
# Self-test of scripts/rst_check.py: it must fail on a copy of README.rst whose targets table has lost its
# list-table line, on a title that runs into the paragraph above, on a file that is not there and on no file
# at all, and pass on the untouched copy.
set -u
cd "$(dirname "$0")/../.."
folder=${BUILD_DIR:-build/tests/docs}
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
check() { "${PYTHON:-python3}" scripts/rst_check.py "$@" 2>&1; echo "exit $?"; }

# planted inputs
rm -f "$folder/README.rst" "$folder/missing.rst"
printf 'Text above.\nTitle\n=====\n\nText below.\n' > "$folder/title.rst"
cp README.rst "$folder/clean.rst" || { echo "FAIL: no copy of README.rst"; exit 1; }
grep -v '^\.\. list-table:: Targets against measured figures' README.rst > "$folder/README.rst"
if [ "$(wc -l < "$folder/README.rst")" -ne $(($(wc -l < README.rst) - 1)) ]; then
  echo "FAIL: the targets table's list-table line was not found once in README.rst"; exit 1
fi

check "$folder/clean.rst" | expect 0 "rst_check: PASS" "the untouched README passes"
check "$folder/README.rst" | expect 1 "README.rst:[0-9]*: ERROR: directive options outside a directive" \
  "a table without its list-table line fails"
check "$folder/title.rst" | expect 1 "title.rst:3: ERROR: section underline inside a paragraph" \
  "a title without the blank line above it fails"
check "$folder/missing.rst" | expect 1 "missing.rst:-: ERROR: cannot be read" "a missing file fails"
check | expect 1 "rst_check: FAIL: no file given" "no file fails"

if [ $failures -ne 0 ]; then echo "docs self-test: $failures failed"; exit 1; fi
echo "docs self-test: PASS"
