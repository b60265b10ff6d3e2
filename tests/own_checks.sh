#!/usr/bin/env bash
# Project checks after sign-off
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks

# Each check is a make target and the pending key that holds its miss
# The supply checks read sign-off's IR files, so they run as a group of
# their own once sign-off has ended. The layout group needs only the views.
group=${1:-all}
layout_checks=(
  "scan_shift check-scan"
  "xstate check-xstate"
  "cdc_held check-cdc"
  "flat_timing check-flat"
  "trunk_width check-trunk"
  "utilization_part check-floorplan"
  "utilization_top check-floorplan-top"
)
supply_checks=(
  "supply_em check-em"
  "ir_total check-ir"
)
case $group in
  layout) checks=("${layout_checks[@]}") ;;
  supply) checks=("${supply_checks[@]}") ;;
  all) checks=("${layout_checks[@]}" "${supply_checks[@]}") ;;
  *) echo "own_checks: unknown group $group"; exit 2 ;;
esac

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
echo "project checks ($group): $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
