#!/usr/bin/env bash
# make signoff: both levels to GDS from the committed files, the sign-off
# command at each level (slice first, since the top's 'levels' check reads its
# run), flat timing across both levels and the project's own checks on the
# final databases. Every step runs even if one before it failed; the exit
# status is 1 if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff_logs
mkdir -p "$out"
failed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "signoff: PASS $name ($((SECONDS - start)) s)"
  else
    failed+=("$name")
    echo "signoff: FAIL $name ($((SECONDS - start)) s)"
    tail -15 "$out/$name.log"
  fi
}

final_dbs=(CHECK_SLICE_DB=build/slice/6_final.odb CHECK_TOP_DB=build/top/6_final.odb)

step slice_build make final-slice views-slice THREADS="$threads"

# The slice's sign-off runs beside the top's build, which reads only the slice's views and GDS.
step slice_signoff signoff run signoff/ibc_slice.toml --record > "$out/slice_signoff.status" 2>&1 &
slice_signoff=$!
step top_build make gds-top THREADS="$threads" TOP_THREADS="$threads"
wait $slice_signoff
cat "$out/slice_signoff.status"
grep -q "PASS slice_signoff" "$out/slice_signoff.status" || failed+=(slice_signoff)
grep -E "^SIGNOFF" "$out/slice_signoff.log" || true

step top_signoff signoff run signoff/ibc_top.toml --record
grep -E "^SIGNOFF" "$out/top_signoff.log" || true
step flat_timing make flat-timing THREADS="$threads" TOP_THREADS="$threads"
step xcheck make xcheck
step scan_sim make scan-sim "${final_dbs[@]}"
step collar_proof make collar-proof "${final_dbs[@]}"
step scan_in_proof make scan-in-proof SCAN_IN_DB=build/slice/6_final.odb
step targets make targets "${final_dbs[@]}" CHECK_SLICE_SPEF=build/slice/views/ibc_slice.spef \
  CHECK_TOP_SPEF=build/top/6_final.spef
step bist_netlist make bist-netlist

# Hand-off views, the slices' budgets in the flat analysis, and the generated parts of the documents
step handoff make handoff
step slice_budgets make slice-budgets
step test_note make test-note-tables "${final_dbs[@]}"
step pin_table make pin-table

if [ ${#failed[@]} -eq 0 ]; then
  echo "signoff: every step passed"
else
  echo "signoff: failed: ${failed[*]}"
  exit 1
fi
