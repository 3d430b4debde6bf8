#!/usr/bin/env python3
"""Prove a netlist of the flow equal to the RTL with eqcheck, in functional mode."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCAN_OUTPUTS = "scan_out"
CONSTANTS = {"scan_en": 0}
CLOCKS = ["clk", "reg_clk"]
MACROS = ["fakeregfile_32x46"]
IGNORED = ["TAPCELL*", "FILLER*", "DECAP*"]


def without_port(text, top, port):
    """The netlist with an output port of the top turned into a plain wire."""
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"equiv.py: no module {top} in the netlist")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(");") + 2
    header = re.sub(rf"\s*,\s*\\?{port}\b(?=\s*[,)])|\\?{port}\b\s*,\s*", "", body[:header_end], count=1)
    rest = re.sub(rf"\boutput\b(\s*(?:wire\s*)?(?:\[[^]]*\])?\s*\\?{port}\b)", r"wire\1", body[header_end:], count=1)
    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="900")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    folder = Path(os.path.realpath(arguments.folder))
    inputs = folder / "in"
    shutil.rmtree(folder, ignore_errors=True)
    inputs.mkdir(parents=True)
    libs = [os.path.realpath(path) for path in arguments.libs.split()]
    cells = [path for path in libs if not any(Path(path).name.startswith(name) for name in MACROS)]

    # reference, with the scan outputs that the RTL only ties low taken off
    # the macros' models are read only for their ports, which the boxes file then gives both designs
    command = [arguments.gatesyn, "ref", "--top", arguments.top, "--remove-port", SCAN_OUTPUTS, "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "ref.found")]
    for path in cells:
        command += ["--lib", path]
    for name in MACROS:
        command += ["--blackbox", name]
    subprocess.run(command + arguments.models.split() + arguments.rtl.split(), check=True)

    netlist = Path(arguments.netlist).read_text()
    (inputs / "netlist.v").write_text(without_port(netlist, arguments.top, SCAN_OUTPUTS))
    shutil.copytree(arguments.stages, inputs / "stages")

    # the stages place the macros as library cells, so they get the boxes' declarations too
    boxes = (inputs / "ref.v.boxes").read_text()
    for stage in (inputs / "stages").glob("*.v"):
        with stage.open("a") as text:
            text.write("\n" + boxes)

    def quoted(names):
        return "[" + ", ".join(f"'{name}'" for name in names) + "]"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(cells)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in CONSTANTS.items()) + "}",
        f"ignored_cells: {quoted(IGNORED)}",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    result = subprocess.run([arguments.eqcheck, "--config", "job.yaml"], cwd=folder)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
