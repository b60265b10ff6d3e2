#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

# run one step and count it
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed ($name)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAILED ($name), last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# reference model and its cases
step model python3 -m pytest -q tests/test_model.py

# regenerate the cases and compare them with the committed ones
cases_equal() {
  rm -rf build/ci/cases
  python3 model/gen_cases.py --output build/ci/cases && diff -r build/ci/cases tests/cases
}
step cases cases_equal

# specification checks of both levels
step signoff_top signoff run signoff/pae_top.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
step signoff_part signoff run signoff/pae_part.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/signoff_part

# four-state reset check
step xstate make check-xstate

# held words of the clock-domain crossing
step cdc make check-cdc

# partition through global placement
step place_part make ci-place
step floorplan_part make check-floorplan
step early_part signoff run signoff/pae_part.toml -j 8 --early build/pae_part/5_repair.odb --out build/ci/early_part

# top from its synthesized netlist
step synth_top make synth-top ABSTRACT_STAGE=5_repair
step early_top signoff run signoff/pae_top.toml -j 8 --early build/pae_top/1_synth.v --out build/ci/early_top

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
