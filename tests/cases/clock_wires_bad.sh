#!/bin/bash
# Breaks copies of the release's DEF and of the clock wire table that the ECO reads (scripts/clock_wires.py,
# flow/eco1_clock_hold.tcl) and passes only if each stops with its own message: a DEF without the end of its
# NETS section, a clock net's routing statement with three points, and a table line of an unknown kind.
cd "$(dirname "$0")/../.."
build=${BUILD:-build/pesaro_wcb}
good=$build/final/pesaro_wcb.def
bad=$build/faults/clock_wires
mkdir -p $bad
status=0

expect_failure() {
  local name=$1 message=$2
  shift 2
  if "$@" > $bad/$name.log 2>&1; then
    echo "FAIL $name: passed"
    status=1
  elif grep -q "$message" $bad/$name.log; then
    echo "pass $name: $(grep -m1 -o ".*$message.*" $bad/$name.log)"
  else
    echo "FAIL $name: failed, but without \"$message\""
    status=1
  fi
}

grep -v "^END NETS" $good > $bad/no_nets_end.def
expect_failure no_nets_end "no NETS section" python3 scripts/clock_wires.py --def $bad/no_nets_end.def --output $bad/no_nets_end.txt

# the first two-point segment of clk_net_tap_0110 gets a third point
awk '/^ *- clk_net_tap_0110 / {inside=1} inside && !done && /NEW met[0-9] \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \) *$/ {sub(/ *$/, " ( 1 2 )"); done=1}
     {print}' $good > $bad/three_points.def
expect_failure three_points "unparsed routing statement" python3 scripts/clock_wires.py --def $bad/three_points.def --output $bad/three_points.txt

python3 scripts/clock_wires.py --def $good --output $bad/table.txt > /dev/null || { echo "FAIL: the table of the good DEF was not written"; exit 1; }
sed '0,/^path /s//wire /' $bad/table.txt > $bad/unknown_kind.txt
expect_failure unknown_kind "unparsed line" env ECO1_RELEASE_CLOCK_WIRES=$bad/unknown_kind.txt \
  make -s layout-script BUILD=$build SCRIPT=tests/cases/clock_wires_table.tcl

exit $status
