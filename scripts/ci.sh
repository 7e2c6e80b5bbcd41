#!/bin/bash
# every step runs even after a failure, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
export BUILD=${BUILD:-build/uopc}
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

step function signoff run signoff/uopc.toml -j "$threads" --out build/ci/function --only lock,design,bench,coverage,mutants
step flow make all THREADS="$threads"
step early signoff run signoff/uopc.toml -j "$threads" --out build/ci/early --early "$BUILD/4_place.def"
step equivalence make equivalence
step equivalence-faults make equivalence-faults
step floorplan make check-floorplan
step floorplan-faults make check-floorplan-faults
step scan-shift make check-scan-shift
step scan-shift-faults make check-scan-shift-faults
step route make check-route
step route-faults make check-route-faults
step four-state make check-four-state
step four-state-faults make check-four-state-faults
step slvt-share make check-slvt-share
step slvt-share-faults make check-slvt-share-faults
step views make check-views
step views-faults make check-views-faults
step flat-ports make flat-ports
step flat-ports-faults make flat-ports-faults

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
