"""Table of the power run at placement: the tile alone on its bench's workload run, at a saved stage."""

import argparse
import sys
from pathlib import Path

from summary import Missing, annotation_rows, finish, log_line, milliwatts, power_rows, read_facts, read_tsv, run_name, table


def breakdown_table(path, title):
    """Rows of one list-table of the breakdown, the header first."""
    if not path.is_file():
        raise Missing(f"no {path}")
    lines = path.read_text().splitlines()
    if title not in lines:
        raise Missing(f"no table '{title}' in {path}")
    rows = []
    for line in lines[lines.index(title) + 2:]:
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
        elif rows and not line.strip():
            break
    if len(rows) < 2:
        raise Missing(f"the table '{title}' of {path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--unannotated-max", type=float, required=True, help="percent of pins")
    parser.add_argument("--tile-run", required=True, help="the tile bench's plusargs")
    parser.add_argument("--breakdown", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    run = Path(args.dir)
    tile_run = run_name(args.tile_run)

    try:
        facts = read_facts(run / "tile_bench" / "power.tsv")
        power = power_rows(facts, "tile_bench")
        if "design" not in power:
            raise Missing("no power of the tile")
        annotation = annotation_rows(facts)
        if "top" not in annotation:
            raise Missing("no activity annotation count of the tile")
        groups = {fact[1]: [float(value) * 1e3 for value in fact[2:6]]
                  for fact in facts if fact[0] == "group" and len(fact) == 6}
        for group in ("Sequential", "Combinational", "Clock"):
            if group not in groups:
                raise Missing(f"no {group} row in the tile's run")
        transition = [float(fact[1]) for fact in facts if fact[0] == "clock_transition"]
        drivers = [int(fact[1]) for fact in facts if fact[0] == "parasitics_unannotated_drivers"]
        if not drivers:
            raise Missing("no parasitics annotation count")
        pins = read_tsv(run / "tile_bench_pins.tsv")
        bench_run = log_line(run / "tile_bench.log", r"^test .*: (\d+) results checked, (\d+) cycles")
        bench_window = log_line(run / "tile_window_ns.txt", r"^([0-9.]+)$")
        roles = breakdown_table(Path(args.breakdown), "By cell role")
        units = breakdown_table(Path(args.breakdown), "By unit")
    except (Missing, OSError, KeyError, ValueError) as error:
        print(f"power_place: FAIL ({error})")
        return 1

    # activity annotation
    problems = []
    pin_count, missing = annotation["top"]
    share = 100.0 * missing / pin_count if pin_count else 100.0
    if not pin_count or share > args.unannotated_max:
        problems.append(f"{missing} of {pin_count} pins without simulated activity")
    for row in pins:
        if int(row["no_net_activity"]):
            problems.append(f"{row['scope']}: {row['no_net_activity']} pins on nets that the simulation did not write")

    design = power["design"]
    power_table = table(["tile at TT", "internal mW", "switching mW", "leakage mW", "total mW"],
                        [[f"{args.stage}, {tile_run}"] + milliwatts(design)]
                        + [[f"group {group}"] + milliwatts(groups[group]) for group in ("Sequential", "Combinational", "Clock")])
    text = [
        f"Tile power at {args.stage}",
        "=" * len(f"Tile power at {args.stage}"),
        "",
        "Written by verify/power_flat/place_summary.py from the power run at placement in",
        f"``{run}``.",
        "",
        f"The tile bench's run ``{tile_run}`` was simulated on the netlist of {args.stage}, with the kit's cell",
        f"models and no timing, and the activity of every net written from {float(bench_window.group(1)):.3f} ns to the",
        f"bench's end (the bench passed with {int(bench_run.group(1))} results in {int(bench_run.group(2))} cycles). The timer read the",
        "typical libraries, the netlist and the router's estimate of the parasitics from the placement, with",
        (f"ideal clocks at {1e3 * transition[0]:.0f} ps at every clock pin, " if transition
         else "the clocks propagated, ") + "and the activity moved onto every cell pin.",
        "",
        power_table,
        "",
        f"Pins without simulated activity: {missing} of {pin_count} ({share:.3f}%, at most {args.unannotated_max}%).",
        f"Drivers without parasitics: {drivers[0]}.",
        "",
        "By cell role and by unit (verify/power/breakdown.py):",
        "",
        table(roles[0], roles[1:]),
        "",
        table(units[0], units[1:]),
        "",
        "Inputs:",
        "",
    ]
    text += [f"- ``{path}``" for path in args.inputs]
    text.append("")
    return finish(text, problems, args.report, "power_place", f"pass ({args.stage}, {design[3]:.3f} mW)")


if __name__ == "__main__":
    sys.exit(main())
