#!/usr/bin/env python3
"""Check the hand-off views of one revision against the routed DEF, the pin-order file and each other."""

import argparse
import csv
import re
import sys
from pathlib import Path

TOP = "essexite_iq"
CORNERS = ("SS", "TT", "FF")
OBSTRUCTION_LAYERS = [f"M{level}" for level in range(1, 8)]


def netlist_ports(path):
    """Port name to (direction, msb, lsb); msb and lsb are None for a scalar."""
    text = path.read_text()
    start = text.index(f"module {TOP}")
    end = text.index(");", start)
    body = text[end:text.index("endmodule", end)]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$\\\[\]]+)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


def lef_macro(path):
    """Size, pins (name to direction, use and rectangles by layer) and obstructions by layer."""
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else None, "rects": layer_rects(body)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    return (float(size.group(1)), float(size.group(2))), pins, layer_rects(obstruction.group(1)) if obstruction else {}


def layer_rects(body):
    rects = {}
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.setdefault(layer, []).append(tuple(round(float(value), 4) for value in words[1:5]))
    return rects


def def_pins(path):
    """Pin name to (layer, rectangle in microns), placed as in the DEF."""
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not layer or not placed:
            raise ValueError(f"DEF pin {name}: no layer or placement")
        if placed.group(3) != "N":
            raise ValueError(f"DEF pin {name}: orientation {placed.group(3)} is not read")
        x, y = int(placed.group(1)), int(placed.group(2))
        left, bottom, right, top = (int(value) for value in layer.groups()[1:])
        pins[name] = (layer.group(1), tuple(round(value / units, 4) for value in
                                            (x + left, y + bottom, x + right, y + top)))
    return pins


class Liberty:
    """A small reader of Liberty groups and attributes."""

    token = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')

    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        text = text.replace("\\\n", " ")
        self.tokens = self.token.findall(text)
        self.position = 0
        self.root = self.group()

    def group(self):
        kind = self.tokens[self.position]
        self.position += 2
        arguments = []
        while self.tokens[self.position] != ")":
            if self.tokens[self.position] != ",":
                arguments.append(self.tokens[self.position].strip('"'))
            self.position += 1
        self.position += 2
        node = {"kind": kind, "name": arguments[0] if arguments else "", "arguments": arguments,
                "attributes": {}, "groups": []}
        while self.tokens[self.position] != "}":
            name = self.tokens[self.position]
            following = self.tokens[self.position + 1]
            if following == ":":
                node["attributes"][name] = self.tokens[self.position + 2].strip('"')
                self.position += 3
                if self.tokens[self.position] == ";":
                    self.position += 1
            elif following == "(":
                end = self.tokens.index(")", self.position)
                if self.tokens[end + 1] == "{":
                    node["groups"].append(self.group())
                    continue
                values = [token.strip('"') for token in self.tokens[self.position + 2:end] if token != ","]
                node["attributes"].setdefault(name, values)
                self.position = end + 1
                if self.tokens[self.position] == ";":
                    self.position += 1
            else:
                raise ValueError(f"unexpected {name} {following}")
        self.position += 1
        return node


def children(node, kind):
    return [child for child in node["groups"] if child["kind"] == kind]


def liberty_pins(library):
    """Pin name to its group, with buses expanded; bus name to (bit_from, bit_to)."""
    cells = [cell for cell in children(library, "cell") if cell["name"] == TOP]
    if len(cells) != 1:
        raise ValueError(f"no cell {TOP}")
    types = {group["name"]: group["attributes"] for group in children(library, "type")}
    pins, buses = {}, {}
    for pin in children(cells[0], "pin"):
        pins[pin["name"]] = pin
    for bus in children(cells[0], "bus"):
        bus_type = types[bus["attributes"]["bus_type"]]
        buses[bus["name"]] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
        for pin in children(bus, "pin"):
            pin["attributes"].setdefault("direction", bus["attributes"].get("direction"))
            pins[pin["name"]] = pin
    return pins, buses


