#!/usr/bin/env python3
"""Compare two SPEF files net by net.

Usage: compare_spef.py A.spef B.spef [NET_PATTERN]

For each net in both files: total capacitance (in pF, each file's C_UNIT
applied), ground capacitance, coupling capacitance and the sum of resistors.
Prints the ratio B/A of each figure over all nets (median and percentiles),
and over the nets whose names match NET_PATTERN, if given.
"""
import re
import statistics
import sys


def read(path):
    names = {}
    nets = {}
    c_unit = None
    r_unit = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * c_unit, 0.0, 0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CONN"):
                section = None
            elif net is not None and section and line[:1].isdigit():
                words = line.split()
                if section == "cap":
                    value = float(words[-1]) * c_unit
                    nets[net][2 if len(words) == 4 else 1] += value
                else:
                    nets[net][3] += float(words[-1]) * r_unit
            elif line.startswith("*") and net is None:
                match = re.match(r"^(\*\d+)\s+(\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2)
    if c_unit is None or r_unit is None:
        sys.exit(f"{path}: no C_UNIT or R_UNIT")
    return nets


def quantiles(values):
    values = sorted(values)
    pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return "p5 %.3f  p50 %.3f  p95 %.3f  mean %.3f" % (pick(0.05), pick(0.5), pick(0.95), statistics.fmean(values))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    first = read(sys.argv[1])
    second = read(sys.argv[2])
    common = sorted(set(first) & set(second))
    if not common:
        sys.exit("FAIL: no net is in both files")
    print(f"nets: {len(first)} and {len(second)}, {len(common)} in both")
    groups = [("all nets", common)]
    if len(sys.argv) == 4:
        pattern = re.compile(sys.argv[3])
        groups.append((f"nets matching {sys.argv[3]}", [n for n in common if pattern.search(n)]))
    for label, nets in groups:
        print(label, len(nets))
        for index, figure in enumerate(["total C", "ground C", "coupling C", "resistance"]):
            ratios = [second[n][index] / first[n][index] for n in nets if first[n][index] > 0 and second[n][index] > 0]
            if ratios:
                print(f"  {figure:11s} B/A over {len(ratios)} nets: {quantiles(ratios)}")
            total_a = sum(first[n][index] for n in nets)
            total_b = sum(second[n][index] for n in nets)
            print(f"  {figure:11s} sums A {total_a:.6g} B {total_b:.6g}")


main()
