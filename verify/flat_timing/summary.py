#!/usr/bin/env python3
"""Verdict of the flat timing sessions: every section present in each, and no negative slack."""

import argparse
import pathlib
import sys


def read_facts(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if not fields[0]:
            raise ValueError(f"{path.name}:{number}: empty line")
        rows.append(fields)
    return rows


def slack(text, where):
    if text == "-":
        raise ValueError(f"{where}: no path found")
    return float(text)


def check_session(path, tile_count):
    """Returns the session's rows by kind and the list of its failures."""
    rows = read_facts(path)
    kinds = {}
    for fields in rows:
        kinds.setdefault(fields[0], []).append(fields[1:])
    failures = []
    name = path.stem

    for kind in ("session", "loops", "tiles", "annotation", "sdc", "reference", "total", "boundary", "loop",
                 "inside", "end"):
        if kind not in kinds:
            raise ValueError(f"{name}: no {kind} section")

    tiles = kinds["tiles"][0]
    if len(tiles) != tile_count:
        failures.append(f"{name}: {len(tiles)} tiles, not {tile_count}")
    spefs = {fields[0] for fields in kinds.get("spef", [])}
    for tile in tiles:
        if tile not in spefs:
            failures.append(f"{name}: {tile} has no parasitics")

    unannotated, loaded, partial = (int(value) for value in kinds["annotation"][0])
    if loaded or partial:
        failures.append(f"{name}: {loaded} loaded drivers without parasitics, {partial} partly annotated")

    totals = {fields[0]: fields[1:] for fields in kinds["total"]}
    for check in ("setup", "hold"):
        if check not in totals:
            raise ValueError(f"{name}: no {check} total")
        wns = slack(totals[check][0], f"{name} {check}")
        if wns < 0:
            failures.append(f"{name}: {check} WNS {wns:.2f} ps, TNS {float(totals[check][1]):.2f} ps")

    found = {}
    for tile, way, check, value, start, end in kinds["boundary"]:
        found[(tile, way, check)] = slack(value, f"{name} {tile} {way} {check}")
        if found[(tile, way, check)] < 0:
            failures.append(f"{name}: {check} {value} ps {way} {tile} ({start} -> {end})")
    for tile in tiles:
        for way in ("in", "out", "scan_in", "scan_out"):
            for check in ("setup", "hold"):
                if (tile, way, check) not in found:
                    raise ValueError(f"{name}: no {check} path {way} {tile}")

    registers = kinds["loops"][0][1::2]
    seen = set()
    for tile, register, width, looped, setup, _, _, hold, _, _ in kinds["loop"]:
        seen.add((tile, register))
        if looped != width:
            failures.append(f"{name}: {tile} {register}: {looped} of {width} bits reach their own input")
        for check, value in (("setup", setup), ("hold", hold)):
            if slack(value, f"{name} {tile} {register} {check}") < 0:
                failures.append(f"{name}: {tile} {register} loop {check} {value} ps")
    for tile in tiles:
        for register in registers:
            if (tile, register) not in seen:
                raise ValueError(f"{name}: no loop {register} in {tile}")

    inside = set()
    for tile, check, value, start, end in kinds["inside"]:
        inside.add((tile, check))
        if slack(value, f"{name} {tile} inside {check}") < 0:
            failures.append(f"{name}: {check} {value} ps inside {tile} ({start} -> {end})")
    for tile in tiles:
        for check in ("setup", "hold"):
            if (tile, check) not in inside:
                raise ValueError(f"{name}: no {check} inside {tile}")
    return kinds, failures


def worst_row(rows, column):
    return min(rows, key=lambda fields: float(fields[column]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--sessions", required=True, nargs="+")
    parser.add_argument("--tiles", required=True, type=int)
    arguments = parser.parse_args()

    failures = []
    lines = []
    for session in arguments.sessions:
        log = arguments.dir / f"{session}.log"
        facts = arguments.dir / f"{session}.tsv"
        text = log.read_text().rstrip().splitlines() if log.exists() else []
        verdict = f"flat_timing {session.replace('_', ' ')}: "
        if not text or text[-1] != verdict + "done":
            reason = "no log" if not text else text[-1].removeprefix(verdict + "FAIL (").removesuffix(")")
            errors = [line for line in text if line.startswith("[ERROR")]
            failures.append(f"{session}: {reason}" + (f" {errors[-1]}" if errors else ""))
            continue
        try:
            kinds, found = check_session(facts, arguments.tiles)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        failures.extend(found)

        totals = {fields[0]: fields[1:] for fields in kinds["total"]}
        edges = {}
        for group, ways in (("data", ("in", "out")), ("scan", ("scan_in", "scan_out"))):
            for check in ("setup", "hold"):
                rows = [fields for fields in kinds["boundary"] if fields[1] in ways and fields[2] == check]
                edges[group, check] = worst_row(rows, 3)[3]
        loop_setup = worst_row(kinds["loop"], 4)[4]
        loop_hold = worst_row(kinds["loop"], 7)[7]
        values = [totals["setup"][0], totals["setup"][1], totals["hold"][0], totals["hold"][1],
                  edges["data", "setup"], edges["data", "hold"], edges["scan", "setup"], edges["scan", "hold"],
                  loop_setup, loop_hold]
        lines.append(f"{session:9s}" + "".join(f" {value:>10s}" for value in values))

    summary = arguments.dir / "summary.txt"
    columns = ("setup WNS", "setup TNS", "hold WNS", "hold TNS", "edge setup", "edge hold", "scan setup",
               "scan hold", "loop setup", "loop hold")
    header = f"{'ps':9s}" + "".join(f" {column:>10s}" for column in columns)
    summary.write_text("\n".join([header] + lines + [f"FAIL {failure}" for failure in failures]) + "\n")
    print(header)
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        shown = failures[0] + (f"; and {len(failures) - 1} more" if len(failures) > 1 else "")
        print(f"flat_timing: FAIL ({shown})")
        return 1
    print("flat_timing: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
