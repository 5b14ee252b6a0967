#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-rtl}
rtl_dir=${RTL_DIR:-$project/rtl}
work=${FOUR_STATE_WORK:-$project/build/checks/four_state/$mode}
mkdir -p "$work"

finish() {
  echo "FOUR-STATE $1 ($mode) $2"
  [ "$1" = PASS ]
  exit $?
}

models=("$project"/views/sram/*.sv "$project"/views/pll/fracn_pll_model.sv)

case $mode in
  rtl)
    # Icarus rejects parts of the RTL source, so yosys elaborates it first and
    # Icarus runs the word-level netlist with four-state semantics.
    sources=$(ls "$rtl_dir"/*.sv | grep -v -e '/fracn_pll.sv$' -e '/maizet_pkg.sv$' | tr '\n' ' ')
    boxes=$(ls "$project"/views/sram/*.sv "$project"/tests/models/*.sv | tr '\n' ' ')
    cat > "$work/elaborate.ys" <<EOF
read_verilog -sv -lib $boxes $rtl_dir/fracn_pll.sv
read_slang $rtl_dir/maizet_pkg.sv $sources --top maizet_prach
hierarchy -top maizet_prach
proc
chformal -remove
bwmuxmap
opt_clean
write_verilog -noattr $work/maizet_prach_elaborated.v
EOF
    echo "four_state: elaborating $rtl_dir with yosys"
    yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" || finish FAIL "elaboration failed, see $work/elaborate.log"
    design=("$work/maizet_prach_elaborated.v")
    models+=("$project"/tests/models/*.sv)
    ;;
  netlist)
    # The synthesized netlist leaves SE open until the scan enable hookup, so the
    # default is the placed database, written out as Verilog here.
    netlist=${2:-$project/build/flow/results/asap7/maizet_prach/base/3_3_place_gp.odb}
    [ -f "$netlist" ] || finish FAIL "no netlist or database at $netlist"
    if [[ $netlist == *.odb ]]; then
      echo "four_state: writing the netlist of $netlist"
      printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/netlist.v" > "$work/write_netlist.tcl"
      openroad -no_init -no_splash -exit -threads 2 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || finish FAIL "could not write the netlist of $netlist"
      netlist=$work/netlist.v
    fi
    echo "four_state: netlist $netlist"
    "$project/scripts/scan_shift/cell_models.sh" "$work/cells.v" || finish FAIL "cell models failed"
    design=("$netlist" "$work/cells.v")
    ;;
  *)
    finish FAIL "unknown mode $mode"
    ;;
esac

# Compile and run
echo "four_state: compiling with Icarus"
start=$(date +%s)
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  "$project/scripts/four_state/four_state_tb.sv" "${design[@]}" "${models[@]}" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; finish FAIL "Icarus compile failed"; }
echo "four_state: compiled in $(( $(date +%s) - start )) s, simulating"
start=$(date +%s)
vvp -n "$work/four_state.vvp" | tee "$work/simulate.log"
echo "four_state: simulated in $(( $(date +%s) - start )) s"

grep -q '^four_state_tb: PASS' "$work/simulate.log" || finish FAIL "see $work/simulate.log"
finish PASS "log $work/simulate.log"
