#!/usr/bin/env python3
# =============================================================================
# scan_bad_netlist.py  Broken copies of a stitched netlist for the shift check
# =============================================================================
# Writes a copy with one scan fault, then expects scripts/scan_shift_sim to
# fail on it.

import argparse
import importlib.util
import re
import subprocess
import sys
from importlib.machinery import SourceFileLoader
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DRIVER = ROOT / "scripts" / "scan_shift_sim"


def load_driver():
    loader = SourceFileLoader("scan_shift_sim", str(DRIVER))
    spec = importlib.util.spec_from_loader(loader.name, loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def instance_span(text, name):
    """Start and end of one instance statement, found by its name."""
    escaped = re.escape("\\" + name) + r"\s" if not re.fullmatch(r"\w+", name) \
        else r"\b" + re.escape(name) + r"\b"
    match = re.search(r"^\s*\w+\s+" + escaped, text, re.M)
    if not match:
        sys.exit(f"scan_bad_netlist: {name} not found")
    return match.start(), text.index(";", match.end())


def set_pin(text, name, pin, value):
    if value.startswith("\\"):
        value = value.split()[0] + " "
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]*)\s*\)",
                             lambda _: f".{pin}({value})", statement)
    if count != 1:
        sys.exit(f"scan_bad_netlist: {name} has no single {pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["swap", "cut", "gate"])
    parser.add_argument("netlist", nargs="?", default="build/flow/detail_place/scu.v")
    args = parser.parse_args()

    driver = load_driver()
    netlist = Path(args.netlist)
    text = netlist.read_text()
    _, aliases, instances = driver.read_netlist(netlist)
    chains = driver.trace_chains(aliases, instances)
    pins = {name: pins for _, name, pins in instances}

    # Fault
    # Two neighbouring links exchanged, so one flip-flop loops on itself
    if args.mode == "swap":
        first, second = chains[7][0][400:402]
        first_input, second_input = pins[first]["SCD"], pins[second]["SCD"]
        text = set_pin(text, first, "SCD", second_input)
        text = set_pin(text, second, "SCD", first_input)
        expected = r"^FAIL  1 scan flip-flops are on no chain$"
        print(f"scan_bad_netlist: scan inputs of {first} and {second} exchanged")
    elif args.mode == "cut":
        victim = chains[3][0][500]
        text = set_pin(text, victim, "SCD", "")
        expected = r"^scan_shift_sim: FAIL  chain 3: .* has an open scan input$"
        print(f"scan_bad_netlist: scan input of {victim} cut")
    else:
        gate = next(name for cell, name, _ in instances if cell == "sg13g2_slgcp_1"
                    and name.startswith("u_bridge0.g_line_addr[0]."))
        text = set_pin(text, gate, "SCE", "1'b0")
        expected = r"^FAIL  chain +\d+  clk_core .*bits differ"
        print(f"scan_bad_netlist: test enable of {gate} tied low")

    # Check
    work = ROOT / "build" / "ownchecks" / f"bad_{args.mode}"
    work.mkdir(parents=True, exist_ok=True)
    bad = work / "scu.v"
    bad.write_text(text)
    result = subprocess.run([sys.executable, str(DRIVER), str(bad), "--out", str(work / "sim"),
                             "--chains", str(ROOT / "build" / "flow" / "scan_stitch" / "chains.txt")],
                            capture_output=True, text=True)
    (work / "check.log").write_text(result.stdout + result.stderr)
    print(result.stdout, end="")
    if result.returncode == 0:
        print(f"scan_bad_netlist: the check passed a netlist with a {args.mode} fault")
        return 1
    if not re.search(expected, result.stdout, re.M):
        print(f"scan_bad_netlist: the check failed for another reason")
        return 1
    print(f"scan_bad_netlist: the {args.mode} fault was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
