"""Compares cleaned samples dumped by a simulation with the model and shows where they part."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from canceller_model import Canceller
from generate_cases import CASE_BUILDERS


def read_samples(path):
    samples = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if line.upper() == "FFFFFFFF":
            break
        word = int(line, 16)
        samples.append(((word >> 12) & 0xFFF, word & 0xFFF))
    return samples


def signed(value):
    return value - 0x1000 if value & 0x800 else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case name, as in tests/cases")
    parser.add_argument("observed", help="dump in the expect.hex format")
    parser.add_argument("--show", type=int, default=5, help="mismatches to show")
    arguments = parser.parse_args()

    builders = {b.__name__[5:]: b for b in CASE_BUILDERS}
    case, _ = builders[arguments.case]()
    model = Canceller()
    outputs, events = model.run(case.records, case.accesses)
    observed = read_samples(arguments.observed)

    print("%d samples expected, %d observed" % (len(outputs), len(observed)))
    shown = 0
    mismatches = 0
    for trace, (value_i, value_q) in zip(model.trace, observed):
        if (signed(value_i), signed(value_q)) == (trace.clean_i, trace.clean_q):
            continue
        mismatches += 1
        if shown < arguments.show:
            shown += 1
            print("sample %d (record %d): observed (%d, %d), model (%d, %d)" % (
                trace.sample, trace.record, signed(value_i), signed(value_q), trace.clean_i, trace.clean_q))
            before = [e for e in events if e.index <= trace.record]
            if before:
                print("  last event before it: kind %d before record %d, address 0x%04X, data 0x%08X" % before[-1])
            for earlier in model.trace[max(0, trace.sample - 3):trace.sample + 1]:
                print("  sample %d: count %d, aligned (%d, %d) txon %d profile %d, P %d, warm %d, "
                      "update formed %d, update of sample %d applied %d" % (
                          earlier.sample, earlier.count, earlier.ref_i, earlier.ref_q, earlier.txon,
                          earlier.profile, earlier.power, earlier.warm, earlier.formed, earlier.sample - 2,
                          earlier.applied))
    print("%d mismatches" % mismatches)
    return 1 if mismatches or len(observed) != len(outputs) else 0


if __name__ == "__main__":
    sys.exit(main())
