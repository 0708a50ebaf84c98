#!/usr/bin/env python3
"""Choose the places of the spare groups' flip-flops on a routed layout."""

import argparse

import numpy as np


def read_plan_input(path):
    cells = []
    spots = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "cell":
                cells.append((int(words[1]), int(words[2])))
            elif words[0] == "spot":
                spots.append((words[1], int(words[2]), int(words[3]), int(words[4]), int(words[5]), int(words[6])))
            else:
                raise SystemExit(f"{path}: cannot read line: {line.strip()}")
    return np.array(cells, dtype=np.int64), spots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--reach", type=int, required=True, help="reach in database units")
    parser.add_argument("--need", type=int, required=True, help="free row length a group needs, database units")
    parser.add_argument("--groups", type=int, required=True, help="most groups to place")
    parser.add_argument("--width", type=int, required=True, help="flip-flop width, database units")
    parser.add_argument("--crossing", type=int, default=0, help="cells a place under routed Metal1 counts less")
    args = parser.parse_args()

    cells, spots = read_plan_input(args.input)
    if len(cells) == 0 or len(spots) == 0:
        raise SystemExit(f"{args.input}: no cells or no free spans")

    # A group spreads further where the free row length round its
    # flip-flop is short, and so serves a smaller diamond.
    order = np.argsort(cells[:, 0], kind="stable")
    xs = cells[order, 0]
    served_by = []
    for _, _, x, y, free, _ in spots:
        extent = args.reach // 10 if free >= 2 * args.need else args.reach // 6 if free >= args.need else args.reach // 4
        radius = args.reach - extent
        low = np.searchsorted(xs, x - radius, side="left")
        high = np.searchsorted(xs, x + radius, side="right")
        window = order[low:high]
        near = window[np.abs(cells[window, 0] - x) + np.abs(cells[window, 1] - y) <= radius]
        served_by.append(near)

    # Lazy greedy cover: a spot's count of unserved cells only falls, so a
    # spot whose fresh score still tops the next stale one is the best. A
    # spot under routed Metal1 scores the charge less than it serves.
    unserved = np.ones(len(cells), dtype=bool)
    charge = np.array([0 if spot[5] else args.crossing for spot in spots], dtype=np.int64)
    exhausted = np.iinfo(np.int64).min // 2
    counts = np.array([len(near) for near in served_by], dtype=np.int64) - charge
    taken = []
    used = {}
    while len(taken) < args.groups:
        best = -1
        while True:
            candidate = int(np.argmax(counts))
            if counts[candidate] <= exhausted:
                break
            fresh = int(unserved[served_by[candidate]].sum())
            row, left = spots[candidate][0], spots[candidate][1]
            if any(left < other + args.width and other < left + args.width for other in used.get(row, [])):
                fresh = 0
            score = fresh - charge[candidate] if fresh > 0 else exhausted
            if score == counts[candidate]:
                best = candidate
                break
            counts[candidate] = score
        if best < 0:
            break
        served = int(unserved[served_by[best]].sum())
        taken.append((best, served))
        used.setdefault(spots[best][0], []).append(spots[best][1])
        unserved[served_by[best]] = False
        counts[best] = exhausted

    with open(args.output, "w") as file:
        for index, served in taken:
            row, left, x, y, free, _ = spots[index]
            file.write(f"{row} {left} {x} {y} {served}\n")
    crossed = sum(1 for index, _ in taken if not spots[index][5])
    print(f"spare plan: {len(taken)} groups ({crossed} under routed Metal1), "
          f"{int((~unserved).sum())} of {len(cells)} cells within the estimated reach")


if __name__ == "__main__":
    main()
