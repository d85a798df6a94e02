#!/usr/bin/env python3
"""Boundary slacks of each level's timing model against its netlist, by port group, mode, corner and check."""

import argparse
import os
import re
import sys

# Port groups in the order they are matched: the resets before the register port, whose names they share.
GROUPS = {
    "nlm_top": [("reset", r"rst_n|reg_rst_n"), ("scan", r"scan_.*"), ("color_", r"color_.*"), ("mono_", r"mono_.*"),
                ("disp_", r"disp_.*"), ("luma_", r"luma_.*"), ("reg_", r"reg_.*")],
    "nlm_tile": [("reset", r"rst_n"), ("scan", r"scan_.*"), ("strip_", r"strip_.*"), ("hold", r"hold"),
                 ("cfg_", r"cfg_.*"), ("result_", r"result_.*")],
}

# Tolerance on every port's and every group's slack, derived in the integration notes, section Timing models.
TOLERANCE_PS = 5.0


class SessionError(Exception):
    pass


def group_of(level, port):
    name = re.sub(r"\[\d+\]$", "", port)
    for group, pattern in GROUPS[level]:
        if re.fullmatch(pattern, name):
            return group
    return None


def read_session(path):
    """Slack of each port, direction and check of one session, as {(port, direction, check): (slack or None, other)}."""
    if not os.path.isfile(path):
        raise SessionError(f"no session output {os.path.basename(path)}")
    slacks = {}
    done = False
    timed = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("session", "netlist", "spef", "model", "case", "dropped"):
                continue
            if fields[0] == "annotation" and len(fields) == 2 and fields[1].isdigit():
                continue
            if fields[0] == "slack" and len(fields) == 6 and fields[3] in ("setup", "hold"):
                port, direction, check, value, other = fields[1:]
                if value == "-":
                    slacks[(port, direction, check)] = (None, other)
                    continue
                try:
                    slacks[(port, direction, check)] = (float(value), other)
                except ValueError:
                    raise SessionError(f"{os.path.basename(path)} line {number}: unreadable slack {value}")
                continue
            if fields[0] == "timed" and len(fields) == 2 and fields[1].isdigit():
                timed = int(fields[1])
                continue
            if fields == ["done"]:
                done = True
                continue
            raise SessionError(f"{os.path.basename(path)} line {number}: unreadable line")
    if not done:
        raise SessionError(f"{os.path.basename(path)} did not run to its end")
    if timed != sum(1 for value, _ in slacks.values() if value is not None):
        raise SessionError(f"{os.path.basename(path)}: the count of timed ports does not match its slack lines")
    return slacks


def status_problem(run, stem):
    status_path = os.path.join(run, f"{stem}.status")
    status = open(status_path).read().strip() if os.path.isfile(status_path) else "none"
    if status == "0":
        return None
    log = os.path.join(run, f"{stem}.log")
    reason = [line for line in open(log).read().splitlines() if "Error" in line][-1:] if os.path.isfile(log) else []
    return f"session {stem} failed (exit {status}{': ' + reason[0].strip() if reason else ''})"


def fmt(value):
    return "none" if value is None else f"{value:.2f}"


def compare(level, mode, corner, run, tolerance, out):
    """Problems of one level, mode and corner; writes its table to out."""
    stems = {kind: f"{level}_{mode}_{corner}_{kind}" for kind in ("netlist", "model")}
    problems = [problem for problem in (status_problem(run, stem) for stem in stems.values()) if problem]
    if problems:
        return problems
    try:
        netlist = read_session(os.path.join(run, f"{stems['netlist']}.tsv"))
        model = read_session(os.path.join(run, f"{stems['model']}.tsv"))
    except SessionError as error:
        return [f"{level} {mode} {corner}: {error}"]

    label = f"{level} {mode} {corner}"
    if set(netlist) != set(model):
        missing = sorted(set(netlist) - set(model)) or sorted(set(model) - set(netlist))
        return [f"{label}: the model's ports differ from the netlist's ({missing[0][0]} first)"]

    # every port on its own
    worst_port = (0.0, None)
    for key in sorted(netlist):
        port, direction, check = key
        if group_of(level, port) is None:
            problems.append(f"{label}: port {port} is in no port group")
            continue
        ours, theirs = netlist[key][0], model[key][0]
        if (ours is None) != (theirs is None):
            problems.append(f"{label}: {port} {direction} {check} is timed on the "
                            f"{'model' if ours is None else 'netlist'} alone ({fmt(ours)} against {fmt(theirs)})")
            continue
        if ours is not None and abs(theirs - ours) > abs(worst_port[0]):
            worst_port = (theirs - ours, key)
        if ours is not None and abs(theirs - ours) > tolerance:
            problems.append(f"{label}: {port} {direction} {check} slack {theirs:.2f} on the model, "
                            f"{ours:.2f} on the netlist ({theirs - ours:+.2f} ps)")

    # group worsts
    out.write(f"\n{label} (slack in ps; model less netlist)\n")
    out.write(f"{'group':<9} {'direction':<9} {'check':<6} {'ports':>5} {'netlist':>10} {'model':>10} {'difference':>10}\n")
    for group, _ in GROUPS[level]:
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                keys = [key for key in netlist if key[1] == direction and key[2] == check and group_of(level, key[0]) == group]
                if not keys:
                    continue
                timed = [key for key in keys if netlist[key][0] is not None]
                ours = min((netlist[key][0] for key in timed), default=None)
                theirs = min((model[key][0] for key in timed if model[key][0] is not None), default=None)
                difference = "" if ours is None or theirs is None else f"{theirs - ours:+.2f}"
                out.write(f"{group:<9} {direction:<9} {check:<6} {len(timed):>5} {fmt(ours):>10} {fmt(theirs):>10} {difference:>10}\n")
                if ours is not None and theirs is not None and abs(theirs - ours) > tolerance:
                    problems.append(f"{label}: group {group} {direction} {check} worst slack {theirs:.2f} on the model, "
                                    f"{ours:.2f} on the netlist ({theirs - ours:+.2f} ps)")
    if worst_port[1]:
        port, direction, check = worst_port[1]
        out.write(f"largest difference at one port: {worst_port[0]:+.2f} ps, {port} {direction} {check}\n")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    problems = []
    with open(args.report, "w") as out:
        out.write(f"Timing models against their netlists, tolerance {args.tolerance:.1f} ps\n")
        for level in args.levels:
            if level not in GROUPS:
                problems.append(f"{level}: no port groups known")
                continue
            for mode in args.modes:
                for corner in args.corners:
                    problems += compare(level, mode, corner, args.run, args.tolerance, out)
        for problem in problems:
            out.write(f"FAIL {problem}\n")
    sys.stdout.write(open(args.report).read())
    if problems:
        more = f"; {len(problems) - 1} more" if len(problems) > 1 else ""
        print(f"models: FAIL ({problems[0]}{more})")
        return 1
    print("models: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
