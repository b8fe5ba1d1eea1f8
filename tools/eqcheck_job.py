#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py  Equivalence job of a layout netlist against the RTL
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

VTS = ("RVT", "LVT", "SLVT")
LIBRARIES = ("AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
             "OA_{vt}_SS_nldm_211120.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
             "SEQ_{vt}_SS_nldm_220123.lib")
MACROS = ("fakeram7_128x64.lib", "fakeram_256x128.lib")


def liberty_files(platform):
    folder = Path(platform) / "lib" / "NLDM"
    files = [folder / f"asap7sc7p5t_{name.format(vt=vt)}" for vt in VTS for name in LIBRARIES]
    files += [folder / name for name in MACROS]
    for path in files:
        if not path.exists():
            sys.exit(f"eqcheck_job: {path} is missing")
    return [str(path) for path in files]


def without_ports(netlist, ports, target):
    """Copy the netlist with the named outputs turned into inner wires."""
    text = Path(netlist).read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: {netlist} declares output {port} {count} times")
    Path(target).write_text(text)


def run_job(work):
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or golden refused", 5: "could not run"}
    print(f"EQCHECK exit {result.returncode}: {verdict.get(result.returncode, 'unknown')}")
    return result.returncode


def paired_run(arguments, work, libraries):
    """Prove the netlist against a netlist of the same synthesis, register by register."""
    without_ports(arguments.golden_netlist, ["scan_out"], work / "in" / "golden.v")

    # Every register is a compare point, so a changed gate shows at the
    # register it feeds, however deep in a schedule.
    lines = [
        "input_paths: ['in/golden.v', 'in/net.v']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "registers: paired",
        "mode: strict",
        "golden_x: free",
        "clock: ['clk', 'ring_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "ignored_cells: ['TAPCELL_ASAP7_75t_R']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    # A spare flip-flop that an ECO takes for a new register has another name
    # than the synthesized one and may hold its complement. Either polarity
    # lets registers pair by behaviour, but it also turns some differences
    # into no answer, so it is kept to such changes.
    if arguments.spare_registers:
        lines += ["polarity: either", "controls: plain"]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    return run_job(work)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--golden-netlist")
    parser.add_argument("--spare-registers", action="store_true")
    parser.add_argument("--work", required=True)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--reset-cycles", default="8")
    parser.add_argument("sources", nargs="*")
    arguments = parser.parse_args()
    if not arguments.golden_netlist and not arguments.sources:
        parser.error("give the RTL sources or --golden-netlist")

    # The checker refuses links and inputs in its own folder.
    work = Path(os.path.realpath(arguments.work))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    libraries = liberty_files(arguments.platform)

    candidate = inputs / "net.v"
    without_ports(arguments.netlist, ["scan_out"], candidate)

    if arguments.golden_netlist:
        sys.exit(paired_run(arguments, work, libraries))

    # Reference: the RTL without the scan outputs, which it ties to 0.
    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", str(reference),
               "--findings", str(inputs / "findings.txt"), "--remove-port", "scan_out"]
    for setting in arguments.parameter:
        command += ["-G", setting]
    for library in libraries:
        command += ["--lib", library]
    command += [os.path.realpath(source) for source in arguments.sources]
    subprocess.run(command, check=True)

    # An x that the findings name in the RTL may take any value in the netlist.
    kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
    open_values = {"x", "undriven", "full_case", "parallel_case"} & kinds
    golden_x = "dont_care" if open_values else "free"

    boxes = f"{reference}.boxes"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk', 'ring_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "reset: {rst_n: 0, ring_rst_n: 0}",
        f"reset_cycles: {arguments.reset_cycles}",
        "ignored_cells: ['TAPCELL_ASAP7_75t_R']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if arguments.stages:
        shutil.copytree(arguments.stages, inputs / "stages")
        lines.append("hints: ['in/stages']")
    if not Path(boxes).exists():
        sys.exit(f"eqcheck_job: the reference wrote no {boxes}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    sys.exit(run_job(work))


if __name__ == "__main__":
    main()
