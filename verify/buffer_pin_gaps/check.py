#!/usr/bin/env python3
"""Stand-in for the sign-off's M4.S.2 item at the top: every marker must lie in a line buffer's own gap."""
import argparse
import re
import sys

MASTER = "fakeram_256x64"
RULE = "M4.S.2"


def fail(reason):
    print(f"buffer_pin_gaps: FAIL ({reason})")
    sys.exit(1)


def read_lef(path):
    text = open(path).read()
    macro = re.search(rf"MACRO {MASTER}\b(.*?)END {MASTER}", text, re.S)
    if not macro:
        fail(f"no MACRO {MASTER} in {path}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1))
    pins = {}
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro.group(1), re.S):
        rects = []
        for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            if layer == "M4":
                rects += [tuple(map(float, r)) for r in re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", body)]
        pins[pin.group(1)] = rects
    return float(size.group(1)), float(size.group(2)), pins


# gaps between a signal pin's inner end and the end of a supply rail on the same track, in the macro's frame
def own_gaps(pins):
    rails = pins.get("VDD", []) + pins.get("VSS", [])
    gaps = []
    for name, rects in pins.items():
        if name in ("VDD", "VSS"):
            continue
        for pin in rects:
            for rail in rails:
                overlap = pin[1] < rail[3] and rail[1] < pin[3]
                if overlap and pin[2] <= rail[0] and rail[0] - pin[2] < 0.040:
                    gaps.append((pin[2], max(pin[1], rail[1]), rail[0], min(pin[3], rail[3])))
    return gaps


def place(box, x, y, width, height, orient):
    x1, y1, x2, y2 = box
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (x + x1, y + y1, x + x2, y + y2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef)
    gaps = own_gaps(pins)
    if not gaps:
        fail("the line buffer's LEF gives no pin-to-rail gap, so nothing can be matched")

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = re.findall(rf"- (\S+) {MASTER} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not places:
        fail(f"no {MASTER} placed in {args.def_file}")
    world = [place(gap, int(x) / units, int(y) / units, width, height, orient)
             for _, x, y, orient in places for gap in gaps]

    try:
        lines = open(args.violations).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.violations}: {error}")
    matched = other = 0
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed line in {args.violations}: {line!r}")
        if fields[0] != RULE:
            continue
        x1, y1, x2, y2 = map(float, fields[1:])
        slack = 0.0015
        if any(x1 >= g[0] - slack and x2 <= g[2] + slack and y1 >= g[1] - slack and y2 <= g[3] + slack for g in world):
            matched += 1
        else:
            other += 1
            print(f"outside a line buffer's own gap: {line}")

    print(f"{len(places)} line buffers, {len(gaps)} pin-to-rail gaps each; {RULE} markers: {matched} in those gaps, {other} elsewhere")
    if other:
        fail(f"{other} {RULE} markers outside the line buffers' own gaps")
    print("buffer_pin_gaps: pass")


if __name__ == "__main__":
    main()
