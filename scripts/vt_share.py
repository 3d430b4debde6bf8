#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, against the specification's limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# cells with no function (taps, fill, decaps) are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9]*)_ASAP7_75t_(R|L|SL)\s+\S", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("netlist", type=Path)
    arguments = parser.parse_args()

    flavours = Counter()
    for match in CELL.finditer(arguments.netlist.read_text()):
        if not PHYSICAL.match(match.group(1)):
            flavours[match.group(2)] += 1
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL SLVT share: no standard cells in {arguments.netlist}")
        sys.exit(1)

    share = 100.0 * flavours["SL"] / total
    counts = ", ".join(f"{name} {flavours[key]}" for key, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")))
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"{verdict} SLVT share: {share:.1f}% of {total} cells (limit {arguments.limit_pct:g}%); {counts}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
