#!/bin/bash
# Extractor and tone buffer unit test
#
# Usage: tests/unit/extractor/run.sh [--seed N] [--corrupt] [--work DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=build/extractor/unit
seed=1
generate_options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --corrupt) generate_options+=(--corrupt); shift ;;
    --work) work=$2; shift 2 ;;
    *) echo "unknown option $1"; echo "EXTRACTOR FAIL"; exit 1 ;;
  esac
done
mkdir -p "$work"

# Rename two package fields that are SystemVerilog keywords, in a copy for this build only
sed -e 's/\bsequence;/sequence_number;/' -e 's/\bconfig;/slot_config;/' rtl/maizet_pkg.sv > "$work/maizet_pkg.sv"

echo "generating the case with seed $seed"
if ! PYTHONPATH=model python3 tests/unit/extractor/gen.py --seed "$seed" --out "$work/case" "${generate_options[@]}"; then
  echo "EXTRACTOR FAIL"
  exit 1
fi

echo "building in $work/obj"
if ! verilator --binary --timing -j 2 --threads 1 --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --timescale 1ns/1ps \
    --Mdir "$work/obj" --top-module extractor_tb -o bench \
    "$work/maizet_pkg.sv" rtl/maizet_extractor.sv rtl/maizet_tone_buffers.sv rtl/maizet_sram_256x128.sv \
    views/sram/fakeram_256x128.sv tests/unit/extractor/extractor_tb.sv > "$work/build.log" 2>&1; then
  grep -m 5 "%Error" "$work/build.log"
  echo "EXTRACTOR FAIL"
  exit 1
fi

echo "running"
"$work/obj/bench" +case="$work/case" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$work/run.log"
if grep -q "^EXTRACTOR PASS" "$work/run.log"; then
  exit 0
fi
grep -q "^EXTRACTOR FAIL" "$work/run.log" || echo "EXTRACTOR FAIL"
exit 1
