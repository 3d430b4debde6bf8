#!/usr/bin/env python3
"""Write flow/pin_order.csv from the interface lists of doc/interface.rst."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def flow_settings(names, revision="base", force=False):
    """Values of settings.tcl variables, as the flow computes them."""
    environment = dict(os.environ)
    if force:
        environment["REV"] = revision
    environment.setdefault("REV", revision)
    environment.setdefault("BUILD_DIR", "/tmp")
    environment.setdefault(
        "PLATFORM_DIR", os.path.join(environment.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    )
    script = "source {%s}\n" % (ROOT / "flow" / "settings.tcl")
    for name in names:
        script += 'puts "%s=[string map {\\n { }} $%s]"\n' % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit("settings.tcl: " + result.stderr.strip())
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("=")
        values[key] = value
    return values


def rst_tables(text):
    """Yield (section title, header, rows) for every simple table."""
    lines = text.splitlines()
    title = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"([=\-~^\"'`#*+])\1{2,}", lines[index + 1].strip() or "x") \
                and line.strip() and not re.fullmatch(r"[=\s]+", line):
            title = line.strip()
            index += 2
            continue
        if re.fullmatch(r"=+( +=+)+", line.strip()):
            table, index = simple_table(lines, index)
            yield title, table[0], table[1:]
            continue
        index += 1


def simple_table(lines, start):
    border = re.compile(r"\s*=+( +=+)*\s*")
    spans = [match.start() for match in re.finditer(r"=+", lines[start])]
    rows = []
    borders = 0
    index = start
    while index < len(lines) and borders < 3:
        line = lines[index]
        index += 1
        if border.fullmatch(line):
            borders += 1
            continue
        if not line.strip():
            continue
        ends = spans[1:] + [len(line)]
        cells = [line[left:right].strip() for left, right in zip(spans, ends)]
        if borders == 2 and len(rows) > 1 and not cells[0]:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
        else:
            rows.append(cells)
    return rows, index


def top_ports(rtl):
    """Port name to width, from the top module's declarations."""
    widths = {}
    pattern = re.compile(r"\b(?:input|output)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
    for match in pattern.finditer(rtl):
        high, low, name = match.groups()
        widths[name] = abs(int(high) - int(low)) + 1 if high is not None else 0
    return widths


def expand(port, bits, widths):
    if port not in widths:
        sys.exit(f"interface list: {port} is no port of the top level")
    bits = bits.strip()
    if widths[port] == 0:
        if bits not in ("", "-", "0"):
            sys.exit(f"interface list: {port} is a scalar, but bits {bits} are listed")
        return [port]
    if bits in ("", "-"):
        high, low = widths[port] - 1, 0
    elif ":" in bits:
        high, low = (int(part) for part in bits.split(":"))
    else:
        high = low = int(bits)
    if low > high:
        high, low = low, high
    if high >= widths[port]:
        sys.exit(f"interface list: {port}[{bits}] is outside the port")
    return [f"{port}[{bit}]" for bit in range(low, high + 1)]


def snap(value, track):
    offset, pitch = track
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def column(header, names):
    for position, heading in enumerate(header):
        if heading.strip().lower() in names:
            return position
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", default=ROOT / "doc" / "interface.rst", type=Path)
    parser.add_argument("--rtl", default=ROOT / "rtl" / "essexite_iq.sv", type=Path)
    parser.add_argument("--output", default=ROOT / "flow" / "pin_order.csv", type=Path)
    arguments = parser.parse_args()

    widths = top_ports(arguments.rtl.read_text())
    edges = {"south": [], "north": [], "west": []}
    for title, header, rows in rst_tables(arguments.interface.read_text()):
        heading = title.lower()
        if "integer datapath interface list" in heading:
            edge = "south"
        elif "north" in heading:
            edge = "north"
        elif "west" in heading:
            edge = "west"
        else:
            continue
        port_column = column(header, {"port", "ports", "signal", "pin"})
        bits_column = column(header, {"bits", "bit", "index"})
        if port_column is None or bits_column is None:
            sys.exit(f"interface.rst: the table under '{title}' has no Port and Bits columns")
        for row in rows:
            port = row[port_column].strip("` ")
            if port:
                edges[edge].extend(expand(port, row[bits_column].strip("` "), widths))

    listed = [pin for pins in edges.values() for pin in pins]
    repeated = sorted({pin for pin in listed if listed.count(pin) > 1})
    if repeated:
        sys.exit(f"interface.rst: pins listed twice: {' '.join(repeated[:10])}")
    every = {pin for name, width in widths.items() for pin in expand(name, "", widths)}
    missing = sorted(every - set(listed))
    if missing:
        sys.exit(f"interface.rst: ports on no edge: {' '.join(missing[:20])}")

    settings = flow_settings([
        "die_width", "pin_corner_keepout", "pin_south_layer", "pin_north_layer", "pin_west_layer",
        "pin_south_pitch", "pin_north_pitch", "pin_west_pitch", "pin_west_start", "routing_tracks", "pin_length",
    ])
    revisions = ("base", "strip")
    die_heights = {revision: float(flow_settings(["die_height"], revision, force=True)["die_height"])
                   for revision in revisions}
    tracks = {}
    words = settings["routing_tracks"].split()
    for start in range(0, len(words), 5):
        layer, x_offset, x_pitch, y_offset, y_pitch = words[start:start + 5]
        tracks[layer] = {"x": (float(x_offset), float(x_pitch)), "y": (float(y_offset), float(y_pitch))}
    die_width = float(settings["die_width"])
    keepout = float(settings["pin_corner_keepout"])
    half = float(settings["pin_length"]) / 2
    lines = [
        "# generated by scripts/pin_order.py from the interface lists of doc/interface.rst; do not edit",
        "# south pins follow the integer datapath interface list, north and west pins their own lists, each in table",
        "# order from the lowest x or y; coordinate is the pin centre along its edge (x on south and north, y on west),",
        "# and y_base and y_strip give the centre's y in each revision, where north pins keep their x and move down",
        "# with the top edge",
        "pin,edge,order,layer,coordinate," + ",".join(f"y_{revision}" for revision in revisions),
    ]
    for edge in ("south", "north", "west"):
        pins = edges[edge]
        layer = settings[f"pin_{edge}_layer"]
        pitch = float(settings[f"pin_{edge}_pitch"])
        if edge == "west":
            track = tracks[layer]["y"]
            coordinates = [snap(float(settings["pin_west_start"]) + order * pitch, track) for order in range(len(pins))]
        else:
            track = tracks[layer]["x"]
            first = die_width / 2 - (len(pins) - 1) * pitch / 2
            coordinates = [snap(first + order * pitch, track) for order in range(len(pins))]
            if pins and (coordinates[0] < keepout or coordinates[-1] > die_width - keepout):
                sys.exit(f"{edge} edge: {len(pins)} pins at {pitch} um do not fit between the corners")
        for order, (pin, coordinate) in enumerate(zip(pins, coordinates)):
            heights = {"south": {revision: half for revision in revisions},
                       "north": {revision: die_heights[revision] - half for revision in revisions},
                       "west": {revision: coordinate for revision in revisions}}[edge]
            ys = ",".join(f"{heights[revision]:.3f}" for revision in revisions)
            lines.append(f"{pin},{edge},{order},{layer},{coordinate:.3f},{ys}")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"{arguments.output}: " + ", ".join(f"{len(pins)} {edge}" for edge, pins in edges.items()))


if __name__ == "__main__":
    main()
