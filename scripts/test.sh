#!/usr/bin/env bash
# Runs each continuous-integration step, keeps going after a failure, and prints the tally.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

step model-tests python3 -m pytest -q model/
step bank-function signoff run signoff/atg_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_bank_function
step top-function signoff run signoff/atg_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_function
step bank-placement make ci-flow
step bank-early signoff run signoff/atg_bank.toml --early build/flow_bank/gplace.odb --out build/signoff/ci_bank_early
step top-synthesis make top-synth
step top-early signoff run signoff/atg_top.toml --early build/flow_top/synth.v --out build/signoff/ci_top_early

for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
