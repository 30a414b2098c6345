#!/usr/bin/env python3
# =============================================================================
# views_bad_pin.py    Damaged copies of the hand-off views
# =============================================================================
# Copies one view with a pin damaged, then expects scripts/check_views.py
# to fail on it.

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_views.py"
CORNERS = ["slow", "typ", "fast"]
SHIFT_CORNERS = ["slow", "fast"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["moved", "narrowed", "truncated", "shift_pin", "unclocked", "frame"])
    parser.add_argument("views", help="folder of the built views")
    parser.add_argument("def_file", help="routed DEF of the same revision")
    parser.add_argument("--name", default="scu")
    parser.add_argument("--out", default=str(ROOT / "build" / "views" / "bad"))
    parser.add_argument("--frame-as", help="an earlier release's views, for the frame mode")
    args = parser.parse_args()

    views = Path(args.views)
    files = {"lef": views / f"{args.name}.lef",
             "pins": views / f"{args.name}_pins.csv",
             "lib": [views / f"{args.name}_{corner}.lib" for corner in CORNERS],
             "shift": [views / f"{args.name}_shift_{corner}.lib" for corner in SHIFT_CORNERS]}
    loaded = []
    extra = []
    work = Path(args.out) / args.mode
    work.mkdir(parents=True, exist_ok=True)

    # Fault
    # A memory pin 10 um north of its place in the pin file
    if args.mode == "moved":
        text = files["pins"].read_text()
        row = re.search(r"^(mem_rd_credit,[^,]*,[^,]*,[^,]*,[^,]*,[^,]*,)([^,]+)(,.*)$", text, re.M)
        if not row:
            sys.exit("views_bad_pin: mem_rd_credit not found in the pin file")
        moved = f"{float(row.group(2)) + 10.0:.3f}"
        files["pins"] = work / files["pins"].name
        files["pins"].write_text(text[:row.start()] + row.group(1) + moved + row.group(3) + text[row.end():])
        expected = [r"^      mem_rd_credit at \([0-9.]+, " + re.escape(moved) + r"\)"]
        print(f"views_bad_pin: mem_rd_credit moved to y {moved} um in the pin file")

    # The top bit of one core's request address left out of the LEF
    elif args.mode == "narrowed":
        text = files["lef"].read_text()
        pin = re.search(r"^  PIN core3_req_addr\[26\]\n.*?^  END core3_req_addr\[26\]\n", text, re.M | re.S)
        if not pin:
            sys.exit("views_bad_pin: core3_req_addr[26] not found in the LEF")
        files["lef"] = work / files["lef"].name
        files["lef"].write_text(text[:pin.start()] + text[pin.end():])
        expected = [r"^      core3_req_addr is \[25:0\], in the netlist \[26:0\]$"]
        print("views_bad_pin: core3_req_addr[26] left out of the LEF")

    # The earlier release's frame with one memory pin 10 um north, so that
    # only the frame comparison differs
    elif args.mode == "frame":
        if not args.frame_as:
            sys.exit("views_bad_pin: the frame mode needs --frame-as")
        earlier = Path(args.frame_as)
        frame = work / "frame"
        frame.mkdir(exist_ok=True)
        text = (earlier / files["lef"].name).read_text()
        pin = re.search(r"^  PIN mem_rd_credit\n.*?^  END mem_rd_credit\n", text, re.M | re.S)
        if not pin:
            sys.exit("views_bad_pin: mem_rd_credit not found in the earlier LEF")
        moved = re.sub(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;",
                       lambda m: f"RECT {m.group(1)} {float(m.group(2)) + 10:.3f} {m.group(3)} "
                                 f"{float(m.group(4)) + 10:.3f} ;", pin.group(0))
        if moved == pin.group(0):
            sys.exit("views_bad_pin: no rectangle of mem_rd_credit was moved")
        (frame / files["lef"].name).write_text(text[:pin.start()] + moved + text[pin.end():])
        (frame / files["pins"].name).write_text((earlier / files["pins"].name).read_text())
        extra = ["--frame-as", str(frame)]
        expected = [r"^      mem_rd_credit: shapes "]
        print("views_bad_pin: mem_rd_credit 10 um north in the earlier release's LEF")

    # The slow model cut short in the middle of a pin
    elif args.mode == "truncated":
        text = files["lib"][0].read_text()
        files["lib"][0] = work / files["lib"][0].name
        files["lib"][0].write_text(text[:text.rindex("\n", 0, len(text) // 2) + 1])
        expected = [r"^FAIL  cannot read .*_slow\.lib: "]
        print("views_bad_pin: slow model cut at half its length")

    # One scan output left out of the fast shift model
    elif args.mode == "shift_pin":
        text = files["shift"][-1].read_text()
        pin = re.search(r'^    pin\("scan_out\[3\]"\) \{\n.*?^    \}\n', text, re.M | re.S)
        if not pin:
            sys.exit("views_bad_pin: scan_out[3] not found in the fast shift model")
        files["shift"][-1] = work / files["shift"][-1].name
        files["shift"][-1].write_text(text[:pin.start()] + text[pin.end():])
        expected = [r"^      scan_out is bits \[0, 1, 2, 4, .*\], in the netlist \[15:0\]$"]
        print("views_bad_pin: scan_out[3] left out of the fast shift model")

    # The timing groups of two memory inputs taken out of the slow model, with
    # mem_rd_last named as an input that must be loaded and timed
    else:
        text = files["lib"][0].read_text()
        for port in ("mem_rd_valid", "mem_rd_last"):
            pin = re.search(rf'^    pin\("{port}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
            if not pin:
                sys.exit(f"views_bad_pin: {port} not found in the slow model")
            kept = re.sub(r"^      timing\(\) \{\n.*?^      \}\n", "", pin.group(0), flags=re.M | re.S)
            text = text[:pin.start()] + kept + text[pin.end():]
        files["lib"][0] = work / files["lib"][0].name
        files["lib"][0].write_text(text)
        loaded = ["mem_rd_last"]
        expected = [r"^      mem_rd_valid is loaded in the netlist but has no setup arc to clk_core$",
                    r"^      mem_rd_valid is loaded in the netlist but has no hold arc to clk_core$",
                    r"^      mem_rd_last has no setup or hold arc to clk_core in \S+_slow\.lib$"]
        print("views_bad_pin: mem_rd_valid and mem_rd_last without timing groups in the slow model")

    # Check
    command = [sys.executable, str(CHECK), "--netlist", str(views / f"{args.name}.v"),
               "--def", args.def_file, "--lef", str(files["lef"]),
               "--lib", *[str(path) for path in files["lib"]],
               "--shift-lib", *[str(path) for path in files["shift"]],
               "--func-sdc", str(views / f"{args.name}_func.sdc"),
               "--shift-sdc", str(views / f"{args.name}_shift.sdc"),
               "--pins", str(files["pins"])]
    if loaded:
        command += ["--loaded", *loaded]
    command += extra
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "check.log").write_text(result.stdout + result.stderr)
    print(result.stdout, end="")
    if result.returncode == 0:
        print(f"views_bad_pin: the check passed views with the {args.mode} fault")
        return 1
    if not all(re.search(pattern, result.stdout, re.M) for pattern in expected):
        print("views_bad_pin: the check failed for another reason")
        return 1
    print(f"views_bad_pin: the {args.mode} fault was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
