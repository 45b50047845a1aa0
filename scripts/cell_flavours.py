#!/usr/bin/env python3
"""Write LVT and SLVT cell modules that pass through to the RVT models, for a netlist's simulation."""
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="RVT model files")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        wanted = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", handle.read(), re.M))

    ports = {}
    for path in arguments.models:
        with open(path) as handle:
            for name, port_list, body in MODULE.findall(handle.read()):
                declared = []
                for direction, names in DIRECTION.findall(body):
                    declared += [(direction, port.strip()) for port in names.split(",")]
                ports[name] = declared

    missing = sorted({name for name, _ in wanted} - set(ports))
    if missing:
        sys.exit("cell_flavours: no RVT model for " + ", ".join(missing))

    with open(arguments.output, "w") as handle:
        for name, flavour in sorted(wanted):
            declared = ports[name]
            handle.write(f"module {name}_ASAP7_75t_{flavour} ({', '.join(port for _, port in declared)});\n")
            for direction, port in declared:
                handle.write(f"  {direction} {port};\n")
            connections = ", ".join(f".{port}({port})" for _, port in declared)
            handle.write(f"  {name}_ASAP7_75t_R rvt ({connections});\nendmodule\n\n")
    print(f"cell_flavours: {len(wanted)} LVT and SLVT cells on {len(ports)} RVT models")


if __name__ == "__main__":
    main()
