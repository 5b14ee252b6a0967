#!/usr/bin/env bash
# Unit tests of clocks, resets, FIFOs, APB slave and PLL model
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/infra
package=$root/rtl/maizet_pkg.sv
seeds=${SEEDS:-3}
mkdir -p "$build"

common=(
  "$package"
  "$root/views/pll/fracn_pll_model.sv"
  "$root"/tests/models/*.sv
  "$root/rtl/maizet_clock_mux.sv"
  "$root/rtl/maizet_reset_sync.sv"
  "$root/rtl/maizet_sync_bit.sv"
  "$root/rtl/maizet_clock_reset.sv"
  "$root/rtl/maizet_async_fifo.sv"
  "$root/rtl/maizet_apb_slave.sv"
  "$root/rtl/maizet_core_access.sv"
)

failures=0

# Build one testbench with Verilator
build_bench() {
  local name=$1
  echo "run.sh: building $name"
  if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module "$name" -Mdir "$build/$name" -o "$name" \
      "${common[@]}" "$root/tests/unit/infra/$name.sv" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $build/$name.build.log"
    failures=$((failures + 1))
    return 1
  fi
}

# Run a built testbench and require its PASS line
run_bench() {
  local name=$1
  shift
  local log=$build/$name.log
  [ $# -gt 0 ] && log=$build/$name.${1#+}.log
  echo "run.sh: running $name $*"
  "$build/$name/$name" "$@" > "$log" 2>&1
  if grep -q "^PASS $name" "$log"; then
    grep "^PASS" "$log"
  else
    grep -E "^(ERROR|FAIL)|%Error" "$log" | head -5
    echo "FAIL $name $*: see $log"
    failures=$((failures + 1))
  fi
}

for bench in pll_tb reset_tb fifo_tb apb_tb; do
  build_bench "$bench" || continue
  if [ "$bench" = pll_tb ]; then
    run_bench pll_tb
    continue
  fi
  for seed in $(seq 1 "$seeds"); do
    run_bench "$bench" "+seed=$seed"
  done
done

# The PLL model must stop a simulation that changes cfg while enabled
if [ -x "$build/pll_tb/pll_tb" ]; then
  echo "run.sh: running pll_tb +forbidden, which must raise the model's error"
  log=$build/pll_tb.forbidden.log
  "$build/pll_tb/pll_tb" +forbidden > "$log" 2>&1
  if grep -q "fracn_pll: cfg changed to 2200 while enable is 1" "$log"; then
    echo "PASS pll_tb +forbidden: the model flagged the change"
  else
    echo "FAIL pll_tb +forbidden: no error from the model, see $log"
    failures=$((failures + 1))
  fi
fi

# Run the PLL model in Icarus as well
echo "run.sh: running pll_tb in Icarus"
log=$build/pll_tb.icarus.log
if iverilog -g2012 -o "$build/pll_tb.vvp" "$root/views/pll/fracn_pll_model.sv" "$root/tests/unit/infra/pll_tb.sv" > "$log" 2>&1 \
    && vvp -n "$build/pll_tb.vvp" >> "$log" 2>&1 && grep -q "^PASS pll_tb" "$log"; then
  echo "PASS pll_tb in Icarus"
else
  echo "FAIL pll_tb in Icarus: see $log"
  failures=$((failures + 1))
fi

if [ "$failures" -eq 0 ]; then
  echo "PASS infra unit tests"
else
  echo "FAIL infra unit tests: $failures failed"
  exit 1
fi
