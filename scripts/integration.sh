#!/usr/bin/env bash
# usage: INTEGRATION_DB=6_final.odb INTEGRATION_LIBS_SS=... INTEGRATION_LIBS_FF=... scripts/integration.sh VIEWS OUT
# Exits 1 after the line INTEGRATION FAIL when a check fails or a session does not finish.
set -uo pipefail
cd "$(dirname "$0")/.."

views=$1
out=$2
python=${PYTHON:-python3}
mkdir -p "$out"
failed=0

session() {
  local table=$1
  shift
  env INTEGRATION_VIEWS="$views" INTEGRATION_TABLE="$out/$table.tsv" "$@" \
    openroad -no_init -no_splash -threads 1 -exit -log "$out/$table.log" scripts/integration_timing.tcl > /dev/null 2>&1
}

# flat timing at SS and FF and the shift-mode SDC, side by side; with INTEGRATION_REUSE, tables already
# in OUT are kept (the faults reuse those of the last run)
if [ -z "${INTEGRATION_REUSE:-}" ]; then
  rm -f "$out"/flat_*.tsv "$out"/sdc_shift.tsv
fi
pids=()
for corner in SS FF; do
  libs=INTEGRATION_LIBS_$corner
  if [ ! -s "$out/flat_$corner.tsv" ]; then
    session flat_$corner INTEGRATION_SIDE=flat INTEGRATION_CORNER=$corner INTEGRATION_LIBS="${!libs}" &
    pids+=($!)
  fi
done
if [ ! -s "$out/sdc_shift.tsv" ]; then
  session sdc_shift INTEGRATION_SIDE=sdc INTEGRATION_LIBS="$INTEGRATION_LIBS_SS" &
  pids+=($!)
fi
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done

# the Liberty views in a top level
rm -f "$out"/model_*.tsv
"$python" scripts/integration.py top "$views" "$out" || failed=1
for corner in SS FF; do
  libs=INTEGRATION_LIBS_$corner
  session model_$corner INTEGRATION_SIDE=top INTEGRATION_CORNER=$corner INTEGRATION_LIBS="${!libs}" \
    INTEGRATION_TOP="$out/souris_mrtt_top.v" || failed=1
done

for table in flat_SS flat_FF sdc_shift model_SS model_FF; do
  if [ ! -s "$out/$table.tsv" ]; then
    echo "fail $table: no table, see $out/$table.log"
    grep -E "^(\[ERROR|Error)" "$out/$table.log" 2>/dev/null | head -3
    failed=1
  fi
done

"$python" scripts/integration.py check "$views" "$out" || failed=1
if [ "$failed" = 0 ]; then
  echo "INTEGRATION PASS"
else
  echo "INTEGRATION FAIL"
  exit 1
fi
