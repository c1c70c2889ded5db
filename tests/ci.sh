#!/usr/bin/env bash
# Landing checks, in order; each step is counted and the run goes on after a failure
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

step model_bf16 python3 model/test_bf16.py
step model_roles python3 model/test_model.py
step vectors bash -c 'python3 tests/cases/generate.py && git diff --exit-code --stat -- tests/cases'

step signoff_top signoff run signoff/are_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
step signoff_port_w signoff run signoff/are_port_w.toml --only lock,design,bench,coverage --out build/ci/signoff_port_w
step signoff_port_s signoff run signoff/are_port_s.toml --only lock,design,bench,coverage --out build/ci/signoff_port_s

step place_port_w make ci-place
step floorplan_check make port_w-check
step early make early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
