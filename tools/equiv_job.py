#!/usr/bin/env python3
"""Prepares an eqcheck job that proves a netlist of the canceller equal to its RTL, with scan held off."""
import argparse
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELLS = os.path.join(KIT, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib")
MACROS = [os.path.join(KIT, "sky130_sram_macros", "lib", f"{name}_TT_1p8V_25C.lib")
          for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")]
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_\w+$")
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="working folder; the inputs go one folder below it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="every clock input, separated by blanks")
    parser.add_argument("--hints", help="the stages folder of synthesis")
    parser.add_argument("--includes", default="")
    parser.add_argument("--defines", default="")
    parser.add_argument("--scan-outputs", default="scan_out", help="outputs that only scan drives")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="budget in seconds")
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free",
                        help="dont_care lets an x of the RTL take any value")
    parser.add_argument("files", nargs="+", help="RTL files in order")
    return parser.parse_args()


def reference(options, inputs):
    command = ["gatesyn", "ref", "--top", options.top, "--threads", str(options.threads), "--lib", CELLS]
    for library in MACROS:
        command += ["--lib", library]
    for port in options.scan_outputs.split():
        command += ["--remove-port", port]
    for folder in options.includes.split():
        command += ["-I", folder]
    for define in options.defines.split():
        command += ["-D", define]
    command += ["--findings", os.path.join(inputs, "ref.findings"), "-o", os.path.join(inputs, "ref.v")]
    with open(os.path.join(inputs, "ref.log"), "w") as log:
        if subprocess.run(command + options.files, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"the reference failed, see {inputs}/ref.log")
    with open(os.path.join(inputs, "ref.findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip() and not line.startswith("#")}
    return kinds


def netlist_copy(options, target):
    """The netlist with the scan outputs turned into inner wires, as the reference has them removed."""
    with open(options.netlist) as source:
        text = source.read()
    header = re.search(rf"module\s+{re.escape(options.top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{options.netlist}: no module {options.top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in options.scan_outputs.split():
        if port not in ports:
            sys.exit(f"{options.netlist}: {options.top} has no port {port}")
        ports.remove(port)
        text, count = re.subn(rf"\boutput(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
        if count != 1:
            sys.exit(f"{options.netlist}: no plain output declaration of {port}")
    header = re.search(rf"module\s+{re.escape(options.top)}\s*\((.*?)\)\s*;", text, re.S)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    with open(target, "w") as copy:
        copy.write(text)
    masters = set(re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", text, re.M))
    return sorted(master for master in masters if PHYSICAL.search(master)), bool(re.search(r"\.VPWR\s*\(", text))


def main():
    options = arguments()
    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    kinds = reference(options, inputs)
    ignored, powered = netlist_copy(options, os.path.join(inputs, "net.v"))
    hints = []
    if options.hints and os.path.isdir(options.hints):
        shutil.copytree(options.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # An x, undriven net or case pragma in the RTL may need dont_care, but the stricter claim is kept while it holds
    loose = sorted(kinds & LOOSE_FINDINGS)
    if loose and options.golden_x == "free":
        print(f"note: the reference has {', '.join(loose)} (in/ref.findings); give --golden-x dont_care if the proof fails there")
    golden_x = options.golden_x
    libraries = ", ".join(f"'{os.path.realpath(library)}'" for library in [CELLS] + MACROS)
    clocks = ", ".join(f"'{clock}'" for clock in options.clocks.split())
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        f"constants: {{{options.scan_enable}: 0}}",
        # Two asynchronous clocks: the pulse and crossing guards would refuse the bridge, which the crossing check covers
        "control_rule: off",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        lines.append(f"hints: [{', '.join(repr(hint) for hint in hints)}]")
    if ignored:
        lines.append(f"ignored_cells: [{', '.join(ignored)}]")
    if powered:
        lines.append("supply_pins: {VPWR: 1, VPB: 1, vccd1: 1, VGND: 0, VNB: 0, vssd1: 0}")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"{folder}/job.yaml: {options.netlist} against {options.top}, golden_x {golden_x}")


if __name__ == "__main__":
    main()
