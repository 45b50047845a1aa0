#!/usr/bin/env python3
"""Length and inversion of each scan chain of a gate-level netlist, from scan_in[N] to scan_out[N].

With --block, instances of a hardened block are followed through the chains of the block's own netlist."""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[().,;=\[\]:]|\S")
    for match in pattern.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def parse(path, module):
    with open(path) as handle:
        words = list(tokens(handle.read()))
    instances = []
    assigns = []
    inside = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "module":
            inside = words[index + 1] == module
            index = words.index(";", index) + 1
            continue
        if not inside:
            index += 1
            continue
        if word == "endmodule":
            inside = False
            index += 1
        elif word in ("input", "output", "wire", "inout"):
            index = words.index(";", index) + 1
        elif word == "assign":
            end = words.index(";", index)
            statement = words[index + 1:end]
            equals = statement.index("=")
            assigns.append(("".join(statement[:equals]), "".join(statement[equals + 1:])))
            index = end + 1
        else:
            cell, name = word, words[index + 1]
            end = words.index(";", index)
            body = words[index + 3:end - 1]
            pins = {}
            position = 0
            while position < len(body):
                if body[position] == ".":
                    pin = body[position + 1]
                    depth = 0
                    net = []
                    position += 2
                    while True:
                        token = body[position]
                        if token == "(":
                            depth += 1
                            if depth == 1:
                                position += 1
                                continue
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        net.append(token)
                        position += 1
                    # an escaped name and its bit select, such as \a.b [3], join into one net
                    pins[pin] = "".join(net)
                position += 1
            instances.append((cell, name, pins))
            index = end + 1
    if not instances:
        sys.exit(f"scan_chains: no instances of module {module} in {path}")
    return instances, assigns


def bits(pin, net):
    """Per-bit nets of a block pin, from a concatenation or a single net."""
    if not net.startswith("{"):
        return {pin: net}
    if not net.endswith("}"):
        sys.exit(f"scan_chains: cannot split {net} on pin {pin}")
    parts = net[1:-1].split(",")
    # a concatenation lists the most significant bit first
    return {f"{pin}[{len(parts) - 1 - index}]": part for index, part in enumerate(parts)}


def trace(instances, assigns, chain, blocks=None):
    blocks = blocks or {}
    loads = {}
    for cell, name, pins in instances:
        if cell in blocks:
            for pin in ("scan_in", "scan_out"):
                if pin in pins:
                    pins.update(bits(pin, pins.pop(pin)))
            for pin, net in pins.items():
                if pin.startswith("scan_in["):
                    loads.setdefault(net, []).append((cell, name, pin, pins))
            continue
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(net, []).append((cell, name, pin, pins))
    forward = {}
    for target, source in assigns:
        forward.setdefault(source, []).append(target)

    out_port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = 0
    inverters = 0
    seen = set()
    passes = []
    while True:
        # the next scan input or the port, through buffers and inverters
        frontier = [(net, 0)]
        found = []
        visited = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == out_port:
                found.append(("port", None, inverted))
            for target in forward.get(current, []):
                frontier.append((target, inverted))
            for cell, name, pin, pins in loads.get(current, []):
                if cell in blocks:
                    found.append(("block", (name, pins, cell, pin), inverted))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", (name, pins), inverted))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins:
                    frontier.append((pins["Y"], inverted + (1 if INVERTER.match(cell) else 0)))
        if len(found) != 1:
            places = ", ".join(kind if item is None else item[0] for kind, item, _ in found) or "nothing"
            sys.exit(f"scan_chains: chain {chain} after {flops} flops reaches {places} from net {net}")
        kind, item, inverted = found[0]
        inverters += inverted
        if kind == "port":
            return (flops, inverters, passes) if blocks else (flops, inverters)
        if kind == "block":
            name, pins, cell, pin = item
            inner = int(pin[len("scan_in["):-1])
            if (name, inner) in seen:
                sys.exit(f"scan_chains: chain {chain} loops at {name}.{pin}")
            seen.add((name, inner))
            if inner >= len(blocks[cell]):
                sys.exit(f"scan_chains: {cell} has no chain {inner}")
            block_flops, block_inverters = blocks[cell][inner]
            flops += block_flops
            inverters += block_inverters
            passes.append(f"{name}:{inner}")
            net = pins.get(f"scan_out[{inner}]")
            if not net:
                sys.exit(f"scan_chains: {name} has no net on scan_out[{inner}]")
            continue
        name, pins = item
        if name in seen:
            sys.exit(f"scan_chains: chain {chain} loops at {name}")
        seen.add(name)
        flops += 1
        net = pins.get("QN")
        if net is None:
            sys.exit(f"scan_chains: {name} has no QN net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", default="fsc_slice")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--include", help="SystemVerilog file that gets the chains' parameters")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE:CHAINS=NETLIST",
                        help="a hardened block whose chains are traced in its own netlist")
    arguments = parser.parse_args()

    instances, assigns = parse(arguments.netlist, arguments.module)
    total = sum(1 for cell, _, _ in instances if SCAN_FLOP.match(cell))

    blocks = {}
    for spec in arguments.block:
        head, _, path = spec.partition("=")
        module, _, count = head.partition(":")
        if not path or not count.isdigit():
            sys.exit(f"scan_chains: --block {spec} is not MODULE:CHAINS=NETLIST")
        block_instances, block_assigns = parse(path, module)
        blocks[module] = [trace(block_instances, block_assigns, chain) for chain in range(int(count))]
        block_total = sum(1 for cell, _, _ in block_instances if SCAN_FLOP.match(cell))
        if sum(flops for flops, _ in blocks[module]) != block_total:
            sys.exit(f"scan_chains: some scan flops of {module} are on no chain")
        copies = sum(1 for cell, _, _ in instances if cell == module)
        print(f"block {module}: {copies} instances, chains of {', '.join(str(flops) for flops, _ in blocks[module])} flops")
        total += copies * block_total

    lengths = []
    inverts = []
    for chain in range(arguments.chains):
        if blocks:
            flops, inverters, passes = trace(instances, assigns, chain, blocks)
            through = f", through {' '.join(passes)}" if passes else ""
        else:
            flops, inverters = trace(instances, assigns, chain)
            through = ""
        # each SDFH shifts its SI out inverted at QN
        invert = (flops + inverters) % 2
        lengths.append(flops)
        inverts.append(invert)
        print(f"chain {chain}: {flops} flops, {inverters} inverters, scan_out {'inverted' if invert else 'true'}{through}")
    print(f"scan flops: {sum(lengths)} in chains, {total} in the netlist")
    if sum(lengths) != total:
        sys.exit("scan_chains: some scan flops are on no chain")

    if arguments.include:
        with open(arguments.include, "w") as handle:
            handle.write(f"localparam int CHAINS = {arguments.chains};\n")
            handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
            handle.write("localparam bit CHAIN_INVERT [CHAINS] = '{%s};\n" % ", ".join(map(str, inverts)))


if __name__ == "__main__":
    main()
