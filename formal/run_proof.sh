#!/usr/bin/env bash
# Usage: run_proof.sh [--out DIR]
#        run_proof.sh --name NAME [--mutant SED] [--ingress SED] [--only lines|mutant] [--out DIR]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

name=
mutant=formal/insert_stuck.sed
ingress=
only=
out=build/formal
while [ $# -gt 0 ]; do
  case $1 in
    --name) name=$2; shift 2 ;;
    --mutant) mutant=$2; shift 2 ;;
    --ingress) ingress=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "CHECK FAIL ${name:-bank_queues_insert_stuck}: unknown argument $1"; exit 1 ;;
  esac
done

# PROOF AND BAD CASES
# Without a name, the proof of the surviving mutant runs, then each bad case. The last one overfills the
# partition only after 64 lines, so it must fail as undecided rather than with a trace.
if [ -z "$name" ]; then
  failed=()
  bash "$0" --name bank_queues_insert_stuck --out "$out" || failed+=(bank_queues_insert_stuck)
  bash scripts/checks/expect_fail.sh bank_queues_empty_stuck 'counterexample in mutant_bmc' -- \
    bash "$0" --name bank_queues_empty_stuck --only mutant --out "$out" \
    --mutant tests/cases/formal/bank_queues_empty_stuck.sed || failed+=(bank_queues_empty_stuck)
  bash scripts/checks/expect_fail.sh ingress_uncounted_insert 'counterexample in lines_bmc' -- \
    bash "$0" --name ingress_uncounted_insert --only lines --out "$out" \
    --ingress tests/cases/formal/ingress_uncounted_insert.sed || failed+=(ingress_uncounted_insert)
  bash scripts/checks/expect_fail.sh ingress_room_off_by_one 'lines_prove ended UNKNOWN and no trace' -- \
    bash "$0" --name ingress_room_off_by_one --only lines --out "$out" \
    --ingress tests/cases/formal/ingress_room_off_by_one.sed || failed+=(ingress_room_off_by_one)
  echo "formal: $(( 4 - ${#failed[@]} )) of 4 passed${failed[*]:+, failed: ${failed[*]}}"
  [ ${#failed[@]} -eq 0 ]
  exit
fi

fail() {
  echo "CHECK FAIL $name: $*"
  exit 1
}

case $only in
  '') tasks=(lines mutant) ;;
  lines|mutant) tasks=("$only") ;;
  *) fail "unknown proof $only" ;;
esac

work=$out/$name
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
for tool in sby yosys yosys-smtbmc yosys-witness z3; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# MUTATED COPIES
# Each edit must change exactly one line of the committed RTL.
[ -f "$mutant" ] || fail "no edit $mutant"
sed -e 's/^module kwb_part_bank_queues (/module kwb_part_bank_queues_mutant (/' -f "$mutant" \
  rtl/kwb_part_bank_queues.sv >"$work/kwb_part_bank_queues_mutant.sv" || fail "sed failed on $mutant"
grep -q '^module kwb_part_bank_queues_mutant (' "$work/kwb_part_bank_queues_mutant.sv" ||
  fail "the module header of rtl/kwb_part_bank_queues.sv was not found"
changed=$(diff rtl/kwb_part_bank_queues.sv "$work/kwb_part_bank_queues_mutant.sv" | grep -c '^>')
[ "$changed" -eq 2 ] || fail "$mutant changes $(( changed - 1 )) lines of rtl/kwb_part_bank_queues.sv, not one"
diff rtl/kwb_part_bank_queues.sv "$work/kwb_part_bank_queues_mutant.sv" | grep '^[<>]' | tail -n 2

if [ -n "$ingress" ]; then
  [ -f "$ingress" ] || fail "no edit $ingress"
  sed -f "$ingress" rtl/kwb_part_ingress.sv >"$work/kwb_part_ingress.sv" || fail "sed failed on $ingress"
  changed=$(diff rtl/kwb_part_ingress.sv "$work/kwb_part_ingress.sv" | grep -c '^>')
  [ "$changed" -eq 1 ] || fail "$ingress changes $changed lines of rtl/kwb_part_ingress.sv, not one"
  diff rtl/kwb_part_ingress.sv "$work/kwb_part_ingress.sv" | grep '^[<>]'
else
  cp rtl/kwb_part_ingress.sv "$work/kwb_part_ingress.sv"
fi

# PROOFS
export KWB_ROOT=$root KWB_PROOF=$work
run_tasks() {
  sby -f -j 2 --prefix "$work/sby" formal/bank_queues_insert_stuck.sby "$@" >>"$work/sby.log" 2>&1
}

task_status() {
  local status
  status=$(cut -d' ' -f1 "$work/sby_$1/status" 2>/dev/null)
  echo "${status:-MISSING}"
}

start=$SECONDS
run_tasks "${tasks[@]/%/_prove}"
results=()
for task in "${tasks[@]}"; do
  results+=("${task}_prove $(task_status ${task}_prove)")
done
seconds=$(( SECONDS - start ))
printf '%s\n' "${results[@]}"

# TRACES
# A proof that did not pass is followed by a search for a trace of up to eight cycles. The
# inputs of every cycle are printed so that a testbench can repeat it.
verdict=
for task in "${tasks[@]}"; do
  [ "$(task_status ${task}_prove)" = PASS ] && continue
  run_tasks ${task}_bmc
  status=$(task_status ${task}_bmc)
  if [ "$status" = FAIL ]; then
    log=$work/sby_${task}_bmc/logfile.txt
    step=$(grep -o 'failed assertion .* step [0-9]*' "$log" | head -n 1 | grep -o '[0-9]*$')
    echo "${task}_bmc: outputs or invariants differ at step $step"
    grep -o 'failed assertion [^ ]* at [^ ]*' "$log" | sed -E 's/.* at ([^:]+):([0-9]+)\..*/\1 \2/' | sort -u |
      while read -r file line; do
        echo "  $file:$line $(sed -n "${line}p" "formal/$file" | sed 's/^ *//')"
      done
    yosys-witness display "$work/sby_${task}_bmc/engine_0/trace.yw" |
      awk '/^  #[0-9]+ [a-z_0-9]+\[/ && $2 !~ /^clk\[/ {
             step = substr($1, 2); sub(/\[.*/, "", $2)
             value = 0
             for (i = 1; i <= length($4); i++) value = value * 2 + substr($4, i, 1)
             name[step, ++count[step]] = $2
             text[step, count[step]] = sprintf(" %s=%x", $2, value)
             if (step > 0) input[$2] = 1
             if (step > last) last = step
           }
           END {
             for (s = 0; s <= last; s++) {
               row = ""
               for (i = 1; i <= count[s]; i++)
                 if (last == 0 || name[s, i] in input) row = row text[s, i]
               print "  step " s ":" row
             }
           }'
    verdict="counterexample in ${task}_bmc at step $step (trace $work/sby_${task}_bmc/engine_0/trace.vcd)"
    break
  fi
  verdict="${task}_prove ended $(task_status ${task}_prove) and no trace was found within 8 cycles ($status)"
done
[ -z "$verdict" ] || fail "$verdict"
echo "CHECK PASS $name: ${#tasks[@]} of ${#tasks[@]} proofs by k-induction in $seconds s"
