#!/usr/bin/env python3
# Timing views of two releases arc by arc, one corner at a time
import argparse
import re
import sys

TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')


def groups(text, keyword):
    for match in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {'{': 1, '}': -1}.get(text[position], 0)
            position += 1
        if depth:
            raise ValueError(f'unbalanced braces after {keyword} ({match.group(1)})')
        yield match.group(1), text[match.end():position - 1]


def arcs(path):
    text = open(path).read()
    found = {}
    for pin, body in groups(text, 'pin'):
        for _, timing in groups(body, 'timing'):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', timing)
            for table in TABLES:
                for _, values in groups(timing, table):
                    numbers = [float(value) for row in re.findall(r'"([^"]+)"', re.search(
                        r'values\s*\((.*?)\)\s*;', values, re.S).group(1)) for value in row.split(',')]
                    key = (pin, related.group(1) if related else '-', kind.group(1) if kind else 'combinational', table)
                    found[key] = numbers
    if not found:
        raise ValueError(f'no timing arc in {path}')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help='folder of the earlier views')
    parser.add_argument('--after', required=True, help='folder of the later views')
    parser.add_argument('--top', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    options = parser.parse_args()
    status = 0
    print(f'{"corner":14} {"arcs":>6} {"same":>6} {"largest change (ns)":>20}  where')
    for corner in options.corners:
        try:
            before = arcs(f'{options.before}/{options.top}.{corner}.lib')
            after = arcs(f'{options.after}/{options.top}.{corner}.lib')
        except (OSError, ValueError, AttributeError) as error:
            print(f'FAIL  {corner}: {error}')
            status = 1
            continue
        if set(before) != set(after):
            print(f'FAIL  {corner}: the views have different arcs ({len(set(before) ^ set(after))} differ)')
            status = 1
            continue
        largest = (0.0, None)
        same = 0
        reshaped = []
        for key in sorted(before):
            # The writer may give a table other indices; such a table is listed, not compared.
            if len(before[key]) != len(after[key]):
                reshaped.append(key)
                continue
            change = max(abs(b - a) for a, b in zip(before[key], after[key]))
            same += change == 0
            if change > abs(largest[0]):
                index = max(range(len(before[key])), key=lambda i: abs(after[key][i] - before[key][i]))
                largest = (after[key][index] - before[key][index], key)
        where = '-' if largest[1] is None else f'{largest[1][0]} from {largest[1][1]}, {largest[1][2]}, {largest[1][3]}'
        print(f'{corner:14} {len(before):6d} {same:6d} {largest[0]:+20.4f}  {where}')
        for key in reshaped:
            print(f'      {corner}: {key[0]} from {key[1]}, {key[2]}, {key[3]}: other table indices, not compared')
    sys.exit(status)


if __name__ == '__main__':
    main()
