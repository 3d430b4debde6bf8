#!/usr/bin/env python3
"""Gather the hand-off set of both revisions into one folder, with a manifest of checksums and the commit."""

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "essexite_iq"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
RECORDS = ("runs/signoff.csv", "runs/runs.csv")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def revision_files(build, revision, signoff_results, signoff_logs, release):
    name = TOP if revision == "base" else f"{TOP}_{revision}"
    source = build / revision
    views = build / "views" / revision
    if release == "1.1":
        name += "_fp_limit"
        source = build / "fp_limit" / revision
        views = build / "fp_limit" / "views" / revision
    files = {
        "database/final.odb": source / "final.odb",
        "database/final.def": source / "final.def",
        f"gds/{TOP}.gds": views / f"{TOP}.gds",
        f"lef/{TOP}.lef": views / f"{TOP}.lef",
        f"netlist/{TOP}.v": views / f"{TOP}.v",
        f"netlist/{TOP}_physical.v": views / f"{TOP}_physical.v",
        "pin_order.csv": Path("flow/pin_order.csv"),
        "records/views_qa.log": views / "qa" / "check_views.log",
        "records/signoff_report.json": signoff_results / name / "report.json",
        "records/signoff.log": signoff_logs / f"{revision}.log",
    }
    for corner in CORNERS:
        files[f"lib/{TOP}_{corner}.lib"] = views / f"{TOP}_{corner}.lib"
        files[f"spef/{TOP}_{corner}.spef"] = views / f"{TOP}_{corner}.spef"
    for mode in MODES:
        files[f"sdc/{TOP}_{mode}.sdc"] = views / f"{TOP}_{mode}.sdc"
    if release == "1.1":
        files["records/eco.rpt"] = source / "eco" / "eco.rpt"
        files["records/repair.rpt"] = source / "repair.rpt"
        files["records/scan_chains.rpt"] = source / "scan_chains.rpt"
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=Path("build"), type=Path)
    parser.add_argument("--signoff-results", default=Path("build/signoff"), type=Path)
    parser.add_argument("--signoff-logs", default=Path("build/signoff_logs"), type=Path)
    parser.add_argument("--release", default="1.0", choices=("1.0", "1.1"))
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    described = git("describe", "--tags", "--always", "--dirty")
    changed = git("status", "--porcelain", "--untracked-files=no")

    gathered = {}
    for revision in ("base", "strip"):
        for target, source in revision_files(arguments.build, revision, arguments.signoff_results,
                                             arguments.signoff_logs, arguments.release).items():
            gathered[f"{revision}/{target}"] = source
    for record in RECORDS:
        gathered[f"records/{Path(record).name}"] = Path(record)
    for record in sorted(Path("runs").glob("*.rst")):
        gathered[f"records/{record.name}"] = record
    if arguments.release == "1.1":
        gathered["records/fp_limit_changes.tcl"] = Path("eco/fp_limit/changes.tcl")

    missing = [str(source) for source in gathered.values() if not source.is_file()]
    if missing:
        sys.exit("missing: " + " ".join(missing))

    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    lines = [f"# {TOP} hand-off set, built from commit {commit} ({described})"]
    if changed:
        lines.append("# the checkout had local changes to tracked files: " + " ".join(
            line.split()[-1] for line in changed.splitlines()))
    lines.append("sha256\tbytes\tfile")
    for target in sorted(gathered):
        destination = arguments.out / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(gathered[target], destination)
        digest = hashlib.sha256()
        with open(destination, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        digest = digest.hexdigest()
        lines.append(f"{digest}\t{destination.stat().st_size}\t{target}")
    (arguments.out / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(gathered)} files from {described}")


if __name__ == "__main__":
    main()
