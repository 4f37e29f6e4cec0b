"""Sites of the spare-cell clusters of one level."""

import argparse
import fnmatch
import json
import math
import re
import sys

import numpy


def netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    if not names:
        sys.exit(f"spare sites: no cell instance found in {path}")
    return names


def placed_instances(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"spare sites: {path}:{number}: expected 6 fields, got {len(fields)}")
            name, master, x, y, domain, area = fields
            rows.append((name, master, float(x), float(y), domain, float(area)))
    if not rows:
        sys.exit(f"spare sites: {path} is empty")
    return rows


def row_boxes(path):
    boxes = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"spare sites: {path}:{number}: expected 4 fields, got {len(fields)}")
            boxes.append(tuple(float(field) for field in fields))
    return boxes


def density_limits(cells, rows, window, cluster_area):
    """For each point, the worst density that a cluster there would give a
    window around it, on the placement's grid of 0.27 um."""
    step = 0.27
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[2] for row in rows)
    y1 = max(row[3] for row in rows)
    columns = int(numpy.ceil((x1 - x0) / step)) + 1
    lines = int(numpy.ceil((y1 - y0) / step)) + 1
    filled = numpy.zeros((lines, columns))
    placeable = numpy.zeros((lines, columns))
    for rx0, ry0, rx1, ry1 in rows:
        line = int(round((ry0 - y0) / step))
        first, last = int(round((rx0 - x0) / step)), int(round((rx1 - x0) / step))
        placeable[line, first:last] += step * step
    for x, y, area in cells:
        line = min(lines - 1, max(0, int((y - y0) / step)))
        column = min(columns - 1, max(0, int((x - x0) / step)))
        filled[line, column] += area
    span = max(1, int(round(window / step)))
    def window_sums(grid):
        table = numpy.zeros((lines + 1, columns + 1))
        table[1:, 1:] = grid.cumsum(0).cumsum(1)
        return table[span:, span:] - table[:-span, span:] - table[span:, :-span] + table[:-span, :-span]
    cell_sum = window_sums(filled)
    row_sum = window_sums(placeable)
    counted = row_sum >= 0.3 * (span * step) ** 2
    after = numpy.where(counted, (cell_sum + cluster_area) / numpy.maximum(row_sum, 1e-9), 0.0)

    def worst_at(site):
        column = int((site[0] - x0) / step)
        line = int((site[1] - y0) / step)
        block = after[max(0, line - span + 1):line + 1, max(0, column - span + 1):column + 1]
        return float(block.max()) if block.size else 0.0
    return worst_at


def reaches(candidates, points, radius, grid):
    bins = {}
    for index, (x, y) in points.items():
        bins.setdefault((math.floor(x / grid), math.floor(y / grid)), []).append(index)
    span = int(math.ceil(radius / grid)) + 1
    found = {}
    for site in candidates:
        column, row = math.floor(site[0] / grid), math.floor(site[1] / grid)
        reach = set()
        for near_column in range(column - span, column + span + 1):
            for near_row in range(row - span, row + span + 1):
                for index in bins.get((near_column, near_row), ()):
                    x, y = points[index]
                    if math.hypot(x - site[0], y - site[1]) <= radius:
                        reach.add(index)
        found[site] = frozenset(reach)
    return found


