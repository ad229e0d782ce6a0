#!/usr/bin/env python3
# Internal energy of each cell of a Liberty file, for the ECO's estimates of a smaller size
import argparse
import re
import sys


def blocks(text, keyword):
    # Each 'keyword (...) {' group with its body, braces matched
    for match in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == '{':
                depth += 1
            elif text[position] == '}':
                depth -= 1
            position += 1
        if depth:
            raise ValueError(f'unbalanced braces after {keyword} ({match.group(1)})')
        yield match.group(1), text[match.end():position - 1]


def table_middle(body):
    # Value at the middle input slew and the table's first load, about one input pin, so that
    # cells of one family compare at the same load
    rows = re.findall(r'"([^"]+)"', re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1))
    table = [[float(value) for value in row.split(',')] for row in rows]
    row = table[len(table) // 2]
    return row[0]


def cell_energy(body):
    # Sum over every internal power group of the mean of its rise and fall values, in pJ per
    # transition of the related pin
    total = 0.0
    groups = 0
    for _, pin_body in blocks(body, 'pin'):
        for _, power_body in blocks(pin_body, 'internal_power'):
            values = [table_middle(table) for kind in ('rise_power', 'fall_power')
                      for _, table in blocks(power_body, kind)]
            if values:
                total += sum(values) / len(values)
                groups += 1
    return total, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--output', required=True)
    options = parser.parse_args()
    text = open(options.liberty).read()
    cells = list(blocks(text, 'cell'))
    if not cells:
        sys.exit(f'no cell in {options.liberty}')
    with open(options.output, 'w') as output:
        output.write('master\tenergy_pj\tgroups\n')
        for name, body in cells:
            energy, groups = cell_energy(body)
            output.write(f'{name}\t{energy:.6f}\t{groups}\n')
    print(f'{len(cells)} cells of {options.liberty} written to {options.output}')


if __name__ == '__main__':
    main()
