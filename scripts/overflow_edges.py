#!/usr/bin/env python3
"""Where the global route's overflow edges lie, and which of a second layout's
changed nets cross them.

    scripts/overflow_edges.py CONGESTION_RPT [--base BASE.def --changed CHANGED.def]

Each edge of the congestion report is given with its place, direction, tracks
over capacity and the unit that most of its nets belong to. With two DEFs, the
nets whose wiring differs between them are found, and every one whose wire
passes through an overflow edge's box is listed.
"""
import argparse
import collections
import re
import sys

HORIZONTAL_LAYERS = "M2, M4, M6"
VERTICAL_LAYERS = "M3, M5, M7"


# CONGESTION REPORT
def read_edges(path):
    edges = []
    current = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("violation type:"):
                current = {"direction": line.split(":", 1)[1].strip().split()[0], "nets": []}
                edges.append(current)
            elif line.startswith("srcs:") and current is not None:
                current["nets"] = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
            elif line.startswith("comment:") and current is not None:
                match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
                if not match:
                    sys.exit(f"overflow edges: unread line: {line}")
                current["capacity"], current["usage"], current["over"] = map(int, match.groups())
            elif line.startswith("bbox") and current is not None:
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                if len(numbers) != 4:
                    sys.exit(f"overflow edges: unread box: {line}")
                current["box"] = numbers
            elif line:
                sys.exit(f"overflow edges: unread line: {line}")
    for edge in edges:
        if "box" not in edge or "over" not in edge:
            sys.exit("overflow edges: an edge of the report has no box or count")
    return edges


def unit_of(net):
    name = net.replace("\\", "")
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.(u_\w+)?", name)
    if match:
        return f"lane {match.group(1)}" + (f" {match.group(2)[2:]}" if match.group(2) else "")
    match = re.match(r"(u_\w+)\.", name)
    if match:
        return match.group(1)[2:].replace("_", " ")
    if name.startswith("clknet"):
        return "clock tree"
    if re.match(r"net\d+$", name):
        return "repair buffer"
    return "top"


def edge_unit(edge):
    counts = collections.Counter(unit_of(net) for net in edge["nets"])
    named = [(count, unit) for unit, count in counts.items() if unit not in ("repair buffer", "clock tree")]
    if not named:
        return counts.most_common(1)[0][0] if counts else "none"
    return max(named)[1]


# DEF WIRING
def read_wiring(path):
    """Routed text of each net, and its segment boxes in microns."""
    wiring = {}
    units = 1000
    in_nets = False
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and name is not None:
                wiring[name] = " ".join(text)
                name = None
    return wiring, units


def segment_boxes(routed, units):
    boxes = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", routed)[1:]:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        x = y = None
        coordinates = []
        for px, py in points:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            coordinates.append((x / units, y / units))
        if coordinates:
            xs = [point[0] for point in coordinates]
            ys = [point[1] for point in coordinates]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def crosses(boxes, box):
    x0, y0, x1, y1 = box
    return any(bx0 <= x1 and bx1 >= x0 and by0 <= y1 and by1 >= y0 for bx0, by0, bx1, by1 in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--base")
    parser.add_argument("--changed")
    arguments = parser.parse_args()

    edges = read_edges(arguments.report)
    if not edges:
        sys.exit("overflow edges: the report holds no edge")
    total = sum(edge["over"] for edge in edges)
    print(f"{len(edges)} overflow edges, {total} tracks over capacity")
    print(f"horizontal edges lie on {HORIZONTAL_LAYERS}, vertical ones on {VERTICAL_LAYERS}; "
          "the report names no layer")

    # BY UNIT
    by_unit = collections.defaultdict(list)
    for edge in edges:
        by_unit[edge_unit(edge)].append(edge)
    print(f"{'unit':28} {'edges':>5} {'tracks':>6} {'H/V':>5}  x range, y range (um)")
    for unit, group in sorted(by_unit.items(), key=lambda item: -sum(edge["over"] for edge in item[1])):
        horizontal = sum(edge["direction"] == "Horizontal" for edge in group)
        xs = [edge["box"][0] for edge in group]
        ys = [edge["box"][1] for edge in group]
        print(f"{unit:28} {len(group):5} {sum(edge['over'] for edge in group):6} "
              f"{horizontal:2}/{len(group) - horizontal:<2}  "
              f"{min(xs):6.1f}-{max(xs):6.1f}, {min(ys):6.1f}-{max(ys):6.1f}")

    if not (arguments.base and arguments.changed):
        return

    # CHANGED NETS
    base, units = read_wiring(arguments.base)
    changed, changed_units = read_wiring(arguments.changed)
    if not base or not changed:
        sys.exit("overflow edges: a DEF holds no nets")
    names = sorted(name for name in changed if base.get(name) != changed[name])
    print(f"{len(names)} nets differ between the two layouts")
    crossing = 0
    for name in names:
        boxes = segment_boxes(changed[name], changed_units)
        hits = [edge for edge in edges if crosses(boxes, edge["box"])]
        if hits:
            crossing += 1
            places = ", ".join(f"({edge['box'][0]:.1f}, {edge['box'][1]:.1f})" for edge in hits)
            print(f"crosses: {name} at {places}")
    print(f"{crossing} of the {len(names)} changed nets cross an overflow edge")


if __name__ == "__main__":
    main()
