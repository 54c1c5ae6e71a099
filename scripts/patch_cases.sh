#!/bin/bash
# runs each case of the table on the tree that lacks its patch and on the patched tree; a case passes when
# it ends in BENCH FAIL with its own error line on the first and in BENCH PASS on the second
set -u
cases_dir=$1
table=$2

run_case() {
  local tree=$1 plusargs=$2 log=$3
  local bench=$cases_dir/$tree/sim/verilator/pesaro_wcb_tb
  if [ ! -x "$bench" ]; then
    echo "no bench built for tree $tree" > "$log"
    return
  fi
  # shellcheck disable=SC2086
  timeout 300 "$bench" $plusargs +period_ns=13.333 > "$log" 2>&1
}

count=0
failed=0
while IFS='|' read -r name before plusargs pattern; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  count=$((count + 1))
  if [[ "$before" != release && "$before" != tracking && "$before" != ports ]]; then
    echo "cases: $name: unknown tree '$before'"
    failed=$((failed + 1))
    continue
  fi

  before_log=$cases_dir/$name-$before.log
  patched_log=$cases_dir/$name-patched.log
  run_case "$before" "$plusargs" "$before_log"
  run_case patched "$plusargs" "$patched_log"

  verdict=pass
  if ! grep -q '^BENCH FAIL' "$before_log" || ! grep -q -E -- "$pattern" "$before_log"; then
    echo "cases: $name did not fail on tree $before with its error line"
    verdict=fail
  fi
  if [ "$(grep '^BENCH ' "$patched_log" | tail -n 1)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$patched_log"; then
    echo "cases: $name did not pass on the patched tree"
    grep -m 3 'ERROR\|Error' "$patched_log"
    verdict=fail
  fi
  if [ $verdict = pass ]; then
    echo "cases: $name fails on tree $before ($(grep -m 1 -E -- "$pattern" "$before_log" | cut -c1-100)) and passes patched"
  else
    failed=$((failed + 1))
  fi
done < "$table"

if [ $count -eq 0 ]; then
  echo "CASES FAIL: no case in $table"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "CASES FAIL: $failed of $count cases"
  exit 1
fi
echo "CASES PASS: $count cases"
