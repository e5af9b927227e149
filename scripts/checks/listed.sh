#!/usr/bin/env bash
# Usage: listed.sh NAME --lines REGEX --item REGEX [--pending FILE] -- COMMAND...
#
# Runs the own check NAME and sets its misses against the rows of the pending
# list (signoff/pending by default). The key of an own check's row is
# NAME.ITEM, without a colon: signoff reads a key with a colon (NAME:CHECK or
# NAME:CHECK:ITEM) as one of its own rows. Every output line that matches
# --lines is a miss; --item (an extended regular expression, group 1) takes
# its item from it, and blanks in the item become underscores.
#
#   check passes, no row of NAME        pass
#   check passes, rows of NAME stand    CHECK FAIL: the rows match no miss
#   check fails, every miss has a row
#     and every row a miss              CHECK OPEN, exit 0
#   a row NAME:ITEM                     CHECK FAIL
#   anything else                       CHECK FAIL
#
# A check that fails without a miss line (a crash, a time-out, a missing
# input) or with a miss line whose item cannot be read is never open.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

name=$1
shift
lines=
item=
pending=signoff/pending
while [ $# -gt 0 ]; do
  case $1 in
    --lines) lines=$2; shift 2 ;;
    --item) item=$2; shift 2 ;;
    --pending) pending=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "CHECK FAIL $name: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "CHECK FAIL $name: $*"
  exit 1
}

[ -n "$lines" ] && [ -n "$item" ] || fail "listed.sh needs --lines and --item"
[ $# -gt 0 ] || fail "listed.sh needs a command after --"
[ -f "$pending" ] || fail "missing pending list $pending"

output=$("$@" 2>&1)
status=$?
echo "$output"

# A row of this check under a key with a colon would be read by signoff as its own.
mapfile -t colon_rows < <(awk -v name="$name" 'index($1, name ":") == 1 { print $1 }' "$pending")
[ ${#colon_rows[@]} -eq 0 ] ||
  fail "rows of $pending under a key with a colon, which signoff reads as its own: ${colon_rows[*]} (key $name.ITEM)"

# Rows of this check: the key is the first field, NAME.ITEM.
mapfile -t rows < <(awk -v name="$name" 'index($1, name ".") == 1 { print substr($1, length(name) + 2) }' "$pending")

verdict=$(echo "$output" | grep -E "^CHECK (PASS|FAIL) $name(:|$)" | tail -n 1)
[ -n "$verdict" ] || fail "the check ended with $status and no verdict line"

if [ $status -eq 0 ]; then
  [ "${verdict#CHECK PASS}" != "$verdict" ] || fail "the check ended with 0 after a failing verdict"
  if [ ${#rows[@]} -gt 0 ]; then
    fail "rows of $pending match no miss, since the check passes: ${rows[*]/#/$name.} (remove them)"
  fi
  exit 0
fi

# The check failed: each miss line must give an item.
misses=()
while IFS= read -r line; do
  [ -n "$line" ] || continue
  [[ $line =~ $item ]] && [ -n "${BASH_REMATCH[1]:-}" ] || fail "a miss whose item cannot be read: $line"
  found=${BASH_REMATCH[1]}
  misses+=("${found// /_}")
done < <(echo "$output" | grep -E -- "$lines")
[ ${#misses[@]} -gt 0 ] || fail "the check failed with $status and no miss line (an error, not a judged miss)"

unlisted=()
for miss in "${misses[@]}"; do
  printf '%s\n' "${rows[@]}" | grep -qxF -- "$miss" || unlisted+=("$name.$miss")
done
stale=()
for row in "${rows[@]}"; do
  printf '%s\n' "${misses[@]}" | grep -qxF -- "$row" || stale+=("$name.$row")
done
[ ${#unlisted[@]} -eq 0 ] || fail "misses not in $pending: ${unlisted[*]}"
[ ${#stale[@]} -eq 0 ] || fail "rows of $pending match no miss: ${stale[*]} (remove them)"
echo "CHECK OPEN $name: ${#misses[@]} misses, each listed in $pending: ${misses[*]/#/$name.}"
