#!/usr/bin/env bash
# Runs every check that CI holds the design to, and ends with the count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 30 "build/ci/$name.log"
  fi
}

step model make model-test
step cases python3 tests/gen_cases.py --check
step docs make docs
step lint make lint
step xprop make xprop
step unit make unit
step own-checks make scripts-test
step views-test make views-test
step function signoff run signoff/limay_pce.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci_function
step flow make place
step early signoff run signoff/limay_pce.toml --early build/flow/results/asap7/limay_pce/base/3_place.odb -j 8 --out build/signoff/ci_early

echo
for name in "${failures[@]}"; do
  echo "failed: $name (log build/ci/$name.log)"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
