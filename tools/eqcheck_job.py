#!/usr/bin/env python3
"""Inputs and job file for eqcheck: the RTL reference of gatesyn ref against a netlist.

usage: eqcheck_job.py --netlist NET.v --stages DIR --folder DIR [--threads N] [--top hrc4]
                      [--golden-x dont_care] LIBERTY...

The folder must be a real path, and holds the job; eqcheck reads its inputs one folder
below, in in/. The netlist is copied with scan_out turned into a wire, because the chains
that drive it exist only in the layout, and gatesyn ref drops the port from the reference.
"""

import argparse
import re
import shutil
from pathlib import Path


def without_port(text, port):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    return re.sub(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--top", default="hrc")
    parser.add_argument("--golden-x", default="free", choices=["free", "dont_care"])
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    (inputs / "net.v").write_text(without_port(Path(arguments.netlist).read_text(), "scan_out"))
    if (inputs / "stages").exists():
        shutil.rmtree(inputs / "stages")
    shutil.copytree(Path(arguments.stages).resolve(), inputs / "stages")

    libraries = ", ".join(f"'{Path(path).resolve()}'" for path in arguments.libraries)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {arguments.golden_x}",
        "coarse_cells: true",
        "clock: ['clk', 'pclk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
