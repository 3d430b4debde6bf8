#!/usr/bin/env python3
"""Write a copy of a netlist in which the first flops of two scan chains take each other's scan input."""

import argparse
import csv
import re
import sys
from pathlib import Path


def first_flops(report, chains):
    first = {}
    with open(report) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = int(row["chain"])
            if chain in chains and row["position"] == "0":
                first[chain] = row["instance"]
    missing = [str(chain) for chain in chains if chain not in first]
    if missing:
        sys.exit(f"no first flop for chain {', '.join(missing)} in {report}")
    return [first[chain] for chain in chains]


def scan_input(text, instance):
    # an escaped name ends at a space; a plain one needs no backslash
    name = re.escape("\\" + instance + " ") if re.search(r"[^A-Za-z0-9_]", instance) else re.escape(instance) + r"\s"
    start = re.search(r"^\s*\S+\s+" + name + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"instance {instance} is not in the netlist")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"instance {instance} has no SI connection")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--chains", nargs=2, type=int, default=[0, 1])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    instances = first_flops(arguments.report, arguments.chains)
    spans = sorted(scan_input(text, instance) for instance in instances)
    (first_start, first_end), (second_start, second_end) = spans
    first_net = text[first_start:first_end]
    second_net = text[second_start:second_end]
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    arguments.output.write_text(text)
    print(f"{instances[0]} and {instances[1]} exchange scan inputs ({first_net.strip()}, {second_net.strip()})")


if __name__ == "__main__":
    main()
