#!/usr/bin/env bash
# CI: function checks, the slice and top through placement, early sign-off
# and the floorplan checks. Steps run side by side where they share nothing.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$out/$name.log"
  fi
}

# ECO 1's bench and model on its patched copy of the RTL
eco1_function() {
  make eco1-src && signoff run signoff/ibc_top_eco1.toml --only lock,design,bench --out "$out/eco1_function"
}

# function checks at the top, with mutants and coverage
function_checks() {
  step top_function signoff run signoff/ibc_top.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/top_function"
  step slice_function signoff run signoff/ibc_slice.toml --only lock,design,bench --out "$out/slice_function"
  step xcheck make xcheck
  step eco1_function eco1_function
}

# physical flow through placement, then the command's early checks
flow_checks() {
  step slice_flow make ci-flow THREADS=8
  step slice_early signoff run signoff/ibc_slice.toml --early build/slice/3_3_place.odb --out "$out/slice_early"
  step top_flow make views-slice ci-flow-top SLICE_VIEW_STAGE=3_3_place TOP_THREADS=8 THREADS=8
  step top_early signoff run signoff/ibc_top.toml --early build/top/3_4_place.odb --out "$out/top_early"
  step collar_proof make collar-proof
  step scan_in_proof make scan-in-proof SCAN_IN_DB=build/slice/3_3_place.odb
  step scan_sim make scan-sim
  step targets_placed make targets-placed
}

function_checks > "$out/function.summary" 2>&1 &
function_pid=$!
flow_checks
wait "$function_pid"
cat "$out/function.summary"
passed=$((passed + $(grep -c "^ci: PASS" "$out/function.summary")))
failed=$((failed + $(grep -c "^ci: FAIL" "$out/function.summary")))

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
