#!/usr/bin/env python3
"""Variants of the final layouts and power figures for the target check, from the edit files under tests/cases/targets."""
import argparse
import pathlib
import re
import subprocess
import sys

from layout import LayoutError, read_lefs

CHECK = pathlib.Path(__file__).with_name("targets.py")


class Case:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.name = self.path.stem
        self.level = None
        self.fails = []
        self.passes = []
        self.edits = []
        self.figure_edits = []
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            head, rest = words[0], words[1:]
            if head == "level" and rest in (["tile"], ["top"]):
                self.level = rest[0]
            elif head in ("fails", "passes"):
                (self.fails if head == "fails" else self.passes).append(" ".join(rest))
            elif head in EDITS and len(rest) == EDITS[head]:
                self.edits.append((head, rest, number))
            elif head in FIGURE_EDITS and len(rest) == FIGURE_EDITS[head]:
                self.figure_edits.append((head, rest, number))
            else:
                raise LayoutError(f"{self.path}:{number}: cannot read '{line.strip()}'")
        if self.level is None or not (self.edits or self.figure_edits) or not (self.fails or self.passes):
            raise LayoutError(f"{self.path}: a case needs a level, an edit and what fails or passes")


# edit name and its number of arguments
EDITS = {
    "move-pin": 2,
    "shift-pin": 3,
    "swap-pins": 2,
    "swap-threshold": 2,
    "move-cell": 3,
    "turn-cell": 2,
    "rename-master": 2,
    "die-area": 2,
    "widen-rows": 1,
    "drop-cells": 2,
}

# edits of the level's figures file from the power report
FIGURE_EDITS = {
    "set-figure": 2,
    "drop-figure": 1,
}


def microns(word, units):
    return round(float(word) * units)


def write_variant(case, source, target, lefs):
    """Copies the DEF with the case's edits; every edit must find what it names."""
    units = None
    die = None
    used = set()
    cells = {}
    masters = {}
    pins = {}
    threshold_step = None
    drop_step = None
    for kind, rest, number in case.edits:
        if kind in ("move-cell", "turn-cell"):
            cells.setdefault(rest[0], []).append((kind, rest, number))
        elif kind == "rename-master":
            masters[rest[0]] = (rest[1], number)
        elif kind in ("move-pin", "shift-pin"):
            pins.setdefault(rest[0], []).append((kind, rest, number))
        elif kind == "swap-pins":
            for name in rest:
                pins.setdefault(name, []).append((kind, rest, number))
        elif kind == "swap-threshold":
            if rest[0] != "every":
                raise LayoutError(f"{case.path}:{number}: swap-threshold every N")
            threshold_step = (int(rest[1]), number)
        elif kind == "drop-cells":
            if rest[0] != "every":
                raise LayoutError(f"{case.path}:{number}: drop-cells every N")
            drop_step = (int(rest[1]), number)
    macros = None
    if threshold_step or drop_step:
        macros, _ = read_lefs(lefs, 1000)
    logic_seen = 0
    dropped_seen = 0

    with open(source) as reader, open(target, "w") as writer:
        section = None
        block = []
        for line in reader:
            words = line.split()
            head = words[0] if words else ""
            if section is None and head == "UNITS":
                units = int(words[3])
            elif section is None and head == "DIEAREA":
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                for kind, rest, number in case.edits:
                    if kind == "die-area":
                        die = [die[0], die[1], die[0] + microns(rest[0], units), die[1] + microns(rest[1], units)]
                        line = f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;\n"
                        used.add(number)
            elif section is None and head == "ROW":
                for kind, rest, number in case.edits:
                    if kind == "widen-rows":
                        words[7] = str(int(words[7]) + int(rest[0]))
                        line = " ".join(words) + "\n"
                        used.add(number)
            elif head in ("COMPONENTS", "PINS") and section is None:
                section = head
            elif words == ["END", "COMPONENTS"] or words == ["END", "PINS"]:
                if section == "PINS":
                    writer.writelines(edit_pins(block, pins, die, units, used))
                    block = []
                section = None
            elif section == "COMPONENTS" and head == "-":
                edited = False
                for kind, rest, number in cells.get(words[1], []):
                    line = edit_cell(line, kind, rest, units)
                    used.add(number)
                    edited = True
                if words[2] in masters:
                    # Only the first cell of the master is renamed.
                    new_master, number = masters.pop(words[2])
                    line = line.replace(f" {words[2]} ", f" {new_master} ", 1)
                    used.add(number)
                    edited = True
                if drop_step and not edited:
                    macro = macros.get(words[2])
                    if macro and macro.signal_pins and not (macro.kind or "").startswith("BLOCK"):
                        dropped_seen += 1
                        if dropped_seen % drop_step[0] == 0:
                            used.add(drop_step[1])
                            continue
                if threshold_step and not edited:
                    macro = macros.get(words[2])
                    twin = re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", words[2])
                    if macro and macro.signal_pins and twin != words[2] and twin in macros:
                        logic_seen += 1
                        if logic_seen % threshold_step[0] == 0:
                            line = line.replace(f" {words[2]} ", f" {twin} ", 1)
                            used.add(threshold_step[1])
            if section == "PINS" and head != "PINS":
                block.append(line)
                continue
            writer.write(line)
    unused = [number for _, _, number in case.edits if number not in used]
    if unused:
        raise LayoutError(f"{case.path}: the edits on lines {unused} found nothing in {source}")


