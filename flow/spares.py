#!/usr/bin/env python3
"""Spare cluster centres over a placed level's logic.

Reads the logic cells' places and the areas where no cluster may stand, and
writes one centre a line. Centres are chosen until no logic cell lies farther
than the reach from one, by Manhattan distance, and then up to the planned
count.
"""

import argparse
import sys

BUCKET = 20.0


def read_input(path):
    cells = []
    keepouts = []
    excludes = []
    sites = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cell":
                cells.append((float(fields[1]), float(fields[2])))
            elif fields[0] == "keepout":
                keepouts.append(tuple(float(value) for value in fields[1:5]))
            elif fields[0] == "exclude":
                excludes.append(tuple(float(value) for value in fields[1:5]))
            elif fields[0] == "site":
                sites.append((float(fields[1]), float(fields[2])))

            else:
                raise SystemExit(f"spares: unparsed line: {line.strip()}")
    # cells that the first placement left over another domain's region are
    # moved out by legalization, so they count for neither
    kept = [cell for cell in cells if allowed(cell, excludes)]
    # free sites count as logic to come, where a cluster may stand
    kept += [site for site in sites if allowed(site, keepouts) and allowed(site, excludes)]
    return kept, keepouts


def buckets_of(cells):
    counts = {}
    for x, y in cells:
        key = (int(x // BUCKET), int(y // BUCKET))
        counts[key] = counts.get(key, 0) + 1
    return [((i + 0.5) * BUCKET, (j + 0.5) * BUCKET, count) for (i, j), count in counts.items()]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def worst(points, centres):
    """Farthest point from its nearest centre, and that distance."""
    best_point = None
    best = -1.0
    for point in points:
        nearest = min(distance(point, centre) for centre in centres)
        if nearest > best:
            best = nearest
            best_point = point
    return best_point, best


def allowed(point, keepouts):
    x, y = point[0], point[1]
    return not any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in keepouts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--clusters", type=int, required=True, help="planned count")
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan")
    args = parser.parse_args()

    cells, keepouts = read_input(args.input)
    if not cells:
        raise SystemExit("spares: no logic cells")
    points = buckets_of(cells)
    wanted = max(1, args.clusters)

    # greedy cover: each new centre is the bucket of logic outside the
    # keep-outs that brings the most uncovered logic within reach; centres are
    # then added at the logic farthest from the rest up to the planned count
    candidates = [point for point in points if allowed(point, keepouts)]
    if not candidates:
        raise SystemExit("spares: every logic bucket lies in a keep-out")
    covers = [{index for index, point in enumerate(points) if distance(point, candidate) <= args.reach}
              for candidate in candidates]
    uncovered = set(range(len(points)))
    centres = []
    while uncovered:
        best = max(range(len(candidates)), key=lambda k: sum(points[i][2] for i in covers[k] & uncovered))
        if not covers[best] & uncovered:
            far = max(uncovered, key=lambda i: points[i][2])
            raise SystemExit(f"spares: logic at {points[far][0]:.0f} {points[far][1]:.0f} has no place for a "
                             f"cluster within {args.reach:.0f} um")
        centres.append(candidates[best][:2])
        uncovered -= covers[best]
    nearest = [min(distance(point, centre) for centre in centres) for point in candidates]
    while len(centres) < wanted:
        far = max(range(len(candidates)), key=nearest.__getitem__)
        centres.append(candidates[far][:2])
        nearest = [min(old, distance(point, centres[-1])) for old, point in zip(nearest, candidates)]
    best_reach = worst(points, centres)[1]

    with open(args.output, "w") as handle:
        for x, y in sorted(centres, key=lambda centre: (round(centre[1] / 100), centre[0])):
            handle.write(f"{x:.2f} {y:.2f}\n")
    print(f"spares: {len(centres)} clusters for {len(cells)} logic cells, largest distance {best_reach:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
