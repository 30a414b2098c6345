#!/usr/bin/env python3
# =============================================================================
# floorplan_spare_reset.py  A spare flip-flop with its reset tied off
# =============================================================================
# Moves the reset pin of spare_grid_00_00_flop0 from its reset net to the
# cluster's tie net, then expects scripts/check_floorplan.py to fail on
# that flip-flop alone.

import re
import subprocess
import sys
from pathlib import Path

FLOP = "spare_grid_00_00_flop0"
TIE_NET = "spare_grid_00_00_tie0_low"


def faults(def_file):
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", str(def_file)],
                            capture_output=True, text=True)
    return result.returncode, [line for line in result.stdout.splitlines()
                               if line.startswith("FAIL")]


def main():
    placed = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/scan_stitch/scu.def")
    bad = placed.parent.parent / "checks" / "spare_reset.def"
    bad.parent.mkdir(parents=True, exist_ok=True)

    text = placed.read_text()
    member = f"( {FLOP} RESET_B )"
    if text.count(member) != 1:
        print(f"floorplan_spare_reset: {member} not found once in {placed}")
        return 1
    text = text.replace(member, "")
    nets = text.index("\nNETS ")
    tail, count = re.subn(rf"^(    - {TIE_NET} )", rf"\1{member} ", text[nets:], flags=re.M)
    text = text[:nets] + tail
    if count != 1:
        print(f"floorplan_spare_reset: net {TIE_NET} not found in {placed}")
        return 1
    bad.write_text(text)

    _, good = faults(placed)
    code, found = faults(bad)
    added = [line for line in found if line not in good]
    expected = [f"FAIL  {FLOP} on chain", "FAIL  113 of 114 spare flip-flops"]
    if code == 0 or len(added) != 2 or not all(a.startswith(e) for a, e in zip(added, expected)):
        print("floorplan_spare_reset: the check did not fail on the tied reset alone")
        print("\n".join(added))
        return 1
    print(f"floorplan_spare_reset: the tied reset was caught: {added[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
