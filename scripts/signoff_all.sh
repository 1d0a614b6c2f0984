#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff_all.sh
# Both levels to GDS, sign-off and own scripts
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee "$out/$name.result"
  else
    echo "FAIL  $name ($((SECONDS - start)) s)" | tee "$out/$name.result"
  fi
}

# The sign-off verdict is the last line of its log. OPEN (exit 0) still
# counts as a miss here, since only PASS is signed off.
signoff_step() {
  local name=$1 config=$2
  step "$name" signoff run "$config"
  if ! tail -n 1 "$out/$name.log" | grep -q 'SIGNOFF PASS'; then
    echo "FAIL  $name ($(tail -n 1 "$out/$name.log"))" | tee "$out/$name.result"
  fi
}

# ============================================================================
# Partition
# ============================================================================

step build_channel make views-channel
signoff_step signoff_channel signoff/rlc_channel.toml

# ============================================================================
# Top
# ============================================================================

step build_top make views-top
signoff_step signoff_top signoff/finback_rlc.toml

# ============================================================================
# Own scripts
# ============================================================================

step flat_timing      make flat-timing
step layout_figures   make layout-figures
step scan_shift       make scan-shift-sim-final
step xcheck           make xcheck-sim
step wells            make partition-wells
step sync_shift_proof make sync-shift-proof
step mutant_proofs    make mutant-proofs

# ============================================================================
# Summary
# ============================================================================

passed=$(grep -l '^PASS' "$out"/*.result | wc -l)
failed=$(grep -l '^FAIL' "$out"/*.result | wc -l)
echo
echo "signoff_all: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
