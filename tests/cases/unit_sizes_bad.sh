#!/bin/bash
# Breaks copies of the synthesized netlist in two ways (an instance line cut short, a cell that no library
# holds) and passes only if the size breakdown then stops with a non-zero exit and names the fault.
cd "$(dirname "$0")/../.."
build=${BUILD:-build/pesaro_wcb}
good=$build/synth/pesaro_wcb.v
bad=$build/faults/unit_sizes
mkdir -p $bad
status=0

expect_failure() {
  local name=$1 message=$2
  if python3 scripts/unit_sizes.py $bad/$name.v > $bad/$name.log 2>&1; then
    echo "FAIL $name: the breakdown passed"
    status=1
  elif grep -q "$message" $bad/$name.log; then
    echo "pass $name: $(grep "$message" $bad/$name.log)"
  else
    echo "FAIL $name: the breakdown failed, but not on $message"
    status=1
  fi
}

awk '!done && /^  sky130_fd_sc_hd__nand2_1 / {sub(/ \($/, ""); done=1} {print}' $good > $bad/cut_instance.v
expect_failure cut_instance "not an instance"

awk '!done && /^  sky130_fd_sc_hd__nand2_1 / {sub(/nand2_1/, "nand2_7"); done=1} {print}' $good > $bad/unknown_cell.v
expect_failure unknown_cell "is in no Liberty or LEF"

exit $status
