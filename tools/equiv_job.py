#!/usr/bin/env python3
"""Prepares an eqcheck job that proves a netlist of the canceller equal to its RTL with scan held off, or
equal to an earlier netlist register by register, and with `summary` reads its report back."""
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
GATE_COPY = re.compile(r"_copy_\d+$")
SUPPLY_PINS = {"VPWR": 1, "VPB": 1, "vccd1": 1, "VGND": 0, "VNB": 0, "vssd1": 0}
PREPARED = "prepared.json"
OUTPUTS = ("report.json", "eqcheck.log", "equiv.log", PREPARED)
RESULTS = {0: "proved", 1: "differs", 2: "undecided", 3: "netlist refused", 4: "job refused", 5: "could not run"}
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="working folder; the inputs go one folder below it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden", help="an earlier netlist with the same register names, in place of the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="every clock input, separated by blanks")
    parser.add_argument("--hints", help="the stages folder of synthesis")
    parser.add_argument("--includes", default="")
    parser.add_argument("--defines", default="")
    parser.add_argument("--scan-outputs", default="scan_out", help="outputs that only scan drives")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold-scan", action="store_true",
                        help="against --golden: hold the scan enable at 0 and leave the scan outputs out, for a golden "
                             "netlist without scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="budget in seconds")
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free",
                        help="dont_care lets an x of the RTL take any value")
    parser.add_argument("files", nargs="*", help="RTL files in order")
    options = parser.parse_args()
    if bool(options.golden) == bool(options.files):
        parser.error("give either RTL files or --golden, not both")
    return options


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


def top_module(text, top, netlist):
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b.*?\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"{netlist}: no module {top}")
    return module


def clock_gates(text, top, netlist):
    """Clock gates of the top module, and how many of them the clock stage copied (named *_copy_N)."""
    body = top_module(text, top, netlist).group(0)
    names = [match.group(2) for match in INSTANCE.finditer(body) if CLOCK_GATE.search(match.group(1))]
    return {"all": len(names), "copies": sum(1 for name in names if GATE_COPY.search(name))}


