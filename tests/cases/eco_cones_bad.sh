#!/bin/bash
# Runs scripts/eco_cones.py with three bad lists of nets to take from the layout (the release's close enable
# named without its inversion, a cell that the layout does not have, a net that the patched netlist does not
# have), and passes only if it stops on each with its own message. Needs the synthesized netlists of release
# 1.0 and of the patch, and the layout's netlist (make eco1-synth).
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
bad=$build/pesaro_wcb_eco1/faults/cones
mkdir -p $bad
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
[ -r "$liberty" ] || { echo "FAIL: no cell library at $liberty"; exit 1; }
status=0

expect_failure() {
  local name=$1 message=$2 line=$3
  printf '%s\n' "$line" > $bad/$name.txt
  if python3 scripts/eco_cones.py --liberty "$liberty" --released $build/pesaro_wcb/synth/pesaro_wcb.v \
      --patched $build/pesaro_wcb_eco1/synth/pesaro_wcb.v --layout $build/pesaro_wcb/eco/pesaro_wcb.v \
      --take $bad/$name.txt --output $bad/$name.tcl --summary $bad/$name.summary > $bad/$name.log 2>&1; then
    echo "FAIL $name: the cones were written"
    status=1
  elif grep -q "eco cones: .*$message" $bad/$name.log; then
    echo "pass $name: $(grep -m1 -o "eco cones: .*$message.*" $bad/$name.log)"
  else
    echo "FAIL $name: the script failed, but without \"$message\""
    status=1
  fi
}

expect_failure polarity "differs from u_evict.close_refused on random values" "u_evict.close_refused _095921_ X"
expect_failure no_cell "the layout has no output pin" "u_evict.close_refused no_such_cell X inverted"
expect_failure no_net "the patched netlist has no net" "u_evict.no_such_net _095921_ X inverted"

exit $status