def write_figures_variant(case, source, target):
    """Copies the figures file with the case's edits; every edit must find the figure that it names."""
    try:
        lines = open(source).read().splitlines()
    except OSError as error:
        raise LayoutError(f"cannot read figures {source}: {error.strerror}")
    used = set()
    written = []
    for line in lines:
        key = line.split("\t", 1)[0]
        dropped = False
        for kind, rest, number in case.figure_edits:
            if rest[0] != key:
                continue
            used.add(number)
            if kind == "drop-figure":
                dropped = True
            else:
                line = f"{key}\t{rest[1]}"
        if not dropped:
            written.append(line)
    unused = [number for _, _, number in case.figure_edits if number not in used]
    if unused:
        raise LayoutError(f"{case.path}: the edits on lines {unused} found nothing in {source}")
    with open(target, "w") as writer:
        writer.write("\n".join(written) + "\n")


def edit_cell(line, kind, rest, units):
    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
    if not match:
        raise LayoutError(f"cell line without a place: {line.strip()}")
    x, y, orientation = int(match.group(2)), int(match.group(3)), match.group(4)
    if kind == "move-cell":
        x, y = x + microns(rest[1], units), y + microns(rest[2], units)
    else:
        orientation = rest[1]
    return line[:match.start()] + f"+ {match.group(1)} ( {x} {y} ) {orientation}" + line[match.end():]


def edit_pins(block, pins, die, units, used):
    """Pin statements with the moves and swaps applied; each pin's shape and place are on lines of their own."""
    starts = [index for index, line in enumerate(block) if line.split()[:1] == ["-"]]
    starts.append(len(block))
    statements = {}
    for first, last in zip(starts, starts[1:]):
        statements[block[first].split()[1]] = (first, last)

    def find(name, pattern):
        if name not in statements:
            raise LayoutError(f"no port {name}")
        first, last = statements[name]
        for index in range(first, last):
            if re.search(pattern, block[index]):
                return index
        raise LayoutError(f"port {name} has no line matching {pattern}")

    done = set()
    for name, edits in pins.items():
        for kind, rest, number in edits:
            if number in done:
                continue
            place = find(name, r"\+ (PLACED|FIXED) \(")
            shape = find(name, r"\+ LAYER ")
            if kind == "swap-pins":
                other_place = find(rest[1], r"\+ (PLACED|FIXED) \(")
                other_shape = find(rest[1], r"\+ LAYER ")
                block[place], block[other_place] = block[other_place], block[place]
                block[shape], block[other_shape] = block[other_shape], block[shape]
            else:
                values = [int(value) for value in re.findall(r"-?\d+", block[shape].split("(", 1)[1])]
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block[place])
                x, y = int(match.group(2)), int(match.group(3))
                if kind == "shift-pin":
                    x, y = x + microns(rest[1], units), y + microns(rest[2], units)
                else:
                    x0, y0, x1, y1 = values[:4]
                    middle_x, middle_y = (die[0] + die[2]) // 2, (die[1] + die[3]) // 2
                    places = {"west": (die[0] - x0, middle_y), "east": (die[2] - x1, middle_y),
                              "south": (middle_x, die[1] - y0), "north": (middle_x, die[3] - y1)}
                    if rest[1] not in places:
                        raise LayoutError(f"move-pin {name} to {rest[1]}: no such edge")
                    x, y = places[rest[1]]
                block[place] = block[place][:match.start()] + f"+ {match.group(1)} ( {x} {y} ) {match.group(4)}" \
                    + block[place][match.end():]
            used.add(number)
            done.add(number)
    return block


