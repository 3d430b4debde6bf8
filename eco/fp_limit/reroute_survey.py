#!/usr/bin/env python3

import argparse
import re
import sys

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def read_def(path):
    components = {}
    nets = {}
    units = None
    section = None
    entry = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            entry.append(text)
            if not text.endswith(";"):
                continue
            statement = " ".join(entry)
            entry = []
            if section == "components":
                fields = statement.split()
                if len(fields) < 3 or fields[0] != "-":
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                location = (int(place.group(1)), int(place.group(2))) if place else None
                components[fields[1]] = (fields[2], location)
            else:
                name, connections, routing = split_net(statement)
                if name is not None:
                    nets[name] = (connections, routing)
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS line")
    return units, components, nets


def split_net(statement):
    fields = statement.split()
    if len(fields) < 2 or fields[0] != "-":
        return None, None, None
    name = fields[1]
    head, _, rest = statement.partition(" + ROUTED ")
    connections = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
    routing = ""
    if rest:
        routing = re.split(r" \+ (?:USE|WEIGHT|SOURCE|PROPERTY) ", rest)[0].rstrip(" ;")
    return name, connections, routing


# the writer may list a net's unchanged segments in another order
def segments(routing):
    return frozenset(segment.strip() for segment in routing.split(" NEW "))


def route_box(routing):
    xs = []
    ys = []
    last_x = last_y = None
    for x, y in POINT.findall(routing):
        last_x = last_x if x == "*" else int(x)
        last_y = last_y if y == "*" else int(y)
        if last_x is None or last_y is None:
            continue
        xs.append(last_x)
        ys.append(last_y)
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def distance(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="released routed DEF")
    parser.add_argument("--final", required=True, help="ECO'd routed DEF")
    parser.add_argument("--steps", default="1,2,5,10,20", help="distance bins in um")
    args = parser.parse_args()

    units, start_cells, start_nets = read_def(args.start)
    _, final_cells, final_nets = read_def(args.final)
    added = [location for name, (master, location) in final_cells.items()
             if name not in start_cells and location is not None and not master.startswith(PHYSICAL)]
    if not added:
        sys.exit("no added cells: the two DEFs are the same layout or the wrong pair")

    changed = 0
    new = 0
    neighbours = []
    for name, (connections, routing) in final_nets.items():
        if name not in start_nets:
            new += 1
            continue
        old_connections, old_routing = start_nets[name]
        if connections != old_connections:
            changed += 1
        elif segments(routing) != segments(old_routing):
            neighbours.append(name)

    steps = [float(step) for step in args.steps.split(",")]
    counts = [0] * (len(steps) + 1)
    unplaced = 0
    for name in neighbours:
        box = route_box(start_nets[name][1])
        if box is None:
            unplaced += 1
            continue
        nearest = min(distance(box, point) for point in added) / units
        slot = next((index for index, step in enumerate(steps) if nearest <= step), len(steps))
        counts[slot] += 1

    print(f"added cells\t{len(added)}")
    print(f"new nets\t{new}")
    print(f"nets with changed pins\t{changed}")
    print(f"rerouted neighbours\t{len(neighbours)}")
    removed = sum(1 for name in start_nets if name not in final_nets)
    print(f"removed nets\t{removed}")
    print(f"rerouted in all\t{new + removed + changed + len(neighbours)}")
    lower = 0.0
    for step, count in zip(steps, counts):
        print(f"neighbours {lower:g} to {step:g} um from an added cell\t{count}")
        lower = step
    print(f"neighbours beyond {steps[-1]:g} um\t{counts[-1]}")
    if unplaced:
        print(f"neighbours without old wires\t{unplaced}")


if __name__ == "__main__":
    main()
