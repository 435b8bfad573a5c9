#!/usr/bin/env bash
# builds the ECO testbench against one copy of the RTL and runs the REPORT queue runs on it
# usage: eco/bench.sh pass|fail RTL_FOLDER OUT_FOLDER
set -uo pipefail
cd "$(dirname "$0")/.."

expect=$1
rtl=$2
out=$3
bench=build/eco/tb/souris_mrtt_tb.sv
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
verb=passes
[ "$expect" = fail ] && verb=fails
runs=("+test=report_queue +reports=2" "+test=report_queue +reports=3" "+test=report_advance")

if [ ! -f "$bench" ]; then
  echo "ECO BENCH FAIL: $bench is missing, run make eco-copy first"
  exit 1
fi
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  files+=("$rtl/$(basename "$file")")
done

# Build at -O0, because the testbench's main process is one function that takes minutes to compile
# optimized. The kit has no Verilator model of the clock-gate cell, so eco/icg_cell.sv stands in for it.
rm -rf "$out"
mkdir -p "$out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module souris_mrtt_tb \
    --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/obj" -o bench --build-jobs "${ECO_JOBS:-4}" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
    eco/icg_cell.sv models/*.sv "${files[@]}" "$bench" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "ECO BENCH FAIL: the bench does not build against $rtl"
  exit 1
fi

# A run passes when its last line is BENCH PASS. Against the released RTL every run must instead stop on
# the REPORT queue check and name the TRP IDs whose words were lost.
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/bench" $run "+period_ns=$period" > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$expect" = pass ]; then
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS  $name"
    else
      echo "FAIL  $name: $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
      failed=1
    fi
  else
    if grep -q "BENCH FAIL.*misses against the REPORT queue rule" "$log" && grep -q "never came out" "$log"; then
      echo "FAILS $name, as it must on this RTL:"
      grep -E "expected|never came out|BENCH FAIL" "$log" | sed 's/^/      /'
    else
      echo "FAIL  $name does not fail on the REPORT queue check: $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
      failed=1
    fi
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "ECO BENCH FAIL: not every run ${verb} against $rtl"
  exit 1
fi
echo "ECO BENCH PASS: every run ${verb} against $rtl"