def table_at(library, table, points):
    """Bilinear interpolation of a one or two dimensional table at {variable: value}."""
    templates = {group["name"]: group["attributes"] for group in children(library, "lu_table_template")}
    template = templates.get(table["name"], {})
    axes = []
    for dimension in (1, 2):
        variable = template.get(f"variable_{dimension}")
        indices = table["attributes"].get(f"index_{dimension}", template.get(f"index_{dimension}"))
        if variable is None:
            break
        if variable not in points:
            raise ValueError(f"no value for {variable}")
        axes.append(([float(value) for value in indices[0].split(",")], points[variable]))
    rows = [[float(value) for value in row.split(",")] for row in table["attributes"]["values"]]
    if len(axes) == 1:
        rows = [rows[0]] if len(rows) == 1 else [[row[0] for row in rows]]
        axes = [([0.0], 0.0)] + axes

    def bracket(indices, value):
        if len(indices) == 1:
            return 0, 0, 0.0
        upper = next((position for position, index in enumerate(indices) if index >= value), len(indices) - 1)
        upper = max(upper, 1)
        lower = upper - 1
        return lower, upper, (value - indices[lower]) / (indices[upper] - indices[lower])

    (row_low, row_high, row_share), (column_low, column_high, column_share) = (
        bracket(indices, value) for indices, value in axes)

    def along(row):
        return rows[row][column_low] + column_share * (rows[row][column_high] - rows[row][column_low])

    return along(row_low) + row_share * (along(row_high) - along(row_low))