def best_site(candidates, reach, wanted):
    best = None
    best_reach = set()
    for site in candidates:
        covered = reach[site] & wanted
        if len(covered) > len(best_reach):
            best, best_reach = site, covered
    return best, best_reach


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--definition", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--rows", required=True)
    parser.add_argument("--masters", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.definition) as file:
        definition = json.load(file)
    level = definition["levels"][args.level]
    radius = definition["site_radius_um"]
    grid = definition["grid_um"]

    logic_names = netlist_instances(args.netlist)
    placed = placed_instances(args.placed)
    logic = [row for row in placed if row[0].replace("\\", "") in logic_names]
    if len(logic) < 0.9 * len(logic_names):
        sys.exit(f"spare sites: only {len(logic)} of {len(logic_names)} synthesized instances are placed")
    registers = [row for row in placed if row[4] != "-"]

    # grid points, each with the logic cells in its square
    points = {index: (row[2], row[3]) for index, row in enumerate(logic)}
    candidates = sorted({(round(x / grid) * grid, round(y / grid) * grid) for x, y in points.values()})

    # A site is left out where its cluster would push a window of the
    # placement's density check over the limit.
    rows = row_boxes(args.rows)
    area_of = {}
    with open(args.masters) as table:
        for line in table:
            name, area = line.split()
            area_of[name] = float(area)
    masters = [(cell["master"], cell["count"]) for cell in level["cells"]]
    missing = [master for master, _ in masters if master not in area_of]
    if missing:
        sys.exit(f"spare sites: the libraries hold no {', '.join(missing)}")
    cluster_area = sum(area_of[master] * count for master, count in masters)
    worst_at = density_limits([(row[2], row[3], row[5]) for row in placed], rows,
                              definition["density_window_um"], cluster_area)
    crowded = {site for site in candidates if worst_at(site) > definition["max_site_density"]}
    every_site = candidates
    candidates = [site for site in every_site if site not in crowded]
    print(f"clusters of {cluster_area:.2f} um2, {len(crowded)} crowded sites left out, {len(candidates)} remain")

    reach = reaches(every_site, points, radius, grid)
    sites = []
    uncovered = set(points)
    for named in level["named"]:
        members = {index for index in points
                   if any(fnmatch.fnmatchcase(logic[index][0], pattern) for pattern in named["logic"])}
        if not members:
            sys.exit(f"spare sites: cluster {named['name']} matches no logic cell")
        site, covered = best_site(candidates, reach, members)
        if not covered:
            site, covered = best_site(every_site, reach, members)
        sites.append((named["name"], site))
        uncovered -= reach[site]

    # A cell already within the cover radius, less a margin for the
    # legalizer, needs no cluster of its own.
    reach_far = definition["cover_radius_um"] - 2.0
    def drop_near(site):
        return {index for index in uncovered if math.hypot(points[index][0] - site[0], points[index][1] - site[1]) <= reach_far}

    for _, site in sites:
        uncovered -= drop_near(site)
    number = 0
    while uncovered:
        site, covered = best_site(candidates, reach, uncovered)
        if not covered:
            site, covered = best_site(every_site, reach, uncovered)
        number += 1
        sites.append((f"c{number:02d}", site))
        uncovered -= covered
        uncovered -= drop_near(site)

    # A numbered cluster whose cells all lie within reach of the others is
    # left out, the latest first.
    def within(index, site):
        return math.hypot(points[index][0] - site[0], points[index][1] - site[1]) <= reach_far
    named_count = len(level["named"])
    for position in range(len(sites) - 1, named_count - 1, -1):
        others = [site for number, (_, site) in enumerate(sites) if number != position]
        if all(any(within(index, site) for site in others) for index in points if within(index, sites[position][1])):
            del sites[position]
    sites = sites[:named_count] + [(f"c{number:02d}", site) for number, (_, site) in enumerate(sites[named_count:], 1)]

    # each cluster's flops take the clock of most registers around it
    with open(args.output, "w") as output:
        output.write(f"tie {definition['tie']} {definition['tie_fanout']}\n")
        for name, (x, y) in sites:
            nearby = {}
            for row in registers:
                if math.hypot(row[2] - x, row[3] - y) <= radius:
                    nearby[row[4]] = nearby.get(row[4], 0) + 1
            if nearby:
                domain = max(sorted(nearby), key=lambda clock: nearby[clock])
            else:
                domain = min(registers, key=lambda row: math.hypot(row[2] - x, row[3] - y))[4]
            for cell in level["cells"]:
                clock = domain if cell["kind"] == "flop" else "-"
                for copy in range(cell["count"]):
                    output.write(f"cell spare_{name} spare_{name}_{cell['kind']}_{copy} {cell['master']} {x:.3f} {y:.3f} {clock}\n")
    print(f"{len(sites)} spare clusters for {len(logic)} logic cells")


if __name__ == "__main__":
    main()
