import argparse
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

from bus_tables import InputError, TreeError, clean_commit, fmt, list_table, read_lines, write

INTERFACES = [
    ("depth", "Depth stream (``depth_*``)"),
    ("ahb", "Registers, AHB-Lite (``ahb_*``, ``irq``)"),
    ("axi", "Memory master, AXI4 (``m_axi_*``)"),
    ("pass_west", "Pass-through entry, west edge (``pt_in_*``)"),
    ("pass_east", "Pass-through exit, east edge (``pt_out_*``)"),
]
PIN_GROUPS = [
    ("depth", r"depth_"),
    ("ahb", r"(ahb_|irq$)"),
    ("axi", r"m_axi_"),
    ("pass_west", r"pt_in_"),
    ("pass_east", r"pt_out_"),
    ("clocks", r"(clk|hclk)$"),
    ("resets", r"(rst_n|hresetn)$"),
    ("test", r"(scan_|test_mode$)"),
]
PIN_LABELS = dict(INTERFACES) | {
    "clocks": "Clocks (``clk``, ``hclk``)",
    "resets": "Resets (``rst_n``, ``hresetn``)",
    "test": "Test (``scan_*``, ``test_mode``)",
}
EDGE_MARGIN_UM = 1.0


def read_latency(path, corner):
    header = "interface corner clock registers ports mean_ps min_ps max_ps".split()
    lines = read_lines(path)
    if lines[0].split() != header:
        raise InputError(f"{path}: header {lines[0]!r}")
    rows = {}
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(header):
            raise InputError(f"{path}:{index}: {len(fields)} fields")
        row = dict(zip(header, fields))
        if row["corner"] != corner:
            raise InputError(f"{path}:{index}: corner {row['corner']}, expected {corner}")
        try:
            values = {key: float(row[key]) for key in ("mean_ps", "min_ps", "max_ps")}
            values["registers"] = int(row["registers"])
            values["ports"] = int(row["ports"])
        except ValueError:
            raise InputError(f"{path}:{index}: {line!r}") from None
        if values["registers"] <= 0:
            raise InputError(f"{path}:{index}: no registers")
        values["clock"] = row["clock"]
        rows[row["interface"]] = values
    missing = [name for name, _ in INTERFACES if name not in rows]
    if missing:
        raise InputError(f"{path}: no line for {', '.join(missing)}")
    return rows


def latency_table(folder):
    corners = {corner: read_latency(os.path.join(folder, f"port_latency_top_{corner}.txt"), corner)
               for corner in ("SS", "FF")}
    rows = []
    for name, label in INTERFACES:
        slow, fast = corners["SS"][name], corners["FF"][name]
        if slow["clock"] != fast["clock"] or slow["registers"] != fast["registers"]:
            raise InputError(f"{name}: SS and FF disagree on the clock or the registers")
        rows.append([label, f"``{slow['clock']}``", f"{slow['ports']:,}", f"{slow['registers']:,}",
                     fmt(slow["mean_ps"]), f"{fmt(slow['min_ps'])} to {fmt(slow['max_ps'])}",
                     fmt(fast["mean_ps"]), f"{fmt(fast['min_ps'])} to {fmt(fast['max_ps'])}"])
    header = ["Interface", "Clock", "Ports", "Registers", "SS, mean", "SS, range", "FF, mean", "FF, range"]
    return list_table(header, rows, [26, 7, 6, 8, 8, 14, 8, 14])


