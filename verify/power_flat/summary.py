"""Table of the flat power run: each tile under the top's workload beside the tile bench's figure.

It also judges the tile bench's run against the top's workload, at the tile's ports and in total power.
"""

import argparse
import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read_facts(path):
    if not path.is_file():
        raise Missing(f"no {path}")
    facts = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines() if line.strip()]
    if not facts or facts[-1] != ["end"]:
        raise Missing(f"{path} is cut short (no end line)")
    return facts


def power_rows(facts, path):
    rows = {}
    for fact in facts:
        if fact[0] == "power":
            if len(fact) != 6:
                raise Missing(f"cannot read the line {' '.join(fact)} of {path}")
            rows[fact[1]] = [float(value) * 1e3 for value in fact[2:6]]
    return rows


def annotation_rows(facts):
    return {fact[1]: (int(fact[2]), int(fact[3])) for fact in facts if fact[0] == "annotation"}


def read_tsv(path):
    if not path.is_file():
        raise Missing(f"no {path}")
    lines = [line.split("\t") for line in path.read_text().splitlines() if line and not line.startswith("#")]
    header, body = lines[0], lines[1:]
    if not body:
        raise Missing(f"{path} has no rows")
    return [dict(zip(header, row)) for row in body]


def log_line(path, pattern):
    if not path.is_file():
        raise Missing(f"no {path}")
    for line in path.read_text().splitlines():
        match = re.match(pattern, line)
        if match:
            return match
    raise Missing(f"no line '{pattern}' in {path}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(values):
    return [f"{value:.3f}" for value in values]


def run_name(plusargs):
    """The bench's run as its plusargs name it, without the period."""
    return " ".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+period_ns="))


def finish(text, problems, report, run, verdict):
    """Writes and prints the report with its problems, then the run's last line; returns the exit code."""
    if problems:
        text += ["Problems:", ""] + [f"- {problem}" for problem in problems] + [""]
    path = Path(report)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text))
    print("\n".join(text))
    if problems:
        print(f"{run}: FAIL ({'; '.join(problems)})")
        return 1
    print(f"{run}: {verdict}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--tiles", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="the tile's sign-off report (JSON)")
    parser.add_argument("--unannotated-max", type=float, required=True, help="percent of pins")
    parser.add_argument("--tile-run", required=True, help="the tile bench's plusargs")
    parser.add_argument("--port-share", type=float, required=True)
    parser.add_argument("--port-margin", type=float, required=True)
    parser.add_argument("--port-floor", type=float, required=True)
    parser.add_argument("--power-share", type=float, required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    run = Path(args.dir)
    problems = []
    tile_run = run_name(args.tile_run)

    try:
        flat = read_facts(run / "flat" / "power.tsv")
        bench = read_facts(run / "tile_bench" / "power.tsv")
        alone = read_facts(run / "tile_workload" / "power.tsv")
        flat_power = power_rows(flat, "flat")
        bench_power = power_rows(bench, "tile_bench")
        alone_power = power_rows(alone, "tile_workload")
        for name in args.tiles + ["design"]:
            if name not in flat_power:
                raise Missing(f"no power of {name} in the flat run")
        if "design" not in bench_power or "design" not in alone_power:
            raise Missing("no power of the tile alone")
        flat_annotation = annotation_rows(flat)
        bench_annotation = annotation_rows(bench)
        alone_annotation = annotation_rows(alone)
        for name in args.tiles + ["top"]:
            if name not in flat_annotation:
                raise Missing(f"no activity annotation count of {name}")
        if "top" not in bench_annotation or "top" not in alone_annotation:
            raise Missing("no activity annotation count of the tile alone")
        groups = {}
        for label, facts in (("bench", bench), ("workload", alone)):
            groups[label] = {fact[1]: float(fact[5]) * 1e3 for fact in facts if fact[0] == "group" and len(fact) == 6}
            for group in ("Sequential", "Combinational", "Clock"):
                if group not in groups[label]:
                    raise Missing(f"no {group} row in the tile's {label} run")
        drivers = [int(fact[1]) for fact in flat if fact[0] == "parasitics_unannotated_drivers"]
        bench_drivers = [int(fact[1]) for fact in bench if fact[0] == "parasitics_unannotated_drivers"]
        if not drivers or not bench_drivers:
            raise Missing("no parasitics annotation count")

        signoff = json.loads(Path(args.signoff).read_text())["figures"]
        signoff_power = [signoff[key] for key in ("internal_power_mw", "switching_power_mw",
                                                  "leakage_power_mw", "power_mw")]
        signoff_groups = {"Sequential": signoff["sequential_power_mw"],
                          "Combinational": signoff["combinational_power_mw"], "Clock": signoff["clock_power_mw"]}

        workload_ports = read_tsv(run / "ports_workload.tsv")
        bench_ports = read_tsv(run / "ports_tile_bench.tsv")
        pins_flat = read_tsv(run / "pin_activity.tsv")
        pins_bench = read_tsv(run / "tile_bench_pins.tsv") + read_tsv(run / "tile_workload_pins.tsv")
        opened = log_line(run / "netlist.log", r"^POWER WINDOW open ([0-9.]+) ns$")
        closed = log_line(run / "netlist.log", r"^POWER WINDOW close ([0-9.]+) ns, (\d+) cycles, strip valid in (\d+)$")
        rate = log_line(run / "netlist.log", r"^FIGURE mpixels_per_s ([0-9.]+)$")
        bench_run = log_line(run / "tile_bench.log", r"^test .*: (\d+) results checked, (\d+) cycles")
        bench_window = log_line(run / "tile_window_ns.txt", r"^([0-9.]+)$")
    except (Missing, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"power_flat: FAIL ({error})")
        return 1

    # activity annotation
    shares = {}
    for name, (pins, missing) in list(flat_annotation.items()) + [("tile bench", bench_annotation["top"]),
                                                                  ("tile alone on the workload", alone_annotation["top"])]:
        shares[name] = 100.0 * missing / pins if pins else 100.0
        if not pins or shares[name] > args.unannotated_max:
            problems.append(f"{name}: {missing} of {pins} pins without simulated activity")
    for row in pins_flat + pins_bench:
        if int(row["no_net_activity"]):
            problems.append(f"{row['scope']}: {row['no_net_activity']} pins on nets that the simulation did not write")

    # power per tile
    tiles = [flat_power[tile] for tile in args.tiles]
    tiles_sum = [sum(values) for values in zip(*tiles)]
    design = flat_power["design"]
    top_own = [whole - part for whole, part in zip(design, tiles_sum)]
    mean = [value / len(tiles) for value in tiles_sum]
    rows = [[tile] + milliwatts(flat_power[tile]) + [f"{shares[tile]:.3f}"] for tile in args.tiles]
    rows.append([f"{len(tiles)} tiles"] + milliwatts(tiles_sum) + [""])
    rows.append(["top's own cells and line buffers"] + milliwatts(top_own) + [f"{shares['top']:.3f}"])
    rows.append(["whole block"] + milliwatts(design) + [""])
    power_table = table(["instance", "internal mW", "switching mW", "leakage mW", "total mW", "pins w/o activity %"], rows)

    comparison = table(
        ["tile", "workload", "internal mW", "switching mW", "leakage mW", "total mW"],
        [["sign-off of the tile", "its own power run"] + milliwatts(signoff_power),
         ["this run, tile alone", f"tile bench, {tile_run}"] + milliwatts(bench_power["design"]),
         ["this run, mean of eight", "top, test=workload"] + milliwatts(mean)])

    first = args.tiles[0]
    group_rows = [[group, f"{signoff_groups[group]:.3f}", f"{groups['bench'][group]:.3f}", f"{groups['workload'][group]:.3f}"]
                  for group in ("Sequential", "Combinational", "Clock")]
    group_rows.append(["total", f"{signoff_power[3]:.3f}", f"{bench_power['design'][3]:.3f}",
                       f"{alone_power['design'][3]:.3f}"])
    group_table = table(["group (timer's)", "sign-off mW", f"this run, {tile_run} mW",
                         f"this run, {first} on the top's workload mW"], group_rows)

    # ports
    by_port = {}
    for row in workload_ports:
        by_port.setdefault(row["port"], []).append(row)
    bench_by_port = {row["port"]: row for row in bench_ports}
    port_rows = []
    for port, rows_of_port in by_port.items():
        if port not in bench_by_port:
            print(f"power_flat: FAIL (no port {port} in the tile bench's activity)")
            return 1
        spread = lambda values: f"{min(values):.3f}" if max(values) - min(values) < 0.0005 \
            else f"{min(values):.3f} to {max(values):.3f}"
        cells = [port, rows_of_port[0]["bits"]]
        misses = []
        for figure, column in (("duty", "duty"), ("toggle rate", "toggles_per_cycle")):
            values = [float(row[column]) for row in rows_of_port]
            top = sum(values) / len(values)
            bench_value = float(bench_by_port[port][column])
            allowed = args.port_margin if top < args.port_floor else args.port_share * top
            cells += [spread(values), f"{bench_value:.3f}"]
            if abs(bench_value - top) > allowed + 5e-5:
                misses.append(figure)
                problems.append(f"{port} {figure} {bench_value:.3f} on the tile bench against {top:.3f} in the top "
                                f"(at most {allowed:.3f} apart)")
        port_rows.append(cells + ["miss: " + ", ".join(misses) if misses else "pass"])
    port_table = table(["port", "bits", "top duty", "bench duty", "top toggles/cycle", "bench toggles/cycle",
                        "verdict"], port_rows)

    # total power of the tile alone on the bench's run
    bench_total = bench_power["design"][3]
    power_gap = (bench_total - mean[3]) / mean[3] if mean[3] else float("inf")
    if abs(power_gap) > args.power_share:
        problems.append(f"the tile alone on {tile_run} draws {bench_total:.3f} mW against {mean[3]:.3f} mW, "
                        f"the mean of the eight in the top ({100 * power_gap:+.1f}%, at most "
                        f"{100 * args.power_share:.0f}%)")

    window_cycles = int(closed.group(2))
    valid_cycles = int(closed.group(3))
    text = [
        "Tile power under the top's workload",
        "===================================",
        "",
        "Written by verify/power_flat/summary.py from the flat power run in",
        f"``{run}``.",
        "",
        "The top's sustained workload (``+test=workload +period_ns=0.833``) was simulated on the top's final",
        "netlist with the eight tiles' final netlist inside, with the kit's cell models and no timing. The",
        f"activity of every net was written from {float(opened.group(1)):.3f} ns, the first cycle in which a strip",
        f"enters tile 0 after the reset and the configuration load, to {float(closed.group(1)):.3f} ns, when the bench",
        f"ends: {window_cycles} cycles, with ``strip_valid`` high in {valid_cycles} of them. The bench passed and measured",
        f"{float(rate.group(1)):.1f} Mpixel/s. The timer then read the typical libraries, both netlists, the top's SPEF and",
        "the tile's SPEF under each of the eight instances, with the clocks propagated, and the activity",
        "moved onto every cell pin.",
        "",
        power_table,
        "",
        f"Drivers without parasitics: {drivers[0]} in the flat run, {bench_drivers[0]} in the tile's own run.",
        "",
        f"The same method ran on the tile alone, on the tile bench's run ``{tile_run}`` (the tile netlist and",
        f"SPEF, activity from {float(bench_window.group(1)):.3f} ns to the bench's end; the bench passed with",
        f"{int(bench_run.group(1))} results in {int(bench_run.group(2))} cycles). Sign-off's figure of the tile stands beside it.",
        "",
        comparison,
        "",
        f"The tile alone on ``{tile_run}`` draws {bench_total:.3f} mW, {100 * power_gap:+.1f}% from the mean of the",
        f"eight tiles in the top ({mean[3]:.3f} mW), where at most {100 * args.power_share:.0f}% is allowed.",
        "",
        f"By the timer's groups, with {first} timed alone on its activity in the top run (its total",
        f"{alone_power['design'][3]:.3f} mW against {flat_power[first][3]:.3f} mW in the flat run):",
        "",
        group_table,
        "",
        "At the tile's ports the two workloads compare as follows (duty is the share of time at 1, toggles",
        "are counted per bit and clock cycle, the top's figures over the eight tiles). The bench's figure must",
        f"lie within {100 * args.port_share:.0f}% of the mean of the eight, or within {args.port_margin:.2f} where that mean is below",
        f"{args.port_floor:.1f}.",
        "",
        port_table,
        "",
        "Inputs:",
        "",
    ]
    text += [f"- ``{path}``" for path in args.inputs]
    text += [f"- ``{args.signoff}`` (the tile's sign-off figures)", ""]
    return finish(text, problems, args.report, "power_flat", "pass")


if __name__ == "__main__":
    sys.exit(main())
