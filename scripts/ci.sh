#!/usr/bin/env bash
# The checks that every landing runs. Each step's log is kept under build/ci.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

passed=0
open=0
failed=0
names=()
pids=()

start() {
  local name=$1
  shift
  ( "$@" >"$logs/$name.log" 2>&1 ) &
  names+=("$name")
  pids+=($!)
}

finish() {
  for index in "${!pids[@]}"; do
    local name=${names[$index]}
    if wait "${pids[$index]}"; then
      if grep -q '^CHECK OPEN ' "$logs/$name.log"; then
        # Every miss of the check stands in signoff/pending.
        open=$((open + 1))
        echo "OPEN  $name"
        grep '^CHECK OPEN ' "$logs/$name.log" | sed 's/^/      /'
      else
        passed=$((passed + 1))
        echo "PASS  $name"
      fi
    else
      failed=$((failed + 1))
      echo "FAIL  $name (last lines of $logs/$name.log)"
      tail -n 25 "$logs/$name.log" | sed 's/^/      /'
    fi
  done
  names=()
  pids=()
}

# FUNCTION AND PLACEMENT
# Four cores each: at the default, one mutant bench of a trial on a loaded
# machine did not start (prlimit: Text file busy).
start function_part signoff run signoff/kwb_part.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_kwb_part
start function_top signoff run signoff/kwb_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_kwb_top
start part_place make --no-print-directory ci-part-place
start top_synth make --no-print-directory ci-top-synth
start proof make --no-print-directory proof
finish

# EARLY CONSTRAINT CHECKS
start early_part signoff run signoff/kwb_part.toml --early build/flow/results/asap7/kwb_part/ci/3_place.odb
start early_top signoff run signoff/kwb_top.toml --early build/flow/results/asap7/kwb_top/ci/1_synth.v
for target in check-xprop check-own-vt check-own-utilization check-xprop-case check-vt-case \
  check-hold-buffers-case check-utilization-case check-listed-case check-clock-case check-scan-case check-flat-timing-case \
  insertion-delay-case; do
  start "$target" make --no-print-directory "$target"
done
finish

echo "ci: $passed passed, $open open (signoff/pending), $failed failed"
[ "$failed" -eq 0 ]
