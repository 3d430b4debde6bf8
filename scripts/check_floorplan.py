#!/usr/bin/env python3
"""Hold a placed DEF and the scan chain report to the floorplan and scan targets of the flow's settings."""

import argparse
import csv
import fnmatch
import os
import re
import sys
from pathlib import Path

from pin_order import ROOT, flow_settings

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units))
    components = []
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placement:
            location = (int(placement.group(2)) / units, int(placement.group(3)) / units, placement.group(4))
        else:
            location = None
        components.append((words[1].replace("\\", ""), words[2], location))
    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1].replace("\\", "")
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not placement:
            pins[name] = None
            continue
        box = [int(value) for value in layer.groups()[1:]]
        x = int(placement.group(2)) + (box[0] + box[2]) / 2
        y = int(placement.group(3)) + (box[1] + box[3]) / 2
        shape = (tuple(value / units for value in box), placement.group(4))
        pins[name] = (layer.group(1), x / units, y / units, shape)
    routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", text.split("\nNETS ", 1)[1])) if "\nNETS " in text else set()
    return die, rows, components, pins, routed_layers


def core_rows(rows):
    """Left edge, bottom, width, row count and row pitch of the core, from its rows."""
    heights = sorted({y for _, y, _ in rows})
    pitch = (heights[-1] - heights[0]) / (len(heights) - 1) if len(heights) > 1 else 0.0
    left = min(x for x, _, _ in rows)
    return left, heights[0], max(right for _, _, right in rows) - left, len(heights), pitch


def placed_area(components, sizes):
    return sum(sizes[master][0] * sizes[master][1] for _, master, _ in components
               if master in sizes and not master.startswith(("FILLER", "DECAP")))


