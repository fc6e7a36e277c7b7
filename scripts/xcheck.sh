#!/usr/bin/env bash
# Four-state simulation of ibc_top in Icarus: no control unknown after reset
set -Eeuo pipefail

build=${XCHECK_BUILD:-build/checks/xcheck}
limit=${XCHECK_TIMEOUT:-300}
root=${XCHECK_ROOT:+$XCHECK_ROOT/}
mkdir -p "$build"

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}
trap 'fail "line $LINENO of $0"' ERR

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | sed -n 1p)
[[ $version == *"version 13."* ]] || fail "Icarus 13 expected, found: $version"

# An ECO's patched copy (XCHECK_ROOT) keeps the project's file names under its own folder.
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f for f in json.load(open("design.json"))["files"]))' "$root") \
  || fail "cannot read the RTL list from design.json"
models="${root}tests/fakeram_256x128.v ${root}tests/ICGx1_ASAP7_75t_L.v"
bench=${root}tests/xcheck_tb.sv
for file in $sources $models $bench; do
  [[ -f $file ]] || fail "missing $file"
done

iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb $sources $models $bench \
  > "$build/compile.log" 2>&1 || { grep -v "sorry: constant selects" "$build/compile.log" | tail -20; fail "compile, see $build/compile.log"; }

start=$SECONDS
status=0
timeout "$limit" vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || status=$?
[[ $status -eq 124 ]] && fail "time-out after $limit s"
[[ $status -ne 0 ]] && { tail -20 "$build/run.log"; fail "vvp exit status $status"; }

grep -E "^XCHECK ERROR|^xcheck:" "$build/run.log" || true
grep -q "^XCHECK FAIL" "$build/run.log" && fail "unknown controls, see $build/run.log"
grep -q "^XCHECK PASS" "$build/run.log" || fail "no verdict in $build/run.log"
echo "xcheck: PASS in $((SECONDS - start)) s"
