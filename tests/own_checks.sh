#!/usr/bin/env bash
# Project checks after sign-off
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks

# Each check is a make target, the pending key that holds its miss, and the
# result file in which its script lists the missed items ("-" for none)
# The supply checks read sign-off's IR files, so they run as a group of
# their own once sign-off has ended. The layout group needs only the views.
group=${1:-all}
layout_checks=(
  "scan_shift check-scan -"
  "xstate check-xstate -"
  "cdc_held check-cdc -"
  "flat_timing check-flat -"
  "trunk_width check-trunk build/trunk/trunk_top.txt"
  "utilization_part check-floorplan -"
  "utilization_top check-floorplan-top -"
)
supply_checks=(
  "supply_em check-em build/supply/em.txt"
  "ir_total check-ir build/supply/ir.txt"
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
  read -r key target result <<<"$entry"
  echo "== $key: make $target"
  rm -f "build/checks/$key.excuse"
  if [ "$result" != "-" ]; then
    rm -f "$result"
  fi

  # A pending row excuses only the items and figures that it names, and
  # only when the check ran to its end and listed them.
  if make "$target" >"build/checks/$key.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed"
    continue
  fi
  if grep -q "^$key " signoff/pending && [ "$result" != "-" ] &&
    python3 tests/pending_excuse.py "$key" "$result" >"build/checks/$key.excuse" 2>&1; then
    open=$((open + 1))
    echo "   open, $(cat "build/checks/$key.excuse")"
    continue
  fi
  failed=$((failed + 1))
  echo "   FAILED, last lines of build/checks/$key.log:"
  tail -n 20 "build/checks/$key.log" | sed 's/^/   | /'
  if [ -f "build/checks/$key.excuse" ]; then
    echo "   the pending row does not cover it: $(tail -n 1 "build/checks/$key.excuse")"
  fi
done
echo "project checks ($group): $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
