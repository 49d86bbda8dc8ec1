#!/usr/bin/env python3
"""Spare cluster centres over a level's logic cells, with a bound on the farthest cell."""

import argparse
import math
import sys

import numpy as np


def read_cells(path):
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"spare_targets: {path}:{number}: expected x and y, got {line.strip()!r}")
            cells.append((int(words[0]), int(words[1])))
    if not cells:
        sys.exit(f"spare_targets: {path}: no logic cells")
    return np.array(cells, dtype=float)


def nearest(cells, centres):
    distance = np.sqrt(((cells[:, None, :] - centres[None, :, :]) ** 2).sum(-1))
    owner = distance.argmin(1)
    return owner, distance[np.arange(len(cells)), owner], distance


# First centres
# The cells sorted by x are cut into columns, each sorted by y into groups of equal count, and each
# group's mean is a centre, as the weighted targets of releases 1.3 and 1.4 begin.
def first_centres(cells, count):
    total = len(cells)
    order = np.lexsort((cells[:, 1], cells[:, 0]))
    width = max(1.0, np.ptp(cells[:, 0]))
    height = max(1.0, np.ptp(cells[:, 1]))
    columns = max(1, min(count, round(math.sqrt(count * width / height))))
    centres = []
    for column in range(columns):
        first, end = column * count // columns, (column + 1) * count // columns
        strip = cells[order[first * total // count:end * total // count]]
        strip = strip[np.lexsort((strip[:, 0], strip[:, 1]))]
        seeds = end - first
        for seed in range(seeds):
            group = strip[seed * len(strip) // seeds:(seed + 1) * len(strip) // seeds]
            centres.append(group.mean(0))
    return np.array(centres)


# Each centre steps towards the geometric median of its cells (one Weiszfeld step), as far as every
# cell that it serves stays within the bound. A cell only ever changes to a nearer centre, so a
# bound that holds keeps holding while the mean falls.
def settle(cells, centres, bound, rounds):
    for round_number in range(1, rounds + 1):
        owner, distance, _ = nearest(cells, centres)
        moved = centres.copy()
        for index in range(len(centres)):
            mine = owner == index
            if not mine.any():
                continue
            served = cells[mine]
            weight = 1.0 / np.maximum(distance[mine], 1.0)
            goal = (served * weight[:, None]).sum(0) / weight.sum()
            for share in (1.0, 0.5, 0.25, 0.125, 0.0):
                step = centres[index] + (goal - centres[index]) * share
                farthest = np.sqrt(((served - step) ** 2).sum(1)).max()
                if bound is None or farthest <= bound or share == 0.0:
                    moved[index] = step
                    break
        if np.abs(moved - centres).max() < 0.5:
            return moved, round_number
        centres = moved
    return centres, rounds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="one logic cell a line: x y in database units")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--bound", type=float, required=True, help="farthest cell from its centre, database units")
    parser.add_argument("--moves", type=int, default=32)
    args = parser.parse_args()
    cells = read_cells(args.cells)
    if len(cells) < args.count:
        sys.exit(f"spare_targets: {len(cells)} logic cells for {args.count} clusters")

    # Centres for the mean alone
    centres, rounds = settle(cells, first_centres(cells, args.count), None, 200)
    owner, distance, _ = nearest(cells, centres)
    print(f"spare_targets: geometric medians after {rounds} rounds, mean {distance.mean():.0f} "
          f"worst {distance.max():.0f}", file=sys.stderr)

    medians = centres.copy()
    covered = cover_by_moves(cells, centres, args.bound, args.moves)
    if covered is None:
        print("spare_targets: moves leave cells beyond the bound, so far cells gain weight instead",
              file=sys.stderr)
        covered = cover_by_weight(cells, medians, args.bound, 3000)
    if covered is None:
        sys.exit("spare_targets: cells beyond the bound after both covers")
    centres, how = covered
    centres, rounds = settle(cells, centres, args.bound, 300)
    owner, distance, _ = nearest(cells, centres)
    print(f"spare_targets: {how}, settled in {rounds} rounds, mean {distance.mean():.0f} "
          f"worst {distance.max():.0f}", file=sys.stderr)
    for x, y in np.rint(centres).astype(int):
        print(x, y)


# Cover by moves
# While a cell lies beyond the bound, the centre whose cells lose least by going to their next
# nearest centre, and whose every cell has another centre within the bound, moves to the far
# cell that brings the most far cells within the bound. The centres then settle under the bound.
def cover_by_moves(cells, centres, bound, limit):
    moves = 0
    while True:
        owner, distance, every = nearest(cells, centres)
        far = distance > bound
        if not far.any():
            return centres, f"{moves} moves"
        second = np.sort(every, axis=1)[:, 1]
        loss = np.bincount(owner, weights=second - distance, minlength=len(centres))
        keeps = np.bincount(owner[second > bound], minlength=len(centres)) > 0
        loss[keeps] = np.inf
        if moves == limit or np.isinf(loss).all():
            return None
        taken = int(np.argmin(loss))
        far_cells = cells[far]
        reach = np.sqrt(((far_cells[:, None, :] - far_cells[None, :, :]) ** 2).sum(-1)) <= bound
        best = int(np.lexsort((far_cells[:, 1], far_cells[:, 0], -reach.sum(1)))[0])
        target = far_cells[reach[best]].mean(0)
        if np.sqrt(((far_cells[reach[best]] - target) ** 2).sum(1)).max() > bound:
            target = far_cells[best]
        centres[taken] = target
        moves += 1
        centres, _ = settle(cells, centres, bound, 200)


# Cover by weight
# Each round, every cell beyond the bound weighs a tenth more, and each centre goes to the weighted
# geometric median of its cells.
def cover_by_weight(cells, centres, bound, limit):
    weight = np.ones(len(cells))
    for round_number in range(limit):
        owner, distance, _ = nearest(cells, centres)
        far = distance > bound
        if not far.any():
            return centres, f"far cells weighted for {round_number} rounds"
        weight[far] *= 1.1
        moved = centres.copy()
        for index in range(len(centres)):
            mine = owner == index
            if mine.any():
                pull = weight[mine] / np.maximum(distance[mine], 1000.0)
                moved[index] = (cells[mine] * pull[:, None]).sum(0) / pull.sum()
        centres = moved
    return None


if __name__ == "__main__":
    main()
