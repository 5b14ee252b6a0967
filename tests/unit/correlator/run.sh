#!/bin/bash
# Correlator unit tests
set -u
cd "$(dirname "$0")/../../.."
ROOT=$(pwd)
BUILD=${BUILD_DIR:-$ROOT/build/correlator}
mkdir -p "$BUILD"

SOURCES="rtl/maizet_pkg.sv rtl/maizet_correlator.sv rtl/maizet_whitener.sv rtl/maizet_correlator_sequencer.sv
  rtl/maizet_correlator_twiddle.sv rtl/maizet_transform_lane.sv rtl/maizet_multiplier.sv
  rtl/maizet_clock_gate.sv rtl/maizet_sram_256x64.sv views/sram/fakeram_256x64.sv
  tests/models/ICGx1_ASAP7_75t_R.sv tests/unit/correlator/correlator_tb.sv"

passed=0
failed=0

build() {
  local lanes=$1
  echo "building LANES=$lanes"
  verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --top-module correlator_tb \
    -GLANES="$lanes" -Mdir "$BUILD/obj_lanes$lanes" -o correlator_tb $SOURCES > "$BUILD/build_lanes$lanes.log" 2>&1 \
    || { echo "FAIL: build of LANES=$lanes, see $BUILD/build_lanes$lanes.log"; exit 1; }
}

case_of() {
  local name=$1
  shift
  python3 tests/unit/correlator/gen_case.py --out "$BUILD/case_$name" "$@" || { echo "FAIL: case $name"; exit 1; }
}

# run one bench; expect is PASS, or FAIL or ASSERT for a deliberately bad input
run() {
  local lanes=$1 name=$2 expect=$3
  shift 3
  local log="$BUILD/run_${name}_lanes${lanes}_${expect}_${1#+seed=}.log"
  echo "running $name at LANES=$lanes $*"
  "$BUILD/obj_lanes$lanes/correlator_tb" +case="$BUILD/case_$name" "$@" > "$log" 2>&1
  grep -E "ERROR|FIGURE|checked|Assertion" "$log" | head -8
  local verdict="^$expect correlator"
  [ "$expect" = ASSERT ] && verdict="Assertion failed in .*u_whitener"
  if grep -q "$verdict" "$log"; then
    echo "  ok: $expect as expected"
    passed=$((passed + 1))
  else
    echo "  not ok: expected $expect, see $log"
    failed=$((failed + 1))
  fi
}

case_of random --kind random --seed 11 --roots 8
case_of extreme --kind extreme --seed 12 --roots 3
case_of occasion1 --kind random --seed 13 --roots 2 --empty 1
case_of occasion0 --kind random --seed 14 --roots 2 --empty 2
case_of largest_gain --kind extreme --seed 15 --roots 1 --gain 15

for lanes in 2 1 3 4; do
  build "$lanes"
done

run 2 random PASS +seed=1
run 2 extreme PASS +seed=2
run 2 occasion1 PASS +seed=3
run 2 occasion0 PASS +seed=4
run 1 occasion1 PASS +seed=5
run 1 random PASS +seed=12
run 1 extreme PASS +seed=13
run 4 random PASS +seed=6
run 3 extreme PASS +seed=9
run 1 largest_gain PASS +seed=14
run 2 random FAIL +seed=7 +corrupt=bins
run 2 occasion1 FAIL +seed=8 +corrupt=whitened
run 2 random ASSERT +seed=10 +corrupt=range
run 2 random ASSERT +seed=11 +corrupt=exponent

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
