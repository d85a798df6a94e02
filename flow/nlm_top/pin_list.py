#!/usr/bin/env python3
"""Pin list of a level from its final DEF: every pin with its direction, edge, layer and centre."""

import argparse
import re
import sys

# DEF orientation as a map of a point in the pin's frame
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

EDGE_ORDER = ["south", "west", "north", "east"]


class PinError(Exception):
    pass


def read_pins(path):
    """Die area, units and the PINS section of a DEF, read up to the end of that section."""
    units = None
    die = None
    records = []
    in_pins = False
    record = ""
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"\s*DIEAREA\s+(.*);", line)
                if found:
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1))]
                    if len(points) != 2:
                        raise PinError(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = (min(p[0] for p in points), min(p[1] for p in points),
                           max(p[0] for p in points), max(p[1] for p in points))
                if re.match(r"\s*PINS\s+\d+\s*;", line):
                    in_pins = True
                    count = int(line.split()[1])
                continue
            if re.match(r"\s*END PINS", line):
                break
            record += " " + line.strip()
            if record.rstrip().endswith(";"):
                records.append(record.strip())
                record = ""
        else:
            raise PinError("no complete PINS section")
    if units is None or die is None:
        raise PinError("no UNITS or DIEAREA ahead of the PINS section")
    if len(records) != count:
        raise PinError(f"PINS declares {count} pins and holds {len(records)}")
    return units, die, records


def parse_record(record):
    found = re.match(r"-\s+(\S+)\s+(.*);$", record)
    if not found:
        raise PinError(f"unreadable pin record: {record[:80]}")
    name, body = found.groups()
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
    use = re.search(r"\+\s*USE\s+(\w+)", body)
    shapes = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in re.findall(
        r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?"
        r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
    places = re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", body)
    return {
        "name": name,
        "direction": direction.group(1) if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
        "places": [(int(x), int(y), orient) for x, y, orient in places],
    }


def placed_box(shape, place):
    layer, x1, y1, x2, y2 = shape
    x, y, orient = place
    if orient not in ORIENTATIONS:
        raise PinError(f"unknown orientation {orient}")
    corners = [ORIENTATIONS[orient](px, py) for px, py in ((x1, y1), (x2, y2))]
    xs = [x + cx for cx, _ in corners]
    ys = [y + cy for _, cy in corners]
    return layer, min(xs), min(ys), max(xs), max(ys)


def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    touches = []
    if y1 == die[1]:
        touches.append("south")
    if x1 == die[0]:
        touches.append("west")
    if y2 == die[3]:
        touches.append("north")
    if x2 == die[2]:
        touches.append("east")
    return touches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", help="the DEF's name to print in the file's first line")
    args = parser.parse_args()

    try:
        units, die, records = read_pins(args.def_file)
        signals = []
        supplies = []
        for record in records:
            pin = parse_record(record)
            if pin["direction"] is None:
                raise PinError(f"{pin['name']} has no direction")
            if len(pin["places"]) != 1:
                raise PinError(f"{pin['name']} has {len(pin['places'])} placements, not one")
            if not pin["shapes"]:
                raise PinError(f"{pin['name']} has no shape")
            boxes = [placed_box(shape, pin["places"][0]) for shape in pin["shapes"]]
            layers = sorted({box[0] for box in boxes})

            # Supply pins are the grid's straps over the whole die, so they have no edge.
            if pin["use"] in ("POWER", "GROUND"):
                supplies.append((pin["name"], pin["direction"], pin["use"].lower(), ",".join(layers), len(boxes)))
                continue

            if len(boxes) != 1:
                raise PinError(f"{pin['name']} has {len(boxes)} shapes, not one")
            touches = edge_of(boxes[0], die)
            if len(touches) != 1:
                where = "no edge" if not touches else "the corner of " + " and ".join(touches)
                raise PinError(f"{pin['name']} lies on {where}")
            _, x1, y1, x2, y2 = boxes[0]
            signals.append((pin["name"], pin["direction"].lower(), touches[0], layers[0],
                            (x1 + x2) / 2 / units, (y1 + y2) / 2 / units))
    except (OSError, PinError) as error:
        print(f"pin_list.py: {args.def_file}: {error}", file=sys.stderr)
        return 1

    # along each edge from its lower coordinate
    signals.sort(key=lambda pin: (EDGE_ORDER.index(pin[2]), pin[4] if pin[2] in ("south", "north") else pin[5]))

    print(f"# Pins of the final layout, written by flow/nlm_top/pin_list.py from {args.source or args.def_file}")
    print(f"# die {die[2] / units:.3f} x {die[3] / units:.3f} um, centres in um from its lower left corner")
    print(f"{'pin':<20} {'direction':<9} {'edge':<5} {'layer':<5} {'x':>9} {'y':>9}")
    for name, direction, edge, layer, x, y in signals:
        print(f"{name:<20} {direction:<9} {edge:<5} {layer:<5} {x:9.3f} {y:9.3f}")
    print()
    print("# supply pins: straps of the grid over the whole die")
    print(f"{'pin':<20} {'use':<9} {'layer':<5} {'straps':>6}")
    for name, _, use, layers, count in supplies:
        print(f"{name:<20} {use:<9} {layers:<5} {count:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
