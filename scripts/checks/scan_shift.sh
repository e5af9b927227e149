#!/usr/bin/env bash
# Usage: scan_shift.sh --level kwb_part|kwb_top --part-chains FILE (--part-odb ODB | --part-netlist V)
#                      [--top-chains FILE (--top-odb ODB | --top-netlist V)] [--case SCRIPT] [--name NAME]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

name=scan_shift
level=kwb_part
part_odb= part_netlist= part_chains=
top_odb= top_netlist= top_chains=
case_script=
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --part-odb) part_odb=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --part-chains) part_chains=$2; shift 2 ;;
    --top-odb) top_odb=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-chains) top_chains=$2; shift 2 ;;
    --case) case_script=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    *) echo "CHECK FAIL $name: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "CHECK FAIL $name: $*"
  exit 1
}

work=build/checks/$name
rm -rf "$work"
mkdir -p "$work"
for tool in iverilog vvp tclsh openroad; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# NETLISTS
# A database is written out as the netlist that the flow would hand off.
netlist_of() {
  local odb=$1 netlist=$2
  [ -f "$odb" ] || fail "missing database $odb"
  echo "read_db $odb
write_verilog $netlist" >"$work/write_netlist.tcl"
  timeout 600 openroad -exit -no_splash "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 ||
    fail "netlist could not be written from $odb (see $work/write_netlist.log)"
}
if [ -n "$part_odb" ]; then
  part_netlist=$work/kwb_part.v
  netlist_of "$part_odb" "$part_netlist"
fi
[ -n "$part_netlist" ] && [ -f "$part_netlist" ] || fail "missing partition netlist ${part_netlist:-(none given)}"
[ -n "$part_chains" ] && [ -f "$part_chains" ] || fail "missing partition chain order file ${part_chains:-(none given)}"
netlists=("$part_netlist")
if [ "$level" = kwb_top ]; then
  if [ -n "$top_odb" ]; then
    top_netlist=$work/kwb_top.v
    netlist_of "$top_odb" "$top_netlist"
  fi
  [ -n "$top_netlist" ] && [ -f "$top_netlist" ] || fail "missing top netlist ${top_netlist:-(none given)}"
  [ -n "$top_chains" ] && [ -f "$top_chains" ] || fail "missing top chain order file ${top_chains:-(none given)}"
  netlists+=("$top_netlist")
fi
echo "scan input $level netlists ${netlists[*]}"
echo "scan input chains $part_chains $top_chains"

# BAD INPUT
if [ -n "$case_script" ]; then
  [ -f "$case_script" ] || fail "missing case $case_script"
  tclsh "$case_script" "$part_netlist" "$work/kwb_part_case.v" "$part_chains" || fail "case $case_script could not edit the netlist"
  netlists[0]=$work/kwb_part_case.v
fi

# BENCH
tclsh scripts/checks/scan_bench.tcl $level "$work/scan_bench.sv" "$part_chains" "$top_chains" "$top_netlist" ||
  fail "bench could not be generated"
bash scripts/checks/kit_models.sh "$work/cells" || fail "kit cell models could not be prepared"

# SIMULATE
iverilog -g2012 -o "$work/scan.vvp" -s kwb_scan_bench "$work/scan_bench.sv" "${netlists[@]}" \
  sim/fakeregfile_64x64.sv sim/kwb_cells.v "$work"/cells/*.v >"$work/compile.log" 2>&1 ||
  fail "iverilog failed (see $work/compile.log)"
# About 9 minutes a partition; the whole top is about five partitions and longer chains.
limit=3600
[ "$level" = kwb_top ] && limit=14400
timeout $limit vvp -n "$work/scan.vvp" >"$work/simulation.log" 2>&1
status=$?
grep '^scan ' "$work/simulation.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "vvp exited with $status (see $work/simulation.log)"
grep -q '^SCAN END' "$work/simulation.log" || fail "simulation ended without its report"

# VERDICT
# A chain passes when its output comes out of the unknown state exactly at its length,
# every later bit matches, and every flop holds the bit that the order file puts there.
awk -v name="$name" '
  /^scan chain / {
    chains++
    chain = $3; length_ = $5; known = $9; mismatches = $11; unknown = $13; order = $16
    if (known != length_) bad = bad sprintf("; chain %s known from edge %s, length %s", chain, known, length_)
    if (mismatches + unknown > 0) bad = bad sprintf("; chain %s %d wrong and %d unknown bits", chain, mismatches, unknown)
    if (order > 0) bad = bad sprintf("; chain %s %d flops off the order file", chain, order)
  }
  END {
    if (chains == 0) { print "CHECK FAIL " name ": no chain results"; exit 1 }
    if (bad != "") { print "CHECK FAIL " name ": " substr(bad, 3); exit 1 }
    print "CHECK PASS " name
  }' "$work/simulation.log"
