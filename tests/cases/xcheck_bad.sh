#!/bin/bash
# Ties off the reset of the axi_bvalid register in copies of the synthesized and the placed netlist, and
# passes only if the four-state check then reports axi_bvalid unknown in both.
cd "$(dirname "$0")/../.."
synthesized=${SYNTH_NETLIST:-build/pesaro_wcb/synth/pesaro_wcb.v}
placed=${PLACED_NETLIST:-build/pesaro_wcb/place/placed.v}
bad=build/dft/cases
mkdir -p $bad
status=0

for good in $synthesized $placed; do
  name=bvalid_no_reset_$(basename $good .v)
  perl -0pe 's/(\\u_axi_wr\.axi_bvalid\$\S+\s*\([^;]*?\.RESET_B\()[^)]*\)/${1}1'"'"'b1)/ or die "no axi_bvalid register\n"' \
    $good > $bad/$name.v || { echo "FAIL $name: no netlist made"; status=1; continue; }
  if make -s -f tools/dft.mk xcheck NETLIST=$bad/$name.v DFT_RUN=cases/$name > $bad/$name.log 2>&1; then
    echo "FAIL $name: the check passed"
    status=1
  elif grep -q "axi_bvalid is unknown" $bad/$name.log; then
    echo "pass $name:"
    grep "axi_bvalid is unknown" $bad/$name.log | sort -u
  else
    echo "FAIL $name: the check failed, but not on axi_bvalid"
    status=1
  fi
done

exit $status
