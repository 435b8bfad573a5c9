#!/usr/bin/env bash
# usage: INTEGRATION_LIBS_SS=... INTEGRATION_LIBS_TT=... INTEGRATION_LIBS_FF=... INTEGRATION_LIBERTY='func_SS ...'
#        INTEGRATION_SDC='func_SS ...' scripts/integration.sh VIEWS OUT
# Reads only the views and the kit's libraries. Exits 1 after the line INTEGRATION FAIL when a check
# fails or a session does not finish.
set -uo pipefail
cd "$(dirname "$0")/.."

views=$(realpath "$1")
out=$2
python=${PYTHON:-python3}
mkdir -p "$out"
failed=0

# tool, table, view, then the session's settings
session() {
  local tool=$1 table=$2 view=$3
  shift 3
  local libs=INTEGRATION_LIBS_${view#*_}
  env INTEGRATION_VIEWS="$views" INTEGRATION_VIEW="$view" INTEGRATION_TABLE="$out/$table.tsv" \
    INTEGRATION_LIBS="${!libs}" "$@" \
    $tool -exit scripts/integration_timing.tcl > "$out/$table.log" 2>&1
}
openroad_tool="openroad -no_init -no_splash -threads 1"
sta_tool="sta -no_init -no_splash"

has_liberty() {
  [[ " $INTEGRATION_LIBERTY " == *" $1 "* ]]
}

# flat timing of the views' netlist under each SDC view, in OpenSTA; with INTEGRATION_REUSE, the tables already in
# OUT are kept (the faults reuse those of the last run)
if [ -z "${INTEGRATION_REUSE:-}" ]; then
  rm -f "$out"/flat_*.tsv "$out"/slack_*.tsv
fi
pids=()
for view in $INTEGRATION_SDC; do
  if [ ! -s "$out/flat_$view.tsv" ]; then
    ports=0
    has_liberty "$view" && ports=1
    session "$sta_tool" "flat_$view" "$view" INTEGRATION_SIDE=flat INTEGRATION_PORTS=$ports \
      INTEGRATION_SLACKS="$out/slack_$view.tsv" &
    pids+=($!)
  fi
done

# the Liberty views in a top level, and every SDC view read there by OpenSTA alone
rm -f "$out"/top_*.tsv "$out"/sta_*.tsv
"$python" scripts/integration.py top "$views" "$out" || failed=1
for view in $INTEGRATION_LIBERTY; do
  session "$openroad_tool" "top_$view" "$view" INTEGRATION_SIDE=top INTEGRATION_PORTS=1 \
    INTEGRATION_LIBERTY="$view" INTEGRATION_TOP="$out/souris_mrtt_top.v" &
  pids+=($!)
done
for view in $INTEGRATION_SDC; do
  liberty=$view
  has_liberty "$view" || liberty=func_${view#*_}
  session "$sta_tool" "sta_$view" "$view" INTEGRATION_SIDE=top INTEGRATION_PORTS=0 \
    INTEGRATION_LIBERTY="$liberty" INTEGRATION_TOP="$out/souris_mrtt_top.v" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done

for view in $INTEGRATION_SDC; do
  for table in flat_$view slack_$view sta_$view; do
    if [ ! -s "$out/$table.tsv" ]; then
      echo "fail $table: no table, see $out/${table%%_*}_$view.log"
      grep -E "^(\[ERROR|Error)" "$out/${table/slack/flat}.log" 2>/dev/null | head -3
      failed=1
    fi
  done
done
for view in $INTEGRATION_LIBERTY; do
  if [ ! -s "$out/top_$view.tsv" ]; then
    echo "fail top_$view: no table, see $out/top_$view.log"
    grep -E "^(\[ERROR|Error)" "$out/top_$view.log" 2>/dev/null | head -3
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
