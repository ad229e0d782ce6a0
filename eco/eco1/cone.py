"""Writes the fan-in cones of the changed registers of a netlist as a Tcl description for the ECO stage."""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "HI", "LO", "GCLK"}
SEQUENTIAL = re.compile(r"__(s?df|s?edf|dl|sdl)")


def tcl_word(text):
    return "{" + text + "}"


def parse(path):
    """Cells of a flat structural netlist: name -> (master, {pin: net})."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    ports = set()
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.add(name.strip())
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("wire", "input", "output", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", connections):
            pins[pin] = net.strip().lstrip("\\").strip()
        cells[name.strip().lstrip("\\").strip()] = (master, pins)
    return cells, ports


def cones(cells, ports, registers):
    """Combinational cells behind the D pins of the given registers, and the nets at their edge."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    inside = []
    seen = set()
    edge = {}
    stack = []
    for register in registers:
        if register not in cells:
            raise SystemExit(f"register {register} is not in the netlist")
        stack.append(cells[register][1]["D"])
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net not in driver:
            base = re.sub(r"\[\d+\]$", "", net)
            if net in ports or base in ports:
                edge[net] = ("port", net, "")
                continue
            raise SystemExit(f"net {net} has no driver")
        name, pin = driver[net]
        master, pins = cells[name]
        if SEQUENTIAL.search(master) or not master.startswith("sky130_fd_sc_hd__"):
            edge[net] = ("register", name, pin)
            continue
        if name not in seen:
            seen.add(name)
            inside.append(name)
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUT_PINS:
                    stack.append(input_net)
    return inside, edge


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="file with one changed or new register per line")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    cells, ports = parse(options.netlist)
    registers = [line.split("#")[0].strip() for line in open(options.registers)]
    registers = [name for name in registers if name]
    inside, edge = cones(cells, ports, registers)

    # Nets inside the cones get names of their own, the edge keeps the source
    names = {}
    for name in inside:
        for pin, net in cells[name][1].items():
            if net not in edge and net not in names:
                names[net] = f"{options.prefix}net_{len(names)}"

    with open(options.output, "w") as out:
        out.write(f"# Written by eco/eco1/cone.py from {options.netlist}\n")
        out.write(f"# {len(registers)} registers, {len(inside)} cells, {len(edge)} edge nets\n")
        out.write("set cone_registers {\n")
        for register in registers:
            master, pins = cells[register]
            d_net = pins["D"]
            source = names.get(d_net) or "edge:" + d_net
            out.write(f"  {{{tcl_word(register)} {master} {tcl_word(source)}}}\n")
        out.write("}\nset cone_edges {\n")
        for net, (kind, name, pin) in sorted(edge.items()):
            out.write(f"  {{{tcl_word('edge:' + net)} {kind} {tcl_word(name)} {pin or '-'}}}\n")
        out.write("}\nset cone_cells {\n")
        for index, name in enumerate(inside):
            master, pins = cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                connections.append(f"{pin} {tcl_word(names.get(net) or 'edge:' + net)}")
            out.write(f"  {{{options.prefix}cell_{index} {master} {{{' '.join(connections)}}} {tcl_word(name)}}}\n")
        out.write("}\n")
    print(f"{len(registers)} registers, {len(inside)} cone cells, {len(edge)} edge nets")
    for net, (kind, name, pin) in sorted(edge.items()):
        print(f"  edge {net}: {kind} {name} {pin}")


if __name__ == "__main__":
    sys.exit(main())
