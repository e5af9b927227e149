#!/usr/bin/env bash
# Usage: clock_report.sh [--part-odb ODB] [--top-odb ODB] [--spef LEVEL CORNER FILE]...
#                        [--limits FILE] [--corners "SS FF"] [--name NAME]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

name=clock_report
part_odb=
top_odb=
limits=()
corners="SS FF"
declare -A spef
while [ $# -gt 0 ]; do
  case $1 in
    --part-odb) part_odb=$2; shift 2 ;;
    --top-odb) top_odb=$2; shift 2 ;;
    --spef) spef["$2 $3"]=$4; shift 4 ;;
    --limits) limits+=("$2"); shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    *) echo "CHECK FAIL $name: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "CHECK FAIL $name: $*"
  exit 1
}

[ -n "$part_odb$top_odb" ] || fail "no database given"
for file in $part_odb $top_odb "${limits[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
work=build/checks/$name
rm -rf "$work"
mkdir -p "$work"

# LIBERTY
# One corner a session: the kit's LVT and SLVT cells at SS or FF, the macro's only
# (typical) view, and at the top the partition's timing view of the same corner.
libraries() {
  local level=$1 corner=$2 vt group file
  for vt in LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      file=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib* 2>/dev/null | head -n 1)
      echo "${file:-missing-${group}_${vt}_${corner}}"
    done
  done
  echo "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
  if [ "$level" = kwb_top ]; then
    case $corner in
      SS) echo "build/flow/views/kwb_part/kwb_part_slow.lib" ;;
      FF) echo "build/flow/views/kwb_part/kwb_part_fast.lib" ;;
    esac
  fi
}

# ARRIVALS
inputs=()
for corner in $corners; do
  for level in kwb_part kwb_top; do
    odb=$part_odb
    [ $level = kwb_top ] && odb=$top_odb
    [ -n "$odb" ] || continue
    arrivals=$work/${level}_$corner.txt
    env KWB_LEVEL=$level KWB_ODB="$odb" KWB_SDC=flow/$level/func.sdc KWB_CORNER=$corner \
      KWB_LIBS="$(libraries $level $corner | paste -sd' ')" KWB_ARRIVALS="$arrivals" \
      KWB_SPEF="${spef["$level $corner"]:-}" \
      timeout 1800 openroad -exit -no_splash -threads 3 scripts/checks/clock_arrivals.tcl \
      >"$work/${level}_$corner.log" 2>&1
    status=$?
    grep '^clock ' "$work/${level}_$corner.log"
    [ $status -eq 124 ] && fail "$level $corner session timed out (see $work/${level}_$corner.log)"
    grep -q '^clock session done' "$work/${level}_$corner.log" ||
      fail "$level $corner session ended with $status before its sinks were written (see $work/${level}_$corner.log)"
    inputs+=($level $corner "$arrivals")
  done
done

# TARGETS
tclsh scripts/checks/clock_judge.tcl "$name" "${limits[@]}" -- "${inputs[@]}"
