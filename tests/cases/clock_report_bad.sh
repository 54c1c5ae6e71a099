#!/bin/bash
# Runs the clock report against limits below the routed tree's figures and on a copy of the routed DEF
# with one leaf buffer removed, and passes only if the report fails on each for its own reason.
cd "$(dirname "$0")/../.."
build=${BUILD:-build/pesaro_wcb}
good=${CLOCK_DEF:-$build/final/pesaro_wcb.def}
views=${VIEWS_DIR:-$build/views}
bad=$build/faults/clock_report
mkdir -p $bad
status=0

expect_failure() {
  local name=$1 reason=$2
  shift 2
  if env "$@" make -s clock-report CLOCK_DIR=$bad/$name CLOCK_MODES=func CLOCK_CORNERS=slow > $bad/$name.log 2>&1; then
    echo "FAIL $name: the report passed"
    status=1
  elif grep -q "CLOCK REPORT FAIL: .*$reason" $bad/$name.log; then
    echo "pass $name: $(grep -m1 "CLOCK REPORT FAIL: .*$reason" $bad/$name.log)"
  else
    echo "FAIL $name: the report failed, but not on '$reason'"
    status=1
  fi
}

expect_failure low_insertion_limit "insertion .* over the limit" CLOCK_DEF=$good CLOCK_MAX_INSERTION=1.0
expect_failure low_skew_limit "skew .* over the limit" CLOCK_DEF=$good CLOCK_MAX_SKEW=0.05

BAD_DEF=$bad/no_leaf_buffer.def GOOD_DEF=$good VIEWS_DIR=$views openroad -exit tests/cases/remove_clock_buffer.tcl \
  > $bad/no_leaf_buffer_make.log 2>&1 || { echo "FAIL no_leaf_buffer: no DEF made"; status=1; }
expect_failure no_leaf_buffer "see no clock" CLOCK_DEF=$bad/no_leaf_buffer.def

exit $status
