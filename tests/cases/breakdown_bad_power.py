#!/usr/bin/env python3
# =============================================================================
# breakdown_bad_power.py  Damaged inputs of the area and power breakdown
# =============================================================================
# Copies the sign-off power table without its largest row, or the layout with
# one cell renamed to a name of no class, then expects
# scripts/area_power_breakdown.py to fail on it.

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "area_power_breakdown.py"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["missing_row", "unclassified"])
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("netlist", help="routed Verilog netlist")
    parser.add_argument("signoff", help="sign-off run folder of the same layout")
    parser.add_argument("--out", default=str(ROOT / "build" / "breakdown" / "bad"))
    args = parser.parse_args()

    work = Path(args.out) / args.mode
    if work.exists():
        shutil.rmtree(work)
    (work / "power").mkdir(parents=True)
    signoff = Path(args.signoff)
    shutil.copy(signoff / "report.json", work / "report.json")
    def_file, netlist = args.def_file, args.netlist

    # Fault
    if args.mode == "missing_row":
        lines = (signoff / "power" / "instances.tsv").read_text().splitlines(keepends=True)
        largest = max(range(1, len(lines)), key=lambda number: float(lines[number].split("\t")[5]))
        name = lines[largest].split("\t")[0]
        watts = float(lines[largest].split("\t")[5])
        (work / "power" / "instances.tsv").write_text("".join(lines[:largest] + lines[largest + 1:]))
        expected = [rf"FAIL instance {re.escape(name)} has no row in the power table",
                    r"FAIL power [\d.]+ mW differs from [\d.]+ mW"]
        print(f"breakdown_bad_power: row of {name} ({watts * 1e3:.3f} mW) left out of the power table")
    else:
        shutil.copy(signoff / "power" / "instances.tsv", work / "power" / "instances.tsv")
        text = Path(args.def_file).read_text()
        found = re.search(r"^    - (_\d+_) (sg13g2_\w+) ", text, flags=re.MULTILINE)
        if not found:
            sys.exit("breakdown_bad_power: no anonymous logic cell in the DEF")
        name, master = found.groups()
        def_file = work / "renamed.def"
        def_file.write_text(text.replace(f"    - {name} {master} ", f"    - mystery1 {master} ", 1))
        text = Path(args.netlist).read_text()
        netlist = work / "renamed.v"
        netlist.write_text(re.sub(rf"^ {master} {name} \(", f" {master} mystery1 (", text,
                                  count=1, flags=re.MULTILINE))
        tsv = (work / "power" / "instances.tsv").read_text()
        (work / "power" / "instances.tsv").write_text(
            re.sub(rf"^{name}\t", "mystery1\t", tsv, count=1, flags=re.MULTILINE))
        expected = [rf"FAIL instance mystery1 \({master}\) is in no class"]
        print(f"breakdown_bad_power: {name} ({master}) renamed to mystery1")

    command = [sys.executable, str(CHECK), "--def", str(def_file), "--netlist", str(netlist),
               "--signoff", str(work)]
    print("breakdown_bad_power: " + " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "breakdown.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0:
        print("breakdown_bad_power: the breakdown passed a damaged input")
        return 1
    missing = [pattern for pattern in expected if not re.search(pattern, result.stderr)]
    if missing:
        print("breakdown_bad_power: the breakdown failed for another reason")
        print(result.stderr[-3000:])
        return 1
    for line in result.stderr.splitlines():
        print(line)
    print(f"breakdown_bad_power: caught, exit status {result.returncode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
