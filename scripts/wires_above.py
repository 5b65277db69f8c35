#!/usr/bin/env python3
"""The top's wires over a partition, in the partition's own coordinates, on one layer."""

import argparse
import re
import sys


def via_shapes(lef_files, layer):
    """Each via's rectangles on the layer, in microns about its origin."""
    shapes = {}
    for path in lef_files:
        name = None
        current = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                name = words[1]
                shapes.setdefault(name, [])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["LAYER"]:
                current = words[1]
            elif name and current == layer and words[:1] == ["RECT"]:
                shapes[name].append(tuple(float(value) for value in words[1:5]))
    return shapes


def routed_shapes(def_file, layer, vias, half_width, net_names=None):
    """Rectangles in database units of every routed wire and via on the layer, or of the named nets only."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    found = []
    net = None
    for line in text[start:end].split("\n"):
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
        if net_names is not None and net not in net_names:
            continue
        wire = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*)", line)
        if not wire:
            continue
        wire_layer, rest = wire.group(1), wire.group(2)
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0]):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if not points:
            continue
        tail = rest.split(")")[-1].split()
        if "RECT" in rest:
            dx1, dy1, dx2, dy2 = (int(value) for value in re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rest).groups())
            if wire_layer == layer:
                x, y = points[-1]
                found.append((x + dx1, y + dy1, x + dx2, y + dy2))
        elif tail and tail[0] in vias:
            x, y = points[-1]
            for left, bottom, right, top in vias[tail[0]]:
                found.append((x + round(left * units), y + round(bottom * units), x + round(right * units), y + round(top * units)))
        if wire_layer == layer:
            half = round(half_width * units)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                found.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return found, units


def abstract_shapes(lef_file, layer):
    """The obstructions of an abstract on the layer, in database units at 1,000 a micron."""
    text = open(lef_file).read()
    start = text.find("\n  OBS")
    if start < 0:
        sys.exit(f"wires_above: no obstructions in {lef_file}")
    found = []
    current = None
    for line in text[start:].split("\n"):
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            found.append(tuple(round(float(value) * 1000) for value in words[1:5]))
        elif words[:1] == ["END"]:
            break
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_boxes(def_file, layer):
    """The partition's own pin shapes on the layer, in database units."""
    text = open(def_file).read()
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    boxes = []
    for pin in text[start:end].split("\n    - ")[1:]:
        shape = re.search(r"LAYER " + re.escape(layer) + r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", pin)
        if shape and place:
            if place.group(3) != "N":
                sys.exit(f"wires_above: a pin on {layer} is placed {place.group(3)}; only N is handled")
            x, y = int(place.group(1)), int(place.group(2))
            x1, y1, x2, y2 = (int(value) for value in shape.groups())
            boxes.append((x + x1, y + y1, x + x2, y + y2))
    return boxes


def subtract(box, hole):
    """The parts of a box outside a hole."""
    if not overlaps(box, hole):
        return [box]
    left, bottom, right, top = box
    parts = []
    if left < hole[0]:
        parts.append((left, bottom, hole[0], top))
    if hole[2] < right:
        parts.append((hole[2], bottom, right, top))
    middle_left, middle_right = max(left, hole[0]), min(right, hole[2])
    if bottom < hole[1]:
        parts.append((middle_left, bottom, middle_right, hole[1]))
    if hole[3] < top:
        parts.append((middle_left, hole[3], middle_right, top))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", help="the top's layout")
    parser.add_argument("--master", help="the partition's master")
    parser.add_argument("--partition-def", help="a layout of the partition, for its die area")
    parser.add_argument("--boxes", help="shapes written by --out before, in place of --top-def")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--width", required=True, type=float, help="the layer's wire width in um")
    parser.add_argument("--spacing", required=True, type=float, help="grows each shape, in um")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", help="the top's shapes, grown, one 'x1 y1 x2 y2' line each")
    parser.add_argument("--check-def", help="a partition layout whose nets in --nets must keep clear of the top's shapes")
    parser.add_argument("--nets", help="a file of net names, one a line; every net if left out")
    parser.add_argument("--abstract", help="an abstract of the partition whose obstructions may meet the top's wires only "
                        "where --frozen-abstract's do")
    parser.add_argument("--frozen-abstract")
    args = parser.parse_args()

    vias = via_shapes(args.lef, args.layer)
    if args.boxes:
        local = set(tuple(int(value) for value in line.split()) for line in open(args.boxes) if line.strip())
        if not local:
            sys.exit(f"wires_above: no shapes in {args.boxes}")
    else:
        if not (args.top_def and args.master and args.partition_def):
            sys.exit("wires_above: --top-def, --master and --partition-def, or --boxes")
        shapes, units = routed_shapes(args.top_def, args.layer, vias, args.width / 2)
        text = open(args.top_def).read()
        places = re.findall(r"- (\S+) " + re.escape(args.master) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not places:
            sys.exit(f"wires_above: no instance of {args.master} in {args.top_def}")
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(args.partition_def).read())
        if not die:
            sys.exit(f"wires_above: no die area in {args.partition_def}")
        area = tuple(int(value) for value in die.groups())
        grow = round(args.spacing * units)
        local = set()
        for name, x, y, orientation in places:
            if orientation != "N":
                sys.exit(f"wires_above: {name} is placed {orientation}; only N is handled")
            x, y = int(x), int(y)
            for x1, y1, x2, y2 in shapes:
                box = (x1 - x, y1 - y, x2 - x, y2 - y)
                if overlaps(box, area):
                    local.add((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))
        print(f"wires_above: {len(local)} shapes of the top on {args.layer} over {len(places)} instances of {args.master}")

        # the top's wires meet the partition's own pins there, so each pin, grown by a micron, is left out
        holes = [(x1 - units, y1 - units, x2 + units, y2 + units) for x1, y1, x2, y2 in pin_boxes(args.partition_def, args.layer)]
        for hole in holes:
            local = set(part for box in local for part in subtract(box, hole))
        print(f"wires_above: {len(local)} shapes around {len(holes)} pins of the partition on {args.layer}")

    if args.out:
        with open(args.out, "w") as handle:
            for box in sorted(local):
                handle.write("%d %d %d %d\n" % box)

    if args.abstract:
        if args.boxes or not args.frozen_abstract:
            sys.exit("wires_above: --abstract needs --top-def and --frozen-abstract")
        exact = set()
        for name, x, y, orientation in places:
            for x1, y1, x2, y2 in shapes:
                box = (x1 - int(x), y1 - int(y), x2 - int(x), y2 - int(y))
                if overlaps(box, area):
                    exact.add(box)
        met = {}
        for label, lef in (("frozen", args.frozen_abstract), ("new", args.abstract)):
            rows = {}
            for shape in abstract_shapes(lef, args.layer):
                for row in range(shape[1] // 10000, shape[3] // 10000 + 1):
                    rows.setdefault(row, []).append(shape)
            met[label] = set(wire for wire in exact
                             if any(overlaps(wire, shape) for row in range(wire[1] // 10000, wire[3] // 10000 + 1)
                                    for shape in rows.get(row, [])))
        added = met["new"] - met["frozen"]
        if added:
            sys.exit(f"wires_above: {len(added)} wires of the top meet obstructions of {args.abstract} that "
                     f"{args.frozen_abstract} keeps clear of, first at {sorted(added)[0]}")
        print(f"wires_above: the top's wires meet {len(met['new'])} obstructions' shapes of the new abstract, all "
              f"met in the frozen one ({len(met['frozen'])})")

    if args.check_def:
        names = set(line.strip() for line in open(args.nets) if line.strip()) if args.nets else None
        own, _ = routed_shapes(args.check_def, args.layer, vias, args.width / 2, names)
        rows = {}
        for above in local:
            for row in range(above[1] // 10000, above[3] // 10000 + 1):
                rows.setdefault(row, []).append(above)
        touching = [box for box in own
                    if any(overlaps(box, above) for row in range(box[1] // 10000, box[3] // 10000 + 1)
                           for above in rows.get(row, []))]
        which = f"{len(names)} nets" if names is not None else "every net"
        if touching:
            sys.exit(f"wires_above: {len(touching)} shapes of {which} on {args.layer} come within "
                     f"{args.spacing} um of the top's wires, first at {touching[0]}")
        print(f"wires_above: {len(own)} shapes of {which} on {args.layer} keep clear of the top's wires")


if __name__ == "__main__":
    main()
