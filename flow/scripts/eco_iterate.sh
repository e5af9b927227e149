#!/usr/bin/env bash
# Usage: eco_iterate.sh part|top ITERATIONS SOURCE_VARIANT
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
short=$1
iterations=$2
source_variant=$3
level=kwb_$short
results=$KWB_WORK/results/asap7/$level
logs=$KWB_WORK/logs/asap7/$level
make_flow=(${MAKE:-make} --no-print-directory -f "$root/flow/flow.mk")

# An earlier run's iterations would be read as this run's.
rm -rf "$results"/eco_[0-9]* "$logs"/eco_[0-9]*

# ITERATIONS
for ((iteration = 1; iteration <= iterations; iteration++)); do
  if ((iteration > 1)); then
    kept=eco_$((iteration - 1))
    mv "$results/eco" "$results/$kept"
    mkdir -p "$logs/$kept"
    mv "$KWB_WORK/${level}"_eco*.log "$logs/$kept/"
    [ -d "$logs/eco" ] && mv "$logs/eco" "$logs/$kept/flow"
    source_variant=$kept
  fi
  start=$SECONDS
  "${make_flow[@]}" "$short-eco-iteration" KWB_VARIANT="$source_variant" || exit 1
  echo "eco $level: iteration $iteration from $source_variant took $(((SECONDS - start) / 60)) min"

  timing=$KWB_WORK/${level}_eco_timing.log
  "${make_flow[@]}" "$short-eco-timing" KWB_VARIANT=eco >"$timing" 2>&1
  status=$?
  grep -E '^timing |^CHECK ' "$timing"
  if [ $status -eq 0 ]; then
    echo "eco $level: timing meets after iteration $iteration"
    exit 0
  fi
  # A session that did not reach its verdict stops the stage.
  if grep -E '^CHECK FAIL ' "$timing" | grep -vq ' misses '; then
    echo "eco $level: the timing of iteration $iteration could not be read ($timing)"
    exit 1
  fi
done
echo "eco $level: timing still misses after $iterations iterations"
exit 1
