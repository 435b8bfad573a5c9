#!/usr/bin/env bash
# runs every CI step, prints each verdict and a closing count; exits 1 if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
    grep -E '^(PASS|FAIL|OPEN|figures|SIGNOFF|FOURSTATE|[0-9]+ passed)' "$log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

cases_unchanged() {
  python3 tests/cases/generate.py && git diff --exit-code --stat -- tests/cases
}

step model-test make model-test
step lint make lint
step lint-fault make lint-fault
step cases-reproducible cases_unchanged
step fourstate make fourstate
step fourstate-fault make fourstate-fault
step function signoff run signoff/souris_mrtt.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
step eco-bench make eco-bench
step eco-bench-released make eco-bench-released
step place make place FLOW_THREADS=8
step early make early
step check-floorplan make check-floorplan

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
