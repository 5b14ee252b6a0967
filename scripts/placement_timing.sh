#!/bin/bash
# Placement timing grouped by register
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:-$project/build/flow/results/asap7/maizet_prach/base/3_3_place_gp.odb}
work=$project/build/placement_timing
mkdir -p "$work"
[ -f "$odb" ] || { echo "FAIL no database at $odb"; exit 1; }

# Time the placed database at the slow corner
echo "placement_timing: reading $odb"
TIMING_ODB=$odb TIMING_REPORT=$work/endpoints.txt PROJECT_ROOT=$project \
  openroad -no_init -no_splash -exit -threads 8 "$project/scripts/placement_timing.tcl" > "$work/timing.log" 2>&1 \
  || { tail -5 "$work/timing.log"; echo "FAIL timing session"; exit 1; }
grep "worst slack" "$work/timing.log" || { echo "FAIL no slack in the report"; exit 1; }

# Group endpoints by register name
python3 - "$work/endpoints.txt" <<'PY'
import collections, re, sys
count = collections.Counter()
worst = {}
for line in open(sys.argv[1]):
    slack, endpoint = line.split()[:2]
    key = re.sub(r'\[\d+\]', '[]', endpoint.split('$')[0]).replace('\\', '')
    key = re.sub(r'/\w+$', '', key)
    count[key] += 1
    worst[key] = min(worst.get(key, 0.0), float(slack))
print(f"{sum(count.values())} endpoints below -30 ps")
for key, slack in sorted(worst.items(), key=lambda item: item[1])[:25]:
    print(f"{slack:8.1f} {count[key]:5d} {key}")
PY
