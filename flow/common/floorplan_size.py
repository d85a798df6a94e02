#!/usr/bin/env python3
"""Core and die size from a synthesized netlist, with every flop counted as its scan twin."""
import argparse
import math
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes.setdefault(macro, float(words[1]) * float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def netlist_cells(path):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return cells


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="percent of the core")
    parser.add_argument("--aspect", type=float, required=True, help="height over width")
    parser.add_argument("--margin", type=float, required=True, help="core to die edge, um")
    parser.add_argument("--site", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scan", nargs=2, required=True, metavar=("FLOP", "TWIN"),
                        help="regular expression of a flop master and its twin's replacement")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="a frozen die size, um: the core takes its width less the margins, and the rows that "
                             "the area needs from the south margin up")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    flop = re.compile(args.scan[0])
    area = 0.0
    flops = 0
    missing = []
    for master, count in sorted(netlist_cells(args.netlist).items()):
        name = master
        if flop.match(master):
            name = flop.sub(args.scan[1], master)
            flops += count
        if name not in sizes:
            missing.append(name)
            continue
        area += count * sizes[name]
    if missing:
        sys.exit("floorplan_size: no LEF size for " + " ".join(missing))

    site_width, row_height = args.site
    core_area = area * 100.0 / args.utilization
    margin_x = snap(args.margin, site_width)
    margin_y = snap(args.margin, row_height)
    if args.die:
        # The outline is frozen. The core keeps the width inside the margins, so that the ports on the south
        # edge keep their places, and takes the fewest whole rows that hold the area, from the south margin up.
        die_width, die_height = args.die
        width = die_width - 2 * margin_x
        rows = math.ceil(core_area / (width * row_height) - 1e-9)
        height = rows * row_height
        if width <= 0 or margin_y + height > die_height - margin_y + 1e-9:
            sys.exit(f"floorplan_size: {area:.1f} um2 at {args.utilization:g}% needs a core of {width:.3f} x "
                     f"{height:.3f} um, which the frozen die of {die_width:.3f} x {die_height:.3f} um with "
                     f"{args.margin:g} um margins does not hold")
    else:
        # The height stays within the aspect ratio, and the core widens by sites until it holds the area.
        width = snap(math.sqrt(core_area / args.aspect), site_width)
        height = math.floor(args.aspect * width / row_height + 1e-9) * row_height
        while width * height < core_area:
            width += site_width
            height = math.floor(args.aspect * width / row_height + 1e-9) * row_height
        die_width, die_height = 2 * margin_x + width, 2 * margin_y + height

    print(f"# Written by flow/common/floorplan_size.py from {args.netlist}")
    print(f"# cells {area:.1f} um2 with {flops} scan flops, core {width:.3f} x {height:.3f} um,"
          f" {100.0 * area / (width * height):.1f}% utilization")
    print(f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} {margin_x + width:.3f} {margin_y + height:.3f}")
    print(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}")


if __name__ == "__main__":
    main()
