#!/usr/bin/env python3
"""Copies RTL files, applies one mutation patch to the copy and renames its modules."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys


def copy(root, patch, out, files, prefix="mutant_"):
    root = pathlib.Path(root).resolve()
    out = pathlib.Path(out).resolve()
    stage = out / "patched"
    if stage.exists():
        shutil.rmtree(stage)
    for name in files:
        target = stage / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(root / name, target)

    # A patch that does not apply exactly leaves no mutant to prove.
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                             "-d", str(stage), "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit(f"mutant_copy: {patch} does not apply exactly")

    changed = 0
    for name in files:
        patched = (stage / name).read_text()
        if patched != (root / name).read_text():
            changed += 1
        renamed = re.sub(r"\bnlm_", prefix + "nlm_", patched)
        (out / (prefix + pathlib.Path(name).name)).write_text(renamed)
    # A mutant drawn in one instance of a shared module needs a second file to pick that instance.
    if changed not in (1, 2):
        sys.exit(f"mutant_copy: {patch} changed {changed} files, expected 1 or 2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="repository root, which the patch paths start from")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True, help="folder for the mutated files")
    parser.add_argument("--prefix", default="mutant_", help="put before every module name nlm_*")
    parser.add_argument("files", nargs="+", help="RTL files, relative to the root")
    args = parser.parse_args()
    copy(args.root, args.patch, args.out, args.files, args.prefix)


if __name__ == "__main__":
    main()
