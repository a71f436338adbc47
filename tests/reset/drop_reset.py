#!/usr/bin/env python3
"""Netlist copy with one register's synchronous reset removed."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def fail(message):
    print(f"drop-reset: {message}")
    sys.exit(1)


def read_cells(lines, start, end):
    """Map each cell instance of one module to its type and pin connections."""
    cells = {}
    line_number = start
    while line_number < end:
        match = CELL.match(lines[line_number])
        if not match:
            line_number += 1
            continue
        cell_type, name = match.groups()
        pins = {}
        line_number += 1
        while not lines[line_number].strip().startswith(");"):
            pin = PIN.match(lines[line_number])
            if pin:
                pins[pin.group(1)] = (pin.group(2).strip(), line_number)
            line_number += 1
        cells[name] = (cell_type, pins)
    return cells


def is_buffer(cell_type):
    return cell_type.startswith(("BUF", "HB"))


def is_inverter(cell_type):
    return cell_type.startswith(("INV", "CKINV"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="output_valid", help="part of the register's instance name")
    parser.add_argument("--reset", default="reset", help="reset net inside the register's module")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        lines = stream.read().split("\n")

    # Find the register and the module that holds it
    modules = [number for number, line in enumerate(lines) if line.startswith("module ")]
    modules.append(len(lines))
    found = []
    for start, end in zip(modules, modules[1:]):
        for name, (cell_type, pins) in read_cells(lines, start, end).items():
            if arguments.register in name and cell_type.startswith(("DFF", "SDF")):
                found.append((start, end, name))
    if len(found) != 1:
        fail(f"{len(found)} registers match '{arguments.register}', expected exactly one")
    start, end, register = found[0]
    cells = read_cells(lines, start, end)
    drivers = {}
    for name, (cell_type, pins) in cells.items():
        for pin, (net, _) in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name

    # Walk back from D through buffers and inverters to the gate that holds the reset
    net = cells[register][1]["D"][0]
    while net in drivers and (is_buffer(cells[drivers[net]][0]) or is_inverter(cells[drivers[net]][0])):
        net = cells[drivers[net]][1]["A"][0]
    if net not in drivers:
        fail(f"the D input of {register} is not driven by a gate")
    gate = drivers[net]

    # Find the gate input that comes from the reset net and tie it to its idle level
    edits = []
    for pin, (source, line_number) in cells[gate][1].items():
        if pin in OUTPUTS:
            continue
        inversions = 0
        while source in drivers and (is_buffer(cells[drivers[source]][0]) or is_inverter(cells[drivers[source]][0])):
            inversions += is_inverter(cells[drivers[source]][0])
            source = cells[drivers[source]][1]["A"][0]
        if source == arguments.reset:
            edits.append((pin, line_number, "1'b1" if inversions % 2 else "1'b0"))
    if len(edits) != 1:
        fail(f"{len(edits)} inputs of {gate} come from {arguments.reset}, expected exactly one")
    pin, line_number, level = edits[0]
    lines[line_number] = re.sub(r"\.(\w+)\((.*)\)", f".{pin}({level})", lines[line_number], count=1)
    print(f"drop-reset: {register} loses its reset, {gate} pin {pin} tied to {level}")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))


if __name__ == "__main__":
    main()
