#!/usr/bin/env bash
# Scan shift simulation through every chain of the slice and the top netlists
set -Eeuo pipefail

build=${SCAN_BUILD:-build/checks/scan}
slice_db=${SCAN_SLICE_DB:-build/slice/3_3_place.odb}
top_db=${SCAN_TOP_DB:-build/top/3_4_place.odb}
limit=${SCAN_TIMEOUT:-900}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build"

fail() {
  echo "scan-sim: FAIL $*"
  exit 1
}
trap 'fail "line $LINENO of $0"' ERR

for tool in openroad yosys iverilog vvp timeout awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$slice_db" "$top_db" "$(dirname "$slice_db")/scan_chains.tsv" "$(dirname "$top_db")/scan_chains.tsv" \
    tests/scan_shift_tb.sv tests/fakeram_256x128.v tests/ICGx1_ASAP7_75t_L.v scripts/check_floorplan_top.tcl; do
  [[ -f $file ]] || fail "missing $file"
done

# cell models
timeout "$limit" env CELLS_OUT="$build/cells.v" yosys -q -c scripts/scan_cells.tcl > "$build/cells.log" 2>&1 \
  || { grep -v Ignoring "$build/cells.log" | tail -5; fail "cell models, see $build/cells.log"; }

failed=()

# One level: netlist, chain table from the flow's own list, Icarus run
simulate() {
  local level=$1 db=$2 dut=$3 defines=${4:-}
  local out=$build/$level
  mkdir -p "$out"
  rm -f "$out/netlist.v" "$out/stubs.v" "$out/sim.vvp" "$out/sim.log"
  echo "scan-sim: $level from $db"

  if ! timeout "$limit" env NETLIST_DB="$db" NETLIST_OUT="$out/netlist.v" NETLIST_STUBS="$out/stubs.v" \
      NETLIST_MODELS=fakeram_256x128 openroad -no_init -threads 1 -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1; then
    grep "^scan_netlist" "$out/netlist.log" | head -8
    failed+=("$level netlist")
    [[ -f $out/netlist.v ]] || fail "$level: no netlist written, see $out/netlist.log"
  fi

  # chain list columns by header: scan_in, scan_out, length
  awk -F '\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i; next }
    { a = $column["scan_in"]; b = $column["scan_out"]; gsub(/[^0-9]/, "", a); gsub(/[^0-9]/, "", b)
      print a, b, $column["length"] }' "$(dirname "$db")/scan_chains.tsv" > "$out/chains.txt"
  [[ -s $out/chains.txt ]] || fail "$level: empty chain list"

  local ports
  ports=$(sed -n -E 's/^ *input \[([0-9]+):0\] scan_in;/\1/p' "$out/netlist.v" | head -1)
  [[ -n $ports ]] || fail "$level: no scan_in bus in the netlist"

  iverilog -g2012 -DSCAN_DUT=$dut -DSCAN_PORTS=$((ports + 1)) $defines -s scan_shift_tb -o "$out/sim.vvp" \
    tests/scan_shift_tb.sv "$out/netlist.v" "$out/stubs.v" "$build/cells.v" tests/fakeram_256x128.v tests/ICGx1_ASAP7_75t_L.v \
    > "$out/compile.log" 2>&1 || { grep -v "warning:" "$out/compile.log" | head -10; fail "$level: compile, see $out/compile.log"; }

  local start=$SECONDS status=0
  timeout "$limit" vvp -n "$out/sim.vvp" +chains="$out/chains.txt" > "$out/sim.log" 2>&1 || status=$?
  [[ $status -eq 124 ]] && fail "$level: time-out after $limit s"
  grep -E "^SCAN ERROR" "$out/sim.log" | head -10 || true
  grep -E "^scan:" "$out/sim.log" | grep -E "FAIL|chains|scan_en low" || true
  if ! grep -q "^SCAN PASS" "$out/sim.log"; then
    grep -q "^SCAN FAIL" "$out/sim.log" || { tail -5 "$out/sim.log"; fail "$level: no verdict in $out/sim.log"; }
    failed+=("$level chains")
  fi
  echo "scan-sim: $level simulated in $((SECONDS - start)) s"
}

simulate slice "$slice_db" ibc_slice
simulate top "$top_db" ibc_top -DSCAN_OUT_GATED

# The slices' chains pass through the top on buffers only, as traced by the floorplan check.
timeout "$limit" env TOP_BUILD="$(dirname "$top_db")" CHECK_DB="$(basename "$top_db")" \
  openroad -no_init -threads 1 -exit scripts/check_floorplan_top.tcl > "$build/through.log" 2>&1 || true
through=$(grep -E "^(PASS|FAIL) slice chains:" "$build/through.log" || true)
[[ -n $through ]] || fail "no slice chain result from check_floorplan_top.tcl, see $build/through.log"
echo "scan-sim: top $through"
[[ $through == PASS* ]] || failed+=("pass-through")

[[ ${#failed[@]} -eq 0 ]] || fail "${failed[*]}"
echo "scan-sim: PASS"
