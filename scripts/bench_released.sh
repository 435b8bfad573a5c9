#!/usr/bin/env bash
# runs the bench on an earlier release's RTL, made from rtl/ by a reverse patch
# usage: scripts/bench_released.sh run OUT_FOLDER [RELEASE]    the faults mended since fail, each on its own check
#        scripts/bench_released.sh patch OUT_FOLDER [RELEASE]  rewrites the reverse patch from the release's commit
# RELEASE is 1.1 (the default), 2.0 or 2.1. BENCH_RTL names the RTL folder in place of rtl/.
set -uo pipefail
cd "$(dirname "$0")/.."

mode=$1
out=$2
release=${3:-1.1}
rtl=${BENCH_RTL:-rtl}
case "$release" in
  1.1)
    patch_file=tests/cases/release-1.1-rtl.patch
    release_commit=836a755
    ;;
  2.0)
    patch_file=tests/cases/release-2.0-rtl.patch
    release_commit=7d2c41c
    ;;
  2.1)
    patch_file=tests/cases/release-2.1-rtl.patch
    release_commit=095ef2c
    ;;
  *)
    echo "BENCH RELEASED FAIL: no release $release, only 1.1, 2.0 and 2.1"
    exit 1
    ;;
esac

# Release 1.1 is rtl/ of its commit with the rtl/ hunks of its REPORT queue patch, and releases 2.0 and
# 2.1 are rtl/ of their commits.
if [ "$mode" = patch ]; then
  rm -rf "$out/patch"
  mkdir -p "$out/patch/new" "$out/patch/old"
  cp -r "$rtl" "$out/patch/new/rtl"
  if [ "$release" = 1.1 ]; then
    git archive "$release_commit" rtl eco/report_queue.patch | tar -x -C "$out/patch/old" || exit 1
    (cd "$out/patch/old" && git apply --include='rtl/*' eco/report_queue.patch) || exit 1
    title="Reverse patch from release 2.0's rtl/ to release 1.1's (rtl/ of commit $release_commit with the rtl/ hunks of eco/report_queue.patch), written by git diff in make bench-released-patch"
  else
    git archive "$release_commit" rtl | tar -x -C "$out/patch/old" || exit 1
    title="Reverse patch from rtl/ to release $release's (rtl/ of commit $release_commit), written by git diff in make bench-released-patch RELEASE=$release"
  fi
  {
    echo "$title"
    echo
    (cd "$out/patch" && git diff --no-index --src-prefix=a/ --dst-prefix=b/ new/rtl old/rtl) \
      | sed -E 's#(a|b)/(new|old)/rtl/#\1/rtl/#g'
  } > "$out/patch/rtl.patch"
  if ! grep -q '^diff --git a/rtl/' "$out/patch/rtl.patch"; then
    echo "BENCH RELEASED FAIL: no difference between $rtl and release $release, $patch_file left as it is"
    exit 1
  fi
  cp "$out/patch/rtl.patch" "$patch_file"
  echo "wrote $patch_file"
  exit 0
fi

if [ ! -f "$patch_file" ]; then
  echo "BENCH RELEASED FAIL: $patch_file is missing; make bench-released-patch RELEASE=$release writes it from commit $release_commit"
  exit 1
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
rm -rf "$out"
mkdir -p "$out/released"
cp -r "$rtl" "$out/released/rtl"
if ! patch -d "$out/released" -p1 --no-backup-if-mismatch -s < "$patch_file"; then
  echo "BENCH RELEASED FAIL: $patch_file does not apply to $rtl"
  exit 1
fi
if ! scripts/bench_build.sh "$out/released/rtl" "$out/bench"; then
  echo "BENCH RELEASED FAIL: the bench does not build against release $release"
  exit 1
fi

# plusargs, then the BENCH FAIL text a run must stop on (empty for a run that passes), then lines its log
# must also hold, separated by |. A run with +lag_cols=5 takes the bench built with LAG_COLS = 5.
runs=()
if [ "$release" = 1.1 ]; then
  runs+=(
    "+test=report_queue +reports=2||"
    "+test=report_queue +reports=3||"
    "+test=report_advance||"
    "+test=report_order|misses against the CLEAR rule|CLEAR behind a held report: REPORT 2 .* never came out|CLEAR behind an accumulation: REPORT 1 .* never came out"
    "+test=ring_recovery|ring_out_valid rose on byte 1 of a frame|slots from 200: the occasion still waits for slot 100|slot 300 recorded after the passes: the occasion ended ahead|slots 98 and 99: the occasion ended ahead"
  )
  for byte in 2 3 4 5 6 7; do
    runs+=("+test=ring_framing +from_byte=$byte|ring_out_valid rose on byte $byte of a frame|")
  done
