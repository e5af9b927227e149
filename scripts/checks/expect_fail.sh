#!/usr/bin/env bash
# Usage: expect_fail.sh NAME REASON -- COMMAND...
# Runs a check on its bad input. It must end with a CHECK FAIL line whose reason matches.
set -uo pipefail
name=$1
reason=$2
shift 3

output=$("$@" 2>&1)
status=$?
echo "$output"
verdict=$(echo "$output" | grep -E '^CHECK (PASS|FAIL) ' | tail -n 1)
if [ $status -eq 0 ] || [ "${verdict#CHECK FAIL}" = "$verdict" ]; then
  echo "CHECK FAIL $name: the check passed its bad input"
  exit 1
fi
if ! echo "$verdict" | grep -qE -- "$reason"; then
  echo "CHECK FAIL $name: the check failed its bad input for another reason than /$reason/"
  exit 1
fi
echo "CHECK PASS $name: the bad input failed as it must"
