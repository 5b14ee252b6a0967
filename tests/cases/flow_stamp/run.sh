#!/usr/bin/env bash
# Content stamps (scripts/flow_stamp.py): a stamp of the same digest makes the
# results current, oldest first; a stamp of another digest is removed and leaves
# the dates alone, so that make runs the stage again; a stamp matches only while the
# named result files are all there and not empty.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
tool="python3 $root/scripts/flow_stamp.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/results" "$work/logs"
echo a > "$work/results/1_synth.odb"; touch -d '2026-01-01 00:00:01' "$work/results/1_synth.odb"
echo b > "$work/results/2_floorplan.odb"; touch -d '2026-01-01 00:00:02' "$work/results/2_floorplan.odb"
echo c > "$work/logs/2_floorplan.log"; touch -d '2026-01-01 00:00:03' "$work/logs/2_floorplan.log"
$tool record "$work/results" good
touch "$work/source.v"
$tool restore "$work/results" good "$work/logs"
for f in results/1_synth.odb results/2_floorplan.odb logs/2_floorplan.log; do
  [ "$work/$f" -nt "$work/source.v" ] || { echo "FAIL flow stamp: $f not taken as current"; exit 1; }
done
[ "$work/results/2_floorplan.odb" -nt "$work/results/1_synth.odb" ] || { echo "FAIL flow stamp: order lost"; exit 1; }
$tool match "$work/results" good || { echo "FAIL flow stamp: match of the same digest"; exit 1; }
# bad input: another digest
if $tool match "$work/results" other; then echo "FAIL flow stamp: another digest matched"; exit 1; fi
touch -d '2026-01-01 00:00:01' "$work/results/1_synth.odb"
$tool restore "$work/results" other "$work/logs"
[ ! -e "$work/results/.flow_stamp" ] || { echo "FAIL flow stamp: stale stamp kept"; exit 1; }
[ "$work/source.v" -nt "$work/results/1_synth.odb" ] || { echo "FAIL flow stamp: dates changed on another digest"; exit 1; }
# bad input: the same digest with a named result file missing, and one empty
$tool record "$work/results" good
$tool match "$work/results" good 1_synth.odb 2_floorplan.odb || { echo "FAIL flow stamp: match with every file there"; exit 1; }
if $tool match "$work/results" good 1_synth.odb 6_final.odb; then echo "FAIL flow stamp: matched with 6_final.odb missing"; exit 1; fi
: > "$work/results/6_final.odb"
if $tool match "$work/results" good 6_final.odb; then echo "FAIL flow stamp: matched with 6_final.odb empty"; exit 1; fi
rm -f "$work/results/.flow_stamp"
if $tool record "$work/results" good 6_final.odb 2> "$work/record.err"; then echo "FAIL flow stamp: stamp written with 6_final.odb empty"; exit 1; fi
[ ! -e "$work/results/.flow_stamp" ] || { echo "FAIL flow stamp: stamp written with a file missing"; exit 1; }
echo "PASS flow stamp: the same digest keeps the results, another digest or a missing result file does not"
