#!/usr/bin/env bash
# Scan chain stitching and shift simulation
set -uo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
work=${SCAN_WORK:-$project/build/checks/scan_shift}
mkdir -p "$work"

finish() {
  echo "SCAN SHIFT $1 $2"
  [ "$1" = PASS ]
  exit $?
}

# Stitch a copy of the placed database, unless a stitched netlist is given
if [ -z "${SCAN_NETLIST:-}" ]; then
  database=${1:-$project/build/flow/results/asap7/maizet_prach/base/3_3_place_gp.odb}
  [ -f "$database" ] || finish FAIL "no placed database at $database"
  echo "scan_shift: stitching a copy of $database"
  cp "$database" "$work/placed.odb"
  start=$(date +%s)
  SCAN_INPUT_ODB=$work/placed.odb SCAN_PROJECT=$project SCAN_WORK=$work \
    SCAN_CHAIN_FILE=$work/scan_chains.txt \
    openroad -no_init -no_splash -exit -threads 2 "$project/scripts/scan_shift/stitch_database.tcl" \
    > "$work/stitch.log" 2>&1 || { tail -20 "$work/stitch.log"; finish FAIL "stitching failed"; }
  grep '^Scan' "$work/stitch.log"
  echo "scan_shift: stitched in $(( $(date +%s) - start )) s"
  netlist=$work/stitched.v
  chain_file=$work/scan_chains.txt
else
  netlist=$SCAN_NETLIST
  chain_file=${SCAN_CHAIN_FILE:?SCAN_CHAIN_FILE must name the chain order of $SCAN_NETLIST}
fi

# Take the chain lengths and inversions from the order file
awk '
  /^chain / { length_of[$2] = $4; inversions[$2] = $6; chains++; if ($4 > longest) longest = $4 }
  END {
    if (chains != 8) exit 1
    printf "localparam int MAX_LENGTH = %d;\n\n", longest
    print "function automatic int chain_length(input int chain);"
    print "  case (chain)"
    for (chain = 0; chain < 8; chain++) printf "    %d: return %d;\n", chain, length_of[chain]
    print "    default: return 0;\n  endcase\nendfunction\n"
    print "function automatic int chain_inversions(input int chain);"
    print "  case (chain)"
    for (chain = 0; chain < 8; chain++) printf "    %d: return %d;\n", chain, inversions[chain]
    print "    default: return 0;\n  endcase\nendfunction"
  }' "$chain_file" > "$work/chains.svh" || finish FAIL "$chain_file does not list 8 chains"
awk '/^chain / { printf "scan_shift: chain %d has %d registers\n", $2, $4 }' "$chain_file"

# Build the simulation
"$project/scripts/scan_shift/cell_models.sh" "$work/cells.v" || finish FAIL "cell models failed"
echo "scan_shift: compiling $netlist with Icarus"
start=$(date +%s)
iverilog -g2012 -I"$work" -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$project/scripts/scan_shift/scan_shift_tb.sv" "$netlist" "$work/cells.v" \
  "$project"/views/sram/*.sv \
  "$project/views/pll/fracn_pll_model.sv" > "$work/compile.log" 2>&1 \
  || { tail -30 "$work/compile.log"; finish FAIL "Icarus compile failed"; }
echo "scan_shift: compiled in $(( $(date +%s) - start )) s, shifting"

# Shift from unknown register contents
start=$(date +%s)
vvp -n "$work/scan_shift.vvp" | tee "$work/simulate.log"
echo "scan_shift: simulated in $(( $(date +%s) - start )) s"

grep -q '^scan_shift_tb: PASS' "$work/simulate.log" || finish FAIL "see $work/simulate.log"
finish PASS "8 chains, order in $chain_file"
