#!/usr/bin/env python3
"""Power feed points of nlm_top: each bump pad's footprint on its own rail's M9 straps, as sign-off sources."""
import argparse
import math
import os
import re
import sys


def read_def(path, nets, layer):
    """Die box and the vertical straps of each net on the layer, in um."""
    units = None
    die = None
    straps = {net: [] for net in nets}
    current = None
    in_special = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                current = words[1] if words[1] in straps else None
            elif in_special and current:
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if not match or match.group(1) != layer:
                    continue
                x1, y1 = float(match.group(3)), float(match.group(4))
                x2 = x1 if match.group(5) == "*" else float(match.group(5))
                y2 = y1 if match.group(6) == "*" else float(match.group(6))
                if x1 != x2:
                    continue
                straps[current].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units,
                                        float(match.group(2)) / units))
    if units is None or die is None:
        sys.exit(f"bumps: {path} has no UNITS or DIEAREA")
    for net, found in straps.items():
        if not found:
            sys.exit(f"bumps: {path} has no vertical {layer} straps on {net}")
    return die, straps


def pad_centres(die, pad, pitch, offset):
    """A grid of pads at the given pitch, shifted by offset, centred on the die and kept inside it."""
    left, bottom, right, top = die
    columns = math.floor((right - left - pad - offset) / pitch) + 1
    rows = math.floor((top - bottom - pad - offset) / pitch) + 1
    start_x = (left + right - (columns - 1) * pitch - offset) / 2 + offset
    start_y = (bottom + top - (rows - 1) * pitch - offset) / 2 + offset
    return [(start_x + column * pitch, start_y + row * pitch) for row in range(rows) for column in range(columns)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top's DEF")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width in um")
    parser.add_argument("--pitch", type=float, default=50.0, help="pitch of one rail's pads in um")
    parser.add_argument("--step", type=float, default=3.0, help="spacing of feed points along a strap in um")
    args = parser.parse_args()

    die, straps = read_def(args.def_file, [args.power, args.ground], args.layer)

    # The ground pads sit in the middle of each square of power pads, so each rail keeps its own pitch.
    rails = {args.power: pad_centres(die, args.pad, args.pitch, 0.0),
             args.ground: pad_centres(die, args.pad, args.pitch, args.pitch / 2)}

    half = args.pad / 2
    points_along = int(math.floor(half / args.step))
    print(f"# Written by flow/nlm_top/bumps.py from {os.path.relpath(args.def_file)}")
    print(f"# {args.pad:g} um pads, {args.pitch:g} um apart on each rail, fed on the {args.layer} straps beneath them")
    print("[power]")
    for net, centres in rails.items():
        points = []
        for pad_x, pad_y in centres:
            covered = 0
            for x, y_low, y_high, width in straps[net]:
                if abs(x - pad_x) > half - width / 2:
                    continue
                for index in range(-points_along, points_along + 1):
                    y = pad_y + index * args.step
                    if y_low <= y <= y_high:
                        points.append((x, y))
                covered += 1
            if not covered:
                sys.exit(f"bumps: the {net} pad at ({pad_x:.1f}, {pad_y:.1f}) um covers no {args.layer} strap of {net}")
        print(f"# {net}: {len(centres)} pads, {len(points)} points")
        print(f"sources.{net} = [")
        for x, y in points:
            print(f'    ["{args.layer}", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
