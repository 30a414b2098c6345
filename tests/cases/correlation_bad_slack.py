#!/usr/bin/env python3
# =============================================================================
# correlation_bad_slack.py  Damaged inputs of the slack correlation
# =============================================================================
# Copies the flow's endpoint slacks, or makes a sign-off run folder, with one
# fault, then expects scripts/slack_correlation.py to fail on it.

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "slack_correlation.py"


def worst_setup_endpoint(signoff):
    folder = next((signoff / "timing" / "func").glob("slow_*"))
    worst = None
    for line in (folder / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max":
            if worst is None or float(fields[4]) < worst[0]:
                worst = (float(fields[4]), fields[5])
    if worst is None:
        sys.exit("correlation_bad_slack: no setup slack in the sign-off run")
    return worst[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["shifted", "missing", "no_corner"])
    parser.add_argument("flow_slacks", help="endpoint slacks of the flow")
    parser.add_argument("signoff", help="sign-off run folder of the same layout")
    parser.add_argument("--out", default=str(ROOT / "build" / "corr" / "bad"))
    args = parser.parse_args()

    work = Path(args.out) / args.mode
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    flow_slacks = work / "slacks.tsv"
    signoff = Path(args.signoff)
    rows = Path(args.flow_slacks).read_text().splitlines()
    endpoint = worst_setup_endpoint(signoff)

    # Fault
    # The worst setup endpoint with 0.05 ns more slack in the flow
    if args.mode == "shifted":
        changed = []
        for row in rows:
            fields = row.split("\t")
            if fields[:2] == ["slow", "max"] and fields[3] == endpoint:
                fields[2] = f"{float(fields[2]) + 0.05:.6f}"
            changed.append("\t".join(fields))
        flow_slacks.write_text("\n".join(changed) + "\n")
        expected = [rf"^  {re.escape(endpoint)} .* \+0\.0[4-9]\d$", r"^slack_correlation: FAIL (.*; )?setup slow: \d+ of 20 gaps"]
        print(f"correlation_bad_slack: {endpoint} given 0.05 ns more slack in the flow's slacks")

    # The worst setup endpoint left out of the flow's slacks
    elif args.mode == "missing":
        kept = [row for row in rows if row.split("\t")[3] != endpoint]
        flow_slacks.write_text("\n".join(kept) + "\n")
        expected = [rf"^  {re.escape(endpoint)} .* missing$",
                    r"^slack_correlation: FAIL (.*; )?setup slow: 1 of 20 endpoints not in the flow's timing"]
        print(f"correlation_bad_slack: {endpoint} left out of the flow's slacks")

    # A sign-off run folder whose slow corner has no timing facts
    else:
        shutil.copy(args.flow_slacks, flow_slacks)
        signoff = work / "signoff"
        (signoff / "timing" / "func" / "slow_1p08V_125C").mkdir(parents=True)
        (signoff / "timing" / "func" / "fast_1p32V_m40C").mkdir(parents=True)
        expected = [r"^slack_correlation: cannot compare: no .*slow_1p08V_125C/sta\.tsv$"]
        print("correlation_bad_slack: sign-off run without timing facts")

    # Check
    result = subprocess.run([sys.executable, str(CHECK), str(flow_slacks), str(signoff)],
                            capture_output=True, text=True)
    (work / "check.log").write_text(result.stdout + result.stderr)
    print("\n".join(line for line in result.stdout.splitlines() if line.startswith("slack_correlation")))
    if result.returncode == 0:
        print(f"correlation_bad_slack: the check passed the {args.mode} fault")
        return 1
    if not all(re.search(pattern, result.stdout, re.M) for pattern in expected):
        print("correlation_bad_slack: the check failed for another reason")
        return 1
    print(f"correlation_bad_slack: the {args.mode} fault was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
