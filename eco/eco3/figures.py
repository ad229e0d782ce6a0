#!/usr/bin/env python3
# Power, timing, clock and drop figures of two sign-off runs side by side
import argparse
import json
import sys

FIGURES = [
    ('power_mw', 'power (mW)', 3),
    ('internal_power_mw', 'internal (mW)', 3),
    ('switching_power_mw', 'switching (mW)', 3),
    ('leakage_power_mw', 'leakage (mW)', 4),
    ('clock_power_mw', 'clock network (mW)', 3),
    ('sequential_power_mw', 'registers (mW)', 3),
    ('combinational_power_mw', 'combinational (mW)', 3),
    ('macro_power_mw', 'macros (mW)', 3),
    ('setup_slack_ns', 'setup slack (ns)', 3),
    ('hold_slack_ns', 'hold slack (ns)', 3),
    ('clock_latency_ns', 'clock latency, slow (ns)', 3),
    ('clock_skew_ns', 'clock skew (ns)', 3),
    ('clock_slew_ps', 'clock slew, typical (ps)', 1),
    ('port_skew_ns', 'port skew (ns)', 3),
    ('ir_drop_mv', 'IR drop (mV)', 2),
    ('ir_drop_pct', 'IR drop (%)', 3),
    ('placed_cells', 'placed cells', 0),
    ('wire_length_um', 'wire length (um)', 0),
    ('vias', 'vias', 0),
]


def load(folder):
    try:
        report = json.load(open(f'{folder}/report.json'))
    except (OSError, ValueError) as error:
        sys.exit(f'FAIL  no sign-off report in {folder}: {error}')
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    options = parser.parse_args()
    before = load(options.before)
    after = load(options.after)
    print(f'before: {options.before} ({before.get("name")}, {before.get("verdict")})')
    print(f'after:  {options.after} ({after.get("name")}, {after.get("verdict")})')
    missing = [key for key, _, _ in FIGURES
               if key not in before.get('figures', {}) or key not in after.get('figures', {})]
    if missing:
        sys.exit(f'FAIL  figures missing from a report: {", ".join(missing)}')
    print(f'{"figure":28} {"before":>14} {"after":>14} {"change":>12}')
    for key, label, digits in FIGURES:
        old = before['figures'][key]
        new = after['figures'][key]
        print(f'{label:28} {old:14,.{digits}f} {new:14,.{digits}f} {new - old:+12,.{digits}f}')


if __name__ == '__main__':
    main()
