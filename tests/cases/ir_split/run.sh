#!/bin/bash
# IR split cases: the good reports pass, and each bad one fails
cd "$(dirname "$0")"
script=../../../scripts/ir_split.py
failures=0

expect() {
  local want=$1
  shift
  echo "case: $want on $*"
  if "$script" "$@"; then got=pass; else got=fail; fi
  if [ "$got" != "$want" ]; then
    echo "UNEXPECTED: $got"
    failures=$((failures + 1))
  fi
}

expect pass top_good.json partition_good.json partition_good.json
expect fail top_over.json partition_good.json partition_good.json
expect fail top_good.json partition_over.json partition_good.json
expect fail top_good.json partition_good.json no_figure.json
expect fail top_good.json partition_good.json missing.json

if [ $failures -ne 0 ]; then
  echo "ir split cases: FAIL ($failures)"
  exit 1
fi
echo "ir split cases: PASS"
