#!/bin/bash
# Runs the CI flow on four broken inputs, each in a build folder of its own, and passes only if the flow
# stops on every one of them. Extra make words (such as NETLIST=...) are passed on to each run.
cd "$(dirname "$0")/../.."
base=build/pesaro_wcb/faults
mkdir -p $base
status=0

expect_failure() {
  local name=$1
  shift
  if make ci-flow BUILD=$base/$name "$@" > $base/$name.log 2>&1; then
    echo "FAIL $name: the flow passed"
    status=1
  else
    echo "pass $name: $(grep -m1 -E 'ERROR|error|FAIL' $base/$name.log | cut -c1-160)"
  fi
}

# a constraint that matches nothing
sed 's/^set_load 0.02 \[all_outputs\]$/&\nset_load 0.02 [get_ports sch_nothing]/' constraints/pesaro_wcb_func.sdc > $base/unmatched.sdc
expect_failure unmatched SDC_FILE=$base/unmatched.sdc "${@}"

# an unconstrained endpoint
grep -v 'set_output_delay .* \$sch_outputs' constraints/pesaro_wcb_func.sdc > $base/unconstrained.sdc
expect_failure unconstrained SDC_FILE=$base/unconstrained.sdc "${@}"

# an illegal macro: the rows overlap their own macros
expect_failure overlapping_macros MACRO_GAP=-100 "${@}"

# an unconnected supply: a keep-out so large that no strap reaches the last north macro
expect_failure cut_off_macro KEEPOUT_SIZE=800 "${@}"

exit $status
