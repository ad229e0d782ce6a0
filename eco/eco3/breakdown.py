"""Power of the clock network and the data cells of a signed-off database, by element."""

import argparse
import collections
import hashlib
import json
import os
import re
import statistics
import sys

TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COLUMNS = {
    "meta": ["key", "value"],
    "clock": ["instance", "master", "role", "clock", "x_um", "y_um", "input_net", "output_net", "fanout", "load_ff",
              "pin_ff", "wire_ff", "slew_ns", "load_slew_ns", "enable_net", "original"],
    "sink": ["pin", "master", "kind", "clock", "driver", "cap_ff", "slew_ns"],
    "data": ["instance", "master", "function", "slack_ns"],
}
ROLES = ["root", "tap", "balance", "leaf", "gate", "copy", "hclk", "other"]
CELL_PREFIX = "sky130_fd_sc_hd__"
SLEW_LIMIT_TYPICAL = 0.15
SLACK_BINS = [(None, 0.5, "< 0.5"), (0.5, 1.0, "0.5 to 1"), (1.0, 2.0, "1 to 2"), (2.0, 4.0, "2 to 4"),
              (4.0, None, ">= 4")]

# Per-class figures that the power recovery was planned from: cells, internal and switching mW
PLANNED = {
    "sdlclkp_4": (1182, 5.17, 1.89),
    "clkbuf_8": (548, 3.49, 4.60),
    "clkbuf_16": (62, 0.70, 1.61),
    "sdfxtp": (4458, 10.23, 1.80),
    "sdfrtp": (1739, 3.18, 0.26),
    "buf and inv": (8639, 1.38, 8.29),
    "other logic": (27791, 6.63, 8.36),
}


def fail(text):
    sys.exit(f"FAIL  {text}")


