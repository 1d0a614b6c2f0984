#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Continuous-integration steps and their summary
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# One named step with a time limit; its log goes to build/ci/NAME.log and its
# verdict to build/ci/NAME.result
step() {
  local name=$1 limit=$2
  shift 2
  local start=$SECONDS
  if timeout "$limit" "$@" >"$out/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee "$out/$name.result"
  else
    echo "FAIL  $name ($((SECONDS - start)) s)" | tee "$out/$name.result"
  fi
}

# Reference model and locked limits
step model  300 python3 -m pytest -q tests/test_model.py
step lock   120 signoff lock
step xcheck 600 make xcheck-sim

# Function lane: design, bench, mutants and coverage at both levels
function_lane() {
  step function_top     3600 signoff run signoff/finback_rlc.toml --only lock,design,bench,mutants,coverage -j 6 --out "$out/finback_rlc_function"
  step function_channel 3600 signoff run signoff/rlc_channel.toml --only lock,design,bench,mutants,coverage -j 6 --out "$out/rlc_channel_function"
}

# Flow lane: the partition through placement, then the top on its views.
# CI takes the views from the placed partition, since routing it takes an
# hour.
export CHANNEL_ABSTRACT_SOURCE=build/rlc_channel/4_place.odb
export CHANNEL_ABSTRACT_SPEF=
flow_lane() {
  step flow_channel      3600 make place-channel abstract-channel
  step floorplan_channel  300 make check-floorplan-channel
  step early_channel     1800 signoff run signoff/rlc_channel.toml --early build/rlc_channel/4_place.odb --out "$out/rlc_channel_early"
  step flow_top          3600 make place-top
  step floorplan_top      300 make check-floorplan-top
  step early_top         1800 signoff run signoff/finback_rlc.toml --early build/finback_rlc/4_place.odb --out "$out/finback_rlc_early"
  step scan_shift         900 make scan-shift-sim
}

function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait $function_pid $flow_pid

# Summary
passed=$(grep -l '^PASS' "$out"/*.result | wc -l)
failed=$(grep -l '^FAIL' "$out"/*.result | wc -l)
expected=12
missing=$((expected - passed - failed))
for result in "$out"/*.result; do
  if grep -q '^FAIL' "$result"; then
    name=$(basename "$result" .result)
    echo
    echo "last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "ci: $missing steps gave no verdict"
  failed=$((failed + missing))
fi
echo
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
