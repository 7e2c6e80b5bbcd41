#!/bin/bash
# every step runs even after a failure, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=""
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name (build/ci/$name.log)"
    tail -25 "build/ci/$name.log"
  fi
}

step function signoff run signoff/uopc.toml -j "$threads" --out build/ci/function --only lock,design,bench,mutants
step flow make place THREADS="$threads"
step early signoff run signoff/uopc.toml -j "$threads" --out build/ci/early --early build/uopc/4_place.def
step eqcheck make eqcheck
step eqcheck-faults make eqcheck-faults
step floorplan make check-floorplan
step floorplan-faults make check-floorplan-faults
step scan-shift make check-scan-shift
step scan-shift-faults make check-scan-shift-faults

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
