#!/usr/bin/env bash
# builds the bench against a copy of an RTL folder
# usage: scripts/bench_build.sh RTL_FOLDER OUT_FOLDER [LAG_COLS]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=$1
out=$2
lag_cols=${3:-}

rm -rf "$out"
mkdir -p "$out"
cp -r "$rtl" "$out/rtl"
if [ -n "$lag_cols" ]; then
  sed -i -E "s/^(  localparam int LAG_COLS = )[0-9]+;/\1$lag_cols;/" "$out/rtl/mrtt_pkg.sv"
  if ! grep -q "^  localparam int LAG_COLS = $lag_cols;" "$out/rtl/mrtt_pkg.sv"; then
    echo "BENCH BUILD FAIL: LAG_COLS not found in $out/rtl/mrtt_pkg.sv"
    exit 1
  fi
fi

# Built at -O0, because the testbench's main process is one function that takes minutes to compile
# optimized. tb/icg_cell.sv stands in for the kit's clock-gate cell.
sources=(tb/icg_cell.sv models/*.sv)
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  sources+=("$out/rtl/$(basename "$file")")
done
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module souris_mrtt_tb \
    --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/obj" -o bench --build-jobs "${BENCH_JOBS:-4}" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
    "${sources[@]}" tb/souris_mrtt_tb.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "BENCH BUILD FAIL: the bench does not build against $rtl${lag_cols:+ with LAG_COLS = $lag_cols}"
  exit 1
fi