def describe(pin):
    if pin is None:
        return "not placed"
    layer, x, y, (box, orientation) = pin
    return f"{layer} ({x:.3f}, {y:.3f}) {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} {orientation}"


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, item, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {item}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def main():
    revision = os.environ.get("REV", "base")
    build = Path(os.environ.get("BUILD_DIR", ROOT / "build" / revision))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", default=revision)
    parser.add_argument("--def", dest="def_file", default=build / "scan_stitch.def", type=Path)
    parser.add_argument("--scan", default=build / "scan_chains.rpt", type=Path)
    parser.add_argument("--pin-order", default=ROOT / "flow" / "pin_order.csv", type=Path)
    parser.add_argument("--base-def", default=ROOT / "build" / "base" / "detail_place.def", type=Path)
    arguments = parser.parse_args()

    settings = flow_settings([
        "platform_dir", "tech_lef", "cell_lefs", "macro_lef", "macro_master", "core_width", "core_height",
        "base_core_height", "core_margin", "die_width", "die_height", "utilization_target(base)",
        f"utilization_target({arguments.revision})",
        "utilization_tolerance", "macro_keepout_share", "routing_layers", "scan_chains", "scan_sync_first_stage",
        "scan_late_clock", "scan_late_chain", "scan_lockup_master",
    ], arguments.revision)
    report = Report()
    die, rows, components, pins, routed_layers = read_def(arguments.def_file)
    print(f"checking {arguments.def_file} ({arguments.revision})")
    base = arguments.revision != "base" and arguments.base_def.is_file()
    if base:
        base_die, base_rows, base_components, base_pins, _ = read_def(arguments.base_def)
        shown = arguments.base_def.relative_to(ROOT) if arguments.base_def.is_relative_to(ROOT) else arguments.base_def
        print(f"against {shown}")
    elif arguments.revision != "base":
        report.check("base layout", False, f"no {arguments.base_def} to compare with")

    # outline
    die_width = float(settings["die_width"])
    die_height = float(settings["die_height"])
    report.check("outline", abs(die[2] - die_width) < 1e-3 and abs(die[3] - die_height) < 1e-3,
                 f"die {die[2]:.3f} x {die[3]:.3f} um, settings {die_width:.3f} x {die_height:.3f} um")

    # core against base: base's rows scaled by the ratio of the utilization targets, cut from the north
    left, bottom, width, count, pitch = core_rows(rows)
    target = float(settings[f"utilization_target({arguments.revision})"])
    if base:
        base_left, base_bottom, base_width, base_count, base_pitch = core_rows(base_rows)
        share = float(settings["utilization_target(base)"]) / target
        expected = round(base_count * share)
        same = [(pitch, base_pitch), (width, base_width), (left, base_left), (bottom, base_bottom),
                (die[2], base_die[2]), (die[3] - count * pitch, base_die[3] - base_count * base_pitch)]
        good = count == expected and all(abs(here - there) < 1e-6 for here, there in same)
        report.check("core as base", good,
                     f"{count} rows, {width:.3f} x {count * pitch:.3f} um from ({left:.3f}, {bottom:.3f}); base "
                     f"{base_count} rows, {base_width:.3f} x {base_count * base_pitch:.3f} um from "
                     f"({base_left:.3f}, {base_bottom:.3f}), times {share:.4f} is {expected} rows")

    # utilization over the core, with taps and macros
    sizes = lef_sizes(settings["cell_lefs"].split() + [settings["macro_lef"]])
    core_margin = float(settings["core_margin"])
    core_area = float(settings["core_width"]) * float(settings["core_height"])
    area = placed_area(components, sizes)
    utilization = 100 * area / core_area
    tolerance = float(settings["utilization_tolerance"])
    report.check("utilization", abs(utilization - target) <= tolerance,
                 f"{utilization:.1f}% against {target:g}% +- {tolerance:g}")
    if base:
        rows_area = width * count * pitch
        base_rows_area = base_width * base_count * base_pitch
        base_area = placed_area(base_components, sizes)
        good = abs(100 * (area - base_area) / rows_area) <= tolerance
        report.check("utilization as base", good,
                     f"{100 * area / rows_area:.1f}% on these rows; base {100 * base_area / base_rows_area:.1f}% on its "
                     f"own, {100 * base_area / rows_area:.1f}% on these, +- {tolerance:g}")

    # macros
    macro = settings["macro_master"]
    macros = [(name, location) for name, master, location in components if master == macro]
    keepout = core_margin + (1 - float(settings["macro_keepout_share"])) * float(settings["base_core_height"])
    height = sizes[macro][1]
    unplaced = [name for name, location in macros if location is None]
    report.check("macros placed", len(macros) == 16 and not unplaced, f"{len(macros)} macros, {len(unplaced)} unplaced")
    high = [name for name, location in macros if location and location[1] + height > keepout + 1e-6]
    report.check("macro keep-out", not high,
                 f"top of the highest macro {max((l[1] + height for _, l in macros if l), default=0):.3f} um, "
                 f"limit {keepout:.3f} um" + (f"; above it: {' '.join(high)}" if high else ""))
    wrong = []
    for name, location in macros:
        copy = re.search(r"copy_?([ab])", name)
        expected = {"a": "FN", "b": "N"}.get(copy.group(1) if copy else "", "?")
        if not location or location[2] != expected:
            wrong.append(f"{name} {location[2] if location else 'unplaced'} (expected {expected})")
    report.check("macro orientation", not wrong, "copy a mirrored (FN), copy b unmirrored (N)" if not wrong
                 else "; ".join(wrong))
    if base:
        base_macros = {name: location for name, master, location in base_components if master == macro}
        moved = [name for name, location in macros if base_macros.get(name) != location]
        report.check("macros as in base", not moved, f"16 macros where {arguments.base_def.name} has them" if not moved
                     else "moved: " + " ".join(moved))

    # pins against the pin-order file, and every port listed in the flow's own
    with open(arguments.pin_order) as handle:
        listed = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    with open(ROOT / "flow" / "pin_order.csv") as handle:
        flow_pins = {row["pin"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    unlisted = sorted(set(pins) - flow_pins)
    report.check("pins listed", not unlisted, f"{len(pins)} signal pins" + (f", not in the pin order: {' '.join(unlisted[:10])}"
                                                                         if unlisted else ""))
    misplaced = []
    for row in listed:
        pin = pins.get(row["pin"])
        if pin is None:
            misplaced.append(f"{row['pin']} not placed")
            continue
        layer, x, y, _ = pin
        coordinate = float(row["coordinate"])
        on_edge = {"south": y < 1.0, "north": y > die[3] - 1.0, "west": x < 1.0}.get(row["edge"], False)
        along = y if row["edge"] == "west" else x
        if not on_edge:
            misplaced.append(f"{row['pin']} not on the {row['edge']} edge ({x:.3f}, {y:.3f})")
        elif abs(along - coordinate) > 1e-3:
            misplaced.append(f"{row['pin']} at {along:.3f} um, listed at {coordinate:.3f} um (order {row['order']})")
        elif layer != row["layer"]:
            misplaced.append(f"{row['pin']} on {layer}, listed on {row['layer']}")
    for edge in ("south", "north", "west"):
        sequence = sorted((int(row["order"]), row["pin"]) for row in listed if row["edge"] == edge and pins.get(row["pin"]))
        positions = [pins[pin][2] if edge == "west" else pins[pin][1] for _, pin in sequence]
        for (order, pin), (_, following), here, there in zip(sequence, sequence[1:], positions, positions[1:]):
            if there <= here:
                misplaced.append(f"{edge} edge: {following} (order {order + 1}) is not beyond {pin} (order {order})")
    report.check("pin sides and order", not misplaced,
                 f"{len(listed)} pins from {arguments.pin_order.name}" if not misplaced else "; ".join(misplaced[:12]))

    # pins against base: south and west pins unchanged, north pins lowered with the north edge
    if base:
        drop = base_die[3] - die[3]
        edges = {"south": [], "west": [], "north": []}
        for name, pin in base_pins.items():
            if pin and pin[2] < 1.0:
                edges["south"].append(name)
            elif pin and pin[1] < 1.0:
                edges["west"].append(name)
            elif pin and pin[2] > base_die[3] - 1.0:
                edges["north"].append(name)
        moved = []
        for name in edges["south"] + edges["west"]:
            if pins.get(name) != base_pins[name]:
                moved.append(f"{name} {describe(pins.get(name))}, base {describe(base_pins[name])}")
        report.check("south and west pins as base", bool(edges["south"] and edges["west"]) and not moved,
                     f"{len(edges['south'])} south and {len(edges['west'])} west pins of {arguments.base_def.name}"
                     if not moved else "; ".join(moved[:12]))
        moved = []
        for name in edges["north"]:
            layer, x, y, _ = base_pins[name]
            pin = pins.get(name)
            if pin is None or pin[0] != layer or pin[1] != x or abs(pin[2] - (y - drop)) > 1e-6:
                moved.append(f"{name} {describe(pin)}, base {describe(base_pins[name])} lowered by {drop:.3f} um")
        order = sorted(edges["north"], key=lambda name: base_pins[name][1])
        here = sorted((name for name in order if pins.get(name)), key=lambda name: pins[name][1])
        if here != order:
            moved.append("north pins out of base's order")
        report.check("north pins as base", not moved,
                     f"{len(order)} north pins at base's x and layer, {drop:.3f} um lower" if not moved
                     else "; ".join(moved[:12]))

    # scan chains
    chains = {}
    lockups = {}
    with open(arguments.scan) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["clock"] == "lockup":
                lockups[int(row["chain"])] = len(chains.get(int(row["chain"]), []))
                continue
            chains.setdefault(int(row["chain"]), []).append(row)
    count = int(settings["scan_chains"])
    lengths = [len(chains.get(chain, [])) for chain in range(count)]
    flops = sum(1 for _, master, _ in components if master.startswith("SDFH"))
    report.check("scan chains", len(chains) == count and max(lengths) - min(lengths) <= 1 and sum(lengths) == flops,
                 f"{len(chains)} chains of {' '.join(map(str, lengths))}, {sum(lengths)} of {flops} scan flops")
    pattern = settings["scan_sync_first_stage"]
    ends = [f"chain {chain} ends on {cells[-1]['instance']}" for chain, cells in chains.items()
            if fnmatch.fnmatchcase(cells[-1]["instance"], pattern)]
    report.check("chain ends", not ends, "no chain ends on a synchronizer's first stage" if not ends else "; ".join(ends))
    late_chain = int(settings["scan_late_chain"])
    late_clock = settings["scan_late_clock"]
    cells = chains.get(late_chain, [])
    clocks = [row["clock"] for row in cells]
    first_late = clocks.index(late_clock) if late_clock in clocks else len(clocks)
    stray = [row["instance"] for chain, rows in chains.items() for row in rows
             if row["clock"] == late_clock and chain != late_chain]
    good = not stray and all(clock == late_clock for clock in clocks[first_late:]) and lockups.get(late_chain) == first_late
    report.check("late clock", good, f"{len(clocks) - first_late} {late_clock} flops end chain {late_chain} behind a lockup latch"
                 if good else f"{late_clock} flops outside the end of chain {late_chain}, or no lockup latch before them")

    # routing layers
    top = settings["routing_layers"].split("-")[-1]
    limit = LAYER_ORDER.index("M7")
    high_pins = sorted(name for name, pin in pins.items() if pin and LAYER_ORDER.index(pin[0]) > limit)
    high_wires = sorted(layer for layer in routed_layers if LAYER_ORDER.index(layer) > limit)
    report.check("routing layers", LAYER_ORDER.index(top) <= limit and not high_pins and not high_wires,
                 f"signals up to {top}" + (f"; pins above M7: {' '.join(high_pins[:10])}" if high_pins else "")
                 + (f"; wires on {' '.join(high_wires)}" if high_wires else ""))

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
