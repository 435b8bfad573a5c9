#!/usr/bin/env bash
# runs the bench on release 1.1's RTL, made from rtl/ by a reverse patch
# usage: scripts/bench_released.sh run OUT_FOLDER    the fixed faults fail, each on its own check
#        scripts/bench_released.sh patch OUT_FOLDER  rewrites the reverse patch from commit 836a755
set -uo pipefail
cd "$(dirname "$0")/.."

mode=$1
out=$2
patch_file=tests/cases/release-1.1-rtl.patch
release_commit=836a755

# Release 1.1 is rtl/ of its commit with the rtl/ hunks of its REPORT queue patch.
if [ "$mode" = patch ]; then
  rm -rf "$out/patch"
  mkdir -p "$out/patch/2.0" "$out/patch/1.1"
  cp -r rtl "$out/patch/2.0/"
  git archive "$release_commit" rtl eco/report_queue.patch | tar -x -C "$out/patch/1.1" || exit 1
  (cd "$out/patch/1.1" && git apply --include='rtl/*' eco/report_queue.patch) || exit 1
  {
    echo "Reverse patch from release 2.0's rtl/ to release 1.1's (rtl/ of commit $release_commit with the rtl/ hunks of eco/report_queue.patch), written by git diff in make bench-released-patch"
    echo
    (cd "$out/patch" && git diff --no-index --src-prefix=a/ --dst-prefix=b/ 2.0/rtl 1.1/rtl) \
      | sed -E 's#(a|b)/(2\.0|1\.1)/rtl/#\1/rtl/#g'
  } > "$patch_file"
  grep -q '^diff --git a/rtl/' "$patch_file" || { echo "BENCH RELEASED FAIL: no difference between rtl/ and release 1.1"; exit 1; }
  echo "wrote $patch_file"
  exit 0
fi

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/"
if ! patch -d "$out" -p1 --no-backup-if-mismatch -s < "$patch_file"; then
  echo "BENCH RELEASED FAIL: $patch_file does not apply to rtl/"
  exit 1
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
  echo "BENCH RELEASED FAIL: the bench does not build against release 1.1"
  exit 1
fi

# plusargs, then the BENCH FAIL text a run must stop on (empty for a run that passes), then lines its log
# must also hold, separated by |
runs=(
  "+test=report_queue +reports=2||"
  "+test=report_queue +reports=3||"
  "+test=report_advance||"
  "+test=report_order|misses against the CLEAR rule|CLEAR behind a held report: REPORT 2 .* never came out|CLEAR behind an accumulation: REPORT 1 .* never came out"
  "+test=ring_recovery|ring_out_valid rose on byte 1 of a frame|slots from 200: the occasion still waits for slot 100|slot 300 recorded after the passes: the occasion ended ahead|slots 98 and 99: the occasion ended ahead"
)
for byte in 2 3 4 5 6 7; do
  runs+=("+test=ring_framing +from_byte=$byte|ring_out_valid rose on byte $byte of a frame|")
done

name_of() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

for entry in "${runs[@]}"; do
  plusargs=${entry%%|*}
  while [ "$(jobs -rp | wc -l)" -ge "${BENCH_JOBS:-4}" ]; do wait -n; done
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/bench" $plusargs "+period_ns=$period" > "$out/$(name_of "$plusargs").log" 2>&1 &
done
wait

failed=0
for entry in "${runs[@]}"; do
  IFS='|' read -r -a fields <<< "$entry"
  plusargs=${fields[0]}
  stop=${fields[1]}
  name=$(name_of "$plusargs")
  log="$out/$name.log"
  last=$(grep -v '^- ' "$log" | tail -n 1)
  first_fail=$(grep -m 1 'BENCH FAIL' "$log")
  if [ -z "$stop" ]; then
    if [ "$last" = "BENCH PASS" ] && [ -z "$first_fail" ]; then
      echo "PASS  $name on release 1.1"
    else
      echo "FAIL  $name does not pass on release 1.1: ${first_fail:-$last}"
      failed=1
    fi
    continue
  fi
  good=1
  echo "$first_fail" | grep -q "$stop" || good=0
  for line in "${fields[@]:2}"; do
    [ -n "$line" ] && ! grep -q "$line" "$log" && good=0
  done
  if [ "$good" -eq 1 ] && [ "$last" != "BENCH PASS" ]; then
    echo "FAILS $name, as it must on release 1.1:"
    grep -E "expected refused|never came out|no report word waits|still waits|ended ahead|BENCH FAIL" "$log" | sed 's/^/      /'
  else
    echo "FAIL  $name does not fail on its fault's check: ${first_fail:-$last}"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "BENCH RELEASED FAIL: not every run behaves as expected on release 1.1"
  exit 1
fi
echo "BENCH RELEASED PASS: the fixed faults fail on release 1.1 and the REPORT queue runs pass"
