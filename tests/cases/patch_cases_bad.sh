#!/bin/bash
# Feeds the case check tables that it must refuse, on the benches that make cases built: a case given the
# tree on which it passes, a case whose error line it does not print, a tree that is not built, an
# unknown tree and an empty table. Passes only if the check fails on each with the reason expected.
cd "$(dirname "$0")/../.."
cases=${CASES_DIR:-build/cases}
bad=$cases/bad
mkdir -p $bad
status=0
flicker='+test=evict_reads +flush_bound=1192 +close_bound=512 +read_bound=480 +close_flicker +flicker_bound=1000'

check() {
  local name=$1 expected=$2 benches=${3:-$cases}
  if bash scripts/patch_cases.sh $benches $bad/$name.txt > $bad/$name.log 2>&1; then
    echo "FAIL $name: the check passed"
    status=1
  elif grep -q -- "$expected" $bad/$name.log; then
    echo "pass $name: $(grep -m 1 -- "$expected" $bad/$name.log)"
  else
    echo "FAIL $name: the check failed, but not with '$expected'"
    status=1
  fi
}

echo "close_flicker|tracking|$flicker|ERROR.*close_flicker" > $bad/passing_tree.txt
check passing_tree "close_flicker did not fail on tree tracking"

echo "close_flicker|release|$flicker|ERROR.*no such line" > $bad/other_error.txt
check other_error "close_flicker did not fail on tree release"

echo "close_flicker|release|$flicker|ERROR.*close_flicker" > $bad/unbuilt.txt
check unbuilt "close_flicker did not fail on tree release" $bad

echo "close_flicker|nightly|$flicker|ERROR" > $bad/unknown_tree.txt
check unknown_tree "unknown tree 'nightly'"

printf '# no case\n' > $bad/empty.txt
check empty "no case in"

exit $status
