#!/bin/bash
# Runs the ECO stage on a database that is only globally routed, and on a routed one with a SPEF folder
# that lacks the slow corner's file or with a marker report that names a net the design does not have,
# and passes only if the stage stops on each with its own message.
cd "$(dirname "$0")/../.."
build=${BUILD:-build/pesaro_wcb}
bad=$build/faults/eco
mkdir -p $bad/no_spef
printf 'violation type: Short\n\tsrcs: net:no_such_net net:VSS\n' > $bad/markers.rpt
status=0

expect_failure() {
  local name=$1 message=$2
  shift 2
  mkdir -p $bad/$name
  if env "$@" CORNERS="slow fast" DESIGN=pesaro_wcb STAGE_DIR=$bad/$name \
      make -s layout-script BUILD=$build SCRIPT=flow/run_eco.tcl > $bad/$name.log 2>&1; then
    echo "FAIL $name: the stage passed"
    status=1
  elif grep -q "eco: .*$message" $bad/$name.log; then
    echo "pass $name: $(grep -m1 -o "eco: .*$message.*" $bad/$name.log)"
  else
    echo "FAIL $name: the stage failed, but without \"$message\""
    status=1
  fi
}

expect_failure unrouted "is not routed" LOAD_DB=$build/route/global_route.odb
expect_failure missing_spef "has no readable ss_100C_1v60.spef" LOAD_DB=$build/route/route.odb ECO_SPEF_DIR=$bad/no_spef
expect_failure unknown_net "names no_such_net, which is no net" LOAD_DB=$build/route/route.odb ECO_MARKERS=$bad/markers.rpt

exit $status
