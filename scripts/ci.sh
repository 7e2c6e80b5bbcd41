#!/bin/bash
# Every step runs even after a failure, and the last lines count them and give each step's time. Steps that
# depend on nothing the other lane makes run in two lanes side by side, each with half the thread count.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
half=$(( threads > 1 ? threads / 2 : 1 ))
export BUILD=${BUILD:-build/uopc}
export CHECK_THREADS=$half EQCHECK_THREADS=$half
mkdir -p build/ci
rm -f build/ci/steps.txt
started=$SECONDS

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start)) s" >> build/ci/steps.txt
  else
    echo "FAIL $name $((SECONDS - start)) s" >> build/ci/steps.txt
  fi
}

# The bench, coverage and mutants need no layout, and the early sign-off run only the placement, so they run
# beside the flow, which places first.
signoff_lane() {
  step function signoff run signoff/uopc.toml -j "$half" --out build/ci/function --only lock,design,bench,coverage,mutants
  while [ ! -e build/ci/place.done ]; do
    sleep 10
  done
  step early signoff run signoff/uopc.toml -j "$half" --out build/ci/early --early "$BUILD/4_place.def"
}
flow_lane() {
  step place make place THREADS="$half"
  touch build/ci/place.done
  step flow make all THREADS="$half"
}
rm -f build/ci/place.done
signoff_lane &
flow_lane
wait

# Checks of the layout, in two lanes whose steps share no target that make would build twice.
layout_lane() {
  step equivalence make equivalence
  step equivalence-faults make equivalence-faults
  step floorplan make check-floorplan
  step floorplan-faults make check-floorplan-faults
  step scan-shift make check-scan-shift
  step scan-shift-faults make check-scan-shift-faults
  step four-state make check-four-state
  step four-state-faults make check-four-state-faults
  step reset-clocks make check-reset-clocks
  step reset-clocks-faults make check-reset-clocks-faults
}
views_lane() {
  step route make check-route
  step route-faults make check-route-faults
  step slvt-share make check-slvt-share
  step slvt-share-faults make check-slvt-share-faults
  step flat-ports make flat-ports THREADS="$half"
  step flat-ports-faults make flat-ports-faults THREADS="$half"
  step views make check-views THREADS="$half"
  step views-faults make check-views-faults THREADS="$half"
  step views-model-faults make check-views-model-faults THREADS="$half"
}
layout_lane &
views_lane
wait

passed=$(grep -c '^PASS' build/ci/steps.txt)
failed=$(grep -c '^FAIL' build/ci/steps.txt)
for name in $(awk '$1 == "FAIL" { print $2 }' build/ci/steps.txt); do
  echo "-- $name (build/ci/$name.log)"
  tail -25 "build/ci/$name.log"
done
sort -k3 -n -r build/ci/steps.txt
echo "$passed passed, $failed failed, $((SECONDS - started)) s"
[ "$failed" -eq 0 ] && [ "$passed" -eq 23 ]
