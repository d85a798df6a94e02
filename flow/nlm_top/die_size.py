#!/usr/bin/env python3
"""Die and core of nlm_top from the tile and line-buffer views and the floorplan's channels."""
import argparse
import math
import re
import sys


def lef_size(paths, macro):
    for path in paths:
        current = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    current = words[1]
                elif current == macro and len(words) >= 4 and words[0] == "SIZE":
                    return float(words[1]), float(words[3])
    sys.exit(f"die_size: no SIZE of {macro} in {' '.join(paths)}")


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def settings(path):
    found = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*([0-9.]+)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's config.mk, for the floorplan's sizes")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--aspect", type=float, required=True, help="least width over height")
    parser.add_argument("--site", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    tile_width, tile_height = lef_size(args.lef, "nlm_tile")
    ram_width, ram_height = lef_size(args.lef, "fakeram_256x64")
    sizes = settings(args.config)
    names = ["DIE_MARGIN", "SPINE_HEIGHT", "EDGE_MARGIN", "END_MARGIN", "BUFFER_GAP", "TILE_CHANNEL", "PIN_CHANNEL"]
    missing = [name for name in names if name not in sizes]
    if missing:
        sys.exit(f"die_size: {args.config} does not set {' '.join(missing)}")
    core_margin, spine, edge, end, buffer_gap, tile_channel, pin_channel = (sizes[name] for name in names)

    # Two rows of four tiles around the spine, three columns of four line buffers at each end.
    core_height = max(2 * (tile_height + edge) + spine, 4 * ram_height + 2 * edge)
    buffer_group = 3 * (ram_width + pin_channel)
    least_width = 2 * (end + buffer_group + buffer_gap) + 4 * tile_width + 3 * tile_channel
    site_width, row_height = args.site
    height = snap(core_height + 2 * core_margin, row_height)
    width = snap(max(least_width + 2 * core_margin, args.aspect * height), site_width)
    margin_x = snap(core_margin, site_width)
    margin_y = snap(core_margin, row_height)

    print(f"# Written by flow/nlm_top/die_size.py from {' '.join(args.lef)}")
    print(f"# tile {tile_width:.3f} x {tile_height:.3f} um, spine {spine:.1f} um, "
          f"die {width:.3f} x {height:.3f} um ({width / height:.2f}:1)")
    print(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}")
    print(f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} {width - margin_x:.3f} {height - margin_y:.3f}")


if __name__ == "__main__":
    main()