def need(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            fail(f"{path}: header {header}, expected {TABLE_COLUMNS}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if not line.endswith("\n"):
                fail(f"{where}: last line cut short")
            if len(fields) != len(TABLE_COLUMNS):
                fail(f"{where}: {len(fields)} fields, expected {len(TABLE_COLUMNS)}")
            name, cell = fields[:2]
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(total - internal - switching - leakage) > max(1e-6 * abs(total), 1e-18):
                fail(f"{where}: total {total} is not the sum of its parts")
            if name in power:
                fail(f"{where}: {name} stands twice")
            power[name] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    loader = False
    with open(path) as handle:
        # The figures are followed by the loop that sets them on the timer's pins, which is
        # not read. A figure after it would be.
        for line_number, line in enumerate(handle, 1):
            match = pattern.match(line.rstrip("\n"))
            if not match and activity and line.startswith("foreach "):
                loader = True
            if loader and not match:
                continue
            if not match or loader:
                fail(f"{path}:{line_number}: line not understood")
            where = f"{path}:{line_number}"
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[pin] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_session(path):
    records = {kind: [] for kind in COLUMNS}
    headers = set()
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if fields[0].startswith("#"):
                kind = fields[0][1:]
                if COLUMNS.get(kind) != fields[1:]:
                    fail(f"{where}: unknown header {fields}")
                headers.add(kind)
                continue
            kind = fields[0]
            if kind not in headers:
                fail(f"{where}: record '{kind}' without its header")
            if len(fields) - 1 != len(COLUMNS[kind]):
                fail(f"{where}: {len(fields) - 1} fields, expected {len(COLUMNS[kind])}")
            records[kind].append(dict(zip(COLUMNS[kind], fields[1:])))
    for kind in COLUMNS:
        if kind not in headers:
            fail(f"{path}: no {kind} records (the session stopped early?)")
    if not records["clock"] or not records["sink"]:
        fail(f"{path}: no clock network or no register clock pin")
    meta = {record["key"]: record["value"] for record in records["meta"]}
    for key in ["corner", "database", "parasitics", "worst_setup_slack_ns", "unclocked_register_clock_pins"]:
        if key not in meta:
            fail(f"{path}: no {key}")
    for record in records["clock"]:
        if record["role"] not in ROLES:
            fail(f"{path}: {record['instance']} has the unknown role {record['role']}")
        for key in ["fanout", "load_ff", "pin_ff", "wire_ff", "slew_ns", "load_slew_ns"]:
            record[key] = number(record[key], f"{path}: {record['instance']}")
    for record in records["sink"]:
        for key in ["cap_ff", "slew_ns"]:
            record[key] = number(record[key], f"{path}: {record['pin']}")
    for record in records["data"]:
        if record["slack_ns"] not in ("unconstrained", "no_output"):
            record["slack_ns"] = number(record["slack_ns"], f"{path}: {record['instance']}")
    return meta, records


def milliwatts(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:,}"


def table(title, header, rows):
    grid = [[str(cell) for cell in row] for row in [header] + rows]
    for row in grid:
        if not row[0]:
            fail(f"table '{title}': a row without its first cell")
    widths = [max(len(row[column]) for row in grid) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    lines = [f".. table:: {title}", "", rule, line(grid[0]), rule]
    lines += [line(row) for row in grid[1:]]
    return lines + [rule, ""]


def short(cell):
    return cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else cell


def family(cell):
    return re.sub(r"_[0-9]+$", "", short(cell))


def sums(names, power):
    internal = sum(power[name][1] for name in names)
    switching = sum(power[name][2] for name in names)
    total = sum(power[name][4] for name in names)
    return internal, switching, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--database", required=True, help="database of the layout")
    parser.add_argument("--slow", required=True, help="session table of the slow corner")
    parser.add_argument("--typical", required=True, help="session table of the typical corner")
    parser.add_argument("--output", help="file that gets a copy of the output")
    arguments = parser.parse_args()

    # Inputs
    report_path = need(os.path.join(arguments.signoff, "report.json"))
    table_path = need(os.path.join(arguments.signoff, "power", "instances.tsv"))
    activity_path = need(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    database = need(arguments.database)
    layout = need(os.path.join(os.path.dirname(database), "final.def"))
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        clock_power = float(figures["clock_power_mw"])
        signoff_parts = [float(figures[key]) for key in ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]]
        run_name, verdict, inputs = report["name"], report["verdict"], report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: {error!r}")
    power = read_power(table_path)
    activity = read_activity(activity_path)
    slow_meta, slow = read_session(need(arguments.slow))
    typical_meta, typical = read_session(need(arguments.typical))
    setup_key = f"setup_slack_func_{slow_meta['corner']}_ns"
    if setup_key not in figures:
        fail(f"{report_path} has no {setup_key}")
    signoff_setup = float(figures[setup_key])

    # Run identity
    # The sign-off run lists the DEF it read with its SHA-256, and the database must be the
    # one beside that DEF.
    layout_hash = sha256(layout)
    if layout_hash not in inputs.values():
        fail(f"{report_path} lists no input with the SHA-256 of {layout} ({layout_hash[:12]}...): another layout")
    for meta, path in [(slow_meta, arguments.slow), (typical_meta, arguments.typical)]:
        if os.path.realpath(meta["database"]) != os.path.realpath(database):
            fail(f"{path} was made from {meta['database']}, not {database}")
        spef_folder = os.path.realpath(os.path.join(arguments.signoff, "parasitics"))
        if os.path.dirname(os.path.realpath(meta["parasitics"])) != spef_folder:
            fail(f"{path} read parasitics {meta['parasitics']}, not the sign-off run's")
        if os.path.basename(meta["parasitics"]) != meta["corner"] + ".spef":
            fail(f"{path}: corner {meta['corner']} with parasitics {meta['parasitics']}")

    # Instances against the power table
    # Every instance of the database needs a power figure and every figure an instance, with
    # the same master.
    cells = {}
    for meta, records, path in [(slow_meta, slow, arguments.slow), (typical_meta, typical, arguments.typical)]:
        seen = {}
        for record in records["clock"] + records["data"]:
            if record["instance"] in seen:
                fail(f"{path}: {record['instance']} stands twice")
            seen[record["instance"]] = record["master"]
        if cells and seen != cells:
            fail(f"{arguments.slow} and {arguments.typical} list other instances or masters")
        cells = seen
    unknown = sorted(set(power) - set(cells))
    if unknown:
        fail(f"{len(unknown)} instances of {table_path} are not in the database, e.g. {unknown[:3]}")
    missing = sorted(set(cells) - set(power))
    if missing:
        fail(f"{len(missing)} instances of the database have no power figure, e.g. {missing[:3]}")
    resized = sorted(name for name in cells if cells[name] != power[name][0])
    if resized:
        fail(f"{len(resized)} instances have another master in the power table, e.g. {resized[:3]}")
    table_parts = [sum(row[index] for row in power.values()) for index in (1, 2, 3)]
    for part, (ours, theirs) in zip(["internal", "switching", "leakage"], zip(table_parts, signoff_parts)):
        if abs(ours - theirs) > 0.01:
            fail(f"{part} power of the table {ours:.3f} mW, of {report_path} {theirs:.3f} mW")

    slow_clock = {record["instance"]: record for record in slow["clock"]}
    typical_clock = {record["instance"]: record for record in typical["clock"]}
    if {name: record["role"] for name, record in slow_clock.items()} != \
            {name: record["role"] for name, record in typical_clock.items()}:
        fail("the two corners find other clock network cells or roles")
    slow_sinks = {record["pin"]: record for record in slow["sink"]}
    typical_sinks = {record["pin"]: record for record in typical["sink"]}
    if set(slow_sinks) != set(typical_sinks):
        fail("the two corners find other register clock pins")

    out = []
    out.append(f":sign-off run: {arguments.signoff} (name {run_name}, verdict {verdict})")
    out.append(f":database: {database}, SHA-256 {sha256(database)}")
    out.append(f":layout: {layout}, SHA-256 {layout_hash}, an input of the sign-off run")
    out.append(f":power table: {table_path}, {count(len(power))} instances, all {count(len(cells))} instances of the "
               f"database matched with the same master ({count(len(slow_clock))} on the clock networks, "
               f"{count(len(cells) - len(slow_clock))} others)")
    out.append(f":activity: {activity_path}, {count(len(activity))} pins")
    out.append(f":corners: {slow_meta['corner']} (worst setup slack {float(slow_meta['worst_setup_slack_ns']):.3f} ns, "
               f"sign-off {signoff_setup:.3f} ns) and {typical_meta['corner']} (power corner), each with "
               f"the sign-off run's parasitics")
    out.append("")

    # A. Clock network by element
    elements = [
        ("root and taps", ["root", "tap"]),
        ("balancing buffers", ["balance"]),
        ("leaf buffers", ["leaf"]),
        ("clock gates, originals", ["gate"]),
        ("clock gates, copies", ["copy"]),
        ("hclk tree", ["hclk"]),
        ("other cells on a clock network", ["other"]),
    ]
    rows = []
    network_names = []
    for label, roles in elements:
        names = [name for name, record in slow_clock.items() if record["role"] in roles]
        if not names and roles == ["other"]:
            continue
        network_names += names
        internal, switching, total = sums(names, power)
        load = sum(typical_clock[name]["load_ff"] for name in names)
        masters = ", ".join(f"{short(master)} {count(number)}"
                            for master, number in sorted(collections.Counter(cells[name] for name in names).items()))
        rows.append([label, count(len(names)), masters, f"{load:,.0f}", milliwatts(internal), milliwatts(switching),
                     milliwatts(total)])
    internal, switching, total = sums(network_names, power)
    load = sum(record["load_ff"] for record in typical_clock.values())
    rows.append(["clock network", count(len(network_names)), "", f"{load:,.0f}", milliwatts(internal),
                 milliwatts(switching), milliwatts(total)])
    rows.append([f"sign-off's clock power ({run_name})", "", "", "", "", "", milliwatts(clock_power)])
    sink_capacitance = sum(record["cap_ff"] for record in typical_sinks.values())
    rows.append(["register and macro clock pins", count(len(typical_sinks)), "", f"{sink_capacitance:,.0f} (pins)",
                 "in the flops", "in the drivers", ""])
    out += table(f"Clock network by element ({typical_meta['corner']}, mW; load is pin and wire on the output "
                 "nets, fF)", ["element", "cells", "masters", "load (fF)", "internal", "switching", "total"], rows)
    flop_names = sorted({pin.rsplit("/", 1)[0] for pin, record in typical_sinks.items() if record["kind"] == "flop"})
    flop_internal = sum(power[name][1] for name in flop_names)
    out.append(f"The clock network draws {total:.3f} mW against sign-off's clock power of {clock_power:.3f} mW "
               f"(difference {total - clock_power:+.3f} mW). Totals include leakage. The power table counts the "
               "switching power of a net with the cell that drives it, so the switching power of the register "
               "clock pins' load is in the leaf buffers' and clock gates' figures. The table gives each flop's "
               "internal power whole, with the clock pin's share inside it, so the clock pins carry no figure of "
               f"their own: the {count(len(flop_names))} clocked flops draw {flop_internal:.3f} mW of internal "
               "power in all, clock and data together, and the macros' clock pins are in the macros' figures.")
    out.append("")

    # Register clock pins
    def sink_kind(record):
        if record["kind"] == "macro":
            return "macro clock pins"
        name = family(record["master"])
        return name if name in ("sdfxtp", "sdfrtp") else "other flops"

    rows = []
    groups = {}
    for pin, record in typical_sinks.items():
        groups.setdefault((record["clock"], sink_kind(record)), []).append(pin)
    for (clock_name, kind), pins in sorted(groups.items()):
        capacitance = sum(typical_sinks[pin]["cap_ff"] for pin in pins)
        worst_slow = max(slow_sinks[pin]["slew_ns"] for pin in pins)
        worst_typical = max(typical_sinks[pin]["slew_ns"] for pin in pins)
        over = sum(1 for pin in pins if typical_sinks[pin]["slew_ns"] > SLEW_LIMIT_TYPICAL)
        rows.append([clock_name, kind, count(len(pins)), f"{capacitance:,.1f}", f"{worst_slow:.3f}",
                     f"{worst_typical:.3f}", count(over)])
    rows.append(["all", "", count(len(typical_sinks)), f"{sink_capacitance:,.1f}",
                 f"{max(record['slew_ns'] for record in slow_sinks.values()):.3f}",
                 f"{max(record['slew_ns'] for record in typical_sinks.values()):.3f}",
                 count(sum(1 for record in typical_sinks.values() if record["slew_ns"] > SLEW_LIMIT_TYPICAL))])
    out += table("Register and macro clock pins (pin capacitance from Liberty, slew in ns)",
                 ["clock", "sink", "pins", "capacitance (fF)", f"worst slew {slow_meta['corner']}",
                  f"worst slew {typical_meta['corner']}", f"over {SLEW_LIMIT_TYPICAL} ns at {typical_meta['corner']}"],
                 rows)
    out.append(f"{typical_meta['unclocked_register_clock_pins']} register clock pins are reached by no clock "
               "(tied macro ports) and are left out.")
    out.append("")

    # B. Clock gates and their copies
    gates = {}
    for name, record in slow_clock.items():
        if record["role"] in ("gate", "copy"):
            original = record["original"] if record["original"] != "-" else name
            gates.setdefault(original, []).append(name)
    sinks_by_driver = {}
    for record in typical_sinks.values():
        sinks_by_driver[record["driver"]] = sinks_by_driver.get(record["driver"], 0) + 1
    rows = []
    notes = []
    for original in sorted(gates):
        members = sorted(gates[original])
        copies = [name for name in members if name != original]
        reference = original if original in members else members[0]
        enable_pin = f"{reference}.GATE"
        if enable_pin not in activity:
            fail(f"{activity_path} has no activity for {enable_pin}")
        toggles, duty = activity[enable_pin]
        differing = []
        for name in members:
            pin = f"{name}.GATE"
            if pin not in activity:
                fail(f"{activity_path} has no activity for {pin}")
            if activity[pin] != activity[enable_pin]:
                differing.append(f"{name} ({activity[pin][1]:.4g})")
        if differing:
            notes.append(f"{original}: {len(differing)} copies differ in enable duty: {', '.join(differing[:4])}")
        if reference != original:
            notes.append(f"{original}: not in the database, so the enable is taken from {reference}")
        loads = [typical_clock[name]["load_ff"] for name in copies]
        load_text = f"{min(loads):.1f} / {statistics.median(loads):.1f} / {max(loads):.1f}" if loads else "no copy"
        slew_slow = max(max(slow_clock[name]["slew_ns"], slow_clock[name]["load_slew_ns"]) for name in members)
        slew_typical = max(max(typical_clock[name]["slew_ns"], typical_clock[name]["load_slew_ns"]) for name in members)
        internal, switching, _ = sums(members, power)
        label = re.sub(r"\.u_cell$", "", original)
        enable_nets = {slow_clock[name]["enable_net"] for name in members}
        rows.append([label, count(len(copies)), count(sum(sinks_by_driver.get(name, 0) for name in members)),
                     load_text, count(len(enable_nets)), f"{slew_slow:.3f}", f"{slew_typical:.3f}", f"{duty:.4f}",
                     f"{toggles:.3g}", milliwatts(internal), milliwatts(switching)])
    members = [name for group in gates.values() for name in group]
    internal, switching, _ = sums(members, power)
    rows.append([f"{len(gates)} gates", count(len(members) - len(gates)),
                 count(sum(sinks_by_driver.get(name, 0) for name in members)), "", "", "", "", "", "",
                 milliwatts(internal), milliwatts(switching)])
    out += table(f"Clock gates with their copies (load per copy at {typical_meta['corner']}, min / median / max; slew "
                 "the worst at the gates' outputs and their sinks; enable activity of the original's GATE pin; power of "
                 "the gate and its copies, mW)",
                 ["gate", "copies", "sinks", "load per copy (fF)", "enable nets", f"slew {slow_meta['corner']} (ns)",
                  f"slew {typical_meta['corner']} (ns)", "enable duty", "enable toggles (1/s)", "internal",
                  "switching"], rows)
    out += notes or ["Every copy's enable has the same activity as its original's."]
    out.append("")

    # C. Data cells by class against setup slack at the slow corner
    def data_class(record):
        name = family(record["master"])
        if record["function"] == "macro":
            return "SRAM macros"
        if record["function"] == "physical":
            return "fill, tap and diode"
        if record["function"] == "buffer":
            return "buffers and inverters"
        if name in ("sdfxtp", "sdfrtp"):
            return name
        return "other logic"

    def slack_bin(slack):
        if slack in ("unconstrained", "no_output"):
            return slack.replace("_", " ")
        for low, high, label in SLACK_BINS:
            if (low is None or slack >= low) and (high is None or slack < high):
                return label

    bins = [label for _, _, label in SLACK_BINS] + ["unconstrained", "no output"]
    classes = ["buffers and inverters", "sdfxtp", "sdfrtp", "other logic", "SRAM macros", "fill, tap and diode"]
    grouped = {}
    for record in slow["data"]:
        grouped.setdefault((data_class(record), slack_bin(record["slack_ns"])), []).append(record["instance"])
    rows = []
    for data_kind in classes:
        kind_names = []
        for label in bins:
            names = grouped.get((data_kind, label), [])
            if not names:
                continue
            kind_names += names
            rows.append([data_kind, label, count(len(names)), *map(milliwatts, sums(names, power))])
        if kind_names:
            rows.append([data_kind, "all", count(len(kind_names)), *map(milliwatts, sums(kind_names, power))])
    data_names = [record["instance"] for record in slow["data"]]
    rows.append(["data cells", "all", count(len(data_names)), *map(milliwatts, sums(data_names, power))])
    out += table(f"Data cells by class and worst setup slack at their outputs, {slow_meta['corner']}, func mode "
                 f"(power at {typical_meta['corner']}, mW)",
                 ["class", "slack (ns)", "cells", "internal", "switching", "total"], rows)
    out.append("Buffers and inverters are the cells whose Liberty function is a buffer or an inverter (buf, inv, "
               "clkbuf, clkinv, bufinv, dlygate and the like) off the clock networks. A cell is unconstrained "
               "where no timed path passes its outputs.")
    out.append("")

    # Per-class totals
    def planned_class(cell):
        name = family(cell)
        if short(cell) in ("sdlclkp_4", "clkbuf_8", "clkbuf_16"):
            return short(cell)
        if name in ("sdfxtp", "sdfrtp"):
            return name
        if name in ("buf", "inv"):
            return "buf and inv"
        if name in ("fill", "tapvpwrvgnd", "diode", "decap") or not cell.startswith(CELL_PREFIX):
            return None
        return "other logic"

    totals = {}
    for name, record in power.items():
        key = planned_class(record[0])
        if key:
            totals.setdefault(key, []).append(name)
    rows = []

    def compare(label, names, planned):
        internal, switching, _ = sums(names, power)
        on_clock = sum(1 for name in names if name in slow_clock)
        mine = (len(names), round(internal, 2), round(switching, 2))
        verdict = "" if planned is None else ("same" if mine == planned else "differs")
        planned_text = "" if planned is None else f"{count(planned[0])} ({planned[1]:.2f} / {planned[2]:.2f})"
        rows.append([label, count(len(names)), count(on_clock), f"{internal:.2f}", f"{switching:.2f}", planned_text,
                     verdict])

    for key in PLANNED:
        compare(key, totals.get(key, []), PLANNED[key])
    other = totals.get("other logic", [])
    parts = {}
    for name in other:
        name_family = family(power[name][0])
        if name_family in ("clkbuf", "clkinv"):
            parts.setdefault("clkbuf and clkinv of other sizes", []).append(name)
        elif power[name][0].startswith(CELL_PREFIX + "sdf"):
            parts.setdefault(f"{name_family} (other scan flops)", []).append(name)
        elif name_family == "conb":
            parts.setdefault("conb (ties)", []).append(name)
    for label, names in sorted(parts.items()):
        compare(f"of other logic: {label}", names, None)
    listed = {name for names in parts.values() for name in names}
    compare("other logic without these", [name for name in other if name not in listed], PLANNED["other logic"])
    out += table(f"Per-class totals at {typical_meta['corner']} against the planned figures (mW; internal / "
                 "switching)", ["class", "cells", "on a clock network", "internal", "switching",
                                "planned", "figures"], rows)
    out.append("Other logic is every standard cell outside the classes above, but fill, tap and diode cells, which "
               "draw no dynamic power. Figures are the same when the count and both powers, rounded to 0.01 mW, "
               "are the planned ones.")
    out.append("")

    text = "\n".join(out)
    print(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