def netlist_copy(netlist, top, scan_outputs, target):
    """The netlist without physical-only cells, and with the given scan outputs turned into inner wires, as the
    reference from the RTL has them removed."""
    with open(netlist, "rb") as source:
        content = source.read()
    text = content.decode()
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{netlist}: no module {top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in scan_outputs:
        if port not in ports:
            sys.exit(f"{netlist}: {top} has no port {port}")
        ports.remove(port)
        text, count = re.subn(rf"\boutput(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
        if count != 1:
            sys.exit(f"{netlist}: no plain output declaration of {port}")
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, removed = strip_physical(text, netlist)
    gates = clock_gates(text, top, netlist)
    with open(target, "w") as copy:
        copy.write(text)
    return {"sha256": hashlib.sha256(content).hexdigest(), "removed": removed, "clock_gates": gates,
            "powered": bool(re.search(r"\.VPWR\s*\(", text))}


def common_lines(options, clocks, libraries):
    return [
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: [{libraries}]",
        f"clock: [{clocks}]",
        # Two asynchronous clocks: the pulse and crossing guards would refuse the bridge, which the crossing check covers
        "control_rule: off",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        # The physical-only cells are already out of the copies, so nothing else may be dropped or guessed
        "no_guess: true",
    ]


def main():
    options = arguments()
    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in OUTPUTS + ("job.yaml",):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    libraries = ", ".join(f"'{os.path.realpath(library)}'" for library in [CELLS] + MACROS)
    clocks = ", ".join(f"'{clock}'" for clock in options.clocks.split())

    # Netlist against netlist
    # Both sides keep their scan ports and scan_en is left free, so the scan paths are proved as well.
    if options.golden:
        # A golden netlist without scan, such as a synthesized one, is compared in functional mode only
        scan_outputs = options.scan_outputs.split() if options.hold_scan else []
        golden = netlist_copy(options.golden, options.top, scan_outputs, os.path.join(inputs, "golden.v"))
        candidate = netlist_copy(options.netlist, options.top, scan_outputs, os.path.join(inputs, "net.v"))
        lines = ["input_paths: ['in/golden.v', 'in/net.v']"] + common_lines(options, clocks, libraries) + [
            "registers: paired",
            "mode: strict",
            # Gates stand for the enables of their registers, so the clock stage's copies need no partner. With
            # cloned_gates instead the good netlist proved, but every bad one ended undecided.
            "clock_gates: as_enables",
        ]
        if options.hold_scan:
            lines.append(f"constants: {{{options.scan_enable}: 0}}")
        scan = "held at 0" if options.hold_scan else "free"
        powered = golden["powered"] or candidate["powered"]
        record = {"golden": options.golden, "golden_sha256": golden["sha256"], "golden_removed": golden["removed"],
                  "golden_clock_gates": golden["clock_gates"], "registers": "paired", "scan": scan}
        description = f"{options.netlist} against {options.golden}, registers paired, {options.scan_enable} {scan}"

    # Netlist against the RTL
    else:
        kinds = reference(options, inputs)
        candidate = netlist_copy(options.netlist, options.top, options.scan_outputs.split(),
                                 os.path.join(inputs, "net.v"))
        hints = []
        if options.hints and os.path.isdir(options.hints):
            shutil.copytree(options.hints, os.path.join(inputs, "stages"))
            hints = ["in/stages"]

        # An x, undriven net or case pragma in the RTL may need dont_care, but the stricter claim is kept while it holds
        loose = sorted(kinds & LOOSE_FINDINGS)
        if loose and options.golden_x == "free":
            print(f"note: the reference has {', '.join(loose)} (in/ref.findings); "
                  "give --golden-x dont_care if the proof fails there")
        lines = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
        ] + common_lines(options, clocks, libraries) + [
            "mode: replace",
            f"golden_x: {options.golden_x}",
            "coarse_cells: true",
            f"constants: {{{options.scan_enable}: 0}}",
        ]
        if hints:
            lines.append(f"hints: [{', '.join(repr(hint) for hint in hints)}]")
        powered = candidate["powered"]
        record = {"golden": "the RTL", "registers": "free", "scan": "held at 0"}
        description = f"{options.netlist} against {options.top}, golden_x {options.golden_x}"

    if powered:
        lines.append(f"supply_pins: {{{', '.join(f'{pin}: {level}' for pin, level in SUPPLY_PINS.items())}}}")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    record.update({"netlist": options.netlist, "sha256": candidate["sha256"], "top": options.top,
                   "scan_enable": options.scan_enable, "removed": candidate["removed"],
                   "clock_gates": candidate["clock_gates"]})
    with open(os.path.join(folder, PREPARED), "w") as prepared:
        json.dump(record, prepared, indent=1, sort_keys=True)
    print(f"{folder}/job.yaml: {description}")
    for name, removed in ((options.golden, record.get("golden_removed")), (options.netlist, candidate["removed"])):
        if removed is not None:
            left_out = ", ".join(f"{count} {master}" for master, count in sorted(removed.items())) or "none"
            print(f"physical-only cells left out of {name}: {left_out}")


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
        left_out = sum(prepared["removed"].values())
        if prepared["registers"] == "paired":
            gates = f"{prepared['clock_gates']['all']} clock gates ({prepared['clock_gates']['copies']} copies) " \
                    f"against {prepared['golden_clock_gates']['all']}"
            left_out = f"{sum(prepared['golden_removed'].values())} and {left_out}"
            setting = f"registers paired by name, {gates}, {prepared['scan_enable']} {prepared['scan']}"
        else:
            setting = f"{prepared['scan_enable']} {prepared['scan']}"
        line = (f"equivalence of {options.netlist} with {prepared['golden']} ({prepared['top']}): {points}, "
                f"{setting}, {left_out} physical-only cells left out, result: {result}")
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
    if prepared["registers"] == "paired" and prepared["golden_sha256"] != digest(prepared["golden"]):
        problems.append(f"the job was prepared from another {prepared['golden']}")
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

        # With gates as enables, a proof leaves each clock gate's own input one-sided, and nothing else
        if prepared["registers"] == "paired":
            gates = prepared["golden_clock_gates" if design["role"] == "golden" else "clock_gates"]["all"]
            counts.pop("one_sided")
            if report["exit_code"] == 0:
                counts[f"one-sided compare points against {gates} clock gates"] = points["one_sided"] - gates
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
    allowed = [r"control_rule: off \(.*\)", r"boxes, compared at their pins alone: \d+"]

    # Paired registers: a strict claim, with clock gates as enables the only further assumption
    if prepared["registers"] == "paired":
        if "mode strict, register by register" not in report["claim"]:
            problems.append("the claim is not strict and register by register")
        allowed.append(r"clock_gates: as_enables \(.*\)")
        if prepared["scan"] == "held at 0":
            held = f"inputs held at constants: {prepared['scan_enable']}=0"
            if held not in report["assumes"]:
                problems.append(f"the claim does not hold {prepared['scan_enable']} at 0")
            allowed.append(re.escape(held))

    # Free registers against the RTL: scan_en held, as the job asked
    else:
        held = f"inputs held at constants: {prepared['scan_enable']}=0"
        if held not in report["assumes"]:
            problems.append(f"the claim does not hold {prepared['scan_enable']} at 0")
        allowed += [re.escape(held), "the golden powers up in whatever state serves"]
    pattern = re.compile(f"^({'|'.join(allowed)})$")
    for assumption in report["assumes"]:
        if not pattern.match(assumption):
            problems.append(f"the claim rests on: {assumption}")
    return problems


def move_gate_arguments():
    parser = argparse.ArgumentParser(prog="equiv_job.py move-gate",
                                     description="Writes a copy of a netlist in which the enable of the first "
                                                 "copied clock gate comes from another gate's enable net.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    return parser.parse_args(sys.argv[2:])


def move_gate():
    """A bad netlist for the self-test: the first clock gate copy takes the enable net of the first gate that
    stems from another original and has another enable net."""
    options = move_gate_arguments()
    with open(options.netlist) as source:
        text = source.read()
    module = top_module(text, options.top, options.netlist)
    gates = []
    for match in INSTANCE.finditer(module.group(0)):
        if CLOCK_GATE.search(match.group(1)):
            name = match.group(2)
            gates.append((match, name, GATE_COPY.sub("", name), dict(CONNECTION.findall(match.group(3)))))
    copy = next((gate for gate in gates if GATE_COPY.search(gate[1])), None)
    if not copy:
        sys.exit(f"{options.netlist}: no copied clock gate")
    match, name, original, pins = copy
    enable = pins.get("GATE")
    others = [gate for gate in gates if gate[2] != original and gate[3].get("GATE") not in (None, "", enable)]
    other = others[0] if others else None
    if not enable or not other:
        sys.exit(f"{options.netlist}: no other enable net for {name}")

    # An escaped name ends at white space, so it needs a blank before the closing parenthesis
    moved = other[3]["GATE"] + (" " if other[3]["GATE"].startswith("\\") else "")
    instance, count = re.subn(rf"\.GATE\(\s*{re.escape(enable)}\s*\)", lambda found: f".GATE({moved})", match.group(0))
    if count != 1:
        sys.exit(f"{options.netlist}: the GATE pin of {name} was not found once")
    start = module.start() + match.start()
    with open(options.output, "w") as target:
        target.write(text[:start] + instance + text[module.start() + match.end():])
    print(f"{name}: GATE moved from {enable} to {other[3]['GATE']}, the enable of {other[1]}")


if __name__ == "__main__":
    commands = {"summary": summary, "move-gate": move_gate}
    commands.get(sys.argv[1] if len(sys.argv) > 1 else "", main)()
