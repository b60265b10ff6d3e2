#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci/status

# Run one step and note its result
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo passed >"build/ci/status/$name"
    echo "   passed ($name)"
  else
    echo failed >"build/ci/status/$name"
    echo "   FAILED ($name), last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# reference model and its cases
step model python3 -m pytest -q tests/test_model.py

# regenerate the cases and compare them with the committed ones
cases_equal() {
  rm -rf build/ci/cases
  python3 model/gen_cases.py --output build/ci/cases && diff -r -x pending build/ci/cases tests/cases
}
step cases cases_equal

# pending rows against the listed misses of a check
step pending_excuse python3 tests/pending_excuse.py --self-test

# Run three independent groups side by side
# The specification checks, the proofs and the layout steps share no
# files. In a row they take about 35 minutes, side by side about 15.

# Specification checks of the top
(
  step signoff_top signoff run signoff/pae_top.toml -j 5 --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
) &

# Specification checks of the partition, four-state reset and the held
# words of the clock-domain crossing
(
  step signoff_part signoff run signoff/pae_part.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/signoff_part
  step xstate make check-xstate
  step cdc make check-cdc
) &

# Partition through global placement, then the top from its netlist
(
  step place_part make ci-place THREADS=6
  step floorplan_part make check-floorplan THREADS=6
  step early_part signoff run signoff/pae_part.toml -j 6 --early build/pae_part/5_repair.odb --out build/ci/early_part
  step synth_top make synth-top ABSTRACT_STAGE=5_repair THREADS=6
  step early_top signoff run signoff/pae_top.toml -j 6 --early build/pae_top/1_synth.v --out build/ci/early_top
) &
wait

# Count the results
expected="model cases signoff_top signoff_part xstate cdc place_part floorplan_part early_part synth_top early_top"
passed=0
failed=0
failures=""
for name in $expected; do
  if [ "$(cat "build/ci/status/$name" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
