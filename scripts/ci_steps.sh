#!/bin/bash
# Runs the CI steps in order, keeps going after a failure so that every step is
# reported, and ends with a count line.

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ci step: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci step $name FAILED in $((SECONDS - start)) s"
  fi
}

step tree make tree
step cases make cases
step signoff-function signoff run signoff/pesaro_wcb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step flow make ci-flow
step equivalence make ci-equivalence
step signoff-early signoff run signoff/pesaro_wcb.toml --early build/pesaro_wcb/place/global.def --out build/signoff/ci-early
step floorplan-targets make check-floorplan

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
