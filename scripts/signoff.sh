#!/usr/bin/env bash
# The whole sign-off on the final layout: the signoff command over every check in both modes, then the
# project's own checks on the same database. An own check that fails counts as open when its key (the
# check's name, without a colon) stands in signoff/pending, and as failed otherwise. Exits 1 if the
# command fails or an own check fails without a pending row.
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_BUILD=${FLOW_BUILD:-build/flow}
OUT=${SIGNOFF_FULL_OUT:-build/signoff/souris_mrtt}
mkdir -p build/checks

status=0
signoff run signoff/souris_mrtt.toml --out "$OUT" ${SIGNOFF_ARGS---record} || status=1
make --no-print-directory integration FLOW_BUILD="$FLOW_BUILD" || status=1

pending_key() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

summary=""
for check in scan-shift fourstate slvt-share power-ratios outline m7-bands; do
  log=build/checks/$check.log
  if make --no-print-directory "$check" DB="$FLOW_BUILD/6_final.odb" LEF="$FLOW_BUILD/6_final.lef" \
      FLOORPLAN_DB="$FLOW_BUILD/2_1_floorplan.odb" > "$log" 2>&1; then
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
