#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Continuous-integration steps and their summary
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step with a time limit; its log goes to build/ci/NAME.log
step() {
  local name=$1 limit=$2
  shift 2
  local start=$SECONDS
  if timeout "$limit" "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/      /'
  fi
}

# Reference model and vectors
step model            300  python3 -m pytest -q tests/test_model.py

# Locked limits
step lock             120  signoff lock

# Function: design, bench and mutants at both levels
step function_top     3600 signoff run signoff/finback_rlc.toml --only lock,design,bench,mutants --out "$out/finback_rlc_function"
step function_channel 3600 signoff run signoff/rlc_channel.toml --only lock,design,bench,mutants --out "$out/rlc_channel_function"

# Partition flow through global placement, with its own checks
step flow_channel     3600 make place-channel
step floorplan_channel 300 make check-floorplan-channel
step early_channel    1800 signoff run signoff/rlc_channel.toml --early build/rlc_channel/4_place.odb --out "$out/rlc_channel_early"

# Top synthesis and floorplan on the partition's abstract
step flow_top         3600 make floorplan-top
step floorplan_top     300 make check-floorplan-top
step early_top        1800 signoff run signoff/finback_rlc.toml --early build/finback_rlc/1_synth.v --out "$out/finback_rlc_early"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
