#!/usr/bin/env python3
"""Writes the sequential miter of a check scope on the RTL and on a mutated copy as AIGER.

Both copies share their inputs and power up in one and the same arbitrary state, with
reset_request held high for the first cycles. From the first cycle on, every output of
the scope and every macro pin that the macro reads must agree, or the miter's output
rises. An output named by --quiet-while masks the others in its cycles.
"""

import argparse
import json
import pathlib
import subprocess
import sys

CLOCK_GATE = "fsc_clock_gate"
MACROS = {"fakeram_256x64", "fakeram_256x128"}
FLOPS = {"$dff", "$dffe"}


def run_yosys(script, log):
    with open(log, "w") as out:
        code = subprocess.call(["yosys", "-q", "-l", str(log) + ".full", "-p", script], stdout=out, stderr=out)
    if code:
        sys.exit(f"miter.py: yosys failed, see {log}")


def read_copy(files, top, name, defines, taps):
    reads = [f"read_verilog {' '.join('-D' + d for d in defines)} {f}" for f in files]
    boxes = " ".join(sorted(MACROS | {CLOCK_GATE}))
    # a tap drives an undriven wire of the scope from a net deep inside it
    connects = [f"connect -nounset -set \\{wire} \\{path} " for wire, path in (t.split("=", 1) for t in taps)]
    return "; ".join(reads + [
        f"blackbox {boxes}",
        f"hierarchy -top {top}",
        "proc", "memory -nomap", "memory_map", "opt_clean", "flatten"] + connects + ["opt_clean",
        f"rename {top} {name}",
        f"design -stash {name}"])


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max(
            [b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int)] +
            [b for c in self.cells.values() for bits in c["connections"].values() for b in bits
             if isinstance(b, int)])
        self.count = 0

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def cell(self, kind, parameters, connections, directions):
        self.count += 1
        self.cells[f"$miter${self.count}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}

    def gate(self, kind, a, b=None):
        width = 1 if kind in ("$reduce_or", "$ne", "$logic_not") else len(a)
        y = self.bits(width)
        parameters = {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": width}
        connections = {"A": a, "Y": y}
        directions = {"A": "input", "Y": "output"}
        if b is not None:
            parameters.update({"B_SIGNED": 0, "B_WIDTH": len(b)})
            connections["B"] = b
            directions["B"] = "input"
        self.cell(kind, parameters, connections, directions)
        return y

    def mux(self, a, b, select):
        y = self.bits(len(a))
        self.cell("$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": select, "Y": y},
                  {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def anyseq(self, width):
        y = self.bits(width)
        self.cell("$anyseq", {"WIDTH": width}, {"Y": y}, {"Y": "output"})
        return y

    def net(self, name):
        return self.module["netnames"][name]["bits"]


def bit_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (
            not item[0].startswith(("u_gold.", "u_gate.")), item[1].get("hide_name", 0), item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = (name, index)
    return names


def gate_clocks(netlist):
    """A flop behind a clock gate becomes a flop on the gate's clock with the gate's enable."""
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] == CLOCK_GATE:
            enable = netlist.gate("$or", cell["connections"]["enable"], cell["connections"]["scan_en"])
            gates[cell["connections"]["gated_clk"][0]] = (cell["connections"]["clk"], enable)
            del netlist.cells[name]
    for name, cell in list(netlist.cells.items()):
        if cell["type"] not in FLOPS and cell["type"].startswith("$") and "CLK" in cell["connections"]:
            sys.exit(f"miter.py: {name} is a {cell['type']}, which the miter does not take")
        if cell["type"] not in FLOPS:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gates:
            continue
        source, enable = gates[clock]
        if source[0] in gates:
            sys.exit(f"miter.py: {name} lies behind two clock gates")
        cell["connections"]["CLK"] = source
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = enable
        else:
            if not cell["parameters"].get("EN_POLARITY", 1):
                cell["connections"]["EN"] = netlist.gate("$not", cell["connections"]["EN"])
                cell["parameters"]["EN_POLARITY"] = 1
            cell["connections"]["EN"] = netlist.gate("$and", cell["connections"]["EN"], enable)
    for name, cell in netlist.cells.items():
        for port in ("CLK",):
            if port in cell["connections"] and cell["connections"][port][0] in gates:
                sys.exit(f"miter.py: {name} still reads a gated clock")


def share_start(netlist, first):
    """Twin flops of the two copies show one shared free value in the first cycle, and a flop without a twin its own."""
    names = bit_names(netlist.module)
    flop_bits = set()
    for name, cell in netlist.cells.items():
        if cell["type"] in FLOPS:
            for bit in cell["connections"]["Q"]:
                net, index = names.get(bit, ("", 0))
                flop_bits.add((net[:7], net[7:], index))
    starts = {}
    shared = unpaired = 0
    for name, cell in list(netlist.cells.items()):
        if cell["type"] not in FLOPS:
            continue
        q = cell["connections"]["Q"]
        if all(names.get(bit, ("", 0))[0] == "cycle" for bit in q):
            continue
        sides = {names.get(bit, ("", 0))[0][:7] for bit in q}
        if not sides <= {"u_gold.", "u_gate."}:
            sys.exit(f"miter.py: flop {name} belongs to neither copy")
        raw = netlist.bits(len(q))
        start = []
        for bit in q:
            net, index = names.get(bit, ("", 0))
            side, rest = net[:7], net[7:]
            other = {"u_gold.": "u_gate.", "u_gate.": "u_gold."}[side]
            if (other, rest, index) not in flop_bits:
                unpaired += 1
                print(f"miter: no twin for {net}[{index}]")
                start.append(netlist.anyseq(1)[0])
                continue
            if (rest, index) not in starts:
                starts[(rest, index)] = netlist.anyseq(1)[0]
            shared += side == "u_gate."
            start.append(starts[(rest, index)])
        cell["connections"]["Q"] = raw
        y = netlist.mux(raw, start, first)
        # a flop that holds must hold the shared value, not its own first one
        if cell["type"] == "$dffe":
            if not cell["parameters"].get("EN_POLARITY", 1):
                sys.exit(f"miter.py: {name} has a low enable")
            cell["connections"]["D"] = netlist.mux(y, cell["connections"]["D"], cell["connections"]["EN"])
            cell["type"] = "$dff"
            del cell["connections"]["EN"]
            del cell["port_directions"]["EN"]
            cell["parameters"].pop("EN_POLARITY", None)
        if not cell["parameters"].get("CLK_POLARITY", 1):
            sys.exit(f"miter.py: {name} takes the falling edge")
        # the old Q bits keep their readers through a buffer
        netlist.cell("$pos", {"A_SIGNED": 0, "A_WIDTH": len(q), "Y_WIDTH": len(q)}, {"A": y, "Y": q},
                     {"A": "input", "Y": "output"})
    return shared, unpaired


def compare_macros(netlist, clearing=None):
    """Macros leave the miter. Both copies read one free word, and the pins that the macro reads must agree in every cycle.

    While clearing is high, the pins may differ, but each copy must write zeros and read nothing.
    """
    macros = {name: cell for name, cell in netlist.cells.items() if cell["type"] in MACROS}
    faults = []
    pairs = 0
    for name, cell in sorted(macros.items()):
        if not name.startswith("u_gold."):
            continue
        twin_name = "u_gate." + name[7:]
        twin = macros.get(twin_name)
        if twin is None:
            sys.exit(f"miter.py: {name} has no twin in the mutated copy")
        pairs += 1
        gold, gate = cell["connections"], twin["connections"]
        word = netlist.anyseq(len(gold["rd_out"]))
        for pins in (gold, gate):
            netlist.cell("$pos", {"A_SIGNED": 0, "A_WIDTH": len(word), "Y_WIDTH": len(word)},
                         {"A": word, "Y": pins["rd_out"]}, {"A": "input", "Y": "output"})
        enable = gold["ce_in"]
        write = netlist.gate("$and", enable, gold["we_in"])
        differ = [
            netlist.gate("$ne", gold["ce_in"], gate["ce_in"]),
            netlist.gate("$and", enable, netlist.gate("$ne", gold["we_in"], gate["we_in"])),
            netlist.gate("$and", enable, netlist.gate("$ne", gold["addr_in"], gate["addr_in"])),
            netlist.gate("$and", write, netlist.gate("$ne", gold["wd_in"], gate["wd_in"]))]
        if clearing is None:
            faults += differ
        else:
            others = netlist.gate("$logic_not", clearing)
            faults += [netlist.gate("$and", others, d) for d in differ]
            for pins in (gold, gate):
                # a clear writes zeros, and reads nothing
                read = netlist.gate("$and", pins["ce_in"], netlist.gate("$logic_not", pins["we_in"]))
                data = netlist.gate("$and", pins["ce_in"], netlist.gate("$reduce_or", pins["wd_in"]))
                faults.append(netlist.gate("$and", clearing, read))
                faults.append(netlist.gate("$and", clearing, data))
        del netlist.cells[name]
        del netlist.cells[twin_name]
    if len(macros) != 2 * pairs:
        sys.exit("miter.py: a macro of the mutated copy has no twin")
    fault = netlist.gate("$reduce_or", [f[0] for f in faults]) if faults else ["0"]
    netlist.cell("$pos", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": fault, "Y": netlist.net("macro_fault")},
                 {"A": "input", "Y": "output"})
    return pairs


def miter_top(ports, reset_cycles, quiet, low, low_from):
    inputs = [(n, w) for n, d, w in ports if d == "input"]
    if "reset_request" not in [n for n, _ in inputs]:
        sys.exit("miter.py: the scope has no reset_request")
    outputs = [(n, w) for n, d, w in ports if d == "output"]
    lines = ["module miter (", "  input  wire clk,"]
    lines += [f"  input  wire [{w - 1}:0] {n}," for n, w in inputs if n not in ("clk", "scan_en")]
    lines += ["  output wire bad);", ""]
    lines.append("  reg  [5:0] cycle = 6'd0;")
    lines.append(f"  wire active = cycle == 6'd{reset_cycles};")
    lines.append("  always @(posedge clk) if (!active) cycle <= cycle + 6'd1;")
    lines.append("  wire held_reset = reset_request | ~active;")
    lines.append("  wire macro_fault;")
    for side in ("gold", "gate"):
        lines.append("")
        lines += [f"  wire [{w - 1}:0] {side}_{n};" for n, w in outputs]
        tied = {"reset_request": "held_reset", "scan_en": "1'b0"}
        connections = [f".{n}({tied.get(n, n)})" for n, _ in inputs]
        connections += [f".{n}({side}_{n})" for n, _ in outputs]
        lines.append(f"  {side} u_{side} ({', '.join(connections)});")
    names = [n for n, _ in outputs]
    for q in quiet:
        if q not in names:
            sys.exit(f"miter.py: --quiet-while {q} is no output of the scope")
    # the quiet outputs themselves agree in every cycle, so gold's alone can mask the rest
    always = " | ".join(f"(gold_{n} != gate_{n})" for n in quiet) or "1'b0"
    compared = " | ".join(f"(gold_{n} != gate_{n})" for n in names if n not in quiet) or "1'b0"
    condition = "1'b1" + "".join(f" & ~gold_{q}" for q in quiet)
    for n in low:
        if n not in names:
            sys.exit(f"miter.py: --must-stay-low {n} is no output of the scope")
    raised = "".join(f" | (cycle >= 6'd{low_from}) & (gold_{n} | gate_{n})" for n in low)
    lines += ["", f"  assign bad = macro_fault | {always} | {condition} & ({compared}){raised};", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--gold", nargs="+", required=True)
    parser.add_argument("--gate", nargs="+", required=True)
    parser.add_argument("--define", action="append", default=[], help="a define of both copies")
    parser.add_argument("--gate-define", action="append", default=[], help="a define of the mutated copy")
    parser.add_argument("--reset-cycles", type=int, default=24)
    parser.add_argument("--quiet-while", action="append", default=[],
                        help="an output of the scope in whose cycles the outputs are not compared")
    parser.add_argument("--tap", action="append", default=[],
                        help="WIRE=PATH: the scope's undriven WIRE shows the flattened net PATH, in both copies")
    parser.add_argument("--clear-while", help="an output of the scope in whose cycles the macros are cleared")
    parser.add_argument("--must-stay-low", action="append", default=[],
                        help="an output of the scope that must stay low in both copies")
    parser.add_argument("--low-from", type=int, default=0,
                        help="the first cycle in which the outputs named by --must-stay-low count")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    # both copies, flat, and the scope's ports
    run_yosys("; ".join([
        read_copy(args.gold, args.top, "gold", args.define, args.tap),
        read_copy(args.gate, args.top, "gate", args.define + args.gate_define, args.tap),
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        f"write_json {out}/copies.json"]), out / "copies.log")
    copies = json.loads((out / "copies.json").read_text())["modules"]
    ports = [(n, p["direction"], len(p["bits"])) for n, p in copies["gold"]["ports"].items()]
    gate_ports = [(n, p["direction"], len(p["bits"])) for n, p in copies["gate"]["ports"].items()]
    if sorted(ports) != sorted(gate_ports):
        sys.exit("miter.py: the two copies have different ports")
    if args.clear_while and args.clear_while in args.quiet_while:
        sys.exit("miter.py: the clear output must be compared in every cycle")
    if not 0 <= args.low_from <= args.reset_cycles:
        sys.exit("miter.py: --low-from must lie within the held reset")
    (out / "miter.v").write_text(miter_top(ports, args.reset_cycles, args.quiet_while, args.must_stay_low,
                                           args.low_from))

    # one flat module with both copies and the comparison
    run_yosys("; ".join([
        f"read_json {out}/copies.json",
        f"read_verilog -formal {out}/miter.v",
        f"blackbox {' '.join(sorted(MACROS | {CLOCK_GATE}))}",
        "hierarchy -top miter", "proc", "flatten", "opt_clean",
        f"write_json {out}/flat.json"]), out / "flat.log")
    design = json.loads((out / "flat.json").read_text())
    netlist = Netlist(design["modules"]["miter"])

    gate_clocks(netlist)
    first = netlist.gate("$logic_not", netlist.gate("$reduce_or", netlist.net("cycle")))
    shared, unpaired = share_start(netlist, first)
    clearing = netlist.net(f"gold_{args.clear_while}") if args.clear_while else None
    pairs = compare_macros(netlist, clearing)
    for name in [n for n in design["modules"] if n != "miter"]:
        del design["modules"][name]
    (out / "miter.json").write_text(json.dumps(design))
    print(f"miter: {shared} flop bits start shared, {unpaired} without a twin, {pairs} macro pairs")

    run_yosys("; ".join([
        f"read_json {out}/miter.json",
        "hierarchy -top miter", "opt_clean",
        # x bits become free in each copy on its own, before any optimization can pick a value
        "check", "setundef -undriven -anyseq", "setundef -anyseq", "techmap", "setundef -anyseq",
        "opt -fast -nodffe -nosdff", "dffunmap", "abc -g AND", "opt_clean", "stat",
        f"write_aiger -zinit -map {out}/miter.aim {out}/miter.aig"]), out / "aiger.log")
    undriven = [line.strip() for line in (out / "aiger.log.full").read_text().splitlines() if "has no driver" in line]
    for line in undriven:
        print(f"miter: undriven: {line}")
    # an undriven net would be free, which is sound but most often a tap that missed its net
    if undriven:
        sys.exit("miter.py: the copies have undriven nets")


if __name__ == "__main__":
    main()
