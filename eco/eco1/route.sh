#!/usr/bin/env bash
# The route of ECO 1 in rounds: every net but those to route is held as fixed shapes, the nets
# to route are routed in a session of their own, and a held net on which the router leaves a
# marker is routed with them in the next round.
#   eco/eco1/route.sh ECO_FOLDER THREADS
set -euo pipefail
build=$1
threads=$2
flow=$(dirname "$0")
: > "$build/eco1_release.txt"

for round in 1 2 3; do
  openroad -python -no_init -exit "$flow/hold_nets.py" "$build/5_1_eco1_placed.odb" "$build/eco1_nets.txt" \
    "$build/5_1_eco1_held.odb" "$build/eco1_route.txt" "$build/eco1_release.txt" > "$build/logs/hold_nets_$round.log" 2>&1 \
    || { tail -5 "$build/logs/hold_nets_$round.log"; exit 1; }
  grep "^hold_nets:" "$build/logs/hold_nets_$round.log"
  ECO1_BUILD=$build openroad -no_init -exit "$flow/held_def.tcl" > "$build/logs/held_def_$round.log" 2>&1 \
    || { tail -5 "$build/logs/held_def_$round.log"; exit 1; }
  ECO1_BUILD=$build openroad -no_init -threads "$threads" -exit "$flow/route.tcl" > "$build/logs/route_$round.log" 2>&1 \
    || { grep -v STA-1212 "$build/logs/route_$round.log" | tail -20; exit 1; }
  grep "^eco1:" "$build/logs/route_$round.log"
  if ! grep -q "violation type" "$build/reports/eco1_drc.rpt"; then
    exit 0
  fi

  # Held nets named by a marker
  before=$(wc -l < "$build/eco1_release.txt")
  grep "srcs:" "$build/reports/eco1_drc.rpt" | tr ' \t' '\n\n' | sed -n 's/^net://p' | sort -u \
    | grep -vxF -f "$build/eco1_route.txt" | cat "$build/eco1_release.txt" - | sort -u > "$build/eco1_release.new" || true
  mv "$build/eco1_release.new" "$build/eco1_release.txt"
  if [ "$(wc -l < "$build/eco1_release.txt")" -eq "$before" ]; then
    echo "route: FAIL round $round left markers on the routed nets alone"
    exit 1
  fi
  echo "route: round $round released $(tr '\n' ' ' < "$build/eco1_release.txt")"
done
echo "route: FAIL markers left after three rounds"
exit 1
