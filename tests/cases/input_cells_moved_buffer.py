#!/usr/bin/env python3
# =============================================================================
# input_cells_moved_buffer.py  A layout with one port buffer moved inwards
# =============================================================================
"""Moves the port buffer of mem_rd_valid 400 um west of its pin and gives
mem_rd_last a second load, then expects scripts/check_input_cells.py to
fail on both."""

import os
import re
import subprocess
import sys

layout = sys.argv[1] if len(sys.argv) > 1 else "build/flow/groute/scu.def"
bad = os.path.join(os.path.dirname(layout), "..", "checks", "moved_port_buffer.def")
os.makedirs(os.path.dirname(bad), exist_ok=True)

lines = open(layout).read().split("\n")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:40])).group(1))
nets = lines.index(next(line for line in lines if line.startswith("NETS ")))


def port_cell(pin):
    for line in lines[nets:]:
        match = re.match(r"    - %s \( PIN %s \) \( (\S+) A \)" % (re.escape(pin), re.escape(pin)), line)
        if match:
            return match.group(1)
    sys.exit(f"input_cells_moved_buffer: no port buffer on {pin} in {layout}")


moved = port_cell("mem_rd_valid")
other = port_cell("mem_rd_data[0]")
for index, line in enumerate(lines):
    match = re.match(r"(    - %s \S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)" % re.escape(moved), line)
    if match:
        x = int(match.group(2)) - 400 * units
        lines[index] = f"{match.group(1)}{x} {match.group(3)}{match.group(4)}"
    if line.startswith("    - mem_rd_last ( PIN mem_rd_last ) "):
        lines[index] = line.replace(" + USE SIGNAL", f" ( {other} A ) + USE SIGNAL", 1)
open(bad, "w").write("\n".join(lines))

result = subprocess.run([sys.executable, "scripts/check_input_cells.py", bad],
                        capture_output=True, text=True)
open(bad + ".log", "w").write(result.stdout + result.stderr)
expected = [
    re.compile(r"^FAIL  mem_rd_valid drives %s at 4\d\d\.\d um from its pin$" % re.escape(moved), re.M),
    re.compile(r"^FAIL  mem_rd_last drives 2 pins: ", re.M),
]
if result.returncode == 0:
    sys.exit("input_cells_moved_buffer: the check passed a moved port buffer and a second load")
for pattern in expected:
    if not pattern.search(result.stdout):
        print(result.stdout)
        sys.exit(f"input_cells_moved_buffer: the check failed without {pattern.pattern}")
print("input_cells_moved_buffer: the moved buffer and the second load were caught")
