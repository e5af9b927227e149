#!/usr/bin/env bash
# Usage: flat_timing.sh [--part-netlist V] [--top-netlist V] [--part-spef FILE] [--top-spef FILE]
#                       [--corners "SS FF"] [--modes "func shift"] [--name NAME]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

name=flat_timing
results=build/flow/results/asap7
part_netlist=$results/kwb_part/base/6_final.v
top_netlist=$results/kwb_top/base/6_final.v
part_spef=$results/kwb_part/base/6_final.spef
top_spef=$results/kwb_top/base/6_final.spef
corners="SS FF"
modes="func shift"
while [ $# -gt 0 ]; do
  case $1 in
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --part-spef) part_spef=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    *) echo "CHECK FAIL $name: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "CHECK FAIL $name: $*"
  exit 1
}

command -v sta >/dev/null || fail "sta not found"
for file in "$part_netlist" "$top_netlist" "$part_spef" "$top_spef"; do
  [ -f "$file" ] || fail "missing $file"
done
for mode in $modes; do
  [ -f flow/kwb_top/$mode.sdc ] || fail "missing flow/kwb_top/$mode.sdc"
done
work=build/checks/$name
rm -rf "$work"
mkdir -p "$work"

# SESSIONS
# One corner a session, so that no figure mixes corners. The macro has only a typical view.
misses=()
for corner in $corners; do
  libraries=()
  for vt in LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      file=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib* 2>/dev/null | head -n 1)
      [ -n "$file" ] || fail "no $group $vt Liberty at $corner"
      libraries+=("$file")
    done
  done
  libraries+=("$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib")

  for mode in $modes; do
    log=$work/${corner}_$mode.log
    env KWB_ROOT="$root" KWB_CORNER=$corner KWB_MODE=$mode KWB_LIBS="${libraries[*]}" \
      KWB_PART_NETLIST="$part_netlist" KWB_TOP_NETLIST="$top_netlist" \
      KWB_PART_SPEF="$part_spef" KWB_TOP_SPEF="$top_spef" \
      timeout 3600 sta -exit -threads 3 scripts/checks/flat_timing.tcl >"$log" 2>&1
    status=$?
    grep '^timing ' "$log"
    [ $status -eq 124 ] && fail "$corner $mode session timed out (see $log)"
    grep -q '^timing session done' "$log" || fail "$corner $mode session ended with $status (see $log)"

    # Setup is judged at SS, hold at both corners, as the targets are set.
    read -r unannotated partial < <(sed -n 's/^timing .* unannotated drivers \([0-9]*\) partially \([0-9]*\)$/\1 \2/p' "$log")
    [ -n "${partial:-}" ] || fail "$corner $mode: no annotation line"
    [ "$unannotated" -eq 0 ] && [ "$partial" -eq 0 ] ||
      misses+=("$corner $mode: $unannotated unannotated and $partial partially annotated drivers")
    for kind in setup hold; do
      wns=$(sed -n "s/^timing $corner $mode $kind wns \([-0-9.]*\) tns .*/\1/p" "$log")
      [ -n "$wns" ] || fail "$corner $mode: no $kind line"
      [ $kind = setup ] && [ $corner != SS ] && continue
      awk -v wns="$wns" 'BEGIN { exit !(wns < 0) }' && misses+=("$corner $mode $kind WNS $wns ps")
    done
  done
done

if [ ${#misses[@]} -gt 0 ]; then
  fail "$(printf '%s; ' "${misses[@]}" | sed 's/; $//')"
fi
echo "CHECK PASS $name"
