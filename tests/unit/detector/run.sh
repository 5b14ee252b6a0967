#!/usr/bin/env bash
# Detector unit tests
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/detector
BUILD=${BUILD:-$ROOT/build/detector}
PACKAGE=$ROOT/rtl/maizet_pkg.sv
SEED=${SEED:-1}
MODE=${1:-check}

SOURCES=(
  "$PACKAGE"
  "$ROOT/rtl/maizet_sram_256x32.sv"
  "$ROOT/views/sram/fakeram7_256x32.sv"
  "$ROOT/rtl/maizet_detector_power.sv"
  "$ROOT/rtl/maizet_detector_search.sv"
  "$ROOT/rtl/maizet_detector.sv"
)
TESTS=(random fullscale backpressure windows threshold slots abort timing)
LANE_TESTS=(random fullscale)

export PYTHONPATH=$ROOT/model
mkdir -p "$BUILD"
failures=0

build_bench() {
  local lanes=$1
  echo "build bench L=$lanes"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -GLANES="$lanes" --top-module detector_tb -Mdir "$BUILD/obj_L$lanes" \
      "${SOURCES[@]}" "$HERE/detector_tb.sv" > "$BUILD/build_L$lanes.log" 2>&1; then
    echo "FAIL build L=$lanes (see $BUILD/build_L$lanes.log)"
    return 1
  fi
}

# run one case; the bench must print PASS and exit cleanly
run_case() {
  local lanes=$1 test=$2 folder=$3
  shift 3
  local log=$folder.log
  "$BUILD/obj_L$lanes/Vdetector_tb" +case="$folder" +verilator+seed+"$SEED" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(section|  abort|  section|  end-of-slot|job search|held)" "$log"
  if [ $status -eq 0 ] && grep -q "^PASS detector" "$log"; then
    echo "PASS $test L=$lanes"
    return 0
  fi
  grep -E "FAIL|Assertion|Error" "$log" | head -5
  echo "FAIL $test L=$lanes (see $log)"
  return 1
}

generate() {
  local lanes=$1 test=$2 folder=$3
  shift 3
  rm -rf "$folder"
  python3 "$HERE/gen_cases.py" --test "$test" --lanes "$lanes" --seed "$SEED" --out "$folder" "$@"
}

if [ "$MODE" = check ]; then
  echo "lint"
  for lanes in 1 2 3 4; do
    if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM -GLANES="$lanes" --top-module maizet_detector \
        "${SOURCES[@]}" > "$BUILD/lint_L$lanes.log" 2>&1; then
      grep -E "%(Error|Warning)" "$BUILD/lint_L$lanes.log" | head -5
      echo "  lint L=$lanes: warnings or errors, see $BUILD/lint_L$lanes.log"
    fi
  done

  for lanes in 2 1 3 4; do
    if ! build_bench "$lanes"; then
      failures=$((failures + 1))
      continue
    fi
    if [ "$lanes" = 2 ]; then
      list=("${TESTS[@]}")
    else
      list=("${LANE_TESTS[@]}")
    fi
    for test in "${list[@]}"; do
      folder=$BUILD/cases/L$lanes/$test
      if ! generate "$lanes" "$test" "$folder" || ! run_case "$lanes" "$test" "$folder"; then
        failures=$((failures + 1))
      fi
    done
  done

  if [ $failures -eq 0 ]; then
    echo "PASS detector unit tests"
    exit 0
  fi
  echo "FAIL detector unit tests: $failures failing"
  exit 1
fi

if [ "$MODE" = bad ]; then
  build_bench 2 || exit 1
  for test in "${TESTS[@]}"; do
    folder=$BUILD/bad/L2/$test
    generate 2 "$test" "$folder" --corrupt || exit 1
    if run_case 2 "$test" "$folder" > /dev/null; then
      echo "  $test: corrupted expectation was not caught"
      failures=$((failures + 1))
    else
      echo "  $test: corrupted expectation caught: $(grep -m1 '^FAIL at' "$folder.log")"
    fi
  done
  folder=$BUILD/bad/L2/stream
  generate 2 random "$folder" || exit 1
  if run_case 2 stream "$folder" +bad_stream > /dev/null; then
    echo "  stream: bins in one SRAM back to back were not caught"
    failures=$((failures + 1))
  else
    echo "  stream: caught: $(grep -m1 -i 'assertion' "$folder.log")"
  fi
  if [ $failures -eq 0 ]; then
    echo "PASS detector bad-input check: every bad input failed"
    exit 0
  fi
  echo "FAIL detector bad-input check: $failures bad inputs passed"
  exit 1
fi

echo "usage: run.sh [check|bad]"
exit 2
