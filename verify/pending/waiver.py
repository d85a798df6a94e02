#!/usr/bin/env python3
"""Whether signoff/pending waives the failure of one of the project's own checks, or how its cases are judged."""
import argparse
import pathlib
import re
import sys

# A row keyed by the check's name waives the failed item whose name begins its reason, followed by a colon.
# Only these checks list their failed items; for any other the item is the whole text in its FAIL line.
NAMED_ITEMS = {"targets": ", "}
MAKE_ERROR = re.compile(r"make(\[\d+\])?: \*\*\* ")


class PendingError(Exception):
    pass


def read_rows(path, check):
    """Reasons of the rows keyed by the check's name. Keys with a colon belong to the sign-off command."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise PendingError(f"cannot read {path} ({error.strerror})")
    reasons = []
    for number, line in enumerate(lines, 1):
        words = line.split(None, 1)
        if not words or words[0] != check:
            continue
        if len(words) < 2:
            raise PendingError(f"{path}:{number}: a row of {check} without a reason")
        reasons.append(words[1].strip())
    return reasons


def verdict_line(log):
    """The check's last line, after make's own report of the failure."""
    try:
        lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    except OSError as error:
        raise PendingError(f"cannot read {log} ({error.strerror})")
    while lines and (not lines[-1].strip() or MAKE_ERROR.match(lines[-1])):
        lines.pop()
    return lines[-1] if lines else ""


def judge(check, log, pending, status):
    """Prints the check's verdict and what the pending list makes of it. True if it passed or is waived."""
    try:
        line = verdict_line(log)
    except PendingError as error:
        print(f"{check}: FAIL (could not run: {error})")
        return False
    print(line)
    if status == 0:
        try:
            rows = len(read_rows(pending, check))
        except PendingError as error:
            print(f"    note: {error}")
            rows = 0
        if rows:
            print(f"    note: {pending} still lists {check} in {rows} rows, and it passed")
        return True

    prefix = f"{check}: FAIL ("
    if not (line.startswith(prefix) and line.endswith(")")):
        print(f"    not waived: {log} ends in no FAIL line of {check}")
        return False
    text = line[len(prefix):-1]
    if text.startswith("could not run"):
        print("    not waived: a check that could not run is never waived")
        return False
    items = text.split(NAMED_ITEMS[check]) if check in NAMED_ITEMS else [text]
    if not all(item.strip() for item in items):
        print("    not waived: the verdict names an empty item")
        return False

    try:
        reasons = read_rows(pending, check)
    except PendingError as error:
        print(f"    not waived: {error}")
        return False
    listed = [item for item in items if any(reason.startswith(item + ": ") for reason in reasons)]
    unlisted = [item for item in items if item not in listed]
    idle = [reason.split(": ", 1)[0] for reason in reasons if not any(reason.startswith(item + ": ") for item in items)]
    if idle:
        print(f"    note: rows of {check} that waive no failed item: {', '.join(idle)}")
    if unlisted:
        print(f"    not waived: {pending} lists no row of {check} for {', '.join(unlisted)}")
        return False
    print(f"    waived by {pending}: {', '.join(listed)}")
    return True


# cases

class Case:
    def __init__(self, path, root):
        self.path = pathlib.Path(path)
        self.name = self.path.stem
        self.check = self.pending = self.expect = None
        self.log = []
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            head, _, rest = line.partition(" ")
            if head == "check" and rest:
                self.check = rest
            elif head == "log":
                self.log.append(rest)
            elif head == "pending" and rest:
                self.pending = root / rest
            elif head == "expect" and rest in ("waived", "not waived"):
                self.expect = rest == "waived"
            else:
                raise PendingError(f"{self.path}:{number}: cannot read '{line}'")
        if self.check is None or self.pending is None or self.expect is None or not self.log:
            raise PendingError(f"{self.path}: a case needs a check, its log, a pending file and what to expect")


def run_cases(paths, root, work):
    """Each case's log is written as the checks target writes it, with make's report of the failure last."""
    work.mkdir(parents=True, exist_ok=True)
    missed = []
    for path in paths:
        try:
            case = Case(path, root)
        except (PendingError, OSError) as error:
            print(f"case {path}: MISS (could not read the case: {error})")
            missed.append(path)
            continue
        log = work / f"{case.name}.log"
        log.write_text("\n".join(case.log) + f"\nmake[1]: *** [check-{case.check}] Error 1\n")
        print(f"case {case.name}:")
        waived = judge(case.check, log, case.pending, 2)
        expected = "waived" if case.expect else "not waived"
        if waived != case.expect:
            missed.append(path)
            print(f"case {case.name}: MISS ({'waived' if waived else 'not waived'}, expected {expected})")
        else:
            print(f"case {case.name}: as expected ({expected})")
    print(f"pending cases: FAIL ({len(missed)} of {len(paths)} missed)" if missed else
          f"pending cases: pass ({len(paths)} cases)")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", nargs="?", help="name of the own check")
    parser.add_argument("log", nargs="?", help="the check's log")
    parser.add_argument("pending", nargs="?", help="the pending list")
    parser.add_argument("--status", type=int, help="the check's exit status")
    parser.add_argument("--cases", nargs="+", help="case files of tests/cases/pending, judged instead")
    parser.add_argument("--root", default=".", help="folder that the cases' pending files are relative to")
    parser.add_argument("--work", help="folder for the cases' logs")
    args = parser.parse_args()

    if args.cases:
        if not args.work:
            parser.error("--cases needs --work")
        return run_cases(args.cases, pathlib.Path(args.root), pathlib.Path(args.work))
    if not (args.check and args.log and args.pending) or args.status is None:
        parser.error("give the check, its log, the pending list and --status")
    return 0 if judge(args.check, args.log, args.pending, args.status) else 1


if __name__ == "__main__":
    sys.exit(main())
