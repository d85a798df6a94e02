#!/usr/bin/env python3
"""Netlist that holds a level's timing model alone, with the ports of the level's own netlist."""

import argparse
import re
import sys


def ports(netlist, design):
    """Port declarations of the design's module, in the order of its header."""
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise SystemExit(f"wrapper: no module {design} in {netlist}")
    order = [name.strip() for name in found.group(1).split(",")]
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              found.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, width.replace(" ", ""))
    missing = [name for name in order if name not in declared]
    if missing or not order:
        raise SystemExit(f"wrapper: {len(missing)} ports of {design} without a declaration ({missing[:1]})")
    return [(name, *declared[name]) for name in order]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    declared = ports(args.netlist, args.design)
    lines = [f"// written by verify/models/wrapper.py from the ports of {args.design}",
             f"module {args.design}_model ({', '.join(name for name, _, _ in declared)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for name, direction, width in declared]
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in declared)
    lines += [f"  {args.design} u_model (\n    {connections});", "endmodule"]
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
