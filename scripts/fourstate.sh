#!/usr/bin/env bash
# four-state simulation: no control output of souris_mrtt is unknown once both resets have acted
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
test -f "$cells"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# a folder given in FOURSTATE_OVERRIDE replaces RTL files of the same name (used to show the check failing)
if [ -n "${FOURSTATE_OVERRIDE:-}" ]; then
  rtl=$(for f in $rtl; do b="$FOURSTATE_OVERRIDE/$(basename "$f")"; if [ -f "$b" ]; then echo "$b"; else echo "$f"; fi; done)
fi
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb $rtl models/*.sv "$cells" tb/fourstate_tb.sv \
  "$@" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
