#!/usr/bin/env python3
"""Check the clock latency reports of a routed revision against the latency table of the integration notes."""

import argparse
import re
import sys

CORNERS = {"SS": "slow", "FF": "fast"}
PERIOD_PS = {"clk": 1066.667, "reg_clk": 10000.0}


def read_table(path, revision):
    lines = open(path).read().splitlines()
    header = None
    rows = {}
    for number, line in enumerate(lines):
        cells = re.split(r"\s{2,}", line.strip())
        if cells[:2] == ["Clock", "Corner"]:
            header = [cell.strip("`") for cell in cells]
            continue
        if header is None or not line.startswith("``"):
            continue
        if len(cells) != len(header):
            raise ValueError(f"{path}:{number + 1}: cannot read the row '{line.strip()}'")
        clock, corner = cells[0].strip("`"), cells[1]
        if revision not in header:
            raise ValueError(f"{path}: the latency table has no column for {revision}")
        figure = re.fullmatch(r"([0-9.]+) ps \(([0-9.]+) ps\)", cells[header.index(revision)])
        if not figure:
            raise ValueError(f"{path}:{number + 1}: cannot read '{cells[header.index(revision)]}'")
        rows[clock, corner] = (float(figure.group(1)), float(figure.group(2)))
        if number + 1 < len(lines) and lines[number + 1].startswith("==="):
            break
    if not rows:
        raise ValueError(f"{path}: no clock latency table found")
    return rows


def read_report(path, corner):
    text = open(path).read()
    if not text.startswith(f"clock latency at the {corner} corner"):
        raise ValueError(f"{path}: not a report of the {corner} corner")
    figures = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 8 and fields[1] == "register" and fields[0] in PERIOD_PS:
            count, earliest, mean, worst, spread, sigma = (float(field) for field in fields[2:])
            figures[fields[0]] = (mean, spread, int(count))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--notes", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--report", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--mean-tolerance-ps", type=float, default=5.0)
    parser.add_argument("--spread-tolerance-ps", type=float, default=5.0)
    parser.add_argument("--spread-pct", type=float, default=5.0)
    args = parser.parse_args()

    try:
        table = read_table(args.notes, args.revision)
        reports = {corner: read_report(path, corner) for corner, path in args.report}
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    for (clock, corner), (documented_mean, documented_spread) in sorted(table.items()):
        if corner not in CORNERS or clock not in PERIOD_PS:
            print(f"FAIL {clock} {corner}: not a clock and corner of the block")
            failures += 1
            continue
        measured = reports.get(CORNERS[corner], {}).get(clock)
        if measured is None:
            print(f"FAIL {clock} {corner}: no register latency in the {CORNERS[corner]} report")
            failures += 1
            continue
        mean, spread, count = measured
        spread_limit = min(documented_spread + args.spread_tolerance_ps, PERIOD_PS[clock] * args.spread_pct / 100)
        problems = []
        if abs(mean - documented_mean) > args.mean_tolerance_ps:
            problems.append(f"mean {mean:.1f} ps is not within {args.mean_tolerance_ps:g} ps of {documented_mean:.1f}")
        if spread > spread_limit:
            problems.append(f"spread {spread:.1f} ps is above {spread_limit:.1f}")
        verdict = "FAIL" if problems else "PASS"
        detail = "; ".join(problems) if problems else (
            f"mean {mean:.1f} ps (notes {documented_mean:.1f}), spread {spread:.1f} ps (at most {spread_limit:.1f})")
        print(f"{verdict} {clock} {corner} {args.revision}, {count} registers: {detail}")
        failures += bool(problems)

    for corner, path in args.report:
        if not reports[corner]:
            print(f"FAIL {path}: no register latency lines")
            failures += 1
        if corner not in CORNERS.values():
            print(f"FAIL {path}: unknown corner {corner}")
            failures += 1
    for corner in CORNERS:
        for clock in PERIOD_PS:
            if (clock, corner) not in table:
                print(f"FAIL {clock} {corner}: no row in the latency table of {args.notes}")
                failures += 1

    print("CLOCK LATENCY FAIL" if failures else "CLOCK LATENCY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
