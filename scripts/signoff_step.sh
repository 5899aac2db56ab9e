#!/usr/bin/env bash
# One step of 'make signoff': run its command with the output in its own log
# and write the step's summary row.
#
#   signoff_step.sh DIR NAME PATTERN [BLOCKER ...] -- COMMAND ...
#
# The row goes to DIR/rows/NAME.row: the name, a verdict (pass, open, n/a or
# FAIL) and the verdict lines of the log. PATTERN selects those lines, and
# the last line of each tool goes into the row; an empty PATTERN takes the
# log's last line. A step whose log has no verdict line fails. A BLOCKER is
# a step whose results this one needs: unless its row passed (or is open or
# n/a), this step is not run and its row says so, as a failure.
#
# A row that already exists is kept: make signoff clears the rows unless the
# checkout is clean and at the commit that wrote them (scripts/signoff_rows.sh).
# The script exits 0 once the row is written, so that the other steps go on;
# make signoff fails at the end if any row failed.
set -u
if [ $# -lt 4 ]; then
  echo "signoff_step: usage: DIR NAME PATTERN [BLOCKER ...] -- COMMAND ..." >&2
  exit 2
fi
dir=$1
name=$2
pattern=$3
shift 3
blockers=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  blockers+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "signoff_step: $name has no command after --" >&2
  exit 2
fi
shift

rows=$dir/rows
row=$rows/$name.row
log=$dir/$name.log
mkdir -p "$rows"

write_row() {
  printf '%-19s %-5s %s\n' "$name" "$1" "$2" > "$row.tmp"
  mv "$row.tmp" "$row"
  cat "$row"
}

if [ -s "$row" ]; then
  echo "signoff: $name kept from an earlier invocation at this commit"
  cat "$row"
  exit 0
fi

for blocker in "${blockers[@]+"${blockers[@]}"}"; do
  if [ ! -s "$rows/$blocker.row" ]; then
    write_row FAIL "not run: step $blocker has no row"
    exit 0
  fi
  if ! grep -Eq "^$blocker +(pass|open|n/a) " "$rows/$blocker.row"; then
    write_row FAIL "not run: step $blocker did not pass"
    exit 0
  fi
done

echo "signoff: $name started $(date -u '+%H:%M:%S'), log in $log"
start=$(date +%s)
if "$@" > "$log" 2>&1; then
  verdict=pass
else
  verdict=FAIL
fi
minutes=$(( ($(date +%s) - start + 30) / 60 ))

if [ -n "$pattern" ]; then
  line=$(grep -E "$pattern" "$log" | awk -F: '
    { if (!($1 in last)) order[++count] = $1; last[$1] = $0 }
    END { for (i = 1; i <= count; i++) printf "%s%s", (i > 1 ? " / " : ""), last[order[i]] }')
else
  line=$(tail -n 1 "$log")
fi
if [ -z "$line" ]; then
  verdict=FAIL
  line="no verdict line in $log"
fi
case "$verdict $line" in
  "pass "*"SIGNOFF OPEN"*) verdict=open ;;
  "pass "*"N/A"*) verdict=n/a ;;
esac
write_row "$verdict" "[$minutes min] $line"
