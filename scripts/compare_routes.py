#!/usr/bin/env python3
"""Counts the nets whose wiring differs between two DEFs of one design, clock nets apart.

With --expect FILE it fails on a rerouted clock net, a net gone, and any
rerouted net that FILE does not name (one net a line).
"""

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
    arguments = sys.argv[1:]
    expected = None
    if len(arguments) == 4 and arguments[0] == "--expect":
        with open(arguments[1]) as file:
            expected = {line.strip().replace("\\", "") for line in file if line.strip()}
        arguments = arguments[2:]
    if len(arguments) != 2:
        raise SystemExit("usage: compare_routes.py [--expect FILE] OLD.def NEW.def")
    old, new = (read_nets(path) for path in arguments)
    changed = sorted(name for name in old if name in new and old[name][0] != new[name][0])
    clocks = [name for name in changed if new[name][1]]
    gone = sorted(set(old) - set(new))
    print(f"nets: {len(old)} before, {len(new)} after, {len(set(new) - set(old))} new, "
          f"{len(gone)} gone")
    print(f"rerouted: {len(changed)} nets, {len(clocks)} of them clock nets")
    for name in clocks:
        print(f"rerouted clock net: {name}")
    if expected is None:
        return 0
    unexpected = [name for name in changed if name.replace("\\", "") not in expected]
    faults = [f"clock net {name} rerouted" for name in clocks]
    faults += [f"net {name} gone" for name in gone]
    faults += [f"net {name} rerouted, which the change does not name" for name in unexpected]
    for fault in faults:
        print(f"FAIL routes: {fault}")
    if not faults:
        print(f"PASS routes: only the {len(changed)} nets that the change names were rerouted, no clock net")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
