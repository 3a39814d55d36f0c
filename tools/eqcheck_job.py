#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : equivalence job of a netlist against the RTL
# ============================================================================

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys


def without_outputs(text, ports):
    """The netlist with the named output ports turned into plain wires."""
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if name != port]
        text = text[:match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]
        text = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                      r"\1wire\2", text, count=1, flags=re.M)
    return text


def copy_library(source, folder):
    """Liberty files go in unpacked, beside the designs."""
    name = os.path.basename(source)
    if name.endswith(".gz"):
        target = os.path.join(folder, name[:-3])
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        target = os.path.join(folder, name)
        shutil.copyfile(source, target)
    return target


def quoted(items):
    return "[" + ", ".join("'" + item + "'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--design", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--remove-ports", default="")
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--ignore", default="TAPCELL* FILLER* DECAP*")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    # The checker refuses paths through a symbolic link and inputs in its
    # own folder, so it runs in the real folder with the inputs one below.
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(inputs, "libs"))

    shutil.copyfile(arguments.reference, os.path.join(inputs, "reference.v"))
    shutil.copyfile(arguments.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))

    with open(arguments.netlist) as handle:
        netlist = without_outputs(handle.read(), arguments.remove_ports.split())
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(netlist)

    libraries = [os.path.relpath(copy_library(lib, os.path.join(inputs, "libs")), work)
                 for lib in arguments.libs.split()]

    hints = []
    if arguments.stages and os.path.isdir(arguments.stages):
        shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    constants = dict(item.split("=") for item in arguments.constant)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{arguments.design}'",
        f"verilog_design2_top: '{arguments.design}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock or ['clk'])}",
        f"ignored_cells: {quoted(arguments.ignore.split())}",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Several clocks leave glitches and crossings unchecked. The crossing
    # check of sign-off covers them.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Only exit 0 is a proof, as 2 (no answer) can hide a real difference.
    status = subprocess.call([arguments.eqcheck, "--config", "job.yaml"], cwd=work)
    sys.exit(status)


if __name__ == "__main__":
    main()
