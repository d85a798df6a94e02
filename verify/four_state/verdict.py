#!/usr/bin/env python3
"""Verdict of the four-state check from the benches' logs and exit codes."""

import argparse
import os
import re
import sys

SUMMARY = re.compile(r"^FOUR_STATE (tile|top) ")
UNKNOWN = re.compile(r"^FOUR_STATE \w+ unknown (.+) in (\d+) \S+ cycles$")
REGISTERS = re.compile(r"^X_REGISTERS after_reset (\d+) of (\d+) (.+)$")


def level_verdict(run, level):
    """Print the level's findings and return the reason it failed, or None."""
    log_path = os.path.join(run, f"{level}.log")
    status_path = os.path.join(run, f"{level}.status")
    seconds_path = os.path.join(run, f"{level}.seconds")
    for path in (log_path, status_path):
        if not os.path.isfile(path):
            return f"{level}: no {os.path.basename(path)}"
    with open(log_path) as log:
        lines = log.read().splitlines()
    with open(status_path) as status_file:
        status = status_file.read().strip()
    seconds = "?"
    if os.path.isfile(seconds_path):
        with open(seconds_path) as seconds_file:
            words = seconds_file.read().split()
            seconds = words[-1] if words else "?"

    print(f"{level}: simulator exit {status}, {seconds} s")
    summary = [line for line in lines if SUMMARY.match(line)]
    registers = [REGISTERS.match(line) for line in lines]
    registers = [found for found in registers if found]
    unknown_outputs = [line for line in lines if line.startswith("X_OUTPUT ")]
    failures = [line for line in lines if line.startswith("FAIL ")]

    for line in summary + unknown_outputs[:10] + failures:
        print(f"  {line}")
    if registers:
        print("  registers still unknown after reset, by module:")
        for found in registers:
            print(f"    {found.group(3):48s} {found.group(1):>6s} of {found.group(2)}")

    if status == "124":
        return f"{level}: time-out"
    if not summary:
        return f"{level}: the bench gave no summary (exit {status})"
    if not registers or registers[-1].group(3) != "all":
        return f"{level}: no count of unknown registers"
    named = [found.group(1) for found in map(UNKNOWN.match, lines) if found and found.group(2) != "0"]
    if unknown_outputs or named:
        return f"{level}: unknown {', '.join(named) or 'outputs'}"
    if failures:
        return f"{level}: traffic failed"
    if status != "0" or "FOUR_STATE PASS" not in lines:
        return f"{level}: bench failed (exit {status})"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    args = parser.parse_args()

    reasons = [reason for reason in (level_verdict(args.run, level) for level in args.levels) if reason]
    if reasons:
        print(f"four_state: FAIL ({'; '.join(reasons)})")
        sys.exit(1)
    print("four_state: pass")


if __name__ == "__main__":
    main()
