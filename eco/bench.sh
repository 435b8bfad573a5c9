#!/usr/bin/env bash
# builds the ECO testbench against one copy of the RTL, or a routed netlist, and runs the REPORT queue runs
# usage: eco/bench.sh pass|fail RTL_FOLDER|NETLIST.v OUT_FOLDER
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
rm -rf "$out"
mkdir -p "$out"

# Against RTL, build at -O0, because the testbench's main process is one function that takes minutes to
# compile optimized, and eco/icg_cell.sv stands in for the kit's clock-gate cell, which the RTL
# instantiates. A netlist runs on the kit's cell models, as in the power-ratios check, with its flops
# delayed by scripts/sim_netlist.py; it is built optimized, as at -O0 one run had not ended after 26 min.
run_timeout=120
optimize=(-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1 OPT_SLOW=-O0")
if [[ "$rtl" == *.v ]]; then
  optimize=()
  [ -f "$rtl" ] || { echo "ECO BENCH FAIL: netlist $rtl is missing"; exit 1; }
  python3 scripts/sim_netlist.py "$rtl" "$out/sim_netlist.v"
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  sources=(rtl/mrtt_pkg.sv "$out/sim_netlist.v" models/*.sv "$cells"/asap7sc7p5t_*.v "$cells/empty.v")
  run_timeout=7200
else
  sources=(eco/icg_cell.sv models/*.sv)
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    sources+=("$rtl/$(basename "$file")")
  done
fi
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module souris_mrtt_tb \
    --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/obj" -o bench --build-jobs "${ECO_JOBS:-4}" \
    "${optimize[@]}" \
    "${sources[@]}" "$bench" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "ECO BENCH FAIL: the bench does not build against $rtl"
  exit 1
fi

# the runs go side by side, then are judged in order
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  # shellcheck disable=SC2086
  timeout "$run_timeout" "$out/obj/bench" $run "+period_ns=$period" > "$out/$name.log" 2>&1 &
done
wait

# A run passes when its last line is BENCH PASS. Against the released design every run must instead stop
# on the REPORT queue check and name the TRP IDs whose words were lost.
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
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
      echo "FAILS $name, as it must on the released design:"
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
