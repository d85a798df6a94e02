#!/usr/bin/env python3
"""Applies one bad-input case of tests/cases/views to a run-time copy of the package."""

import argparse
import os
import re
import sys


class CaseError(Exception):
    pass


def read_case(path):
    settings = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key not in ("level", "file", "edit") or key in settings:
            raise CaseError(f"{path} line {number}: expected level, file and edit once each")
        settings[key] = value.split()
    for key in ("level", "file", "edit"):
        if key not in settings:
            raise CaseError(f"{path} has no {key} line")
    return settings["level"][0], settings["file"][0], settings["edit"]


def group_span(text, header):
    """Start and end of the Liberty group that begins with the header, closing brace included."""
    found = re.search(r"^[ \t]*" + re.escape(header) + r"\s*\{", text, re.M)
    if not found:
        raise CaseError(f"no group {header}")
    depth = 0
    for index in range(found.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = text.index("\n", index) + 1
                return found.start(), end
    raise CaseError(f"group {header} is not closed")


def flip(direction):
    return {"input": "output", "output": "input", "INPUT": "OUTPUT", "OUTPUT": "INPUT"}[direction]


def liberty_bus_short(text, bus):
    start, end = group_span(text, f'type ("{bus}")')
    group = text[start:end]
    width = int(re.search(r"bit_width : (\d+);", group).group(1))
    high = max(int(re.search(r"bit_from : (\d+);", group).group(1)), int(re.search(r"bit_to : (\d+);", group).group(1)))
    group = re.sub(r"bit_width : \d+;", f"bit_width : {width - 1};", group)
    group = re.sub(rf"(bit_(?:from|to)) : {high};", rf"\1 : {high - 1};", group)
    text = text[:start] + group + text[end:]
    start, end = group_span(text, f'pin("{bus}[{high}]")')
    return text[:start] + text[end:]


def liberty_pin_group_missing(text, pin):
    start, end = group_span(text, f'pin("{pin}")')
    return text[:start] + text[end:]


def liberty_direction(text, pin):
    start, end = group_span(text, f'pin("{pin}")')
    group = re.sub(r"direction : (input|output);", lambda found: f"direction : {flip(found.group(1))};", text[start:end], count=1)
    return text[:start] + group + text[end:]


def lef_block(text, pin):
    found = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.M | re.S)
    if not found:
        raise CaseError(f"no PIN {pin}")
    return found.start(), found.end()


def lef_pin_missing(text, pin):
    start, end = lef_block(text, pin)
    return text[:start] + text[end:]


def lef_direction(text, pin):
    start, end = lef_block(text, pin)
    block = re.sub(r"DIRECTION (INPUT|OUTPUT) ;", lambda found: f"DIRECTION {flip(found.group(1))} ;", text[start:end], count=1)
    return text[:start] + block + text[end:]


def lef_pin_extra(text, pin, model):
    start, end = lef_block(text, model)
    block = text[start:end].replace(f"  PIN {model}\n", f"  PIN {pin}\n").replace(f"  END {model}\n", f"  END {pin}\n")
    return text[:end] + block + text[end:]


def def_pin_moved(text, pin, dx, dy):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    found = re.search(r"^\s*- " + re.escape(pin) + r" \+ NET .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
    if not found:
        raise CaseError(f"no placed pin {pin}")
    x = int(found.group(2)) + round(float(dx) * units)
    y = int(found.group(3)) + round(float(dy) * units)
    return text[:found.start(2)] + f"{x} {y}" + text[found.end(3):]


EDITS = {
    "liberty_bus_short": (liberty_bus_short, 1),
    "liberty_pin_group_missing": (liberty_pin_group_missing, 1),
    "liberty_direction": (liberty_direction, 1),
    "lef_pin_missing": (lef_pin_missing, 1),
    "lef_direction": (lef_direction, 1),
    "lef_pin_extra": (lef_pin_extra, 2),
    "def_pin_moved": (def_pin_moved, 3),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--package", required=True, help="the run-time copy to edit")
    args = parser.parse_args()

    try:
        level, filename, edit = read_case(args.case)
        path = os.path.join(args.package, level, filename)
        if not os.path.isfile(path):
            raise CaseError(f"the copy has no {level}/{filename}")
        if edit == ["remove"]:
            os.remove(path)
            print(f"case: removed {level}/{filename}")
            return 0
        if edit[0] not in EDITS or len(edit) - 1 != EDITS[edit[0]][1]:
            raise CaseError(f"unknown edit {' '.join(edit)}")
        with open(path) as handle:
            text = handle.read()
        changed = EDITS[edit[0]][0](text, *edit[1:])
        if changed == text:
            raise CaseError(f"{' '.join(edit)} changed nothing in {level}/{filename}")
        with open(path, "w") as handle:
            handle.write(changed)
    except (OSError, CaseError) as error:
        print(f"break_views.py: {error}", file=sys.stderr)
        return 1
    print(f"case: {' '.join(edit)} in {level}/{filename}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
