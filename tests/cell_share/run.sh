#!/usr/bin/env bash
# usage: tests/cell_share/run.sh [DATABASE SYNTH_DATABASE]
# scripts/cell_share must reject copies of the database with too many SLVT cells, with hold
# buffers over budget, with too high a utilization, and a synthesized netlist over the starting
# utilization, and must class each inserted hold buffer by its cause and count it under the
# stage that its name gives.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
database=${1:-build/flow/alphorn_rsc/8_stitch.odb}
synth=${2:-build/flow/alphorn_rsc/1_synth.odb}
work=${WORK_DIR:-build/cell_share_test}
failures=0

[ -f "$database" ] || { echo "FAIL no $database"; exit 1; }
[ -f "$synth" ] || { echo "FAIL no $synth"; exit 1; }
mkdir -p "$work"

mutate() {
  timeout 600 env MUTATION=$1 DATABASE="$2" SDC=constraints/func.sdc OUTPUT="$work/$1.odb" \
    openroad -exit -no_init -threads 4 tests/cell_share/mutate.tcl > "$work/mutate_$1.log" 2>&1 \
    || { echo "FAIL the $1 copy could not be written (see $work/mutate_$1.log)"; exit 1; }
}

# expects cell_share to fail and the named row of its table to read FAIL
expect_row() {
  local name=$1 row=$2 status=$3
  if [ "$status" -ne 0 ] && grep -q "^$row .* FAIL$" "$work/$name/cell_share.rpt" 2> /dev/null; then
    echo "PASS $name: cell_share failed on '$row'"
  else
    echo "FAIL $name: cell_share exited with $status and '$row' is not FAIL"
    failures=$((failures + 1))
  fi
}

scripts/cell_share "$database" --synth "$synth" --out "$work/baseline" > "$work/baseline.log" 2>&1
grep -q '^starting utilization' "$work/baseline/cell_share.rpt" 2> /dev/null \
  || { echo "FAIL cell_share gave no table for the unchanged database"; exit 1; }

scripts/cell_share "$database" --synth "$work/no_such.odb" --out "$work/missing" > "$work/missing.log" 2>&1
if [ $? -ne 0 ]; then
  echo "PASS missing_synth: cell_share failed as it must"
else
  echo "FAIL missing_synth: cell_share passed without a synthesized netlist"
  failures=$((failures + 1))
fi

mutate slvt "$database"
scripts/cell_share "$work/slvt.odb" --synth "$synth" --out "$work/slvt" > "$work/slvt.log" 2>&1
expect_row slvt "SLVT cells" $?

mutate hold "$database"
scripts/cell_share "$work/hold.odb" --synth "$synth" --out "$work/hold" > "$work/hold.log" 2>&1
expect_row hold "hold buffer area" $?
for entry in "macro 6" "shift 4000" "divided 3" "other 4"; do
  set -- $entry
  if grep -q "^$1 *$2 " "$work/hold/cell_share.rpt"; then
    echo "PASS hold: $2 buffers classed $1"
  else
    echo "FAIL hold: not $2 buffers classed $1"
    failures=$((failures + 1))
  fi
done
# the copy names its buffers after the four inserting stages in turn, so each stage has some
for stage in repair grt eco eco_hold; do
  if grep -A6 "^hold buffers by the stage" "$work/hold/cell_share.rpt" | grep -q "^$stage *[1-9][0-9]* "; then
    echo "PASS hold: buffers counted for the $stage stage"
  else
    echo "FAIL hold: no buffers counted for the $stage stage"
    failures=$((failures + 1))
  fi
done

mutate utilization "$database"
scripts/cell_share "$work/utilization.odb" --synth "$synth" --out "$work/utilization" > "$work/utilization.log" 2>&1
expect_row utilization "utilization over the die L" $?

mutate synth "$synth"
scripts/cell_share "$database" --synth "$work/synth.odb" --out "$work/synth" > "$work/synth.log" 2>&1
expect_row synth "starting utilization, die L" $?

[ "$failures" -eq 0 ] || { echo "cell_share test: $failures failures"; exit 1; }
echo "cell_share test: pass"
