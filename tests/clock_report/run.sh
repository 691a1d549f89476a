#!/usr/bin/env bash
# usage: tests/clock_report/run.sh [DATABASE [CHAINS]]
# scripts/clock_report must fail without a database, on a clock-path slew limit that the tree
# does not meet, on a skew limit of zero, on an SDC that lacks a clock, on a chain list that
# names a flop the database lacks and without a chain list in shift mode, and must pass with
# limits that any tree meets. One corner a mode keeps it short.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
database=${1:-build/flow/alphorn_rsc/8_stitch.odb}
work=${WORK_DIR:-build/clock_report_test}
failures=0

[ -f "$database" ] || { echo "FAIL no $database"; exit 1; }
mkdir -p "$work"
one="--corners SS --modes func"

check() {
  local name=$1 expected=$2 status=$3 pattern=${4:-}
  local report=$work/$name/clock_report.rpt
  if [ "$expected" = fail ] && [ "$status" -ne 0 ] && { [ -z "$pattern" ] || grep -q "$pattern" "$report"; }; then
    echo "PASS $name: clock_report failed as it must"
  elif [ "$expected" = pass ] && [ "$status" -eq 0 ]; then
    echo "PASS $name: clock_report passed"
  else
    echo "FAIL $name: clock_report exited with $status"
    failures=$((failures + 1))
  fi
}

scripts/clock_report "$work/no_such.odb" $one --out "$work/missing" > "$work/missing.log" 2>&1
check missing fail $?

scripts/clock_report "$database" $one --skew 1e6 --insertion 1e6 --divided-insertion 1e6 \
  --out "$work/loose" > "$work/loose.log" 2>&1
check loose pass $?

scripts/clock_report "$database" $one --skew 0 --insertion 1e6 --divided-insertion 1e6 \
  --out "$work/zero_skew" > "$work/zero_skew.log" 2>&1
check zero_skew fail $? '^core_clk .* FAIL$'

scripts/clock_report "$database" $one --skew 1e6 --insertion 1e6 --divided-insertion 1e6 \
  --sdc func=tests/cases/clock_slew_limit.sdc --out "$work/slew" > "$work/slew.log" 2>&1
check slew fail $? 'over the slew limit\|over [0-9.]* ps at'

scripts/clock_report "$database" $one --skew 1e6 --insertion 1e6 --divided-insertion 1e6 \
  --sdc func=tests/cases/clock_no_cfg.sdc --out "$work/no_cfg" > "$work/no_cfg.log" 2>&1
check no_cfg fail $? 'clock cfg_clk is not defined'

chains=${2:-$(dirname "$database")/scan_chains.txt}
shift_mode="--corners SS --modes shift --skew 1e6 --insertion 1e6 --divided-insertion 1e6"
scripts/clock_report "$database" $shift_mode --chains "$chains" --out "$work/shift" > "$work/shift.log" 2>&1
check shift pass $?

scripts/clock_report "$database" $shift_mode --chains tests/cases/chains_missing_flop.txt \
  --out "$work/bad_chain" > "$work/bad_chain.log" 2>&1
check bad_chain fail $? 'chain flops not in the database'

scripts/clock_report "$database" --corners SS --modes shift --out "$work/no_chains" > "$work/no_chains.log" 2>&1
check no_chains fail $?

[ "$failures" -eq 0 ] || { echo "clock_report test: $failures failures"; exit 1; }
echo "clock_report test: pass"
