#!/usr/bin/env python3
"""Fails on router DRC violations unless signoff/pending lists them under flow_router_drc."""

import sys
from pathlib import Path

KEY = "flow_router_drc"


def main():
    if len(sys.argv) != 2:
        print("FAIL router_drc: usage check_route.py DRC_REPORT")
        return 1
    report = Path(sys.argv[1])
    if not report.exists():
        print(f"FAIL router_drc: {report} is missing")
        return 1
    violations = sum(line.startswith("violation type:") for line in report.read_text().splitlines())
    pending = {line.split()[0] for line in Path("signoff/pending").read_text().splitlines()
               if line.strip() and not line.startswith("#")}
    if violations == 0:
        print(f"PASS router_drc: no violation in {report}")
        return 0
    if KEY in pending:
        print(f"PASS router_drc: {violations} violations in {report}, listed in signoff/pending")
        return 0
    print(f"FAIL router_drc: {violations} violations in {report}, not listed in signoff/pending")
    return 1


if __name__ == "__main__":
    sys.exit(main())
