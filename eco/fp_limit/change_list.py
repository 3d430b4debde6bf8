#!/usr/bin/env python3
"""Write the logical change list of the fp/simd issue limit, defined once on base.

usage: change_list.py --resynth NETLIST --base BASE_FINAL.v --base-def BASE_FINAL.def
                      --chains SCAN_CHAINS.rpt --check STRIP_FINAL.v --out changes.tcl

The cones of the new and changed registers of the register port are copied from
the resynthesized patched RTL, down to register outputs and input ports. The
port-3 requests are masked by hand, one gate for each entry and polarity, on the
pins of the released picker that read the entry's port-3 valid flop, with fp_hold
beside them; fp_hold
loads the issue register's own next state with mode bit 3. Every name that the
list uses must exist in both released netlists, which --check confirms.
"""

import argparse
import collections
import re
import sys

FLOP = re.compile(r"^(DFFHQN|SDFH|DFFH|DFFL|SDFL)")
ICG = re.compile(r"^ICG")
PASS = re.compile(r"^(BUF|HB)")
INVERT = re.compile(r"^INV")
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
PREFIX = "fp_limit_eco"
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def parse_netlist(path):
    text = open(path).read()
    ports = set()
    for kind, body in re.findall(r"^\s*(input|output)\s+([^;]*);", text, re.M):
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                for bit in range(low, high + 1):
                    ports.add(f"{name.strip()}[{bit}]")
        else:
            for name in body.split(","):
                ports.add(name.strip())
    cells = {}
    cell = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for match in cell.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin_match in pin.finditer(body):
            net = pin_match.group(2).strip()
            pins[pin_match.group(1)] = net[1:].strip() if net.startswith("\\") else net
        cells[name[1:] if name.startswith("\\") else name] = (master, pins)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin_name, net in pins.items():
            if not net:
                continue
            if pin_name in OUTPUTS:
                driver[net] = (name, pin_name)
            else:
                loads[net].append((name, pin_name))
    return cells, ports, driver, loads


def parse_locations(path):
    locations = {}
    in_components = False
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = place.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations


def parse_chains(path):
    chains = collections.defaultdict(list)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "chain":
            continue
        chains[int(fields[0])].append((fields[1], fields[2], fields[4]))
    return chains


def tcl(name):
    return "{" + name + "}"


class ChangeList:
    def __init__(self, resynth, base):
        self.cells, self.ports, self.driver, self.loads = resynth
        self.base_cells, self.base_ports, self.base_driver, self.base_loads = base
        self.lines = []
        self.copied = {}
        self.count = 0
        self.new_flops = set()
        self.icg_nets = {}

    def emit(self, line):
        self.lines.append(line)

    def new_name(self):
        self.count += 1
        return f"{PREFIX}_{self.count}"

    def reference(self, net, anchor):
        """A change-list reference to the net that equals the resynthesized net."""
        if net in self.copied:
            return self.copied[net]
        if net in self.ports:
            reference = f"[port_net {tcl(net)} {tcl(anchor)}]"
            if not self.base_loads.get(net):
                # an input that the released netlist leaves unread gets a buffer of its own at the pin
                name = self.new_name()
                self.emit(f"add_cell {name} BUFx2_ASAP7_75t_R")
                self.emit(f"add_net {name}_y")
                self.emit(f"hook {name} A {reference}")
                self.emit(f"hook {name} Y {name}_y")
                reference = f"{name}_y"
            self.copied[net] = reference
            return reference
        if net not in self.driver:
            sys.exit(f"change_list.py: net {net} of the resynthesized netlist has no driver")
        cell, pin = self.driver[net]
        master, pins = self.cells[cell]
        if FLOP.match(master):
            if cell not in self.base_cells and cell not in self.new_flops:
                sys.exit(f"change_list.py: register {cell} is neither released nor new")
            reference = f"[pin_net {tcl(cell)} {pin}]"
            self.copied[net] = reference
            return reference
        if ICG.match(master):
            sys.exit(f"change_list.py: clock gate output {net} in a data cone")
        name = self.new_name()
        self.emit(f"add_cell {name} {master}")
        out_net = f"{name}_y"
        self.emit(f"add_net {out_net}")
        self.emit(f"hook {name} {pin} {out_net}")
        self.copied[net] = out_net
        for input_pin, input_net in pins.items():
            if input_pin == pin:
                continue
            self.emit(f"hook {name} {input_pin} {self.reference(input_net, anchor)}")
        return out_net


