#!/usr/bin/env python3
"""Prepares an eqcheck job that proves a netlist of the canceller equal to its RTL, with scan held off,
and with `summary` reads its report back."""
import argparse
import hashlib
import json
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
INSTANCE = re.compile(r"^[ \t]*(sky130_\w+)[ \t]+(\\\S+|\S+)\s*\((.*?)\)\s*;[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CLOCK_GATE = re.compile(r"__(sdlclkp|dlclkp)_\d+$")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
SUPPLY_PINS = {"VPWR": 1, "VPB": 1, "vccd1": 1, "VGND": 0, "VNB": 0, "vssd1": 0}
PREPARED = "prepared.json"
OUTPUTS = ("report.json", "eqcheck.log", "equiv.log", PREPARED)
RESULTS = {0: "proved", 1: "differs", 2: "undecided", 3: "netlist refused", 4: "job refused", 5: "could not run"}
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


def library_inputs(masters):
    """Input pins of each master in the cell library, empty for a master that it lacks."""
    with open(CELLS) as library:
        text = library.read()
    inputs = {}
    for master in masters:
        start = re.search(rf'\bcell\s*\(\s*"?{re.escape(master)}"?\s*\)', text)
        end = start and re.compile(r'\bcell\s*\(').search(text, start.end())
        body = text[start.end():end.start() if end else len(text)] if start else ""
        pins = re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*"?(\w+)', body)
        inputs[master] = {pin for pin, direction in pins if direction == "input"}
    return inputs


def strip_physical(text, netlist):
    """Takes out fill, tap, decap and diode instances, which must drive nothing, and counts them by master."""
    found = {}

    def keep_or_drop(match):
        master = match.group(1)
        if not PHYSICAL.search(master):
            return match.group(0)
        pins = [pin for pin, net in CONNECTION.findall(match.group(3)) if net]
        found.setdefault(master, []).append((match.group(2), pins))
        return ""

    text = INSTANCE.sub(keep_or_drop, text)
    inputs = library_inputs(found)
    for master, instances in sorted(found.items()):
        for name, pins in instances:
            driven = [pin for pin in pins if pin not in inputs[master] and pin not in SUPPLY_PINS]
            if driven:
                sys.exit(f"{netlist}: {name} ({master}) connects {', '.join(driven)}, "
                         "which the library gives as no input")
    return text, {master: len(instances) for master, instances in found.items()}


def fold_clock_gates(text, top, netlist):
    """Folds clock gates of the top module that are of one kind and whose inputs come from the same nets,
    through buffers and an equal parity of inverters, into the first of them. The checker pairs no copy of a
    clock gate's latch when registers are free, so a layout with gates cloned at the clock tree leaves stayed
    undecided. Each copy's clock output is tied to the kept cell's output, so every register and compare point
    stays. The fold takes the copies' latches to power up alike, as they are after the first low clock phase."""
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b.*?\bendmodule\b", text, re.S)
    body = module.group(0)
    driver, gates = {}, []
    for match in INSTANCE.finditer(body):
        master = match.group(1)
        pins = dict(CONNECTION.findall(match.group(3)))
        for kind, output, flip in ((BUFFER, "X", 0), (INVERTER, "Y", 1)):
            if kind.search(master) and set(pins) - set(SUPPLY_PINS) == {"A", output} and pins[output]:
                if pins[output] in driver:
                    sys.exit(f"{netlist}: {pins[output]} has more than one driver")
                driver[pins[output]] = (pins["A"], flip)
        if CLOCK_GATE.search(master) and all(pins.values()):
            gates.append((match, master, pins))

    def source(net):
        parity, seen = 0, set()
        while net in driver and net not in seen:
            seen.add(net)
            net, flip = driver[net]
            parity ^= flip
        return net, parity

    groups = {}
    for match, master, pins in gates:
        inputs = tuple((pin, source(net)) for pin, net in sorted(pins.items()) if pin != "GCLK")
        groups.setdefault((CLOCK_GATE.search(master).group(1), inputs), []).append((match, pins))
    folded, ties = [], []
    for members in groups.values():
        members.sort(key=lambda member: member[0].start())
        kept = members[0][1]["GCLK"]
        for match, pins in members[1:]:
            folded.append(match)
            ties.append(f" assign {pins['GCLK']} = {kept} ;\n")
    pieces, last = [], 0
    for match in sorted(folded, key=lambda match: match.start()):
        pieces += [body[last:match.start()]]
        last = match.end()
    end = body.rindex("endmodule")
    body = "".join(pieces) + body[last:end] + "".join(ties) + body[end:]
    return text[:module.start()] + body + text[module.end():], len(folded), len(groups)


def netlist_copy(options, target):
    """The netlist without physical-only cells, with copies of a clock gate folded and with the scan outputs
    turned into inner wires, as the reference has them removed."""
    with open(options.netlist, "rb") as source:
        content = source.read()
    text = content.decode()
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
    text, removed = strip_physical(text, options.netlist)
    text, copies, gates = fold_clock_gates(text, options.top, options.netlist)
    with open(target, "w") as copy:
        copy.write(text)
    folded = {"copies": copies, "gates": gates}
    return hashlib.sha256(content).hexdigest(), removed, folded, bool(re.search(r"\.VPWR\s*\(", text))


def main():
    options = arguments()
    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in OUTPUTS + ("job.yaml",):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))

    kinds = reference(options, inputs)
    sha256, removed, folded, powered = netlist_copy(options, os.path.join(inputs, "net.v"))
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
        # The physical-only cells are already out of the copy, so nothing else may be dropped or guessed
        "no_guess: true",
    ]
    if hints:
        lines.append(f"hints: [{', '.join(repr(hint) for hint in hints)}]")
    if powered:
        lines.append(f"supply_pins: {{{', '.join(f'{pin}: {level}' for pin, level in SUPPLY_PINS.items())}}}")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, PREPARED), "w") as record:
        json.dump({"netlist": options.netlist, "sha256": sha256, "top": options.top, "scan_enable": options.scan_enable,
                   "removed": removed, "folded": folded}, record, indent=1, sort_keys=True)
    left_out = ", ".join(f"{count} {master}" for master, count in sorted(removed.items())) or "none"
    print(f"{folder}/job.yaml: {options.netlist} against {options.top}, golden_x {golden_x}")
    print(f"physical-only cells left out of the copy: {left_out}")
    print(f"duplicate clock gates folded: {folded['copies']}, leaving {folded['gates']}")


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def summary_arguments():
    parser = argparse.ArgumentParser(prog="equiv_job.py summary",
                                     description="Reads a finished job's report and passes only a full proof.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    return parser.parse_args(sys.argv[2:])


def summary():
    """One line from the checker's report, and exit 1 unless every compare point was proved with nothing let off."""
    options = summary_arguments()
    folder = os.path.realpath(options.folder)
    try:
        with open(os.path.join(folder, PREPARED)) as record:
            prepared = json.load(record)
        with open(os.path.join(folder, "report.json")) as source:
            report = json.load(source)
        problems = findings(report, prepared, options.netlist)
        golden = report["designs"][0]["compare_points"]
        comparison = report["comparison"]
        proved = comparison["compare_points_compared"] if not problems else 0
        points = (f"{proved} of {comparison['compare_points_comparable']} compare points proved "
                  f"({golden['top_outputs']} outputs, {golden['other']} macro pins, "
                  f"{golden['sequential_inputs']} sequential inputs)")
        result = RESULTS.get(report["exit_code"], f"exit {report['exit_code']}")
        line = (f"equivalence of {options.netlist} with the RTL ({prepared['top']}): {points}, "
                f"{prepared['scan_enable']} held at 0, {sum(prepared['removed'].values())} physical-only cells left out, "
                f"{prepared['folded']['copies']} duplicate clock gates folded, result: {result}")
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"FAIL  equivalence of {options.netlist}: the report in {folder} cannot be read ({error!r})")
        sys.exit(1)
    print(f"{'FAIL' if problems else 'pass'}  {line}")
    for problem in problems:
        print(f"FAIL  {problem}")
    sys.exit(1 if problems else 0)


