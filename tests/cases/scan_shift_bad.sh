#!/bin/bash
# Breaks copies of the placed netlist and passes only if the scan shift check fails on each of them.
# A cut chain is traced and simulated with the lengths of the good netlist, so that the testbench
# itself is seen to catch it and not only the trace.
cd "$(dirname "$0")/../.."
good=${NETLIST:-build/pesaro_wcb/place/placed.v}
bad=build/dft/cases
mkdir -p $bad
status=0

expect_failure() {
  local name=$1 message=$2
  shift 2
  if make -s -f tools/dft.mk scan-shift NETLIST=$bad/$name.v DFT_RUN=cases/$name "$@" > $bad/$name.log 2>&1; then
    echo "FAIL $name: the check passed"
    status=1
  elif grep -q "$message" $bad/$name.log; then
    echo "pass $name: $(grep -m1 "$message" $bad/$name.log)"
  else
    echo "FAIL $name: the check failed, but without \"$message\""
    status=1
  fi
}

# the good netlist's own trace
make -s -f tools/dft.mk scan-shift NETLIST=$good DFT_RUN=cases/good > $bad/good.log 2>&1 \
  || { echo "FAIL good: the check fails on $good"; exit 1; }

# scan data of the 7000th scan flop left open
awk '/^ *sky130_fd_sc_hd__sdf/ {count++} count == 7000 && !done && /\.SCD\(/ {sub(/\.SCD\([^)]*\)/, ".SCD()"); done=1} {print}' \
  $good > $bad/cut_scan_data.v
expect_failure cut_scan_data "reaches nothing"
cp $bad/cut_scan_data.v $bad/cut_scan_data_shift.v
expect_failure cut_scan_data_shift "SCAN SHIFT FAIL" CHAIN_LENGTHS=build/dft/cases/good/chains.f

# scan enable of the 3000th scan flop tied low, which the trace does not look at
awk '/^ *sky130_fd_sc_hd__sdf/ {count++} count == 3000 && !done && /\.SCE\(/ {sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); done=1} {print}' \
  $good > $bad/scan_enable_low.v
expect_failure scan_enable_low "SCAN SHIFT FAIL"

# scan data of two flops in different chains swapped
python3 - $good $bad/crossed_chains.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
pins = list(re.finditer(r"\.SCD\((\\\S+ |[^)\s]+)\)", text))
first, second = pins[2000], pins[9000]
swapped = (text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0)
           + text[second.end():])
open(sys.argv[2], "w").write(swapped)
PYTHON
expect_failure crossed_chains "ERROR: chain"
cp $bad/crossed_chains.v $bad/crossed_chains_shift.v
expect_failure crossed_chains_shift "SCAN SHIFT FAIL" CHAIN_LENGTHS=build/dft/cases/good/chains.f

exit $status
