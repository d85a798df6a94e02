#!/usr/bin/env python3
"""Verdict of the flat timing sessions, and the hand-off report of the flat timing."""

import argparse
import pathlib
import re
import sys

CLOCK_GROUPS = {"clk": ["all", "top"], "reg_clk": ["all", "top"]}
COUNTS = {1: "one", 2: "two", 4: "four", 8: "eight"}


def read_facts(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if not fields[0]:
            raise ValueError(f"{path.name}:{number}: empty line")
        rows.append(fields)
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


class Session:
    """One session's facts by kind, with every failure found in them."""

    def __init__(self, name, path, tile_count):
        self.name = name
        self.mode, self.corner = name.split("_")[:2]
        self.extraction = "flow" if name.endswith("_flow") else "signoff"
        self.failures = []
        self.kinds = {}
        for fields in read_facts(path):
            self.kinds.setdefault(fields[0], []).append(fields[1:])
        self.check(tile_count)

    def fail(self, text):
        self.failures.append(f"{self.name}: {text}")

    def rows(self, kind):
        return self.kinds.get(kind, [])

    def slack(self, text, where, path=None):
        """The slack as a number, or None with a failure when it is missing or negative."""
        value = number(text)
        if value is None:
            self.fail(f"{where}: no path found")
        elif value < 0:
            self.fail(f"{where}: {value:.2f} ps" + (f" ({path[0]} -> {path[1]})" if path else ""))
        return value

    def check(self, tile_count):
        kinds = ["session", "loops", "tiles", "netlist", "spef", "annotation", "sdc", "reference", "derate", "total",
                 "worst", "boundary", "loop", "inside", "end"]
        if self.mode == "func":
            kinds += ["clock", "view", "pin"]
        for kind in kinds:
            if kind not in self.kinds:
                self.fail(f"no {kind} section")
        self.tiles = self.rows("tiles")[0] if self.rows("tiles") else []
        if len(self.tiles) != tile_count:
            self.fail(f"{len(self.tiles)} tiles, not {tile_count}")

        spefs = {fields[0] for fields in self.rows("spef")}
        for tile in self.tiles:
            if tile not in spefs:
                self.fail(f"{tile} has no parasitics")
        for fields in self.rows("annotation"):
            unannotated, loaded, partial = (int(value) for value in fields)
            if loaded or partial:
                self.fail(f"{loaded} loaded drivers without parasitics, {partial} partly annotated")

        self.totals = {fields[0]: fields[1:] for fields in self.rows("total")}
        for check in ("setup", "hold"):
            if check not in self.totals:
                self.fail(f"no {check} total")
                continue
            wns = self.slack(self.totals[check][0], f"{check} WNS")
            if wns is not None and wns < 0:
                self.failures[-1] += f", TNS {float(self.totals[check][1]):.2f} ps"

        self.worst = {(clock, check): (value, start, end) for clock, check, value, start, end in self.rows("worst")}
        for clock in CLOCK_GROUPS:
            for check in ("setup", "hold"):
                if (clock, check) not in self.worst:
                    self.fail(f"no worst {check} path of {clock} in the facts")
                elif number(self.worst[clock, check][0]) is None:
                    self.fail(f"no {check} path captured by {clock}")

        found = set()
        for tile, way, check, value, start, end, *_ in self.rows("boundary"):
            found.add((tile, way, check))
            self.slack(value, f"{check} {way} {tile}", (start, end))
        for tile in self.tiles:
            for way in ("in", "out", "scan_in", "scan_out"):
                for check in ("setup", "hold"):
                    if (tile, way, check) not in found:
                        self.fail(f"no {check} path {way} {tile}")

        self.registers = self.rows("loops")[0][1::2] if self.rows("loops") else []
        self.loops = {}
        for tile, register, width, looped, setup, setup_start, setup_end, hold, hold_start, hold_end in self.rows("loop"):
            self.loops[tile, register] = {"width": width, "setup": setup, "setup_path": (setup_start, setup_end),
                                          "hold": hold, "hold_path": (hold_start, hold_end)}
            if looped != width:
                self.fail(f"{tile} {register}: {looped} of {width} bits reach their own input")
            for check, value in (("setup", setup), ("hold", hold)):
                self.slack(value, f"{tile} {register} loop {check}",
                       (setup_start, setup_end) if check == "setup" else (hold_start, hold_end))
        for tile in self.tiles:
            for register in self.registers:
                if (tile, register) not in self.loops:
                    self.fail(f"no loop {register} in {tile}")

        inside = set()
        for tile, check, value, start, end in self.rows("inside"):
            inside.add((tile, check))
            self.slack(value, f"{check} inside {tile}", (start, end))
        for tile in self.tiles:
            for check in ("setup", "hold"):
                if (tile, check) not in inside:
                    self.fail(f"no {check} inside {tile}")

        if self.mode == "func":
            self.check_clocks()

    def check_clocks(self):
        """Every clock figure must be there and read as a number."""
        self.clocks = {}
        for clock, group, count, *values in self.rows("clock"):
            figures = [number(value) for value in values]
            if len(figures) != 6 or None in figures or not count.isdigit() or int(count) == 0:
                self.fail(f"clock figures of {clock} at {group} not read: {' '.join([count] + values)}")
                continue
            self.clocks[clock, group] = dict(zip(("count", "early", "min", "mean", "max", "late", "skew"),
                                                 [int(count)] + figures))
        for clock, group, count in self.rows("clock_missing"):
            self.fail(f"{count} registers of {group} have no {clock} arrival")
        for clock, groups in CLOCK_GROUPS.items():
            expected = groups + (self.tiles if clock == "clk" else [])
            for group in expected:
                if (clock, group) not in self.clocks:
                    self.fail(f"no {clock} latency of the registers of {group}")

        self.pins = {}
        for fields in self.rows("pin"):
            tile, *values = fields
            figures = [number(value) for value in values]
            if len(figures) != 5 or None in figures:
                self.fail(f"clock figures at the clk pin of {tile} not read: {' '.join(values)}")
                continue
            self.pins[tile] = dict(zip(("early", "late", "slew", "view_min", "view_max"), figures))
        unclocked = [fields[0] for fields in self.rows("pin_missing")]
        for tile in unclocked:
            self.fail(f"no clk arrival or slew at the clk pin of {tile}")
        for tile in self.tiles:
            if tile not in self.pins and tile not in unclocked:
                self.fail(f"no clock latency at the clk pin of {tile}")


def worst_row(rows, column):
    numbered = [fields for fields in rows if number(fields[column]) is not None]
    if not numbered:
        return None
    return min(numbered, key=lambda fields: float(fields[column]))


def summary_line(session):
    """Figures of one session for summary.txt, a dash where one is missing."""
    totals = session.totals
    values = [totals.get("setup", ["-", "-"])[0], totals.get("setup", ["-", "-"])[1],
              totals.get("hold", ["-", "-"])[0], totals.get("hold", ["-", "-"])[1]]
    for ways in (("in", "out"), ("scan_in", "scan_out")):
        for check in ("setup", "hold"):
            row = worst_row([fields for fields in session.rows("boundary") if fields[1] in ways and fields[2] == check], 3)
            values.append(row[3] if row else "-")
    for column in (4, 7):
        row = worst_row(session.rows("loop"), column)
        values.append(row[column] if row else "-")
    return f"{session.name:12s}" + "".join(f" {value:>10s}" for value in values)


def short(name):
    """A loop register's pin without the tile, the instance and synthesis's suffix."""
    name = re.sub(r"^u_tile\d+/", "", name)
    name = re.sub(r"^\w+\.", "", name)
    return re.sub(r"\$_\w+_", "", name)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [line(header), line(["-" * width for width in widths])] + [line(row) for row in rows]


def figure(value):
    return "-" if value is None else f"{value:.2f}"


def write_report(path, sessions, failures, build, tiles):
    """The hand-off report: loops, worst paths, clock figures and parasitics, readable alone."""
    def where(file):
        for root, named in ((build, pathlib.Path(file)), (build.resolve(), pathlib.Path(file).resolve())):
            if named.is_relative_to(root):
                return "build/" + str(named.relative_to(root))
        return file

    def get(name):
        return sessions.get(name)

    lines = ["Flat timing of nlm_top across the hierarchy", "=" * 44, ""]
    lines.append("Verdict: " + ("pass" if not failures else f"FAIL ({len(failures)} failures, listed at the end)"))
    derates = next(([figure(number(value)) for value in session.rows("derate")[0]] for session in sessions.values()
                    if session.rows("derate")), ["-", "-"])
    lines += ["",
              f"nlm_top is timed flat with its {COUNTS.get(len(tiles), len(tiles))} nlm_tile instances "
              f"({tiles[0] if tiles else '-'} to {tiles[-1] if tiles else '-'}), each",
              "linked from the tile's routed netlist and read with the tile's parasitics under its instance",
              "path. The constraints are the top's own in modes func and shift, with clocks propagated through",
              f"both levels' trees and on-chip variation of {derates[0]} (early) and {derates[1]} (late) on cells",
              "and nets. Every figure below comes from sign-off's extraction unless marked otherwise, and",
              "times are in ps. A negative slack anywhere fails the check.", ""]

    lines += ["Parasitics", "----------", ""]
    rows = []
    for name, session in sessions.items():
        netlists = {fields[0]: fields[1] for fields in session.rows("netlist")}
        spefs = {fields[0]: fields[1] for fields in session.rows("spef")}
        tile_files = sorted({spefs[tile] for tile in session.tiles if tile in spefs})
        annotation = session.rows("annotation")[0] if session.rows("annotation") else ["-", "-", "-"]
        rows.append([session.mode + " " + session.corner, session.extraction, "nlm_top, its own nets",
                     where(netlists.get("nlm_top", "-")), where(spefs.get("top", "-")), f"{annotation[0]} ({annotation[1]})"])
        rows.append(["", "", f"nlm_tile, {len(session.tiles)} instances", where(netlists.get("nlm_tile", "-")),
                     ", ".join(where(file) for file in tile_files) or "-", ""])
    lines += table(["session", "extraction", "level", "netlist", "SPEF", "unannotated (loaded)"], rows)
    lines += ["",
              "Sign-off's extraction (parasitics/CORNER.spef of each level, read at the session's corner)",
              "goes with the netlist that sign-off exported from the same layout. Each tile instance reads",
              "the tile's file under its instance path, so the top's SPEF carries the top's nets alone.",
              "The flow's extraction (6_final.spef, one file for both corners) is timed in func mode for",
              "comparison. The last column counts the drivers without parasitics, and in brackets those of",
              "them whose net has a load, which fail the check (the others are open adder carries and unused",
              "line-buffer bits).", ""]

    lines += ["Accumulator loops", "-----------------", ""]
    setup_session, hold_session = get("func_SS"), get("func_FF")
    registers = setup_session.registers if setup_session else []
    widths = {register: loop["width"] for (tile, register), loop in setup_session.loops.items()} if setup_session else {}
    header = ["tile"]
    for register in registers:
        header.append(f"{register} ({widths.get(register, '?')} bits) setup SS")
    for register in registers:
        header.append(f"{register} hold FF")
    rows = []
    for tile in tiles:
        row = [tile]
        for session, check in ((setup_session, "setup"), (hold_session, "hold")):
            for register in registers:
                loop = session.loops.get((tile, register)) if session else None
                row.append(loop[check] if loop else "-")
        rows.append(row)
    lines += ["Mode func: setup at SS, hold at FF, each the worst path from the sum's registers to their own",
              "D inputs (the scan inputs are left out).", ""]
    lines += table(header, rows)
    lines.append("")
    for session, check in ((setup_session, "setup"), (hold_session, "hold")):
        if not session:
            continue
        for register in registers:
            paths = {tile: tuple(short(name) for name in session.loops[tile, register][check + "_path"])
                     for tile in tiles if (tile, register) in session.loops}
            if len(set(paths.values())) == 1:
                start, end = next(iter(paths.values()))
                lines.append(f"Worst {register} {check} path ({session.corner}) in every tile: {start} -> {end}")
            else:
                for tile, (start, end) in paths.items():
                    lines.append(f"Worst {register} {check} path ({session.corner}) in {tile}: {start} -> {end}")
    lines.append("")

    lines += ["Worst path of each clock", "------------------------", ""]
    rows = []
    for name, session in sessions.items():
        if session.extraction != "signoff":
            continue
        for clock in CLOCK_GROUPS:
            for check in ("setup", "hold"):
                value, start, end = session.worst.get((clock, check), ("-", "-", "-"))
                rows.append([session.mode, session.corner, clock, check, value, f"{start} -> {end}"])
    lines += ["A path counts with the clock that captures it. The crossings between clk and reg_clk are",
              "bounded by set_max_delay and count with their capturing clock.", ""]
    lines += table(["mode", "corner", "clock", "check", "slack", "start -> end"], rows)
    lines.append("")

    lines += ["Clock latency and skew", "----------------------", ""]
    lines += ["Latency is the arrival of the clock's rising edge at a register's clock pin, from the block's",
              "clock port, midway between the early and the late analysis (the reference of the port",
              "budgets). Min, mean and max are taken over the registers of the group, skew is max less min,",
              "and early min and late max bound the latency under the 5% variation. Clock gates and the line",
              "buffers are not counted. Mode func.", ""]
    rows = []
    for corner in ("SS", "FF"):
        session = get(f"func_{corner}")
        if not session:
            continue
        for clock in CLOCK_GROUPS:
            for group in CLOCK_GROUPS[clock] + (tiles if clock == "clk" else []):
                figures = session.clocks.get((clock, group))
                label = {"all": "all registers", "top": "top's own"}.get(group, group)
                if not figures:
                    rows.append([corner, clock, label, "-", "-", "-", "-", "-", "-", "-"])
                    continue
                rows.append([corner, clock, label, f"{figures['count']:,}"] +
                            [figure(figures[key]) for key in ("early", "min", "mean", "max", "late", "skew")])
    lines += table(["corner", "clock", "registers", "count", "early min", "min", "mean", "max", "late max", "skew"], rows)
    lines.append("")

    lines += ["At each tile's clk pin the table gives the early and late arrival from the block's clk port",
              "and the slew there (taken at the tile's first clock buffer). The tile's timing view states the",
              "latency from that pin to the tile's registers as the min_clock_tree_path and",
              "max_clock_tree_path arcs of pin clk, tables of the input slew, whose rising edge at the slew",
              "seen is given as view min and max. The flat early and late columns are the earliest early and",
              "the latest late arrival at the tile's registers less the pin's own.", ""]
    rows = []
    views = []
    gaps = []
    derates = None
    for corner in ("SS", "FF"):
        session = get(f"func_{corner}")
        if not session:
            continue
        views += [where(fields[0]) for fields in session.rows("view")]
        derates = [float(value) for value in session.rows("derate")[0]] if session.rows("derate") else None
        for tile in tiles:
            pin = session.pins.get(tile)
            registers_of_tile = session.clocks.get(("clk", tile))
            if not pin or not registers_of_tile or not derates:
                rows.append([corner, tile] + ["-"] * 9)
                continue
            flat = [registers_of_tile["early"] - pin["early"], registers_of_tile["late"] - pin["late"]]
            derated = [pin["view_min"] * derates[0], pin["view_max"] * derates[1]]
            gaps += [abs(a - b) for a, b in zip(flat, derated)]
            rows.append([corner, tile, figure(pin["early"]), figure(pin["late"]), figure(pin["slew"]),
                         figure(pin["view_min"]), figure(pin["view_max"]), figure(derated[0]), figure(flat[0]),
                         figure(derated[1]), figure(flat[1])])
    lines += table(["corner", "tile", "pin early", "pin late", "slew", "view min", "view max", "view early", "flat early",
                    "view late", "flat late"], rows)
    lines += ["", "Views read: " + (", ".join(views) if views else "none") + "."]
    if gaps and derates:
        lines += [f"The view states the latency without on-chip variation. Times the early and late derates",
                  f"({derates[0]:.2f} and {derates[1]:.2f}) it comes within {max(gaps):.2f} ps of the flat latency from the pin"
                  " to the registers."]
    lines.append("")

    for corner in ("SS", "FF"):
        session = get(f"func_{corner}")
        if not session:
            continue
        top = session.clocks.get(("clk", "top"))
        tile_means = [session.clocks[("clk", tile)]["mean"] for tile in tiles if ("clk", tile) in session.clocks]
        if top and tile_means:
            later = sum(tile_means) / len(tile_means) - top["mean"]
            lines.append(f"At {corner} the tiles' registers are clocked {later:.2f} ps after the top's own on average "
                         f"(means {sum(tile_means) / len(tile_means):.2f} and {top['mean']:.2f} ps).")
    lines.append("")

    lines += ["Paths across the tile edges", "---------------------------", ""]
    lines += ["The worst path through each kind of tile pin over the eight tiles, in mode func, with the",
              "clock latency of its launching and capturing register. Data pins are every pin but clk and",
              "the scan pins. Capture less launch is what the skew adds to a setup slack and takes from a",
              "hold slack, before the timer credits the common part of the two clock paths back.", ""]
    rows = []
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        session = get(f"func_{corner}")
        if not session:
            continue
        for way in ("in", "out", "scan_in", "scan_out"):
            row = worst_row([fields for fields in session.rows("boundary") if fields[1] == way and fields[2] == check], 3)
            if not row:
                rows.append([corner, check, way, "-", "-", "-", "-", "-", "-"])
                continue
            tile, _, _, value, start, end, *latencies = row + ["-", "-"]
            launch, capture = (number(latency) for latency in latencies[:2])
            rows.append([corner, check, way, tile, value, figure(launch), figure(capture),
                         figure(capture - launch if None not in (launch, capture) else None), f"{start} -> {end}"])
    lines += table(["corner", "check", "pins", "tile", "slack", "launch", "capture", "capture - launch", "start -> end"], rows)
    lines.append("")

    flows = {corner: get(f"func_{corner}_flow") for corner in ("SS", "FF")}
    if any(flows.values()):
        lines += ["Comparison with the flow's extraction", "-------------------------------------", ""]
        rows = []
        def pair(label, corner, pick):
            signoff, flow = get(f"func_{corner}"), flows.get(corner)
            values = [pick(session) if session else None for session in (signoff, flow)]
            difference = values[0] - values[1] if None not in values else None
            rows.append([label, corner] + [figure(value) for value in values + [difference]])
        def total(check):
            return lambda session: number(session.totals.get(check, ["-"])[0])
        def loop(register, check):
            return lambda session: min((number(fields[4 if check == "setup" else 7]) for fields in session.rows("loop")
                                        if fields[1] == register and number(fields[4 if check == "setup" else 7]) is not None),
                                       default=None)
        def inside(check):
            return lambda session: min((number(fields[2]) for fields in session.rows("inside")
                                        if fields[1] == check and number(fields[2]) is not None), default=None)
        def edge(check):
            return lambda session: min((number(fields[3]) for fields in session.rows("boundary")
                                        if fields[1] in ("in", "out") and fields[2] == check and number(fields[3]) is not None),
                                       default=None)
        def skew(session):
            figures = session.clocks.get(("clk", "all")) if hasattr(session, "clocks") else None
            return figures["skew"] if figures else None
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            pair(f"{check} WNS", corner, total(check))
            pair(f"{check} inside a tile", corner, inside(check))
            pair(f"data edge {check}", corner, edge(check))
            for register in registers:
                pair(f"{register} loop {check}", corner, loop(register, check))
            pair("clk skew, all registers", corner, skew)
        lines += table(["figure", "corner", "sign-off", "flow", "difference"], rows)
        lines.append("")

    lines += ["Worst paths in full", "-------------------", ""]
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        session = get(f"func_{corner}")
        if not session:
            continue
        text = (session.path.parent / f"{session.name}.worst.rpt").read_text() if session.path else ""
        for block in re.split(r"(?m)^(?=worst (?:setup|hold) path of )", text):
            if block.startswith(f"worst {check} path of "):
                lines += block.rstrip().splitlines() + [""]

    if failures:
        lines += ["Failures", "--------", ""] + [f"FAIL {failure}" for failure in failures] + [""]
    path.write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--sessions", required=True, nargs="+")
    parser.add_argument("--tiles", required=True, type=int)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    failures = []
    lines = []
    sessions = {}
    for name in arguments.sessions:
        log = arguments.dir / f"{name}.log"
        facts = arguments.dir / f"{name}.tsv"
        text = log.read_text().rstrip().splitlines() if log.exists() else []
        verdict = f"flat_timing {name.replace('_', ' ')}: "
        if not text or text[-1] != verdict + "done":
            reason = "no log" if not text else text[-1].removeprefix(verdict + "FAIL (").removesuffix(")")
            errors = [line for line in text if line.startswith("[ERROR")]
            failures.append(f"{name}: {reason}" + (f" {errors[-1]}" if errors else ""))
            continue
        try:
            session = Session(name, facts, arguments.tiles)
        except (OSError, ValueError) as error:
            failures.append(f"{name}: {error}")
            continue
        session.path = facts
        sessions[name] = session
        failures.extend(session.failures)
        lines.append(summary_line(session))

    tiles = next((session.tiles for session in sessions.values() if session.tiles), [])
    columns = ("setup WNS", "setup TNS", "hold WNS", "hold TNS", "edge setup", "edge hold", "scan setup",
               "scan hold", "loop setup", "loop hold")
    header = f"{'ps':12s}" + "".join(f" {column:>10s}" for column in columns)
    (arguments.dir / "summary.txt").write_text("\n".join([header] + lines + [f"FAIL {failure}" for failure in failures]) + "\n")
    write_report(arguments.report, sessions, failures, arguments.build.absolute(), tiles)
    print(header)
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"report: {arguments.report}")
    if failures:
        shown = failures[0] + (f"; and {len(failures) - 1} more" if len(failures) > 1 else "")
        print(f"flat_timing: FAIL ({shown})")
        return 1
    print("flat_timing: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
