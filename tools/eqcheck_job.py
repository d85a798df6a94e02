#!/usr/bin/env python3
"""Writes an eqcheck job that proves a synthesized netlist against gatesyn's reference of the RTL."""
import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clock)}]",
        # synthesis infers clock gates, which stand for the enables of their flops
        "clock_gates: as_enables",
        f"hints: {quoted([args.hints])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.constant:
        pairs = ", ".join(item.replace("=", ": ") for item in args.constant)
        lines.append(f"constants: {{{pairs}}}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
