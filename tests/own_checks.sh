#!/usr/bin/env bash
# Project checks after sign-off
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks

# Each check is a make target and the pending key that holds its miss
checks=(
  "scan_shift check-scan"
  "xstate check-xstate"
  "cdc_held check-cdc"
  "flat_timing check-flat"
  "supply_em check-em"
  "ir_total check-ir"
  "trunk_width check-trunk"
  "utilization_part check-floorplan"
  "utilization_top check-floorplan-top"
)

passed=0
open=0
failed=0
for entry in "${checks[@]}"; do
  read -r key target <<<"$entry"
  echo "== $key: make $target"
  if make "$target" >"build/checks/$key.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed"
  elif grep -q "^$key " signoff/pending; then
    open=$((open + 1))
    echo "   open, pending: $(grep "^$key " signoff/pending | sed "s/^$key *//")"
  else
    failed=$((failed + 1))
    echo "   FAILED, last lines of build/checks/$key.log:"
    tail -n 20 "build/checks/$key.log" | sed 's/^/   | /'
  fi
done
echo "project checks: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
