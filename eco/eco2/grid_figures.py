"""Grid figures of ECO 2 before and after, from two sign-off runs.

Reads each run's report.json and its static drop files (ir/NET.voltage.csv and
ir/NET.current.csv) and prints, side by side: the worst drop of each net, the drop at the
clock root and at the clock gates of the clock channel, at lane 2's macro and at the cells east
of it, the largest current in each changed
strap (met4 segments and via4 arrays), setup and hold slack. Any figure that a run lacks
stops the script.
"""

import argparse
import csv
import json
import pathlib
import sys

SUPPLY = 1.8
CELLS = [
    "clk_root",
    r"u_history_ring.gen_bank\[1\].u_capture_gate.u_cell_copy_6",
    r"u_history_ring.u_bypass_gate.u_cell_copy_2",
    r"u_history_ring.u_bypass_gate.u_cell_copy_3",
    r"u_history_ring.u_bypass_gate.u_cell_copy_4",
]
# Changed straps: net, x range that holds the strap before and after (um), y range
# Cells east of lane 2, where the cut strap stood: x and y range (um)
EAST_OF_LANE2 = (1733.31, 1908.08, 912.67, 1463.36)
LANE2_MACRO = r"gen_lane\[2\].u_lane.u_ram.u_sram"
STRAPS = [
    ("VPWR", 926.31, 927.49, 13.36, 712.88),
    ("VGND", 927.96, 929.14, 10.64, 712.88),
    ("VPWR", 1740.76, 1742.36, 709.68, 1430.50),
]


def fail(text):
    sys.exit(f"FAIL  {text}")


def figures(run):
    path = run / "report.json"
    if not path.exists():
        fail(f"no {path}")
    values = {name: (entry.get("value") if isinstance(entry, dict) else entry)
              for name, entry in json.loads(path.read_text())["figures"].items()}
    return values


def drops(run, net):
    path = run / "ir" / f"{net}.voltage.csv"
    if not path.exists():
        fail(f"no {path}")
    worst, at, east = {}, 0.0, None
    x0, x1, y0, y1 = EAST_OF_LANE2
    with path.open() as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (SUPPLY - volts) if net == "VPWR" else volts
            at = max(at, drop)
            if row["Instance"] in CELLS or row["Instance"] == LANE2_MACRO:
                worst[row["Instance"]] = max(worst.get(row["Instance"], 0.0), drop)
            elif x0 <= float(row["X location"]) <= x1 and y0 <= float(row["Y location"]) <= y1:
                east = max(east or 0.0, drop)
    missing = [name for name in CELLS + [LANE2_MACRO] if name not in worst]
    if missing or east is None:
        fail(f"{path} has no row of {' '.join(missing) or 'a cell east of lane 2'}")
    return at, worst, east


def strap_currents(run, net, x0, x1, y0, y1):
    path = run / "ir" / f"{net}.current.csv"
    if not path.exists():
        fail(f"no {path}")
    met4, via4 = 0.0, 0.0
    with path.open() as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, ax, ay, layer1, bx, by, amps in reader:
            ax, ay, bx, by, amps = float(ax), float(ay), float(bx), float(by), abs(float(amps))
            on = x0 <= ax <= x1 and y0 <= ay <= y1
            if layer0 == layer1 == "met4" and on and x0 <= bx <= x1:
                met4 = max(met4, amps)
            elif {layer0, layer1} == {"met4", "met5"} and on:
                via4 = max(via4, amps)
    return met4, via4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, type=pathlib.Path, help="sign-off folder of the start")
    parser.add_argument("--after", required=True, type=pathlib.Path, help="sign-off folder of the ECO")
    args = parser.parse_args()
    runs = [args.before, args.after]

    rows = []
    values = [figures(run) for run in runs]
    for name in ("ir_drop_mv", "ir_drop_pct"):
        if any(name not in value for value in values):
            fail(f"a run has no figure {name}")
        rows.append((f"sign-off {name}", *(f"{value[name]:.3f}" for value in values)))
    for net in ("VPWR", "VGND"):
        results = [drops(run, net) for run in runs]
        rows.append((f"{net} worst drop (mV)", *(f"{at * 1000:.2f}" for at, _, _ in results)))
        for cell in CELLS + [LANE2_MACRO]:
            rows.append((f"{net} drop at {cell} (mV)", *(f"{worst[cell] * 1000:.2f}" for _, worst, _ in results)))
        rows.append((f"{net} worst drop of the cells east of lane 2 (mV)", *(f"{east * 1000:.2f}" for _, _, east in results)))
    for net, x0, x1, y0, y1 in STRAPS:
        results = [strap_currents(run, net, x0, x1, y0, y1) for run in runs]
        where = f"{net} strap at x {(x0 + x1) / 2:.2f}"
        rows.append((f"{where}, largest met4 segment current (mA)", *(f"{met4 * 1000:.4f}" for met4, _ in results)))
        rows.append((f"{where}, largest via4 current (mA)", *(f"{via4 * 1000:.4f}" for _, via4 in results)))
    for name in sorted(key for key in values[0] if key.startswith(("setup_slack_", "hold_slack_"))):
        if name not in values[1]:
            fail(f"{args.after} has no figure {name}")
        rows.append((name, *(f"{value[name]:.3f}" for value in values)))

    width = max(len(row[0]) for row in rows)
    print(f"{'figure':{width}}  {'before':>10}  {'after':>10}")
    for name, before, after in rows:
        print(f"{name:{width}}  {before:>10}  {after:>10}")


if __name__ == "__main__":
    main()
