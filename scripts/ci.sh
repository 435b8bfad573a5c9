#!/usr/bin/env bash
# runs every CI step, prints each verdict and a closing count; exits 1 if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

verdict() {
  local name=$1 status=$2 seconds=$3
  local log=build/ci/$name.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
    grep -E '^(PASS|FAIL|OPEN|figures|SIGNOFF|FOURSTATE|BENCH|[0-9]+ passed)' "$log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($seconds s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  verdict "$name" $? $((SECONDS - start))
}

cases_unchanged() {
  python3 tests/cases/generate.py && git diff --exit-code --stat -- tests/cases
}

# The flow through global placement and its checks take longest, so they run beside the other
# steps. Each writes its status and time for the verdicts at the end.
flow_steps() {
  local name start status
  for name in place early check-floorplan check-floorplan-fault; do
    start=$SECONDS
    make "$name" FLOW_THREADS=8 > "build/ci/$name.log" 2>&1
    status=$?
    echo "$status $((SECONDS - start))" > "build/ci/$name.status"
    [ "$status" -eq 0 ] || break
  done
}
rm -f build/ci/*.status
flow_steps &
flow=$!

step model-test make model-test
step lint make lint
step lint-fault make lint-fault
step cases-reproducible cases_unchanged
step fourstate make fourstate
step fourstate-fault make fourstate-fault
step function signoff run signoff/souris_mrtt.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
step bench-released make bench-released
step bench-released-2.0 make bench-released-2.0
step bench-released-2.1 make bench-released-2.1
step bench-stream-close make bench-stream-close

wait "$flow"
for name in place early check-floorplan check-floorplan-fault; do
  if [ -f "build/ci/$name.status" ]; then
    read -r status seconds < "build/ci/$name.status"
  else
    echo "not run: an earlier flow step failed" >> "build/ci/$name.log"
    status=1
    seconds=0
  fi
  verdict "$name" "$status" "$seconds"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