def run_check(arguments, defs, figures, report):
    command = [sys.executable, str(CHECK), "--tile-def", defs["tile"], "--top-def", defs["top"],
               "--pin-order", arguments.pin_order, "--report", report]
    for lef in arguments.lef:
        command += ["--lef", lef]
    for level in ("tile", "top"):
        if figures[level] is not None:
            command += [f"--{level}-figures", figures[level]]
    return subprocess.run(command, capture_output=True, text=True)


def verdicts(output):
    found = {}
    for line in output.splitlines():
        match = re.match(r"^(\S.*?): .*: (pass|FAIL)$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", help="edit files")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--tile-figures", help="the tile's figures from the power report")
    parser.add_argument("--top-figures", help="the top's figures from the power report")
    parser.add_argument("--work", required=True, help="folder for the variants and reports")
    parser.add_argument("--judge", action="store_true",
                        help="hold each case to what it says fails and passes, instead of passing on the check's verdict")
    arguments = parser.parse_args()

    missed = []
    status = 0
    for path in arguments.cases:
        try:
            case = Case(path)
            folder = pathlib.Path(arguments.work) / case.name
            folder.mkdir(parents=True, exist_ok=True)
            sources = {"tile": arguments.tile_def, "top": arguments.top_def}
            figures = {"tile": arguments.tile_figures, "top": arguments.top_figures}
            if case.edits:
                variant = folder / f"{case.level}.def"
                write_variant(case, sources[case.level], variant, arguments.lef)
                sources[case.level] = str(variant)
            if case.figure_edits:
                if figures[case.level] is None:
                    raise LayoutError(f"the case edits the {case.level}'s figures, and none were given")
                variant = folder / f"{case.level}_figures.tsv"
                write_figures_variant(case, figures[case.level], variant)
                figures[case.level] = str(variant)
        except (LayoutError, OSError, ValueError) as error:
            print(f"case {path}: FAIL (could not make the variant: {error})")
            missed.append(path)
            status = 1
            continue
        result = run_check(arguments, sources, figures, str(folder / "targets.txt"))
        if not arguments.judge:
            print(f"case: {path}")
            sys.stdout.write(result.stdout + result.stderr)
            status = max(status, result.returncode)
            continue
        found = verdicts(result.stdout)
        last = result.stdout.strip().splitlines()[-1:] or [""]
        wrong = []
        for name in case.fails:
            if name == "could not run":
                if not last[0].startswith("targets: FAIL (could not run"):
                    wrong.append("the check ran")
            elif found.get(name) != "FAIL":
                wrong.append(f"{name} is {found.get(name, 'missing')}")
        for name in case.passes:
            if found.get(name) != "pass":
                wrong.append(f"{name} is {found.get(name, 'missing')}")
        if case.fails and result.returncode == 0:
            wrong.append("the check exited 0")
        if wrong:
            missed.append(path)
            print(f"case {case.name}: MISS ({'; '.join(wrong)})")
        else:
            said = [f"{name} FAIL" for name in case.fails] + [f"{name} pass" for name in case.passes]
            print(f"case {case.name}: as expected ({', '.join(said)})")
    if arguments.judge:
        print(f"target cases: FAIL ({len(missed)} of {len(arguments.cases)} missed)" if missed else
              f"target cases: pass ({len(arguments.cases)} cases)")
        return 1 if missed else 0
    return status


if __name__ == "__main__":
    sys.exit(main())
