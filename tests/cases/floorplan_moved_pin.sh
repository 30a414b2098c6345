#!/bin/bash
# =============================================================================
# floorplan_moved_pin.sh  A placed DEF with one core pin moved south
# =============================================================================
# Moves core0_req_valid from core 0's eighth of the west edge to core 7's,
# then expects scripts/check_floorplan.py to fail on it.

set -u
placed=${1:-build/flow/detail_place/scu.def}
bad=$(dirname "$placed")/../checks/moved_pin.def
mkdir -p "$(dirname "$bad")"

awk '
    /^    - core0_req_valid \+ NET/ { moving = 1 }
    moving && /\+ (PLACED|FIXED) \(/ { sub(/\( [0-9-]+ [0-9-]+ \)/, "( 360 100000 )"); moving = 0 }
    { print }
' "$placed" > "$bad"

if python3 scripts/check_floorplan.py "$bad" > "$bad.log"; then
    echo "floorplan_moved_pin: the check passed a moved pin"
    exit 1
fi
grep -q '^FAIL  core0_req_valid at (0.4, 100.0) on Metal3' "$bad.log" || {
    echo "floorplan_moved_pin: the check failed for another reason"
    cat "$bad.log"
    exit 1
}
echo "floorplan_moved_pin: the moved pin was caught"
