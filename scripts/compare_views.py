#!/usr/bin/env python3
"""Compares two releases' timing models: minimum periods, the largest change of each arc type,
and with --moved PS every arc that moved by more than PS picoseconds."""

import re
import sys
from pathlib import Path

GROUP = re.compile(r"timing\s*\(\s*\)\s*\{")


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def read_model(path):
    """Arcs as {(pin, related pin, timing type, table): [values]}."""
    text = Path(path).read_text()
    arcs = {}
    for match in GROUP.finditer(text):
        end = block_end(text, match.end() - 1)
        group = text[match.start():end]
        pins = [pin for pin in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text[:match.start()])]
        if not pins:
            raise SystemExit(f"{path}: timing group at {match.start()} is in no pin")
        pin = pins[-1].group(1)
        related = re.search(r'related_pin\s*:\s*"([^"]*)"', group)
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", group)
        if not kind:
            raise SystemExit(f"{path}: timing group of {pin} without a timing_type")
        condition = "early" if re.search(r"sdf_cond\s*:", group) else ""
        for table in re.finditer(r"(\w+)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(([^)]*)\)", group):
            values = [float(value) for row in re.findall(r'"([^"]*)"', table.group(2)) for value in row.split(",")]
            key = (pin, related.group(1) if related else "", kind.group(1) + condition, table.group(1))
            if key in arcs:
                raise SystemExit(f"{path}: {key} stands twice")
            arcs[key] = values
    if not arcs:
        raise SystemExit(f"{path}: no timing groups")
    return arcs


def main():
    arguments = sys.argv[1:]
    moved_ps = None
    if len(arguments) == 4 and arguments[0] == "--moved":
        moved_ps = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 2:
        raise SystemExit("usage: compare_views.py [--moved PS] OLD.lib NEW.lib")
    old, new = (read_model(path) for path in arguments)
    failed = 0
    if set(old) != set(new):
        for key in sorted(set(old) ^ set(new))[:10]:
            print(f"FAIL arcs: {key} only in {'the old' if key in old else 'the new'} model")
        failed = 1
    for key in sorted(set(old) & set(new)):
        if key[2] == "minimum_period" and key[3] == "rise_constraint":
            print(f"minimum period {key[0]}: {old[key][0]:.3f} ns -> {new[key][0]:.3f} ns")
    worst = {}
    moved = []
    for key in set(old) & set(new):
        if len(old[key]) != len(new[key]):
            print(f"FAIL arcs: {key} changed its table size")
            failed = 1
            continue
        change = max(abs(a - b) for a, b in zip(old[key], new[key]))
        kind = key[2]
        if moved_ps is not None and 1000 * change > moved_ps:
            moved.append((key, change))
        if kind not in worst or change > worst[kind][0]:
            worst[kind] = (change, key)
    for kind in sorted(worst):
        change, key = worst[kind]
        print(f"largest change of {kind}: {1000 * change:.1f} ps ({key[0]} from {key[1] or '-'}, {key[3]})")
    if moved_ps is not None:
        # Delays and constraints apart from the output slews
        for label, tables in (("delays and constraints", lambda name: "transition" not in name),
                              ("output slews", lambda name: "transition" in name)):
            arcs = sorted({key[:3] for key, _ in moved if tables(key[3])})
            total = len({key[:3] for key in old if tables(key[3])})
            print(f"arcs whose {label} moved by more than {moved_ps:g} ps: {len(arcs)} of {total}")
            for arc in arcs:
                change, table = max((value, key[3]) for key, value in moved if key[:3] == arc and tables(key[3]))
                print(f"  {arc[0]} from {arc[1] or '-'}, {arc[2]}: {1000 * change:.1f} ps ({table})")
    return failed


if __name__ == "__main__":
    sys.exit(main())
