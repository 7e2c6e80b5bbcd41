#!/bin/bash
# every seeded fault must make its model report the named error
set -u
source_dir=$1
build_dir=$2
threads=$3
status=0

fault() {
  local name=$1 model=$2 edit=$3 message=$4
  local copy=$build_dir/fault_$name.m
  sed -e "$edit" "$source_dir/$model.m" > "$copy"
  if cmp -s "$source_dir/$model.m" "$copy"; then
    echo "FAULT $name: edit matched nothing"
    status=1
    return
  fi
  rumur --quiet --threads "$threads" --pack-state off --output "$build_dir/fault_$name.c" "$copy" &&
    gcc -std=gnu11 -O2 -mcx16 -o "$build_dir/fault_$name" "$build_dir/fault_$name.c" -lpthread 2> /dev/null
  if [ $? -ne 0 ]; then
    echo "FAULT $name: does not build"
    status=1
    return
  fi
  timeout 300 "$build_dir/fault_$name" > "$build_dir/fault_$name.log" 2>&1
  local result=$?
  if [ $result -eq 1 ] && grep -q -F "$message" "$build_dir/fault_$name.log"; then
    echo "FAULT $name: found ($message)"
  else
    echo "FAULT $name: not found (exit $result), see $build_dir/fault_$name.log"
    status=1
  fi
}

# message model
fault messages_drop uopc_messages \
  's/^    drop_next_fill := true;$/    drop_next_fill := false;/' \
  "fill on offer at an invalidate's acceptance was written"
fault messages_previous_set uopc_messages \
  's/^  if adjacent & window = 1 then$/  if false then/' \
  "lookup hit a line removed before its acceptance"
fault messages_second_sample uopc_messages \
  's/^        if head.ways\[w\] & arrays\[head.target\]\[w\].valid then$/        if head.ways[w] then/' \
  "lookup hit a line removed before its acceptance"
fault messages_sweep_wait uopc_messages \
  's/sweep.phase = sweep_waiting & fill.phase = fill_idle & /sweep.phase = sweep_waiting \& /' \
  "fill write during a sweep"
fault messages_flush_wait uopc_messages \
  's/^  flush_waiting & pipe_used = 0 & !operation_busy & /  flush_waiting \& pipe_used = 0 \& /' \
  "flush done while a fill can still write"
fault messages_mbist_wait uopc_messages \
  's/^  mbist = mbist_waiting & pipe_used = 0 & !operation_busy & sweep.phase = sweep_idle$/  mbist = mbist_waiting \& pipe_used = 0 \& !operation_busy/' \
  "sweep read during mbist"
fault messages_exclusion uopc_messages \
  's/^  return !held() & !operation_busy & pipe_used <= 1;$/  return !held() \& pipe_used <= 1;/' \
  "invalidate accepted while another operation is in progress"
fault messages_credits uopc_messages \
  's/^  return !held() & pipe_used <= 1 & lookups_outstanding() < queue_size;$/  return !held() \& pipe_used <= 1;/' \
  "lookup accepted without a queue entry"

# pipeline model
fault pipeline_first_sample uopc_pipeline \
  's/^          issue.candidate\[w\] := arrays\[issue_target\]\[w\].valid;$/          issue.candidate[w] := true;/' \
  "lookup hit a line removed before its acceptance"
fault pipeline_second_sample uopc_pipeline \
  's/^          if arrays\[result.target\]\[w\].valid then$/          if true then/' \
  "lookup hit a line removed before its acceptance"
fault pipeline_previous_set uopc_pipeline \
  's/^          if invalidate.window = 1 then$/          if false then/' \
  "lookup hit a line removed before its acceptance"
fault pipeline_drop uopc_pipeline \
  's/^        drop_next_fill := true;$/        drop_next_fill := false;/' \
  "fill on offer at an invalidate's acceptance was written"
fault pipeline_sweep_wait uopc_pipeline \
  's/sweep.phase = sweep_waiting & !fill.busy & /sweep.phase = sweep_waiting \& /' \
  "fill write during a sweep"
fault pipeline_flush_wait uopc_pipeline \
  's/^    flush_now := flush_pending & core_idle();$/    flush_now := flush_pending \& lookups_in_flight() = 0;/' \
  "flush clears while a fill can still write"
fault pipeline_mbist_wait uopc_pipeline \
  's/^    mbist_start := mbist.phase = mbist_waiting & core_idle();$/    mbist_start := mbist.phase = mbist_waiting \& lookups_in_flight() = 0 \& !operation_busy();/' \
  "sweep read during mbist"
fault pipeline_lookup_slot uopc_pipeline \
  's/^  ready.lookup := !held() & !ready.fill & !ready.invalidate & slots\[2\] = slot_free$/  ready.lookup := !held() \& !ready.fill \& !ready.invalidate/' \
  "slot conflict"
fault pipeline_credits uopc_pipeline \
  's/ + lookups_in_flight() + 1 <= queue_size;$/ + lookups_in_flight() <= queue_size;/' \
  "queue credits"
fault pipeline_mbist_clear uopc_pipeline \
  '/^      if mbist.count = mbist_last then$/{n;s/^        clear_lines();$/        mode := mode;/}' \
  "lookup hit a line removed before its acceptance"
fault pipeline_deadlock uopc_pipeline \
  's/^  ready.fill := fill_offer.valid & /  ready.fill := false \& fill_offer.valid \& /' \
  "deadlock"

exit $status
