#!/usr/bin/env bash
# Inverter unit tests
set -u

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="$root/build/inverter"
mkdir -p "$build"
export PYTHONPATH="$root/model"

# build the testbench
echo "building testbench in $build/obj"
verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_inverter -Mdir "$build/obj" \
  "$root/rtl/maizet_multiplier.sv" "$root/rtl/maizet_clock_gate.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv" "$root/views/sram/fakeram7_64x256.sv" \
  "$root/rtl/maizet_sram_64x256.sv" "$root/rtl/maizet_inverter_seed.sv" \
  "$root/rtl/maizet_inverter_front.sv" "$root/rtl/maizet_inverter_engine.sv" \
  "$root/rtl/maizet_inverter.sv" "$root/tests/unit/inverter/tb_inverter.sv" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; echo "FAIL: inverter unit tests (build)"; exit 1; }

failed=0

# run one configuration: name, generator options, testbench options
run_case() {
  local name="$1" generator="$2" bench="$3"
  echo "== $name"
  python3 "$root/tests/unit/inverter/gen_vectors.py" --out "$build/$name" $generator || { failed=1; return; }
  local jobs
  jobs=$(( $(wc -l < "$build/$name/jobs.hex") - 1 ))
  "$build/obj/Vtb_inverter" +vectors="$build/$name" +jobs="$jobs" $bench > "$build/$name.log" 2>&1
  grep -E "FIGURE|PASS|FAIL|ERROR|Assertion|trigger of|last sub-band" "$build/$name.log" | head -60
  grep -q "^PASS" "$build/$name.log" || failed=1
}

run_case idle_triggers "--seed 11 --jobs 8 --mode idle" "+seed=11"
run_case back_to_back "--seed 12 --jobs 10 --mode pending" "+seed=12"
run_case flip_held_low "--seed 13 --jobs 8 --mode mixed" "+seed=13 +flip_period=4000 +flip_low=3000 +timeout=400000"
run_case whitener_reads "--seed 14 --jobs 8 --mode mixed" "+seed=14 +whiten_rate=40"

# run a configuration that the testbench must reject
expect_failure() {
  local name="$1" generator="$2" bench="$3" pattern="$4"
  echo "== $name (must fail)"
  python3 "$root/tests/unit/inverter/gen_vectors.py" --out "$build/$name" $generator || { failed=1; return; }
  local jobs
  jobs=$(( $(wc -l < "$build/$name/jobs.hex") - 1 ))
  timeout 300 "$build/obj/Vtb_inverter" +vectors="$build/$name" +jobs="$jobs" $bench > "$build/$name.log" 2>&1
  grep -E "ERROR|Assertion|FAIL" "$build/$name.log" | head -3
  if grep -q "$pattern" "$build/$name.log" && ! grep -q "^PASS" "$build/$name.log"; then
    echo "rejected as expected"
  else
    echo "not rejected"
    failed=1
  fi
}

expect_failure corrupted_expectation "--seed 15 --jobs 3 --mode idle --corrupt" "+seed=15" "^FAIL"
expect_failure whitener_hogs_port "--seed 16 --jobs 2 --mode idle" "+seed=16 +whiten_rate=100" "Assertion failed"

if [ "$failed" -eq 0 ]; then
  echo "PASS: inverter unit tests"
else
  echo "FAIL: inverter unit tests"
  exit 1
fi
