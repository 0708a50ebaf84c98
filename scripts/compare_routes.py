#!/usr/bin/env python3
"""Counts the nets whose wiring differs between two DEFs of one design, clock nets apart."""

import re
import sys


def read_nets(path):
    """Each regular net's text, and whether it is a clock net."""
    nets = {}
    with open(path) as file:
        inside = False
        name = None
        lines = []
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                lines = [line]
            elif name is not None:
                lines.append(line)
            if name is not None and line.rstrip().endswith(";"):
                text = "".join(lines)
                nets[name] = (text, bool(re.search(r"\+ USE CLOCK\b", text)))
                name = None
    if not nets:
        raise SystemExit(f"{path}: no NETS section")
    return nets


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_routes.py OLD.def NEW.def")
    old, new = (read_nets(path) for path in sys.argv[1:])
    changed = sorted(name for name in old if name in new and old[name][0] != new[name][0])
    clocks = [name for name in changed if new[name][1]]
    print(f"nets: {len(old)} before, {len(new)} after, {len(set(new) - set(old))} new, "
          f"{len(set(old) - set(new))} gone")
    print(f"rerouted: {len(changed)} nets, {len(clocks)} of them clock nets")
    for name in clocks:
        print(f"rerouted clock net: {name}")


if __name__ == "__main__":
    main()