def read_pins(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    die = units = None
    pins = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            start = re.match(r"\s*- (\S+) \+ NET", line)
            if start:
                current = {"name": start.group(1), "special": "+ SPECIAL" in line, "layer": None, "at": None}
                pins.append(current)
                continue
            if current is None:
                continue
            layer = re.search(r"\+ LAYER (\S+)", line)
            if layer and current["layer"] is None:
                current["layer"] = layer.group(1)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if place and current["at"] is None:
                current["at"] = (float(place.group(1)), float(place.group(2)))
    if units is None or die is None or len(die) != 4:
        raise InputError(f"{path}: no UNITS or DIEAREA line before the pins")
    if not inside or not pins:
        raise InputError(f"{path}: no PINS section")
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    signal = []
    for pin in pins:
        if pin["special"]:
            continue
        if pin["layer"] is None or pin["at"] is None:
            raise InputError(f"{path}: pin {pin['name']} has no layer or placement")
        x, y = pin["at"][0] / units, pin["at"][1] / units
        if x <= EDGE_MARGIN_UM:
            edge, along = "west", y
        elif x >= width - EDGE_MARGIN_UM:
            edge, along = "east", y
        elif y <= EDGE_MARGIN_UM:
            edge, along = "south", x
        elif y >= height - EDGE_MARGIN_UM:
            edge, along = "north", x
        else:
            raise InputError(f"{path}: pin {pin['name']} at ({x:.2f}, {y:.2f}) um is on no edge")
        signal.append((pin["name"], edge, pin["layer"], along))
    if not signal:
        raise InputError(f"{path}: no signal pins")
    return signal, width, height


def pin_table(path):
    pins, width, height = read_pins(path)
    groups = defaultdict(list)
    for name, edge, layer, along in pins:
        for group, pattern in PIN_GROUPS:
            if re.match(pattern, name):
                groups[group, edge, layer].append(along)
                break
        else:
            raise InputError(f"{path}: pin {name} belongs to no interface")
    rows = []
    order = [group for group, _ in PIN_GROUPS]
    for (group, edge, layer) in sorted(groups, key=lambda key: (order.index(key[0]), key[1], key[2])):
        values = groups[group, edge, layer]
        rows.append([PIN_LABELS[group], edge, layer, f"{len(values):,}",
                     f"{min(values):.2f} to {max(values):.2f}"])
    header = ["Interface", "Edge", "Layer", "Pins", "Position along the edge (um)"]
    return list_table(header, rows, [30, 8, 7, 7, 18]), len(pins), width, height


def read_ir_log(path):
    text = "\n".join(read_lines(path))
    fields = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("worst", "Worstcase IR drop"),
                       ("percent", "Percentage drop"), ("net", "Net")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.MULTILINE)
        if not match:
            raise InputError(f"{path}: no {label!r} line")
        fields[key] = match.group(1)
    if "SCRIPT FINISHED" not in text:
        raise InputError(f"{path}: the run did not finish")
    try:
        return {
            "net": fields["net"],
            "power": float(fields["power"]),
            "supply": float(fields["supply"]),
            "worst": float(fields["worst"]),
            "percent": float(fields["percent"]),
        }
    except ValueError:
        raise InputError(f"{path}: unparsable figures {fields}") from None


def read_own_power(path):
    lines = read_lines(path)
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: header {lines[0]!r}")
    total = 0.0
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{index}: {len(fields)} fields")
        try:
            total += float(fields[5])
        except ValueError:
            raise InputError(f"{path}:{index}: {fields[5]!r}") from None
    return total


def clusters(values, gap):
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][-1] <= gap:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def bump_pads(points):
    rows = clusters([point[2] for point in points], 20.0)
    pads = set()
    for _, x, y in points:
        row = next(index for index, group in enumerate(rows) if group[0] <= y <= group[-1])
        pads.add((row, x))
    columns = clusters({x for _, x in pads}, 20.0)
    column_of = {x: index for index, group in enumerate(columns) for x in group}
    pad_set = {(row, column_of[x]) for row, x in pads}
    centres = [(group[0] + group[-1]) / 2 for group in rows]
    return len(pad_set), len(rows), len(columns), centres


