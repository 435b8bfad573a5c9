#!/usr/bin/env bash
# Functional ECO, second stage: up to three rounds of routing the changed nets with every other wire held
# (eco/route_held.py), writing them into the placed database (eco/apply_routes.py) and the router's rule
# check around them (eco/check_routes.tcl). A round whose check finds markers on the changed nets blocks
# those places for the next. Environment: ECO_OUT, FLOW_THREADS. Log: ECO_OUT/5_5_eco_route.log.
set -uo pipefail
cd "$(dirname "$0")/.."

log=$ECO_OUT/5_5_eco_route.log
rm -f "$ECO_OUT/markers_held.tsv" "$ECO_OUT/markers.tsv"
: > "$log"

# one step in a session of its own; it must print its summary lines
step() {
  local name=$1
  shift
  local step_log=$ECO_OUT/5_5_$name.log
  if ! openroad -no_init -no_splash -threads "$FLOW_THREADS" -exit "$@" > "$step_log" 2>&1; then
    tail -20 "$step_log"
    echo "route_rounds: $name failed in round $round" | tee -a "$log"
    exit 1
  fi
  grep "^$name:" "$step_log" | tee -a "$log"
  grep -q "^$name:" "$step_log" || { echo "route_rounds: $name printed no summary" | tee -a "$log"; exit 1; }
}

for round in 1 2 3; do
  echo "route_rounds: round $round" | tee -a "$log"
  step route_held -python eco/route_held.py
  step apply_routes -python eco/apply_routes.py
  step check_routes eco/check_routes.tcl
  if [ ! -s "$ECO_OUT/markers.tsv" ]; then
    echo "route_rounds: round $round leaves no marker on the changed nets" | tee -a "$log"
    exit 0
  fi
  cat "$ECO_OUT/markers.tsv" >> "$ECO_OUT/markers_held.tsv"
done
echo "route_rounds: markers remain on the changed nets after three rounds" | tee -a "$log"
exit 1
