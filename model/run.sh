#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
threads=2
time_limit=300
export TMPDIR=/tmp

# TOOLS
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$build"
summary=$build/summary.txt
: > "$summary"
passed=0
failed=0

# A run is named, takes one model with constants changed, and either passes or stops
# with the expected failure. Anything else, a time-out included, is a failure.
run() {
  local name=$1 model=$2 deadlock=$3 expect=$4
  shift 4
  local source=$build/$name.m
  local log=$build/$name.log
  cp "$here/$model" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $constant: " "$source"; then
      report "$name" FAIL "no constant $constant in $model"
      return
    fi
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
  done

  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
         --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    report "$name" FAIL "rumur did not translate the model"
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
         > "$build/$name.cc.log" 2>&1; then
    report "$name" FAIL "verifier did not compile"
    return
  fi

  local start status seconds states
  start=$(date +%s)
  timeout "$time_limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -oE '^[[:space:]]*[0-9]+ states,' "$log" | tail -1 | grep -oE '[0-9]+')
  states=${states:-none}

  if [ "$status" -eq 124 ]; then
    report "$name" FAIL "time-out after $time_limit s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      report "$name" pass "$states states in $seconds s"
    else
      report "$name" FAIL "exit $status: $(grep -m1 -E 'failed|violated|deadlock' "$log")"
    fi
  else
    if [ "$status" -eq 1 ] && grep -qF "$expect" "$log"; then
      report "$name" pass "caught ($expect) after $states states"
    else
      report "$name" FAIL "exit $status, expected failure not seen: $expect"
    fi
  fi
}

report() {
  printf '%-34s %-4s %s\n' "$1" "$2" "$3" | tee -a "$summary"
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# DESIGN
run messages              kwb_messages.m stuck pass
run messages_four_lines   kwb_messages.m stuck pass ADDRESSES=2 LINE_LIMIT=4
run pipeline              kwb_pipeline.m off   pass

# DEFECTS THAT THE CHECKS MUST FIND
# One thread keeps the search breadth-first, so each trace is a shortest one.
threads=1
run messages_lane_order   kwb_messages.m stuck "lines to one address drain out of order" \
  FAULT_LANE_ORDER=1
run messages_read_count   kwb_messages.m stuck "controller read does not see exactly" \
  FAULT_READ_COUNT=1
run messages_oldest_slot  kwb_messages.m stuck "controller read does not see exactly" \
  FAULT_OLDEST_SLOT=1
run pipeline_allocate_at_r2   kwb_pipeline.m off "line drains before the return of an older read" \
  FAULT_ALLOCATE_AT_R2=1
run pipeline_no_retire_bypass kwb_pipeline.m off 'invariant "no stale write-after-read bit" failed' \
  FAULT_NO_RETIRE_BYPASS=1
run pipeline_search_new_read  kwb_pipeline.m off 'invariant "no stale write-after-read bit" failed' \
  FAULT_SEARCH_NEW_READ=1
run pipeline_new_read_deadlock kwb_pipeline.m off 'liveness property "every request can complete" violated' \
  FAULT_SEARCH_NEW_READ=1 CHECK_BIT_AGE=0
run pipeline_no_read_hold     kwb_pipeline.m off "drains in the verdict's cycle" \
  FAULT_NO_READ_HOLD=1
run pipeline_drain_stage      kwb_pipeline.m off "drains in the verdict's cycle" \
  FAULT_DRAIN_STAGE=1
run pipeline_read_first       kwb_pipeline.m off "hit names a slot that is not the youngest" \
  FAULT_READ_FIRST=1

echo "$passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
