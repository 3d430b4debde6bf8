#!/usr/bin/env python3
"""Write the scan chain report of an ECO'd revision: the released report with each
new register placed where the change list's chain_before commands put it.

usage: chains.py --report RELEASED.rpt --changes changes.tcl --out NEW.rpt
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.report).read().splitlines()
    header, rows = lines[0], [line.split("\t") for line in lines[1:] if line]
    chains = {}
    for row in rows:
        chains.setdefault(row[0], []).append(row)

    command = re.compile(r"^chain_before \{(.+)\} \{(.+)\} (SI|D|port)$")
    master = "SDFHx1_ASAP7_75t_R"
    for line in open(args.changes):
        match = command.match(line.strip())
        if not match:
            continue
        name, following, pin = match.groups()
        if pin == "port":
            chain = re.fullmatch(r"scan_out\[(\d+)\]", following).group(1)
            chains[chain].append([chain, "", name, master, chains[chain][-1][4]])
            continue
        for chain, chain_rows in chains.items():
            index = next((i for i, row in enumerate(chain_rows) if row[2] == following), None)
            if index is None:
                continue
            # ahead of the lockup latch the new register takes the clock of the one it follows
            clock = chain_rows[index - 1][4] if pin == "D" or chain_rows[index][0:2] == [chain, "-"] else chain_rows[index][4]
            chain_rows.insert(index, [chain, "", name, master, clock])
            break
        else:
            sys.exit(f"chains.py: {following} is in no chain")

    with open(args.out, "w") as stream:
        stream.write(header + "\n")
        for chain in sorted(chains, key=int):
            position = 0
            for row in chains[chain]:
                if row[1] != "-":
                    row[1] = str(position)
                    position += 1
                stream.write("\t".join(row) + "\n")
    print(", ".join(f"chain {chain}: {sum(1 for row in chains[chain] if row[1] != '-')}" for chain in sorted(chains, key=int)))


if __name__ == "__main__":
    main()