def findings(report, prepared, netlist):
    """Everything in the report that falls short of a full, strict proof of this netlist."""
    problems = []
    if prepared["sha256"] != digest(netlist):
        problems.append(f"the job was prepared from another {netlist}")
    if (report["verdict"], report["exit_code"], report["end"]) != ("EQUIVALENT", 0, "pass"):
        problems.append(f"verdict {report['verdict']}, exit {report['exit_code']}, end {report['end']}: {report['why']}")
    comparison = report["comparison"]
    if not 0 < comparison["compare_points_compared"] == comparison["compare_points_comparable"]:
        problems.append(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} "
                        "compare points compared")
    if comparison["differences_found"] or comparison["sat_result"] != "UNSAT":
        problems.append(f"{comparison['differences_found']} difference(s), solver {comparison['sat_result']}")
    for design in report["designs"]:
        points = design["compare_points"]
        kinds = ("one_sided", "agreed_open", "open", "broken", "cell_mismatch", "pass_through", "sink_only_pins_ignored")
        counts = {name: points[name] for name in kinds}
        counts.update({f"skipped {name}": count for name, count in points["skipped"].items()})
        counts["one-sided free variables"] = design["free_variables"]["one_sided"]
        counts["compare points not common"] = points["collected"] - points["common"]
        for name, count in counts.items():
            if count:
                problems.append(f"{design['role']}: {count} {name}")
    counted = report["counted"]
    if any(counted["instances_dropped"]) or counted["sinks_let_off"] or any(counted["no_source_let_off"]) \
            or report["sink_only_pins_ignored"]:
        problems.append(f"let off: instances dropped {counted['instances_dropped']}, sinks {counted['sinks_let_off']}, "
                        f"sourceless {counted['no_source_let_off']}, sink-only pins {report['sink_only_pins_ignored']}")
    if "no_guess: nothing was dropped or guessed" not in report["claim"]:
        problems.append("the claim does not say that nothing was dropped or guessed")
    held = f"inputs held at constants: {prepared['scan_enable']}=0"
    if held not in report["assumes"]:
        problems.append(f"the claim does not hold {prepared['scan_enable']} at 0")
    allowed = re.compile(rf"^({re.escape(held)}|the golden powers up in whatever state serves|control_rule: off \(.*\)"
                         r"|boxes, compared at their pins alone: \d+)$")
    for assumption in report["assumes"]:
        if not allowed.match(assumption):
            problems.append(f"the claim rests on: {assumption}")
    return problems


if __name__ == "__main__":
    if sys.argv[1:2] == ["summary"]:
        summary()
    else:
        main()
