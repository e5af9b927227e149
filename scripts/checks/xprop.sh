#!/usr/bin/env bash
# Usage: xprop.sh [--rtl-override DIR] [--netlist FILE]... [--name NAME] [--seed N]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

name=xprop
override=
netlists=()
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-override) override=$2; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --name) name=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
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
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# SOURCES
sources=(scripts/checks/xprop_driver.sv sim/fakeregfile_64x64.sv sim/kwb_cells.v)
if [ ${#netlists[@]} -eq 0 ]; then
  [ -z "$override" ] || [ -d "$override" ] || fail "no folder $override"
  for file in rtl/*.sv; do
    if [ -n "$override" ] && [ -f "$override/$(basename "$file")" ]; then
      echo "xprop input $override/$(basename "$file") in place of $file"
      sources+=("$override/$(basename "$file")")
    else
      sources+=("$file")
    fi
  done
  echo "xprop input rtl"
else
  for file in "${netlists[@]}"; do
    [ -f "$file" ] || fail "missing netlist $file"
    echo "xprop input netlist $file"
    sources+=("$file")
  done
  bash scripts/checks/kit_models.sh "$work/cells" || fail "kit cell models could not be prepared"
  sources+=("$work"/cells/*.v)
fi

# COMPILE
iverilog -g2012 -o "$work/xprop.vvp" -s kwb_xprop_driver "${sources[@]}" >"$work/compile.log" 2>&1
status=$?
grep -v -E 'sorry: (constant selects|ifnone)|warning: System task|warning: A for statement|: warning: .*timescale|: *: (This|The) ' \
  "$work/compile.log" | head -n 20
[ $status -eq 0 ] || fail "iverilog exited with $status (see $work/compile.log)"

# SIMULATE
timeout 1800 vvp -n "$work/xprop.vvp" +seed="$seed" >"$work/simulation.log" 2>&1
status=$?
grep '^xprop ' "$work/simulation.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "vvp exited with $status (see $work/simulation.log)"
grep -q '^XPROP END' "$work/simulation.log" || fail "simulation ended without its report"

# VERDICT
unknown=$(sed -n 's/^xprop unknown_outputs \([0-9][0-9]*\)$/\1/p' "$work/simulation.log")
[ -n "$unknown" ] || fail "no unknown_outputs line in the report"
read -r lines reads verdicts drains fetches completions axi < <(sed -n \
  's/^xprop traffic lines \([0-9]*\) reads \([0-9]*\) verdicts \([0-9]*\) drains \([0-9]*\) fetches \([0-9]*\) completions \([0-9]*\) axi \([0-9]*\)$/\1 \2 \3 \4 \5 \6 \7/p' \
  "$work/simulation.log")
[ -n "${axi:-}" ] || fail "no traffic line in the report"

[ "$unknown" -eq 0 ] || fail "$unknown control outputs unknown after reset took effect"

# The stimulus must have reached every kind of transfer, or the run proves little.
for figure in lines reads verdicts drains fetches completions axi; do
  [ "${!figure}" -gt 0 ] || fail "stimulus gave no $figure"
done
echo "CHECK PASS $name"
