#!/usr/bin/env python3
"""Manifest of a hand-off package: commit, verdicts and a checksum of every file."""

import argparse
import functools
import hashlib
import json
import os
import re
import subprocess
import sys


class ManifestError(Exception):
    pass


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(source, *arguments):
    result = subprocess.run(["git", "--no-optional-locks", "-C", source, *arguments],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)} in {source}: {result.stderr.strip()}")
    return result.stdout


def signoff_verdict(level, path, package, source):
    """Verdict of one level's sign-off, after holding its inputs to the package and the checkout."""
    if not os.path.isfile(path):
        raise ManifestError(f"no sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        inputs = report["inputs"]
    except (ValueError, KeyError) as error:
        raise ManifestError(f"{path}: no verdict or inputs ({error})")
    if report.get("top") != level:
        raise ManifestError(f"{path} judged {report.get('top')}, not {level}")

    # A layout or view that sign-off judged must be the very file in the package.
    judged = 0
    for name, digest in sorted(inputs.items()):
        found = re.fullmatch(r"build/(\w+)/(final|views)/([^/]+)", name)
        if not found:
            continue
        copy = os.path.join(package, found.group(1), found.group(3))
        # A view that sign-off judged and the package lacks means that the two name different views.
        if not os.path.isfile(copy):
            raise ManifestError(f"{name}, which sign-off of {level} judged, is not in the package")
        if sha256(copy) != digest:
            raise ManifestError(f"{found.group(1)}/{found.group(3)} differs from the {name} that sign-off of {level} judged")
        judged += 1

    # The package's constraints come from the checkout, so every source that sign-off read must equal it.
    sources = 0
    for name, digest in sorted(inputs.items()):
        if name.startswith("build/"):
            continue
        path_in_source = os.path.join(source, name)
        if not os.path.isfile(path_in_source) or sha256(path_in_source) != digest:
            raise ManifestError(f"{name} in {source} is not the file that sign-off of {level} read")
        sources += 1
    not_run = report.get("not_run") or []
    return verdict, judged, sources, not_run, inputs


def check_verdict(path):
    name = os.path.basename(path)[:-len(".log")]
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    # make's own report of a failing check follows the check's verdict line in the log
    while lines and re.match(r"make(\[\d+\])?: \*\*\* ", lines[-1]):
        lines.pop()
    if not lines:
        raise ManifestError(f"{path} is empty")
    if not re.fullmatch(re.escape(name) + r": (pass|FAIL \(.*\))", lines[-1]):
        raise ManifestError(f"{path} ends in an unparsed line: {lines[-1][:100]}")
    return name, lines[-1][len(name) + 2:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True)
    parser.add_argument("--source", required=True, help="the checkout that the build was made from")
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--checks", nargs="*", default=[], help="logs of the own checks")
    parser.add_argument("--required", nargs="*", default=[], help="own checks that must have a log")
    parser.add_argument("--made-from", nargs="*", default=[], metavar="NAME=PATH",
                        help="sources of the package's generated files, which must be those that sign-off read")
    args = parser.parse_args()
    package = os.path.abspath(args.package)

    # A manifest left from an earlier run would vouch for files that this run may not.
    try:
        os.remove(os.path.join(package, "manifest.txt"))
    except FileNotFoundError:
        pass

    try:
        commit = git(args.source, "rev-parse", "HEAD").strip()
        changed = [line for line in git(args.source, "status", "--porcelain", "--untracked-files=no").splitlines() if line]

        verdicts = []
        read = {}
        for level in args.levels:
            report = os.path.join(args.build, "signoff", level, "report.json")
            verdict, judged, sources, not_run, inputs = signoff_verdict(level, report, package, args.source)
            read.update(inputs)
            note = f", not run: {', '.join(not_run)}" if not_run else ""
            verdicts.append((f"sign-off {level}", f"{verdict}{note}",
                             f"{judged} package files and {sources} sources equal those it read"))
        for pair in args.made_from:
            name, _, path = pair.partition("=")
            if name not in read:
                raise ManifestError(f"sign-off read no {name}")
            if sha256(path) != read[name]:
                raise ManifestError(f"{path} is not the {name} that sign-off read")

        names = []
        for log in sorted(args.checks):
            name, result = check_verdict(log)
            names.append(name)
            verdicts.append((f"check {name}", result, os.path.basename(log)))
        for name in args.required:
            if name not in names:
                raise ManifestError(f"no log of the own check {name} in {os.path.join(args.build, 'checks')}")

        files = []
        for level in args.levels:
            folder = os.path.join(package, level)
            if not os.path.isdir(folder):
                raise ManifestError(f"no folder {folder}")
            for filename in sorted(os.listdir(folder)):
                path = os.path.join(folder, filename)
                if filename.endswith(".new") or not os.path.isfile(path):
                    raise ManifestError(f"{path} is no finished file of the package")
                files.append((f"{level}/{filename}", os.path.getsize(path), sha256(path)))
    except (OSError, ManifestError) as error:
        print(f"manifest.py: {error}", file=sys.stderr)
        return 1

    signed_off = all(result.startswith("PASS") for label, result, _ in verdicts if label.startswith("sign-off")) \
        and all(result == "pass" for label, result, _ in verdicts if label.startswith("check"))
    tree = "clean" if not changed else f"{len(changed)} tracked files modified"
    lines = [
        "Savanna-NLM hand-off package",
        "",
        f"commit   {commit} (working tree {tree})",
        f"build    {os.path.abspath(args.build)}",
        f"status   {'signed off' if signed_off else 'NOT signed off'}",
        "",
        "verdicts",
    ]
    width = max(len(label) for label, _, _ in verdicts)
    lines += [f"  {label:<{width}}  {result:<6}  {detail}" for label, result, detail in verdicts]
    lines += ["", "files (bytes)"]
    lines += [f"  {size:>11}  {relative}" for relative, size, _ in files]
    lines += ["", "sha256 (sha256sum -c reads these lines from the package folder)"]
    lines += [f"{digest}  {relative}" for relative, _, digest in files]
    with open(os.path.join(package, "manifest.txt.new"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(os.path.join(package, "manifest.txt.new"), os.path.join(package, "manifest.txt"))
    print(f"manifest: {len(files)} files, {'signed off' if signed_off else 'NOT signed off'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
