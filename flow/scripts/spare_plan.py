"""Places for the spare-cell groups: the fewest that reach every bin of row sites.

The input, written by flow/scripts/3_1_spares.tcl, gives the radius, the bins' centres and each
place's outline and centre in database units; the chosen places are printed one index a line.
"""
import sys

import numpy


def read(path):
    bins, places, radius = [], [], None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "radius":
                radius = float(fields[1])
            elif fields[0] == "bin":
                bins.append([float(fields[1]), float(fields[2])])
            elif fields[0] == "place":
                places.append([float(value) for value in fields[1:7]])
            else:
                raise SystemExit(f"spare_plan: unparsed line '{line.strip()}'")
    if radius is None or not bins or not places:
        raise SystemExit("spare_plan: the input lacks the radius, the bins or the places")
    return numpy.array(bins), numpy.array(places), radius


def overlapping(places):
    x0, y0, x1, y1 = (places[:, k] for k in range(4))
    return (x0[:, None] < x1[None, :]) & (x0[None, :] < x1[:, None]) & (y0[:, None] < y1[None, :]) & (y0[None, :] < y1[:, None])


def plan(bins, places, radius):
    reach = numpy.zeros((len(places), len(bins)), bool)
    for start in range(0, len(places), 256):
        dx = places[start:start + 256, 4][:, None] - bins[:, 0][None, :]
        dy = places[start:start + 256, 5][:, None] - bins[:, 1][None, :]
        reach[start:start + 256] = dx * dx + dy * dy <= radius * radius
    reached_by = reach.sum(axis=0)
    if (reached_by == 0).any():
        raise SystemExit(f"spare_plan: {(reached_by == 0).sum()} bins out of the reach of every place")
    clash = overlapping(places)

    # greedy start: the hardest bin not yet reached, then the place that reaches it and the most others
    free = numpy.ones(len(places), bool)
    uncovered = numpy.ones(len(bins), bool)
    chosen = []
    while uncovered.any():
        hard = numpy.where(uncovered, reached_by, numpy.iinfo(reached_by.dtype).max)
        target = int(numpy.argmin(hard))
        options = numpy.flatnonzero(reach[:, target] & free)
        if not len(options):
            raise SystemExit(f"spare_plan: no free place reaches bin {target}")
        gains = (reach[options] & uncovered).sum(axis=1)
        best = int(options[int(numpy.argmax(gains))])
        chosen.append(best)
        free &= ~clash[best]
        uncovered &= ~reach[best]

    def prune(chosen):
        count = reach[chosen].sum(axis=0)
        kept = list(chosen)
        for place in reversed(chosen):
            if (count[reach[place]] >= 2).all():
                kept.remove(place)
                count -= reach[place]
        return kept

    chosen = prune(chosen)

    # two for one: a pair of groups within twice the radius of each other replaced by one place
    improved = True
    while improved:
        improved = False
        count = reach[chosen].sum(axis=0)
        centres = places[chosen][:, 4:6]
        for a in range(len(chosen)):
            for b in range(a + 1, len(chosen)):
                if numpy.hypot(*(centres[a] - centres[b])) > 2 * radius:
                    continue
                pair = reach[chosen[a]].astype(int) + reach[chosen[b]]
                alone = (count - pair == 0) & (pair > 0)
                others = [place for k, place in enumerate(chosen) if k not in (a, b)]
                allowed = ~clash[others].any(axis=0)
                fits = numpy.flatnonzero(allowed & reach[:, alone].all(axis=1))
                if len(fits):
                    chosen = prune(others + [int(fits[0])])
                    improved = True
                    break
            if improved:
                break
    return sorted(chosen)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: spare_plan.py INPUT")
    bins, places, radius = read(sys.argv[1])
    for place in plan(bins, places, radius):
        print(place)


if __name__ == "__main__":
    main()
