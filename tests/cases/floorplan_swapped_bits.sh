#!/bin/bash
# =============================================================================
# floorplan_swapped_bits.sh  A placed DEF with two bus bits swapped
# =============================================================================
# Swaps the places of core3_wd_data[5] and core3_wd_data[6], then expects
# scripts/check_floorplan.py to fail on the bus order alone.

set -u
placed=${1:-build/flow/scan_stitch/scu.def}
bad=$(dirname "$placed")/../checks/swapped_bits.def
mkdir -p "$(dirname "$bad")"

awk '
    /^    - core3_wd_data\[5\] \+ NET/ { pin = 5 }
    /^    - core3_wd_data\[6\] \+ NET/ { pin = 6 }
    pin && /\+ (PLACED|FIXED) \(/ { match($0, /\( [0-9-]+ [0-9-]+ \)/); place[pin] = substr($0, RSTART, RLENGTH); pin = 0 }
    { lines[NR] = $0 }
    END {
        for (i = 1; i <= NR; i++) {
            line = lines[i]
            if (line ~ /^    - core3_wd_data\[5\] \+ NET/) pin = 5
            if (line ~ /^    - core3_wd_data\[6\] \+ NET/) pin = 6
            if (pin && line ~ /\+ (PLACED|FIXED) \(/) { sub(/\( [0-9-]+ [0-9-]+ \)/, place[11 - pin], line); pin = 0 }
            print line
        }
    }
' "$placed" > "$bad"

python3 scripts/check_floorplan.py "$placed" > "$bad.good.log"
if python3 scripts/check_floorplan.py "$bad" > "$bad.log"; then
    echo "floorplan_swapped_bits: the check passed a swapped bus"
    exit 1
fi
added=$(diff <(grep '^FAIL' "$bad.good.log") <(grep '^FAIL' "$bad.log") | grep '^>' | sed 's/^> //')
expected="FAIL  core3_wd_data does not run in index order from bit 0
FAIL  93 of 94 buses in index order from bit 0"
if [ "$added" != "$expected" ]; then
    echo "floorplan_swapped_bits: the check failed for another reason"
    echo "$added"
    exit 1
fi
echo "floorplan_swapped_bits: the swapped bits were caught"