elif [ "$release" = 2.1 ]; then
  # ta_queue stops in its last slot_count part, the short core reset under the SLOT_COUNT write, once the
  # occasions before it have passed, and so does the slot_count run of that part alone
  short="TA command applied off its slot with SLOT_COUNT 40 in force from the end of a short core reset that began as it was written (events queued through a short reset): occasion slot_count 3 .*(difference 19744, 16 x N_TA 1234)"
  while read -r plusargs; do
    if [ "$plusargs" = "+test=ta_queue" ]; then
      runs+=("$plusargs|$short|^ta_queue: [0-9]* occasions, [0-9]* report words checked$|^slot_count 3 (events queued through the reset): Rx-Tx as expected$")
    else
      runs+=("$plusargs||")
    fi
  done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
  runs+=("+test=slot_count +after=core_reset_short|$short|")
else
  if ! scripts/bench_build.sh "$out/released/rtl" "$out/bench-lag5" 5; then
    echo "BENCH RELEASED FAIL: the bench does not build against release $release with LAG_COLS = 5"
    exit 1
  fi
  # sparse_rows and ta_queue stop in the parts they end with, stream_close and slot_count, once their own
  # occasions have passed. The slot_count runs outside design.json show that each of its checks fails here.
  closed="RE stream: beat taken at the pin in cycle n+1, n being the last beat of profile 0 of occasion stream_close 0 (no START since)"
  judged="TA command applied off its slot with SLOT_COUNT 40 in force since its write"
  judged_now="TA command applied off its slot with SLOT_COUNT 40 in force from the first cycle out of core reset"
  off="(difference 19744, 16 x N_TA 1234)"
  declare -A stops=(
    ["+test=sparse_rows"]="$closed"
    ["+test=ta_queue"]="$judged (no START since a ring and core reset): occasion slot_count 0 .*$off"
    ["+test=reset_core"]="core reset during a held report: the timeline does not judge with the register's SLOT_COUNT 100"
    ["+test=reset_ring"]="SLOT_COUNT written with no START: the timeline does not judge with the register's SLOT_COUNT 100"
  )
  declare -A before=(
    ["+test=sparse_rows"]="^sparse_rows: [0-9]* report words checked$"
    ["+test=ta_queue"]="^ta_queue: [0-9]* occasions, [0-9]* report words checked$"
  )
  while read -r plusargs; do
    runs+=("$plusargs|${stops[$plusargs]:-}|${before[$plusargs]:-}")
  done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
  runs+=(
    "+test=stream_close +lag_cols=5|$closed|"
    "+test=slot_count +after=power_up|$judged (no START since power-up): occasion slot_count 0 .*$off|"
    "+test=slot_count +after=core_reset|$judged (no START since a core reset): occasion slot_count 2 .*$off|slot_count 1 (first START after a core reset): Rx-Tx as expected"
    "+test=slot_count +after=core_reset_now|$judged_now (events queued through the reset): occasion slot_count 3 .*$off|"
    "+test=slot_count +after=start|$judged (one START since power-up, at SLOT_COUNT 10240): occasion slot_count 0 .*$off|"
  )
fi

name_of() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

for entry in "${runs[@]}"; do
  plusargs=${entry%%|*}
  bench=$out/bench/obj/bench
  [[ "$plusargs" == *"+lag_cols=5"* ]] && bench=$out/bench-lag5/obj/bench
  while [ "$(jobs -rp | wc -l)" -ge "${BENCH_JOBS:-4}" ]; do wait -n; done
  # shellcheck disable=SC2086
  timeout 600 "$bench" $plusargs "+period_ns=$period" > "$out/$(name_of "$plusargs").log" 2>&1 &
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
      echo "PASS  $name on release $release"
    else
      echo "FAIL  $name does not pass on release $release: ${first_fail:-$last}"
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
    echo "FAILS $name, as it must on release $release:"
    grep -E "expected refused|never came out|no report word waits|still waits|ended ahead|report words checked|BENCH FAIL" "$log" | sed 's/^/      /'
    grep -v '^- ' "$log" | tail -n 6 > "$out/$name.tail"

  else
    echo "FAIL  $name does not fail on its fault's check: ${first_fail:-$last}"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "BENCH RELEASED FAIL: not every run behaves as expected on release $release"
  exit 1
fi
if [ "$release" = 1.1 ]; then
  echo "BENCH RELEASED PASS: the fixed faults fail on release 1.1 and the REPORT queue runs pass"
elif [ "$release" = 2.1 ]; then
  echo "BENCH RELEASED PASS: ta_queue and the slot_count run alone fail on release 2.1 in the short core reset under the SLOT_COUNT write, and every other bench run passes"
else
  echo "BENCH RELEASED PASS: sparse_rows and ta_queue fail on release 2.0 in their stream_close and slot_count parts, reset_core and reset_ring on their SLOT_COUNT checks, the stream_close and slot_count runs outside design.json on their own checks, and every other bench run passes"
fi
