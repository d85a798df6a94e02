#!/usr/bin/env python3
"""Worst static IR drop of a level and the power drawn around it, from a sign-off folder."""
import argparse
import csv
import os
import re
import sys


class SpotError(Exception):
    pass


def read_powers(path):
    powers = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                raise SpotError(f"{path} has no power table header")
            column = header.index("total_w")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise SpotError(f"{path} line {number} has {len(fields)} fields")
                try:
                    powers[fields[0]] = float(fields[column])
                except ValueError:
                    raise SpotError(f"{path} line {number}: no number in total_w")
    except OSError as error:
        raise SpotError(f"can't read {path} ({error.strerror})")
    if not powers:
        raise SpotError(f"{path} has no instance")
    return powers


def read_voltages(path, supply, volts):
    """Each instance's drop in volts and its place, from the analysis's voltage file."""
    spots = []
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table)
            wanted = {"Instance", "Layer", "X location", "Y location", "Voltage"}
            if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
                raise SpotError(f"{path} has no voltage table header")
            for number, row in enumerate(reader, start=2):
                try:
                    voltage = float(row["Voltage"])
                    x = float(row["X location"])
                    y = float(row["Y location"])
                except (TypeError, ValueError):
                    raise SpotError(f"{path} line {number} can't be read")
                drop = volts - voltage if supply else voltage
                spots.append((drop, row["Instance"], x, y))
    except OSError as error:
        raise SpotError(f"can't read {path} ({error.strerror})")
    if not spots:
        raise SpotError(f"{path} has no instance")
    return spots


def kind(name):
    """Layout's cells by their name's stem, the design's by their first hierarchy level."""
    if "." in name or "/" in name:
        return name.replace("/", ".").split(".")[0]
    stem = re.split(r"_?[0-9]", name)[0]
    return stem or "synthesis cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a level's sign-off folder, with ir/ and power/")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--window", type=float, action="append", help="half width of a window in um")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()
    windows = args.window or [5.0, 20.0]

    try:
        powers = read_powers(os.path.join(args.signoff, "power", "instances.tsv"))
        for net, supply in (("VDD", True), ("VSS", False)):
            spots = read_voltages(os.path.join(args.signoff, "ir", f"{net}.voltage.csv"), supply, args.volts)
            spots.sort(key=lambda spot: -spot[0])
            worst = spots[0]
            print(f"{net}: worst drop {worst[0] * 1e3:.2f} mV ({100 * worst[0] / args.volts:.2f}%) "
                  f"at {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f})")
            for drop, name, x, y in spots[:args.worst]:
                print(f"  {drop * 1e3:.2f} mV  {name}  ({x:.3f}, {y:.3f})")
            # A tile is one instance at the top, so the windows centre on the level's own worst cell.
            own = [spot for spot in spots if not spot[1].startswith("u_tile")]
            if not own:
                raise SpotError(f"{net} has no cell of the level's own")
            centre = own[0]
            if centre is not worst:
                print(f"  worst cell of the level's own: {centre[0] * 1e3:.2f} mV at {centre[1]} "
                      f"({centre[2]:.3f}, {centre[3]:.3f})")
            for half in windows:
                total = 0.0
                count = 0
                kinds = {}
                for drop, name, x, y in spots:
                    if abs(x - centre[2]) <= half and abs(y - centre[3]) <= half:
                        power = powers.get(name, 0.0)
                        total += power
                        count += 1
                        kinds[kind(name)] = kinds.get(kind(name), 0.0) + power
                largest = sorted(kinds.items(), key=lambda item: -item[1])[:4]
                parts = ", ".join(f"{name} {power * 1e3:.3f}" for name, power in largest)
                print(f"  within {half:g} um: {count} instances, {total * 1e3:.3f} mW ({parts})")
    except SpotError as error:
        print(f"ir_spots: FAIL ({error})")
        return 1
    print("ir_spots: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
