#!/usr/bin/env python3
"""Fails on negative slack in the flow's timing reports unless signoff/pending lists it."""

import re
import sys
from pathlib import Path

KEYS = {"max": "flow_setup_slack", "min": "flow_hold_slack"}


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def main():
    pending = pending_keys("signoff/pending")
    failed = 0
    reports = sys.argv[1:]
    if not reports:
        print("FAIL slack: no report given")
        return 1
    for report in reports:
        path = Path(report)
        if not path.exists():
            print(f"FAIL slack: {report} is missing")
            failed += 1
            continue
        found = re.findall(r"^wns (max|min) (-?[0-9.]+)", path.read_text(), re.M)
        if not found:
            print(f"FAIL slack: {report} has no wns line")
            failed += 1
            continue
        for kind, value in found:
            key = KEYS[kind]
            slack = float(value)
            if slack >= 0:
                print(f"PASS {key}: {slack:.3f} ns in {report}")
            elif key in pending:
                print(f"PASS {key}: {slack:.3f} ns in {report}, listed in signoff/pending")
            else:
                print(f"FAIL {key}: {slack:.3f} ns in {report}, not listed in signoff/pending")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
