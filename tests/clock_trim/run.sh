#!/usr/bin/env bash
# usage: tests/clock_trim/run.sh
# The clock trim rules must give the case's answers, and each copy with one rule broken
# must fail the same test: the percentile guard dropped, the chain guard dropped, the
# nearer-the-median test dropped, and a near count that adds a cell on a tie.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${WORK_DIR:-build/clock_trim_test}
mkdir -p "$work"
rules=flow/scripts/clock_trim_rules.tcl
case=tests/cases/clock_trim_groups.tcl
failures=0
command -v tclsh > /dev/null || { echo "FAIL no tclsh"; exit 1; }

if tclsh tests/clock_trim/test.tcl "$rules" "$case" > "$work/rules.log" 2>&1; then
  echo "PASS rules: $(grep -c '^PASS' "$work/rules.log") answers as the case gives them"
else
  echo "FAIL rules:"
  grep -v '^PASS' "$work/rules.log"
  failures=$((failures + 1))
fi

mutant() {
  local name=$1 expression=$2
  local copy=$work/$name.tcl
  sed "$expression" "$rules" > "$copy"
  if cmp -s "$rules" "$copy"; then
    echo "FAIL $name: the edit changed nothing"
    failures=$((failures + 1))
  elif tclsh tests/clock_trim/test.tcl "$copy" "$case" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the broken rules passed"
    failures=$((failures + 1))
  else
    echo "PASS $name: the broken rules failed ($(grep -c '^FAIL' "$work/$name.log") answers)"
  fi
}
mutant no_percentile 's/<= \$limit/<= -1e9/'
mutant no_chain_guard 's/set shared 1$/set shared 0/'
mutant no_nearer_test 's/>= abs(\$mean - \$median)/>= 1e9/'
mutant near_tie 's/\$delay - \$median) < abs/$delay - $median) <= abs/'

[ "$failures" -eq 0 ] && echo "clock_trim test: pass" || echo "clock_trim test: $failures failures"
[ "$failures" -eq 0 ]
