"""Spare-group places: a greedy cover of the row points by candidate sites.

Input lines are "point X Y REACH" and "site X Y DENSITY" (um, cells per um2). Each step takes the
site that reaches the most uncovered points, and among sites within 2% of the best, the emptiest.
The output has one "X Y" line a group.
"""

import sys

import numpy


def main(source, target):
    points, reach, sites, density = [], [], [], []
    with open(source) as lines:
        for line in lines:
            kind, *values = line.split()
            if kind == "point":
                points.append((float(values[0]), float(values[1])))
                reach.append(float(values[2]))
            elif kind == "site":
                sites.append((float(values[0]), float(values[1])))
                density.append(float(values[2]))
            else:
                raise SystemExit(f"spare plan: unreadable line {line!r}")
    if not points or not sites:
        raise SystemExit("spare plan: no points or no sites")
    points = numpy.array(points)
    reach = numpy.array(reach)
    sites = numpy.array(sites)
    density = numpy.array(density)

    reaches = numpy.zeros((len(sites), len(points)), dtype=bool)
    for first in range(0, len(sites), 256):
        block = sites[first:first + 256]
        distance = numpy.abs(block[:, None, 0] - points[None, :, 0]) + numpy.abs(block[:, None, 1] - points[None, :, 1])
        reaches[first:first + 256] = distance <= reach[None, :]
    uncovered = numpy.ones(len(points), dtype=bool)
    chosen = []
    while uncovered.any():
        gain = reaches[:, uncovered].sum(axis=1)
        best = gain.max()
        if best == 0:
            left = points[uncovered]
            raise SystemExit(f"spare plan: {len(left)} points out of reach of every site, first at {left[0]}")
        near_best = numpy.flatnonzero(gain >= 0.98 * best)
        site = near_best[numpy.argmin(density[near_best])]
        chosen.append(site)
        uncovered &= ~reaches[site]

    with open(target, "w") as output:
        for site in chosen:
            output.write(f"{sites[site, 0]:.3f} {sites[site, 1]:.3f}\n")
    print(f"spare plan: {len(chosen)} groups cover {len(points)} points")


if __name__ == "__main__":
    main(*sys.argv[1:])
