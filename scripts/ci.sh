#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : continuous-integration steps with a pass count
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
mkdir -p build/ci
passed=0
failed=0

# Each step runs alone so that one failure does not hide the others
step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-16s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-16s %5d s\n' "$name" $((SECONDS - start))
    tail -40 "build/ci/$name.log"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures)' "build/ci/$name.log" | sed 's/^/        /' || true
}

step function  signoff run signoff/vtsar_chip.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-function
step fifo      make --no-print-directory bench-fifo
step justify   make --no-print-directory bench-justify
step flow      make --no-print-directory flow-ci FLOW_THREADS=6
step reports   make --no-print-directory report-cases
step topmetal2 make --no-print-directory case-topmetal2

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