def picker_pins(base, flop):
    """Pins that read the entry's port-3 valid as a request, with the polarity they see."""
    cells, _, driver, loads = base
    sequential = re.compile(r"^(SDFH|DFF|ICG|DLL|fakeregfile)")
    memo = {}

    def endpoints(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        found = set()
        for cell, pin in loads.get(net, []):
            master = cells[cell][0]
            if sequential.match(master):
                if pin in ("D", "ENA"):
                    found.add(cell)
            elif "Y" in cells[cell][1]:
                found |= endpoints(cells[cell][1]["Y"], depth + 1)
        memo[net] = frozenset(found)
        return memo[net]

    def reached(net, inverted):
        for cell, pin in loads.get(net, []):
            master = cells[cell][0]
            if PASS.match(master):
                yield from reached(cells[cell][1]["Y"], inverted)
            elif INVERT.match(master):
                yield from reached(cells[cell][1]["Y"], not inverted)
            else:
                yield cell, pin, inverted

    port3 = re.compile(r"^u_issue\.(iss_valid\[3\]|g_port\[3\]\.)|^u_entries\.on_port\[(\d+)\]")
    chosen = []
    for cell, pin, inverted in reached(cells[flop][1]["QN"], False):
        if sequential.match(cells[cell][0]):
            continue
        reach = endpoints(cells[cell][1]["Y"])
        others = [end for end in reach if not port3.match(end) or
                  (port3.match(end).group(2) is not None and int(port3.match(end).group(2)) % 4 != 3)]
        picker = [end for end in reach if end not in others and end != flop]
        if picker and not others:
            chosen.append((cell, pin, inverted))
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--resynth", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    resynth = parse_netlist(args.resynth)
    base = parse_netlist(args.base)
    strip = parse_netlist(args.check)
    locations = parse_locations(args.base_def)
    chains = parse_chains(args.chains)
    changes = ChangeList(resynth, base)

    flop_names = {name for name, (master, _) in resynth[0].items() if FLOP.match(master)}
    new_flops = sorted(name for name in flop_names if name not in base[0])
    changes.new_flops = set(new_flops)
    new_icgs = sorted(name for name, (master, _) in resynth[0].items() if ICG.match(master) and name not in base[0])
    hold_flop = "u_entries.fp_hold$_SDFF_PP0_"
    held_flop = "u_regport.held_wdata[3]$_DFFE_PP_"
    if hold_flop not in new_flops or held_flop not in new_flops:
        sys.exit("change_list.py: fp_hold or held_wdata[3] is missing from the resynthesized netlist")
    changed = sorted(name for name in flop_names if name.startswith("u_regport.u_core.read_data["))

    # fp_hold sits beside the picker: its anchor is the port-3 valid flop nearest the pins that it masks
    mask_pins = [cell for entry in range(32) for cell, _, _ in picker_pins(base, f"u_entries.on_port[{entry * 4 + 3}]$_SDFF_PP0_")]
    centre_x = sum(locations[cell][0] for cell in mask_pins) / len(mask_pins)
    centre_y = sum(locations[cell][1] for cell in mask_pins) / len(mask_pins)
    hold_anchor = min((f"u_entries.on_port[{entry * 4 + 3}]$_SDFF_PP0_" for entry in range(32)),
                      key=lambda name: abs(locations[name][0] - centre_x) + abs(locations[name][1] - centre_y))

    # anchors: the released register that each new register sits beside
    def anchor_of(name):
        if name == held_flop:
            return "u_regport.held_wdata[2]$_DFFE_PP_"
        if name.startswith("u_regport.u_core.mode[3]"):
            return "u_regport.u_core.mode[2]$_SDFFE_PP0P_"
        if ".u_fphold." in name:
            return name.replace(".u_fphold.", ".u_stall.")
        if name == hold_flop:
            return hold_anchor
        return name
    for name in new_flops + new_icgs:
        if anchor_of(name) not in base[0]:
            sys.exit(f"change_list.py: no released anchor for {name}")

    lines = changes.lines
    lines.append("# new registers and clock gate, named as synthesis names them")
    for name in new_flops:
        lines.append(f"add_cell {tcl(name)} {SCAN_FLOP}")
        lines.append(f"add_net {tcl(name + '_qn')}")
        lines.append(f"hook {tcl(name)} QN {tcl(name + '_qn')}")
        changes.copied[resynth[0][name][1]["QN"]] = tcl(name + "_qn")
    # a new clock gate drives its registers through two leaf buffers, as the tree builder gave the released ones
    for name in new_icgs:
        anchor = anchor_of(name)
        lines.append(f"add_cell {tcl(name)} {resynth[0][name][0]}")
        lines.append(f"add_net {tcl(name + '_gclk')}")
        lines.append(f"hook {tcl(name)} GCLK {tcl(name + '_gclk')}")
        lines.append(f"hook {tcl(name)} CLK [pin_net {tcl(anchor)} CLK]")
        lines.append(f"hook {tcl(name)} SE [pin_net {tcl(anchor)} SE]")
        leaves = []
        for leaf in range(2):
            buffer = f"{PREFIX}_clkbuf_{len(changes.icg_nets) * 2 + leaf}"
            lines.append(f"add_cell {buffer} BUFx4_ASAP7_75t_L")
            lines.append(f"add_net {buffer}_y")
            lines.append(f"hook {buffer} A {tcl(name + '_gclk')}")
            lines.append(f"hook {buffer} Y {buffer}_y")
            leaves.append(f"{buffer}_y")
        changes.icg_nets[resynth[0][name][1]["GCLK"]] = leaves

    # fp_hold drives the mask and the FPHOLD event through one buffer beside it
    drive = changes.new_name()
    lines.append(f"add_cell {drive} BUFx12f_ASAP7_75t_R")
    lines.append(f"add_net {drive}_y")
    lines.append(f"hook {drive} A {tcl(hold_flop + '_qn')}")
    lines.append(f"hook {drive} Y {drive}_y")
    lines.append(f"place_beside {drive} {tcl(hold_anchor)}")
    changes.copied[resynth[0][hold_flop][1]["QN"]] = f"{drive}_y"

    lines.append("")
    lines.append("# clocks and scan enables of the new registers")
    for name in new_flops:
        anchor = anchor_of(name)
        clock = resynth[0][name][1]["CLK"]
        if clock in changes.icg_nets:
            sinks = sorted((flop for flop in new_flops if resynth[0][flop][1]["CLK"] == clock),
                           key=lambda flop: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", flop)])
            leaves = changes.icg_nets[clock]
            leaf = leaves[sinks.index(name) * len(leaves) // len(sinks)]
            lines.append(f"hook {tcl(name)} CLK {leaf}")
        elif name == hold_flop:
            # fp_hold starts the port-3 pick path, so it takes the earliest clock leaf of the picker's area
            lines.append(f"hook {tcl(name)} CLK [early_clock_net {tcl(anchor)} 40]")
        else:
            lines.append(f"hook {tcl(name)} CLK [pin_net {tcl(anchor)} CLK]")
        lines.append(f"hook {tcl(name)} SE [pin_net {tcl(anchor)} SE]")

    lines.append("")
    lines.append("# data cones of the new and changed registers of the register port, copied from synthesis")
    for name in new_flops:
        if name == hold_flop:
            continue
        net = changes.reference(resynth[0][name][1]["D"], anchor_of(name))
        lines.append(f"hook {tcl(name)} D {net}")
    for name in new_icgs:
        net = changes.reference(resynth[0][name][1]["ENA"], anchor_of(name))
        lines.append(f"hook {tcl(name)} ENA {net}")
    for name in changed:
        if name not in base[0]:
            sys.exit(f"change_list.py: changed register {name} is not released")
        net = changes.reference(resynth[0][name][1]["D"], name)
        lines.append(f"move_pin {tcl(name)} D {net}")

    lines.append("")
    lines.append("# fp_hold: the issue register's next state of port 3 while mode bit 3 is set")
    mode_true = changes.new_name()
    lines.append(f"add_cell {mode_true} INVx1_ASAP7_75t_R")
    lines.append(f"add_net {mode_true}_y")
    lines.append(f"hook {mode_true} A [pin_net {tcl('u_regport.u_core.mode[3]$_SDFFE_PP0P_')} QN]")
    lines.append(f"hook {mode_true} Y {mode_true}_y")
    load = changes.new_name()
    lines.append(f"add_cell {load} AND2x2_ASAP7_75t_R")
    lines.append(f"add_net {load}_y")
    lines.append(f"hook {load} A [pin_net {tcl('u_issue.iss_valid[3]$_SDFF_PP0_')} D]")
    lines.append(f"hook {load} B {mode_true}_y")
    lines.append(f"hook {load} Y {load}_y")
    lines.append(f"hook {tcl(hold_flop)} D {load}_y")
    lines.append(f"place_beside {tcl(hold_flop)} {tcl(hold_anchor)}")
    lines.append(f"place_beside {load} {tcl(hold_anchor)}")

    lines.append("")
    lines.append("# port-3 request mask: the entry's valid, inverted off the pick path, gated by fp_hold's own output")
    masked = 0
    for entry in range(32):
        flop = f"u_entries.on_port[{entry * 4 + 3}]$_SDFF_PP0_"
        pins = picker_pins(base, flop)
        if not pins:
            sys.exit(f"change_list.py: no picker pin found for entry {entry}")
        valid = changes.new_name()
        lines.append(f"add_cell {valid} INVx1_ASAP7_75t_R")
        lines.append(f"add_net {valid}_y")
        lines.append(f"hook {valid} A [pin_net {tcl(flop)} QN]")
        lines.append(f"hook {valid} Y {valid}_y")
        for inverted in (False, True):
            group = [(cell, pin) for cell, pin, polarity in pins if polarity == inverted]
            if not group:
                continue
            gate = changes.new_name()
            lines.append(f"add_cell {gate} {'AND2x2_ASAP7_75t_R' if inverted else 'NAND2x1_ASAP7_75t_R'}")
            lines.append(f"add_net {gate}_y")
            lines.append(f"hook {gate} A {valid}_y")
            lines.append(f"hook {gate} B {drive}_y")
            lines.append(f"hook {gate} Y {gate}_y")
            for cell, pin in group:
                if cell not in strip[0]:
                    sys.exit(f"change_list.py: picker cell {cell} is not in the strip netlist")
                lines.append(f"move_pin {tcl(cell)} {pin} {gate}_y")
                masked += 1

    lines.append("")
    lines.append("# scan chains: each new register follows the nearest released register of its clock")
    lengths = {chain: sum(1 for position, _, _ in rows if position.isdigit()) for chain, rows in chains.items()}
    total = sum(lengths.values()) + len(new_flops)
    low = total // len(chains)
    quota = {}
    extra = total - low * len(chains)
    for chain in sorted(chains, key=lambda chain: -lengths[chain]):
        target = low + (1 if extra > 0 else 0)
        extra -= 1 if extra > 0 else 0
        quota[chain] = target - lengths[chain]
    # held_wdata[3] joins chain 7's reg_clk tail right after held_wdata[2]
    inserted = collections.defaultdict(list)
    inserted["u_regport.held_wdata[2]$_DFFE_PP_"].append(held_flop)
    quota[7] -= 1
    clk_flops = [name for name in new_flops if name != held_flop]
    candidates = {}
    for chain, rows in chains.items():
        lockup = next((index for index, row in enumerate(rows) if row[0] == "-"), len(rows))
        candidates[chain] = [row[1] for row in rows[:lockup] if row[2] == "clk"]
    for name in clk_flops:
        target = locations[anchor_of(name)]
        best = None
        for chain, names in candidates.items():
            if quota[chain] <= 0:
                continue
            for released in names:
                x, y = locations[released]
                distance = abs(x - target[0]) + abs(y - target[1])
                if best is None or distance < best[0]:
                    best = (distance, chain, released)
        _, chain, released = best
        quota[chain] -= 1
        inserted[released].append(name)
    if any(quota.values()):
        sys.exit(f"change_list.py: chain quotas not met: {quota}")
    successor = {}
    for chain, rows in chains.items():
        for index, row in enumerate(rows):
            if row[0] == "-":
                continue
            if index + 1 == len(rows):
                successor[row[1]] = (f"scan_out[{chain}]", "port")
            elif rows[index + 1][0] == "-":
                successor[row[1]] = (rows[index + 1][1], "D")
            else:
                successor[row[1]] = (rows[index + 1][1], "SI")
    for released, names in sorted(inserted.items()):
        following, pin = successor[released]
        for name in names:
            lines.append(f"chain_before {tcl(name)} {tcl(following)} {pin}")

    with open(args.out, "w") as stream:
        stream.write("# generated by eco/fp_limit/change_list.py from the resynthesized patched RTL and the released\n")
        stream.write("# netlist of base; do not edit\n")
        stream.write("\n".join(lines) + "\n")
    print(f"new registers {len(new_flops)}, clock gates {len(new_icgs)}, new gates {changes.count}, "
          f"masked picker pins {masked}")


if __name__ == "__main__":
    main()
