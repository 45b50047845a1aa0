#!/usr/bin/env python3
"""Count the cells and registers under each instance of a netlist's top module."""
import argparse
import collections
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
MODULE = re.compile(rf"^module\s+({IDENTIFIER})\s*(?:\((.*)\))?$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    current = None
    for piece in re.split(r"\bendmodule\b", text):
        for statement in piece.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first == "module":
                match = MODULE.match(statement)
                if not match:
                    sys.exit(f"unit_cells: unparsed module header: {statement[:80]}")
                current = match.group(1).lstrip("\\")
                if current in modules:
                    sys.exit(f"unit_cells: module {current} defined twice")
                modules[current] = []
                continue
            if current is None:
                sys.exit(f"unit_cells: statement outside a module: {statement[:80]}")
            if first in DECLARATIONS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                sys.exit(f"unit_cells: unparsed statement in {current}: {statement[:80]}")
            pins = dict(PIN.findall(match.group(3)))
            modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), pins))
        current = None
    return modules


def leaves(modules, name, memo):
    """Cell types under a module, with their counts, flattened."""
    if name not in memo:
        counts = collections.Counter()
        for kind, _, _ in modules[name]:
            if kind in modules:
                counts.update(leaves(modules, kind, memo))
            else:
                counts[kind] += 1
        memo[name] = counts
    return memo[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="structural Verilog with the units kept as modules")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="a cell that is not the top's own")
    parser.add_argument("--register", default=r"^(DFF|SDF|DHL|DLL)", help="pattern of register cells")
    parser.add_argument("--same-as", help="a netlist that must hold the same cells by type")
    parser.add_argument("--inverter", default=r"^INV", help="pattern of inverter cells")
    parser.add_argument("--inverter-input", default="A")
    parser.add_argument("--register-outputs", default="Q,QN")
    arguments = parser.parse_args()

    modules = parse(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"unit_cells: no module {arguments.top} in {arguments.netlist}")
    register = re.compile(arguments.register)
    memo = {}

    # count by instance of the top
    rows = []
    between = collections.Counter()
    for kind, name, _ in modules[arguments.top]:
        if kind in modules:
            rows.append((name, kind, leaves(modules, kind, memo)))
        elif kind not in arguments.macro:
            between[kind] += 1
    rows.append(("(top module)", "", between))

    def own(counts):
        return {kind: number for kind, number in counts.items() if kind not in arguments.macro}

    print(f"{'unit':<24} {'module':<22} {'cells':>7} {'registers':>9}")
    total_cells = total_registers = 0
    for name, kind, counts in rows:
        counts = own(counts)
        cells = sum(counts.values())
        registers = sum(number for kind_name, number in counts.items() if register.search(kind_name))
        total_cells += cells
        total_registers += registers
        print(f"{name:<24} {kind:<22} {cells:>7} {registers:>9}")
    print(f"{'total':<24} {'':<22} {total_cells:>7} {total_registers:>9}")

    inverter = re.compile(arguments.inverter)
    print(f"between the units: {sum(n for kind, n in between.items() if inverter.search(kind))} inverters")

    everything = leaves(modules, arguments.top, memo)
    for macro in arguments.macro:
        print(f"{macro}: {everything.get(macro, 0)} instances, not counted")

    # the grouped netlist must hold the reference's cells, type by type
    if arguments.same_as:
        reference = parse(arguments.same_as)
        if arguments.top not in reference:
            sys.exit(f"unit_cells: no module {arguments.top} in {arguments.same_as}")
        expected = leaves(reference, arguments.top, {})
        differences = sorted(set(expected) | set(everything))
        differences = [kind for kind in differences if expected.get(kind, 0) != everything.get(kind, 0)]
        for kind in differences:
            print(f"differs: {kind} {everything.get(kind, 0)} here, {expected.get(kind, 0)} in {arguments.same_as}")
        if differences:
            print(f"UNITS FAIL: {len(differences)} cell types differ from {arguments.same_as}")
            sys.exit(1)
        print(f"UNITS PASS: the same {sum(expected.values())} cells by type as {arguments.same_as}")

        # inverters straight behind a register, in the reference's top module
        outputs = arguments.register_outputs.split(",")
        driven = set()
        inverters = []
        for kind, _, pins in reference[arguments.top]:
            if register.search(kind):
                driven.update(pins[pin] for pin in outputs if pin in pins)
            elif inverter.search(kind):
                inverters.append(pins.get(arguments.inverter_input))
        behind = sum(1 for net in inverters if net in driven)
        print(f"inverters: {len(inverters)} in the top module of {arguments.same_as}, {behind} driven by a register")


if __name__ == "__main__":
    main()
