#!/usr/bin/env python3
"""Slack of each correlated endpoint under each timing, as an RST table.

Usage: correlation_table.py ENDS SIGNOFF_TSV_SLOW SIGNOFF_TSV_FAST LABEL=FILE.tsv[+FILE.tsv]...

ENDS holds lines "max|min endpoint". Setup is read at slow, hold at fast.
The sign-off figures are taken from the slack lines of its timing facts,
each other column gives its difference to sign-off. A column may join the
files of sessions that each loaded one corner.
"""
import sys


def signoff(path, side):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and words[1] == side:
                slack = float(words[4])
                slacks[words[5]] = min(slack, slacks.get(words[5], slack))
    if not slacks:
        sys.exit(f"FAIL: no {side} slack in {path}")
    return slacks


def ours(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            corner, side, endpoint, slack, _ = line.rstrip("\n").split("\t")
            if slack == "none":
                sys.exit(f"FAIL: {path}: no path to {endpoint}")
            slacks[(corner, side, endpoint)] = float(slack)
    return slacks


def short(endpoint):
    return endpoint.replace("$_DFF_PP0_", "").replace("$_DFFE_PP0P_", "").replace("u_buffer.", "").replace("u_macro/", "")


def main():
    ends = [line.split() for line in open(sys.argv[1]) if line.strip()]
    reference = {"max": signoff(sys.argv[2], "max"), "min": signoff(sys.argv[3], "min")}
    columns = [argument.split("=", 1) for argument in sys.argv[4:]]
    timings = []
    for label, paths in columns:
        slacks = {}
        for path in paths.split("+"):
            slacks.update(ours(path))
        timings.append((label, slacks))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Endpoint\n     - Sign-off")
    for label, _ in timings:
        print(f"     - {label}")
    for side in ("max", "min"):
        corner = "slow" if side == "max" else "fast"
        for _, endpoint in [end for end in ends if end[0] == side]:
            if endpoint not in reference[side]:
                sys.exit(f"FAIL: sign-off has no {side} slack at {endpoint}")
            base = reference[side][endpoint]
            print(f"   * - ``{short(endpoint)}`` ({'setup' if side == 'max' else 'hold'})")
            print(f"     - {base:+.3f}")
            for label, slacks in timings:
                key = (corner, side, endpoint)
                if key not in slacks:
                    sys.exit(f"FAIL: column {label} has no {side} slack at {endpoint} at {corner}")
                else:
                    print(f"     - {slacks[key] - base:+.3f}")


main()