def power_tables(config, top_ir, top_power, slice_ir, limits):
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
        included = settings.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            with open(name, "rb") as handle:
                settings.update(tomllib.load(handle))
        sources = settings["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{config}: no [power.sources] ({error})") from None
    top = {rail: read_ir_log(os.path.join(top_ir, f"{rail}.log")) for rail in ("VDD", "VSS")}
    slice_logs = {rail: read_ir_log(os.path.join(slice_ir, f"{rail}.log")) for rail in ("VDD", "VSS")}
    supply = top["VDD"]["supply"]
    if supply <= 0 or slice_logs["VDD"]["supply"] != supply:
        raise InputError(f"{top_ir}: supply {supply} V, slice {slice_logs['VDD']['supply']} V")
    own = read_own_power(top_power)

    rows = []
    for rail in ("VDD", "VSS"):
        points = sources.get(rail)
        if not points or any(len(point) != 3 or point[0] != "M9" for point in points):
            raise InputError(f"{config}: [power.sources] {rail} is empty or not on M9")
        pads, row_count, column_count, centres = bump_pads(points)
        current = top[rail]["power"] / supply
        rows.append([rail, f"{pads} ({row_count} rows of {column_count})", f"{len(points)}",
                     ", ".join(f"{centre:.1f}" for centre in centres),
                     f"{current * 1000:.0f}", f"{current * 1000 / pads:.1f}",
                     f"{top[rail]['worst'] * 1000:.1f} ({top[rail]['percent']:.2f}%)"])
    header = ["Rail", "Bumps", "Feed points on M9", "Rows, y (um)", "Current (mA)", "Per bump (mA)",
              "Worst drop, mV (share)"]
    bumps = list_table(header, rows, [6, 14, 8, 16, 8, 8, 12])

    slice_power = slice_logs["VDD"]["power"]
    slice_current = slice_power / supply
    shares = [
        ["Inside a slice", f"{limits['slice']:.1f}%",
         f"{slice_logs['VDD']['percent']:.2f}% VDD, {slice_logs['VSS']['percent']:.2f}% VSS"],
        ["Top, bumps to the slices' pins", f"{limits['top']:.1f}%",
         f"{top['VDD']['percent']:.2f}% VDD, {top['VSS']['percent']:.2f}% VSS"],
        ["Bump to any cell", f"{limits['slice'] + limits['top']:.1f}%",
         f"{max(slice_logs[rail]['percent'] for rail in slice_logs) + max(top[rail]['percent'] for rail in top):.2f}%"
         " (worst of each level added)"],
    ]
    share_table = list_table(["Part", "Share of the supply", "Measured"], shares, [24, 12, 30])
    figures = {
        "supply": supply,
        "total_mw": top["VDD"]["power"] * 1000,
        "own_mw": own * 1000,
        "slice_mw": slice_power * 1000,
        "slice_ma": slice_current * 1000,
    }
    return bumps, share_table, figures


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: no [limits] ir_drop_pct ({error})") from None


def main():
    parser = argparse.ArgumentParser(description="integration tables from the routed top and its sign-off runs")
    parser.add_argument("--flat", required=True, help="folder of the port latency tables")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, with fsc_top and fsc_slice")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--run", required=True)
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--suffix", default="", help="the grade's suffix of the sign-off names, such as _fast")
    args = parser.parse_args()
    top, slice_name = "fsc_top" + args.suffix, "fsc_slice" + args.suffix

    try:
        latency = latency_table(args.flat)
        pins, pin_count, width, height = pin_table(args.def_file)
        limits = {
            "top": read_limit(f"signoff/{top}.limits.toml"),
            "slice": read_limit(f"signoff/{slice_name}.limits.toml"),
        }
        bumps, shares, figures = power_tables(
            args.config, os.path.join(args.signoff, top, "ir"),
            os.path.join(args.signoff, top, "power", "instances.tsv"),
            os.path.join(args.signoff, slice_name, "ir"), limits)
    except InputError as error:
        print(f"integration_tables: FAIL {error}", file=sys.stderr)
        return 1

    try:
        commit = clean_commit()
    except TreeError as error:
        print(f"integration_tables: FAIL {error}", file=sys.stderr)
        return 1

    stamp = (f".. written by scripts/integration_tables.py at commit {commit} from run {args.run} (top) and run "
             f"{args.slice_run} (slice); make integration-tables rewrites it")
    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "clock_latency.rst"), [
        stamp, "",
        f"The latencies are from the clock pin to the registers on each interface's ports, in the routed top of "
        f"run {args.run} with the parasitics of its sign-off run. Each register's arrival is the midpoint of its "
        f"early and late arrival under the 5% derate. Ports counts the ports with a register on their paths.",
        "", *latency])
    write(os.path.join(args.out, "pin_map.rst"), [
        stamp, "",
        f"The routed top of run {args.run} has {pin_count:,} signal pins on a die of {width:.2f} x {height:.2f} um. "
        f"Positions are measured from the die's south-west corner.", "", *pins])
    write(os.path.join(args.out, "power.rst"), [
        stamp, "",
        f"The top's IR run of run {args.run} draws {figures['total_mw']:.0f} mW at {figures['supply']:.2f} V, of "
        f"which the top's own cells take {figures['own_mw']:.1f} mW. The slice's own run {args.slice_run} draws "
        f"{figures['slice_mw']:.1f} mW ({figures['slice_ma']:.0f} mA) in each slice. A rail's current is its run's "
        f"power over the supply, and the current per bump is that current spread evenly over the rail's bumps.",
        "", *bumps, "", *shares])
    print(f"integration_tables: wrote clock_latency.rst, pin_map.rst and power.rst in {args.out} from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
