#!/usr/bin/env bash
# BIST on the final netlists: the spine's with the routed slice as all four copies
set -Eeuo pipefail

build=${BIST_NETLIST_OUT:-build/checks/bist_netlist}
top_netlist=${BIST_NETLIST_TOP:-build/top/6_final.v}
slice_db=${BIST_NETLIST_SLICE_DB:-build/slice/6_final.odb}
limit=${BIST_NETLIST_TIMEOUT:-900}
fault_slice=${BIST_NETLIST_FAULT_SLICE:-sw}
fault_sram=${BIST_NETLIST_FAULT_SRAM:-1}
fault_bit=${BIST_NETLIST_FAULT_BIT:-93}
fault_kind=${BIST_NETLIST_FAULT_KIND:-stuck0}
clean_args=${BIST_NETLIST_CLEAN_ARGS:-}
root=${BIST_NETLIST_ROOT:+$BIST_NETLIST_ROOT/}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build"

fail() {
  echo "bist-netlist: FAIL $*"
  exit 1
}
trap 'fail "line $LINENO of $0"' ERR

for tool in openroad yosys verilator make timeout awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
# An ECO's bench and model come from its patched copy (BIST_NETLIST_ROOT).
bench_files="${root}rtl/ibc_pkg.sv ${root}model/ibc_model.sv ${root}tb/ibc_traffic.sv ${root}tb/ibc_tb.sv"
models="${root}tests/fakeram_256x128.v ${root}tests/ICGx1_ASAP7_75t_L.v"
for file in "$top_netlist" "$slice_db" $bench_files $models scripts/scan_cells.tcl scripts/scan_netlist.tcl; do
  [[ -f $file ]] || fail "missing $file"
done

# cell models, as the scan simulation builds them
rm -f "$build/cells.v" "$build/slice.v" "$build/stubs.v" "$build/obj/bench"
timeout "$limit" env CELLS_OUT="$build/cells.v" yosys -q -c scripts/scan_cells.tcl > "$build/cells.log" 2>&1 \
  || { tail -5 "$build/cells.log"; fail "cell models, see $build/cells.log"; }

# routed slice netlist, physical-only cells left out
timeout "$limit" env NETLIST_DB="$slice_db" NETLIST_OUT="$build/slice.v" NETLIST_STUBS="$build/stubs.v" \
  NETLIST_MODELS=fakeram_256x128 openroad -no_init -threads 1 -exit scripts/scan_netlist.tcl > "$build/netlist.log" 2>&1 \
  || { grep "^scan_netlist" "$build/netlist.log" | head -5; fail "slice netlist, see $build/netlist.log"; }
grep -q "stubs for {}" "$build/netlist.log" || fail "the slice holds a hard block without a model, see $build/netlist.log"
echo "bist-netlist: $(grep '^scan_netlist' "$build/netlist.log")"

# bench on both netlists
start=$SECONDS
timeout "$limit" verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$build/obj" --cc --main --exe --prefix Vbench --top-module ibc_tb -o bench \
  --output-groups 4 --output-split-cfuncs 1000 -I${root}rtl -I${root}model -I${root}tb \
  $models "$build/cells.v" $bench_files "$top_netlist" "$build/slice.v" > "$build/build.log" 2>&1 \
  || { grep -E "^%Error" "$build/build.log" | head -10; fail "Verilator, see $build/build.log"; }
timeout "$limit" make -s -C "$build/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/compile.log" 2>&1 \
  || { tail -10 "$build/compile.log"; fail "C++ compile, see $build/compile.log"; }
echo "bist-netlist: bench built in $((SECONDS - start)) s"

failed=()

# One run: the bench's verdict, then each BIST's result against ours and its
# cycles against the specification's limit of 3,000
run() {
  local name=$1 expected=$2
  shift 2
  local log=$build/$name.log status=0
  timeout "$limit" "$build/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 "$@" +period_ns=0.943 > "$log" 2>&1 || status=$?
  [[ $status -eq 124 ]] && fail "$name: time-out after $limit s"
  local verdict
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  [[ -n $verdict ]] || { tail -5 "$log"; fail "$name: no verdict in $log"; }
  local report
  report=$(awk -v expected="$expected" '
    BEGIN { planned = split(expected, want, ",") }
    /^bist [0-9]+: result / {
      n++
      result = $4
      sub(/,$/, "", result)
      cycles = $7
      if (n > planned) { print "unplanned BIST " n " (" result ")"; bad++; next }
      if (result != want[n]) { print "BIST " n ": result " result ", expected " want[n]; bad++ }
      if (cycles + 0 > 3000 || cycles !~ /^[0-9]+$/) { print "BIST " n ": " cycles " cycles, over 3000"; bad++ }
      if (cycles + 0 > most) most = cycles + 0
    }
    END {
      if (n < planned) { print n " of " planned " BIST results"; bad++ }
      if (!bad) print "ok " n " BIST results, at most " most " cycles"
    }' "$log")
  echo "bist-netlist: $name: $verdict; ${report//$'\n'/; }"
  [[ $verdict == "BENCH PASS" && $report == ok* ]] || failed+=("$name")
}

# expected BIST_RESULT: fail bit of macro 4k + m in [15:0], any fail [16], done [17]
case $fault_slice in
  nw) slice=0 ;;
  ne) slice=1 ;;
  sw) slice=2 ;;
  se) slice=3 ;;
  *) fail "BIST_NETLIST_FAULT_SLICE is $fault_slice, not nw, ne, sw or se" ;;
esac
[[ $fault_sram =~ ^[0-3]$ ]] || fail "BIST_NETLIST_FAULT_SRAM is $fault_sram, not 0 to 3"
macro=$((4 * slice + fault_sram))
every=""
for index in $(seq 0 15); do
  every+=$(printf "%06x," $((0x030000 | 1 << index)))
done

run clean 020000 +test=bist_once $clean_args
run failing "$(printf "%06x" $((0x030000 | 1 << macro)))" +test=bist_once \
  +fail_slice="$fault_slice" +fail_sram="$fault_sram" +fail_bit="$fault_bit" +fail_kind="$fault_kind"
run each "${every%,}" +test=bist_fail_each

[[ ${#failed[@]} -eq 0 ]] || fail "${failed[*]}"
echo "bist-netlist: PASS"
