#!/usr/bin/env bash
# ECO stage in rounds
# A round reads the routed database and writes 9_eco. Where a round ends
# with setup short, hold short at either corner or, on the top, a clock
# span over 0.75 ns on its own extraction, the next round starts from that
# result: one round left the partition with extra straps at -0.139 ns and
# the top top_h at -0.063 ns, and a second round met both (record r21). At
# most three rounds run, and the last one's result stands for sign-off to
# judge.
set -euo pipefail
: "${DESIGN:?}" "${BUILD:?}" "${OPENROAD:?}"

log=$BUILD/9_eco.log
$OPENROAD flow/scripts/eco.tcl |& tee "$log"
for round in 2 3; do
  if grep -q '^eco: nothing to repair' "$log"; then
    exit 0
  fi
  if grep -q '^eco: .*, so 9_eco is ' "$log"; then
    echo "eco_rounds: round $((round - 1)) was rejected, and its input stands"
    exit 0
  fi
  line=$(grep -E '^setup WNS -?[0-9.]+ ns, TNS -?[0-9.]+ ns \(slow\); hold WNS -?[0-9.]+ ns \(fast\)$' "$log" | tail -n 1 || true)
  if [ -z "$line" ]; then
    echo "eco_rounds: no timing line in $log" >&2
    exit 1
  fi
  read -r setup hold < <(sed -E 's/^setup WNS (-?[0-9.]+) ns.*hold WNS (-?[0-9.]+) ns.*$/\1 \2/' <<<"$line")
  slow_line=$(grep -E '^hold WNS -?[0-9.]+ ns \(slow\)$' "$log" | tail -n 1 || true)
  if [ -z "$slow_line" ]; then
    echo "eco_rounds: no slow hold line in $log" >&2
    exit 1
  fi
  slow_hold=$(sed -E 's/^hold WNS (-?[0-9.]+) ns.*$/\1/' <<<"$slow_line")
  span=0
  if [ "$DESIGN" = pae_top ]; then
    span_line=$(grep -E '^clock span [0-9.]+ ns \(slow\)$' "$log" | tail -n 1 || true)
    if [ -z "$span_line" ]; then
      echo "eco_rounds: no clock span line in $log" >&2
      exit 1
    fi
    span=$(sed -E 's/^clock span ([0-9.]+) ns.*$/\1/' <<<"$span_line")
  fi
  if awk -v s="$setup" -v h="$hold" -v l="$slow_hold" -v c="$span" \
    'BEGIN { exit !(s >= 0 && h >= 0 && l >= 0 && c <= 0.75) }'; then
    exit 0
  fi
  previous=9_eco_round$((round - 1))
  echo "eco_rounds: round $((round - 1)) ended at setup $setup ns, hold $hold ns (fast), $slow_hold ns (slow), clock span $span ns; round $round starts from $previous"
  for file in "$BUILD"/9_eco.*; do
    mv "$file" "$BUILD/$previous.${file##*/9_eco.}"
  done
  ECO_FROM=$previous ECO_TO=9_eco $OPENROAD flow/scripts/eco.tcl |& tee "$log"
done
