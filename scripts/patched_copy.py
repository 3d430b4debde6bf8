#!/usr/bin/env python3
"""Copy the design's sources into a folder, apply patches to the copy, and write
the copy's design description with every source path pointing into it.

usage: patched_copy.py --out FOLDER --patch FILE... -- TREE...
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def moved(path, out):
    return str(out / path) if not Path(path).is_absolute() else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--design", default="design.json", type=Path)
    parser.add_argument("--patch", nargs="+", default=[], type=Path)
    parser.add_argument("trees", nargs="+", type=Path)
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for tree in args.trees:
        shutil.copytree(tree, args.out / tree, symlinks=False)
    shutil.copyfile(args.design, args.out / "design.json")

    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(args.out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or list(args.out.rglob("*.rej")):
            sys.exit(f"patched_copy.py: {patch} does not apply\n{result.stderr}")

    design = json.loads((args.out / "design.json").read_text())
    design["files"] = [moved(name, args.out) for name in design["files"]]
    design["inc"] = [moved(name, args.out) for name in design["inc"]]
    for macro in design["macros"]:
        macro["model"] = [moved(name, args.out) for name in macro["model"]]
    bench = design["bench"]
    bench["files"] = [moved(name, args.out) for name in bench["files"]]
    bench["inc"] = [moved(name, args.out) for name in bench["inc"]]
    bench["data"] = [moved(name, args.out) for name in bench["data"]]
    design["model"] = moved(design["model"], args.out)
    (args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
