#!/usr/bin/env bash
# usage: ORFS_COMMAND=... synth.sh BUILD RECORDS
set -euo pipefail
build=$1 records=$2
mkdir -p "$build" "$records"

eval "$ORFS_COMMAND clean_synth"
eval "$ORFS_COMMAND synth"

results=$(echo "$build"/orfs/results/asap7/*/base)
reports=$(echo "$build"/orfs/reports/asap7/*/base)
cp "$results/1_synth.odb" "$results/1_2_yosys.v" "$reports/synth_stat.txt" "$build/"
"$PYTHON_EXE" "$(dirname "$0")/cell_count.py" "$reports/synth_stat.txt" >"$records/cell_count.rst"
