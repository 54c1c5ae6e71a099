#!/bin/bash
# Breaks the placed DEF of the CI flow in three ways (a north macro turned upright, a tap cell in the
# keep-out, one scan chain cut) and passes only if the floorplan check fails on each of them.
cd "$(dirname "$0")/../.."
build=${BUILD:-build/pesaro_wcb}
good=$build/place/global.def
views=$build/views
bad=$build/faults/check_floorplan
mkdir -p $bad
status=0

expect_failure() {
  local name=$1 check=$2
  if python3 scripts/check_floorplan.py --def $bad/$name.def --start $build/floorplan/floorplan.def \
      --lef $views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef > $bad/$name.log; then
    echo "FAIL $name: the check passed"
    status=1
  elif grep -q "^FAIL $check" $bad/$name.log; then
    echo "pass $name: $(grep "^FAIL $check" $bad/$name.log)"
  else
    echo "FAIL $name: the check failed, but not on $check"
    status=1
  fi
}

sed -E '/^ *- u_wb_be[./]u_macro /s/ FS ;/ N ;/' $good > $bad/upright_macro.def
expect_failure upright_macro "macro rows"

die=$(grep -m1 DIEAREA $good | sed -E 's/.*\( ([0-9]+) ([0-9]+) \) .*/\1 \2/')
set -- $die
awk -v x=$(($1 - 20000)) -v y=$(($2 - 20000)) '!done && /sky130_fd_sc_hd__tapvpwrvgnd_1 .*\+ (PLACED|FIXED)/ {sub(/\( [0-9]+ [0-9]+ \)/, "( " x " " y " )"); done=1} {print}' $good > $bad/keepout_cell.def
expect_failure keepout_cell "keep-out"

awk '!done && /^ *- scan_in\[3\] \( PIN scan_in\[3\] \)/ {sub(/\( [^ ]+ SCD \)/, ""); done=1} {print}' $good > $bad/cut_chain.def
expect_failure cut_chain "scan chains"

exit $status
