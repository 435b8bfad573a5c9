#!/usr/bin/env bash
# The whole sign-off on the final layout: the signoff command over every check in both modes, the
# views and their integration check, and the project's own checks on the same database, side by
# side. An own check that fails counts as open when its key (the check's name, without a colon)
# stands in signoff/pending, and as failed otherwise. Exits 1 if the command fails or an own check
# fails without a pending row.
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_BUILD=${FLOW_BUILD:-build/flow}
OUT=${SIGNOFF_FULL_OUT:-build/signoff/souris_mrtt}
mkdir -p build/checks

own_check() {
  make --no-print-directory "$1" DB="$FLOW_BUILD/6_final.odb" LEF="$FLOW_BUILD/6_final.lef" \
    FLOORPLAN_DB="$FLOW_BUILD/2_1_floorplan.odb" > "build/checks/$1.log" 2>&1
  echo $? > "build/checks/$1.status"
}

# the power-ratios check has a lane of its own, as it takes longest
rm -f build/checks/*.status
signoff run signoff/souris_mrtt.toml --out "$OUT" ${SIGNOFF_ARGS---record} > build/checks/signoff.log 2>&1 &
command=$!
make --no-print-directory -j5 integration FLOW_BUILD="$FLOW_BUILD" > build/checks/integration.log 2>&1 &
integration=$!
own_check power-ratios &
power=$!
checks=(scan-shift fourstate slvt-share outline m7-bands pin-map-check spare-check)
for check in "${checks[@]}"; do
  own_check "$check"
done
# each lane is waited for once, by its own id: a bare wait would reap them all, and a later wait on an
# id then fails with 'not a child of this shell' (run 25-1)
wait "$power"

status=0
wait "$command" || status=1
tail -n 40 build/checks/signoff.log
wait "$integration" || status=1
grep -E "INTEGRATION (PASS|FAIL)" build/checks/integration.log || { tail -n 20 build/checks/integration.log; status=1; }

pending_key() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

summary=""
for check in "${checks[@]}" power-ratios; do
  log=build/checks/$check.log
  if [ "$(cat "build/checks/$check.status" 2>/dev/null)" = 0 ]; then
    verdict=PASS
  elif pending_key "$check"; then
    verdict=OPEN
  else
    verdict=FAIL
    status=1
  fi
  summary+="$verdict  $check"$'\n'
  echo "$verdict  $check (log $log)"
  grep -E '^(FIGURE|[a-z_]+: (pass|fail)|[A-Z0-9 ]+(PASS|FAIL)$)' "$log" | sed 's/^/      /'
done

printf '\nown checks:\n%s' "$summary"
exit $status
