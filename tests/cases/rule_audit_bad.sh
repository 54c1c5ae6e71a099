#!/bin/bash
# Breaks copies of the routed database in one audited rule each (a wire on a reserved met4 track, a met5
# shape, a met2 wire on the clock trunk, a padded flop against its neighbour) and passes only if the
# rule audit fails on each of them, with more faults of that rule than the unbroken database has.
cd "$(dirname "$0")/../.."
build=${BUILD:-build/pesaro_wcb}
good=${AUDIT_DB:-$build/route/route.odb}
bad=$build/faults/rule_audit
mkdir -p $bad
status=0

GOOD_DB=$good BAD_DIR=$bad make -s layout-script SCRIPT=tests/cases/rule_audit_faults.tcl > $bad/make.log 2>&1 \
  || { echo "FAIL: the broken databases were not made"; tail -5 $bad/make.log; exit 1; }

make -s rule-audit AUDIT_DB=$good > $bad/good.log 2>&1
count() { grep -E "^rule audit: $1 " $2 | awk '{print $NF}'; }

for case in reserved_track:reserved_met4 met5:met5 clock_met2:clock_layer padding:padding; do
  name=${case%%:*}
  rule=${case#*:}
  if make -s rule-audit AUDIT_DB=$bad/$name.odb > $bad/$name.log 2>&1; then
    echo "FAIL $name: the audit passed"
    status=1
  elif [ -n "$(count $rule $bad/$name.log)" ] && [ "$(count $rule $bad/$name.log)" -gt "$(count $rule $bad/good.log)" ]; then
    echo "pass $name: $rule $(count $rule $bad/good.log) unbroken, $(count $rule $bad/$name.log) broken"
  else
    echo "FAIL $name: the audit failed, but not on $rule"
    status=1
  fi
done

exit $status
