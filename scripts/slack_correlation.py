#!/usr/bin/env python3
# =============================================================================
# slack_correlation.py  Flow against sign-off slack on the worst endpoints
# =============================================================================

import argparse
import statistics
import sys
from pathlib import Path

# Corner folder prefix, path side and check name of each compared list:
# setup and hold at both corners
LISTS = [("slow", "max", "Setup"), ("slow", "min", "Hold"), ("fast", "max", "Setup"), ("fast", "min", "Hold")]


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def worst_by_endpoint(rows):
    worst = {}
    for side, slack, endpoint, startpoint in rows:
        key = (side, endpoint)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, startpoint)
    return worst


def signoff_corner(run, mode, prefix):
    folders = sorted(path for path in (run / "timing" / mode).glob(prefix + "_*") if path.is_dir())
    if len(folders) != 1:
        raise InputError(f"expected one {prefix} corner under {run / 'timing' / mode}, found {len(folders)}")
    return folders[0]


def read_signoff(folder):
    facts = folder / "sta.tsv"
    if not facts.is_file():
        raise InputError(f"no {facts}")
    rows = []
    for number, line in enumerate(facts.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise InputError(f"{facts}:{number}: slack line with {len(fields)} fields")
        rows.append((fields[1], float(fields[4]), fields[5], fields[6]))
    if not rows:
        raise InputError(f"{facts}: no slack lines")
    return worst_by_endpoint(rows)


def read_flow(path):
    if not path.is_file():
        raise InputError(f"no {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise InputError(f"{path}:{number}: expected 5 fields, found {len(fields)}")
        corner, side, slack, endpoint, startpoint = fields
        rows.setdefault(corner, []).append((side, float(slack), endpoint, startpoint))
    return {corner: worst_by_endpoint(found) for corner, found in rows.items()}


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def is_port(name):
    return "/" not in name


def compare(title, signoff, flow, side, count, ports_only):
    ends = [(slack, endpoint, startpoint) for (found, endpoint), (slack, startpoint) in signoff.items()
            if found == side and (not ports_only or is_port(endpoint) or is_port(startpoint))]
    ends.sort()
    lines = [title,
             f"  {'Endpoint':58} {'Sign-off':>9} {'Flow':>9} {'Gap':>8}"]
    gaps = []
    missing = []
    for slack, endpoint, _ in ends[:count]:
        if (side, endpoint) not in flow:
            missing.append(endpoint)
            lines.append(f"  {endpoint:58} {slack:9.3f} {'missing':>9}")
            continue
        gap = flow[(side, endpoint)][0] - slack
        gaps.append(gap)
        lines.append(f"  {endpoint:58} {slack:9.3f} {flow[(side, endpoint)][0]:9.3f} {gap:+8.3f}")
    if gaps:
        sizes = [abs(gap) for gap in gaps]
        lines.append(f"  worst |gap| {max(sizes):.3f} ns, mean |gap| {statistics.mean(sizes):.3f} ns, "
                     f"gaps from {min(gaps):+.3f} to {max(gaps):+.3f} ns")
    return lines, gaps, missing


def main():
    parser = argparse.ArgumentParser(description="Compares the flow's endpoint slacks with a sign-off run's.")
    parser.add_argument("flow_slacks", type=Path, help="endpoint slacks written by slack_correlation.tcl")
    parser.add_argument("signoff", type=Path, help="sign-off run folder of the same layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints compared in each list")
    parser.add_argument("--bound", type=float, default=0.03, help="largest gap allowed, in ns")
    parser.add_argument("--port-count", type=int, default=20,
                        help="worst port-path endpoints listed for information, not held to the bound")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow_slacks)
        report = [f"Flow slacks {args.flow_slacks}, sign-off run {args.signoff}, mode {args.mode}",
                  "Gap is the flow's slack less sign-off's, so a positive gap is optimistic.", ""]
        faults = []
        for prefix, side, check in LISTS:
            folder = signoff_corner(args.signoff, args.mode, prefix)
            signoff = read_signoff(folder)
            if prefix not in flow:
                raise InputError(f"{args.flow_slacks}: no {prefix} corner")
            title = f"{check}, {folder.name}, {args.count} worst endpoints"
            lines, gaps, missing = compare(title, signoff, flow[prefix], side, args.count, False)
            report += lines + [""]
            label = f"{check.lower()} {prefix}"
            if len(gaps) + len(missing) < args.count:
                faults.append(f"{label}: sign-off lists only {len(gaps) + len(missing)} endpoints")
            if missing:
                faults.append(f"{label}: {len(missing)} of {len(gaps) + len(missing)} endpoints "
                              f"not in the flow's timing, first {missing[0]}")
            beyond = [gap for gap in gaps if abs(gap) > args.bound]
            if beyond:
                faults.append(f"{label}: {len(beyond)} of {len(gaps)} gaps over {args.bound:.3f} ns, "
                              f"worst {max(beyond, key=abs):+.3f} ns")
            if args.port_count > 0:
                title = f"{check}, {folder.name}, {args.port_count} worst port paths (information)"
                lines, _, _ = compare(title, signoff, flow[prefix], side, args.port_count, True)
                report += lines + [""]
    except (InputError, OSError, ValueError) as error:
        print(f"slack_correlation: cannot compare: {error}")
        return 2

    verdict = "FAIL " + "; ".join(faults) if faults else f"PASS every gap within {args.bound:.3f} ns"
    report.append(f"slack_correlation: {verdict}")
    text = "\n".join(report) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
