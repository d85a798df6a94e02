#!/usr/bin/env python3
"""Applies a bad input of tests/cases/models to run-time copies of a level's timing models."""

import argparse
import glob
import os
import re
import sys

TABLES = re.compile(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\w+\)\s*\{\s*values\()(.*?)(\);)", re.S)


def read_case(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) != 2 or fields[0] not in ("level", "pins", "scale"):
                raise SystemExit(f"break_model: {path} line {number} is unreadable")
            settings[fields[0]] = fields[1]
    if set(settings) != {"level", "pins", "scale"}:
        raise SystemExit(f"break_model: {path} needs level, pins and scale")
    return settings["level"], re.compile(settings["pins"]), float(settings["scale"])


def group_end(text, start):
    """Index just past the closing brace of the group whose opening brace is at start."""
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise SystemExit("break_model: a pin group never closes")


def scale_values(match, scale):
    numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", lambda number: f"{float(number.group(0)) * scale:.4f}", match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--models", required=True)
    args = parser.parse_args()

    level, pins, scale = read_case(args.case)
    files = sorted(glob.glob(os.path.join(args.models, f"{level}_*_*.lib")))
    if not files:
        raise SystemExit(f"break_model: no model of {level} in {args.models}")
    for path in files:
        text = open(path).read()
        pieces = []
        last = 0
        tables = 0
        for found in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
            if found.start() < last or not pins.fullmatch(found.group(1)):
                continue
            end = group_end(text, found.end() - 1)
            body, count = TABLES.subn(lambda match: scale_values(match, scale), text[found.start():end])
            pieces += [text[last:found.start()], body]
            tables += count
            last = end
        if not tables:
            raise SystemExit(f"break_model: no table of a pin matching {pins.pattern} in {os.path.basename(path)}")
        with open(path, "w") as handle:
            handle.write("".join(pieces) + text[last:])
        print(f"{os.path.basename(path)}: {tables} tables of {pins.pattern} scaled by {scale}")


if __name__ == "__main__":
    sys.exit(main())
