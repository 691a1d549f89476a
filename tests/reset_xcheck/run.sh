#!/usr/bin/env bash
# usage: tests/reset_xcheck/run.sh [plusargs for the testbench, given to both runs]
# RTL_DIR selects another copy of the RTL; the build goes to BUILD_DIR.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
RTL_DIR=${RTL_DIR:-rtl}
BUILD_DIR=${BUILD_DIR:-build/xcheck}
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
version=$(iverilog -V 2>&1 || true)
[[ "$version" =~ ^Icarus\ Verilog\ version\ (1[3-9]|[2-9][0-9])\. ]] || fail "Icarus Verilog 13 or later needed"
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$kit/$file" ] || fail "kit model $kit/$file missing"
done
mkdir -p "$BUILD_DIR"

# the wrappers use LVT cells, and the kit models only the RVT ones, whose function is the same
cells="$BUILD_DIR/kit_cells.v"
{
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  awk '/^primitive altos_latch /{keep = 1} keep {print} keep && /^endprimitive/ {exit}' \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  sed -n '/^module AO22x2_ASAP7_75t_R /,/^endmodule/p' "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  sed -n '/^module BUFx4f_ASAP7_75t_R /,/^endmodule/p' "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
} | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/' > "$cells"
for cell in ICGx1_ASAP7_75t_L AO22x2_ASAP7_75t_L BUFx4f_ASAP7_75t_L altos_latch; do
  grep -q "^\(module\|primitive\) $cell " "$cells" || fail "no model of $cell in the kit"
done

rtl_files=$("${PYTHON_EXE:-python3}" -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"
sources=()
for file in $rtl_files; do
  sources+=("$RTL_DIR/${file#rtl/}")
done

iverilog -g2012 -o "$BUILD_DIR/reset_xcheck.vvp" -s reset_xcheck_tb \
  tests/reset_xcheck/reset_xcheck_tb.sv "$cells" tests/reset_xcheck/fakeram.sv "${sources[@]}" \
  > "$BUILD_DIR/compile.log" 2>&1 || {
  grep -v "sorry: constant selects" "$BUILD_DIR/compile.log" | head -n 20 || true
  fail "iverilog could not build the simulation (see $BUILD_DIR/compile.log)"
}

# two runs: every flop unknown at the start, then the mac reset synchronizers at 1 and 0 with
# a nonzero dropped-transfer count (+glitch_start); both must pass
run_once() {
  local name=$1
  shift
  local log="$BUILD_DIR/sim_$name.log"
  local status=0
  echo "XCHECK run $name"
  vvp -n "$BUILD_DIR/reset_xcheck.vvp" "$@" > "$log" 2>&1 || status=$?
  grep "^XCHECK" "$log" | head -n 60 || true
  [ "$status" -eq 0 ] || fail "$name: vvp exited with status $status"
  grep -q "^XCHECK FAIL" "$log" && exit 1
  if grep -v "^XCHECK" "$log" | grep "ERROR" > /dev/null; then
    grep -v "^XCHECK" "$log" | grep -A1 "ERROR" | head -n 6
    fail "$name: simulator errors in $log"
  fi
  grep -q "^XCHECK PASS$" "$log" || fail "$name: no result line in $log"
}

run_once unknown_start "$@"
run_once glitch_start +glitch_start "$@"
echo "XCHECK both runs passed"
