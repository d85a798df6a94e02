#!/usr/bin/env python3
"""Runs one mutant proof (tile miter, feeder lemma or feeder step) and prints its verdict line."""
import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys
import time

import mutant_copy

HERE = pathlib.Path(__file__).resolve().parent
TILE_GROUPS = 9
TOP_FILES = ["rtl/top/nlm_registers.sv", "rtl/top/nlm_stream_slave.sv", "rtl/top/nlm_row_writer.sv",
             "rtl/top/nlm_disparity_input.sv", "rtl/top/nlm_row_ring.sv", "rtl/top/nlm_row_control.sv",
             "rtl/top/nlm_feeder_loader.sv", "rtl/top/nlm_feeder_strip.sv", "rtl/top/nlm_feeder.sv"]
UNIT_FILES = ["verify/mutant_proof/nlm_feeder_unit.sv", "verify/mutant_proof/feeder_step.sv"]


def run(command, folder, log, timeout):
    start = time.monotonic()
    with open(folder / log, "w") as output:
        try:
            result = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - start, (folder / log).read_text(errors="replace")


def golden(root, work, files):
    target = work / "golden"
    target.mkdir(parents=True)
    for name in files:
        shutil.copyfile(root / name, target / pathlib.Path(name).name)


# Outcome of one SBY task: "pass", "counterexample" or a reason why it gave no answer.
def sby_outcome(status, text):
    if status == "timeout":
        return "timeout"
    if status == 0 and "DONE (PASS, rc=0)" in text:
        return "pass"
    if status == 2 and "DONE (FAIL, rc=2)" in text:
        return "counterexample"
    return f"no answer (exit {status})"


def tile(args, root, work):
    files = json.loads((root / "designs/nlm_tile.json").read_text())["files"]
    golden(root, work, files)
    mutant_copy.copy(root, pathlib.Path(args.patch), work / "mutant", files)
    for name in ["tile_miter.sv", "tile_miter.sby"]:
        shutil.copyfile(HERE / name, work / name)

    def task(group):
        status, seconds, text = run(["sby", "-f", "tile_miter.sby", f"group{group}"], work,
                                    f"group{group}.log", args.timeout)
        return group, sby_outcome(status, text), seconds

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = sorted(pool.map(task, range(TILE_GROUPS)))
    for group, outcome, seconds in results:
        print(f"  group {group}: {outcome} ({seconds:.0f} s)")
    outcomes = [outcome for _, outcome, _ in results]
    if all(outcome == "pass" for outcome in outcomes):
        return "proved"
    if "counterexample" in outcomes:
        return "counterexample"
    return "no answer"


def lemma(args, root, work):
    golden(root, work, TOP_FILES)
    for name in ["nlm_feeder_unit.sv", "feeder_lemma.sv", "feeder_lemma.sby"]:
        shutil.copyfile(HERE / name, work / name)
    status, seconds, text = run(["sby", "-f", "feeder_lemma.sby"], work, "lemma.log", args.timeout)
    outcome = sby_outcome(status, text)
    print(f"  lemma: {outcome} ({seconds:.0f} s)")
    return {"pass": "proved"}.get(outcome, outcome if outcome == "counterexample" else "no answer")


def step(args, root, work):
    for name in TOP_FILES + UNIT_FILES:
        shutil.copyfile(root / name, work / pathlib.Path(name).name)
    mutant_copy.copy(root, pathlib.Path(args.patch), work, TOP_FILES + UNIT_FILES)
    shutil.copyfile(HERE / "feeder_step.ys", work / "feeder_step.ys")
    status, seconds, text = run(["yosys", "-q", "-l", "step.log", "feeder_step.ys"], work, "step.out",
                                args.timeout)
    log = (work / "step.log").read_text(errors="replace") if (work / "step.log").exists() else ""
    if status == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
        outcome = "pass"
    elif status == 1 and "SAT proof finished - model found: FAIL!" in log:
        outcome = "counterexample"
    else:
        outcome = "timeout" if status == "timeout" else f"no answer (exit {status})"
    print(f"  step: {outcome} ({seconds:.0f} s)")
    return {"pass": "proved"}.get(outcome, outcome if outcome == "counterexample" else "no answer")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["tile", "lemma", "step"])
    parser.add_argument("--name", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="the mutation, for tile and step")
    parser.add_argument("--expect", choices=["proved", "counterexample"], required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each solver run")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    work = pathlib.Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    if args.kind != "lemma" and not args.patch:
        sys.exit(f"{args.name}: FAIL (no patch given)")

    print(f"{args.name}:")
    start = time.monotonic()
    try:
        verdict = {"tile": tile, "lemma": lemma, "step": step}[args.kind](args, root, work)
    except (OSError, SystemExit, subprocess.SubprocessError) as error:
        verdict = f"no answer ({error})"
    seconds = time.monotonic() - start
    if verdict == args.expect:
        print(f"{args.name}: pass ({verdict}, as expected, {seconds:.0f} s)")
        return 0
    print(f"{args.name}: FAIL ({verdict}, expected {args.expect}, {seconds:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
