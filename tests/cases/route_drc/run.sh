#!/bin/bash
# ECO route check cases: an empty report passes; a report with violations, one with a line of another form
# and a missing one fail
cd "$(dirname "$0")"
check=../../../flow/common/route_drc.tcl
failures=0

expect() {
  local want=$1 report=$2
  echo "case: $want on $report"
  if ROUTE_DRC_REPORT=$report openroad -no_init -no_splash -exit "$check"; then got=pass; else got=fail; fi
  if [ "$got" != "$want" ]; then
    echo "UNEXPECTED: $got"
    failures=$((failures + 1))
  fi
}

expect pass clean.rpt
expect fail violations.rpt
expect fail unparsed.rpt
expect fail missing.rpt

if [ $failures -ne 0 ]; then
  echo "route DRC cases: FAIL ($failures)"
  exit 1
fi
echo "route DRC cases: PASS"