def model_value(library, pin, kind, edge):
    """The late clock-to-output delay or the setup time of one port path, at zero slew and the least load."""
    for timing in children(pin, "timing"):
        attributes = timing["attributes"]
        if attributes.get("related_pin") != "clk":
            continue
        if kind == "clock_to_output" and attributes.get("timing_type") == "rising_edge" and "sdf_cond" not in attributes:
            table = next(group for group in timing["groups"] if group["kind"] == f"cell_{edge}")
            least_load = float(pin["attributes"]["capacitance"])
            return table_at(library, table, {"input_net_transition": 0.0, "total_output_net_capacitance": least_load})
        if kind == "setup" and attributes.get("timing_type") == "setup_rising":
            table = next(group for group in timing["groups"] if group["kind"] == f"{edge}_constraint")
            return table_at(library, table, {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
    raise ValueError(f"no {kind} arc from clk on {pin['name']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--timing", required=True, type=Path, help="folder of the static timing figures")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--pin-order", required=True, type=Path)
    parser.add_argument("--revision", required=True, choices=("base", "strip"))
    parser.add_argument("--tolerance", type=float, default=3.0, help="picoseconds")
    arguments = parser.parse_args()
    results = []

    def report(name, failures, summary):
        results.append(not failures)
        print(f"{'PASS' if not failures else 'FAIL'} {name}: " + ("; ".join(failures[:12]) if failures else summary))

    ports = netlist_ports(arguments.views / f"{TOP}.v")
    bits = port_bits(ports)
    size, lef_pins, obstructions = lef_macro(arguments.views / f"{TOP}.lef")
    placed = def_pins(arguments.def_file)

    # netlist ports in the abstract
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    failures = [f"{name} missing" for name in sorted(set(bits) - set(signal_pins))]
    failures += [f"{name} is no port of the netlist" for name in sorted(set(signal_pins) - set(bits))]
    failures += [f"{name} is {signal_pins[name]['direction']}, the netlist has {direction}"
                 for name, direction in bits.items() if name in signal_pins
                 and signal_pins[name]["direction"] != direction]
    report("LEF ports", failures, f"{len(bits)} port bits of {len(ports)} ports, with their directions")

    # abstract pins where the DEF has them
    failures = []
    for name, pin in signal_pins.items():
        if name not in placed:
            failures.append(f"{name} not in the DEF")
            continue
        layer, rect = placed[name]
        if list(pin["rects"]) != [layer] or pin["rects"][layer] != [rect]:
            failures.append(f"{name} at {pin['rects']}, the DEF has {layer} {rect}")
    report("LEF pins as placed", failures, f"{len(signal_pins)} pins at the DEF's layer and shape")

    # abstract pins where the pin-order file puts them
    with open(arguments.pin_order) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    failures = []
    width, height = size
    for row in rows:
        pin = signal_pins.get(row["pin"])
        if pin is None:
            failures.append(f"{row['pin']} not in the LEF")
            continue
        rects = pin["rects"].get(row["layer"])
        if not rects:
            failures.append(f"{row['pin']} not on {row['layer']}")
            continue
        left, bottom, right, top = rects[0]
        centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
        along = centre_y if row["edge"] == "west" else centre_x
        edge_touched = {"south": bottom == 0, "north": abs(top - height) < 1e-4, "west": left == 0}[row["edge"]]
        if not edge_touched:
            failures.append(f"{row['pin']} is not on the {row['edge']} edge")
        if abs(along - float(row["coordinate"])) > 1e-3 or abs(centre_y - float(row[f"y_{arguments.revision}"])) > 1e-3:
            failures.append(f"{row['pin']} centre at {centre_x:.3f} {centre_y:.3f}, listed at {row['coordinate']} "
                            f"along the {row['edge']} edge and y {row[f'y_{arguments.revision}']}")
    report("LEF pins as ordered", failures, f"{len(rows)} pins on their edge and layer, at the listed x and y")

    # supply pins and obstructions
    failures = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if pin is None or pin["use"] != use or list(pin["rects"]) != ["M8"]:
            failures.append(f"{name} is not a {use} pin on M8 alone")
    if sorted(obstructions) != sorted(OBSTRUCTION_LAYERS):
        failures.append(f"obstructions on {sorted(obstructions)}, not on M1 to M7")
    for layer, rects in obstructions.items():
        for left, bottom, right, top in rects:
            if left <= 0 or bottom <= 0 or right >= width or top >= height:
                failures.append(f"{layer} obstruction {left} {bottom} {right} {top} reaches the die edge")
            for name, pin in signal_pins.items():
                for pin_left, pin_bottom, pin_right, pin_top in pin["rects"].get(layer, []):
                    if pin_left < right and left < pin_right and pin_bottom < top and bottom < pin_top:
                        failures.append(f"{layer} obstruction covers {name}")
    report("LEF supply and obstructions", failures,
           f"VDD and VSS on M8, obstructions on M1 to M7 inside the {width} x {height} um outline, clear of the pins")

    timing = {}
    for corner in CORNERS:
        path = arguments.timing / f"timing_{corner}.tsv"
        with open(path) as handle:
            timing[corner] = list(csv.DictReader(handle, delimiter="\t"))
        if not timing[corner]:
            raise ValueError(f"{path}: no figures")

    for corner in CORNERS:
        library = Liberty(arguments.views / f"{TOP}_{corner}.lib").root
        pins, buses = liberty_pins(library)

        # ports, directions and bus order
        failures = [f"{name} missing" for name in sorted(set(bits) - set(pins))]
        failures += [f"{name} is no port of the netlist" for name in sorted(set(pins) - set(bits))]
        failures += [f"{name} is {pins[name]['attributes'].get('direction')}, the netlist has {direction}"
                     for name, direction in bits.items() if name in pins
                     and pins[name]["attributes"].get("direction") != direction]
        for name, (direction, msb, lsb) in ports.items():
            if msb is None:
                continue
            if buses.get(name) != (msb, lsb):
                failures.append(f"bus {name} runs {buses.get(name)}, the netlist [{msb}:{lsb}]")
        report(f"Liberty {corner} ports", failures,
               f"{len(bits)} port bits with their directions, {sum(1 for port in ports.values() if port[1] is not None)}"
               " buses in the netlist's bit order")

        # arcs against static timing of the routed block
        failures, compared = [], []
        for row in timing[corner]:
            model = model_value(library, pins[row["port"]], row["kind"], row["edge"])
            measured = float(row["value_ps"])
            compared.append(f"{row['kind']} {row['port']} {row['edge']} {model:.1f}/{measured:.1f}")
            if abs(model - measured) > arguments.tolerance:
                failures.append(f"{row['kind']} {row['port']} {row['edge']}: model {model:.1f} ps, "
                                f"static timing {measured:.1f} ps")
        report(f"Liberty {corner} arcs", failures,
               f"{len(compared)} arcs within {arguments.tolerance:g} ps (model/static timing, ps): " + ", ".join(compared))

    print(f"views of {arguments.revision}: {results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
