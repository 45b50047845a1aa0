import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

BUSES = [
    ("pass_forward", "Pass-through forward, data and sideband"),
    ("pass_enable", "Forward valid and stage-2 enable"),
    ("credit", "Credit return"),
    ("broadcast", "Beat broadcast"),
    ("commands", "Commands"),
    ("up_chain", "Up chain, words"),
    ("up_taken", "``up_taken``"),
    ("up_hold", "``up_hold``, stage to slice"),
    ("up_chain_hold", "Hold of the up chain"),
    ("reset", "Slice reset"),
    ("status", "Status"),
    ("scan", "Scan"),
]
IGNORED = {"clock", "slice_id"}
CHANNELS = range(1, 8)
RUN_MIN_UM = 100.0


class InputError(Exception):
    pass


class TreeError(Exception):
    pass


TABLES = {"bus_repeaters.rst", "bus_routing.rst", "bus_paths.rst", "clock_latency.rst", "pin_map.rst", "power.rst"}
STAMPS = (".. written by scripts/bus_tables.py ", ".. written by scripts/integration_tables.py ")


def written_table(root, path):
    if os.path.basename(path) not in TABLES:
        return False
    try:
        with open(os.path.join(root, path)) as handle:
            return handle.readline().startswith(STAMPS)
    except OSError:
        return False


def clean_commit():
    folder = os.path.dirname(os.path.abspath(__file__))

    def git(*words):
        try:
            result = subprocess.run(["git", "-C", folder, *words], capture_output=True, text=True)
        except OSError as error:
            raise TreeError(f"git cannot run ({error})") from None
        if result.returncode:
            message = (result.stderr.strip().splitlines() or ["no message"])[-1]
            raise TreeError(f"{folder} is not in a git work tree at a commit ({message})")
        return result.stdout

    commit = git("rev-parse", "--short", "HEAD").strip()
    root = git("rev-parse", "--show-toplevel").strip()

    # untracked files count, whatever status.showUntrackedFiles says, and ignored ones (build/) do not. the
    # tables that these scripts wrote are left out, so that the second script or grade can follow the first
    fields = iter(git("status", "--porcelain", "-z", "--untracked-files=all").split("\0"))
    changed, untracked = [], []
    for field in fields:
        if not field:
            continue
        state, path = field[:2], field[3:]
        if state[0] in "RC":
            next(fields)
        if written_table(root, path):
            continue
        (untracked if state == "??" else changed).append(path)
    if changed or untracked:
        names = changed + untracked
        listed = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
        raise TreeError(f"dirty tree at commit {commit}: {len(changed)} changed and {len(untracked)} untracked "
                        f"({listed}); tables are written from a committed tree only")
    return commit


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not any(line.strip() for line in lines):
        raise InputError(f"{path}: empty")
    return lines


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: not a number: {text!r}") from None


def read_table(path, header):
    lines = read_lines(path)
    if lines[0].split() != header:
        raise InputError(f"{path}: header {lines[0]!r}, expected {' '.join(header)!r}")
    rows = []
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(header):
            raise InputError(f"{path}:{index}: {len(fields)} fields, expected {len(header)}")
        rows.append((index, dict(zip(header, fields))))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def read_census(path):
    header = ["repeater", "region", "x_um", "y_um", "bus", "source", "master"]
    census = []
    for index, row in read_table(path, header):
        region = number(row["region"], path, index)
        if region != int(region) or not 0 <= region <= 8:
            raise InputError(f"{path}:{index}: region {row['region']}")
        census.append({
            "y": number(row["y_um"], path, index),
            "name": row["repeater"],
            "region": int(region),
            "bus": row["bus"],
            "master": row["master"],
            # a tap, or the inverter that ends a run of inverting repeaters on an inverted net
            "tap": row["repeater"].endswith(("_tap", "_end")),
        })
    return census


def read_wires(path):
    header = ["net", "bus", "span_um", "run_y_um", "run_um", "layers"]
    nets = []
    for index, row in read_table(path, header):
        layers = {}
        if row["layers"] != "-":
            for item in row["layers"].split(","):
                match = re.fullmatch(r"(M\d+):([0-9.]+)", item)
                if not match:
                    raise InputError(f"{path}:{index}: layer entry {item!r}")
                layers[match.group(1)] = float(match.group(2))
        nets.append({
            "bus": row["bus"],
            "run_y": number(row["run_y_um"], path, index),
            "run": number(row["run_um"], path, index),
            "layers": layers,
        })
    return nets


PAIR = re.compile(r"^(?P<name>[a-z0-9 ,-]+?) (?P<side>setup|hold): slack (?P<slack>-?[0-9.]+), (?P<start>\S+) -> (?P<end>\S+)$")


WORST = re.compile(r"^(?P<side>setup|hold) wns (?P<wns>-?[0-9.]+) tns -?[0-9.]+, worst (?P<start>\S+) -> (?P<end>\S+)$")


def read_summary(folder, mode, corner, routed):
    path = os.path.join(folder, f"{mode}_{corner}", "summary.txt")
    lines = read_lines(path)
    summary = {"pairs": {}, "run": None}
    for line in lines:
        if line.startswith("run: "):
            summary["run"] = line[5:]
        elif line.startswith("mode "):
            if line.split() != ["mode", mode, "corner", corner]:
                raise InputError(f"{path}: {line!r} is not mode {mode} corner {corner}")
            summary["mode"] = True
        elif line.startswith("top wires: "):
            summary["wires"] = line[11:]
        elif line.startswith("unannotated drivers: "):
            match = re.match(r"unannotated drivers: (\d+) with loads", line)
            if not match:
                raise InputError(f"{path}: {line!r}")
            summary["unannotated"] = int(match.group(1))
        elif re.match(r"(setup|hold) wns", line):
            match = WORST.match(line)
            if not match:
                raise InputError(f"{path}: {line!r}")
            summary[f"{match['side']}_worst"] = (float(match["wns"]), match["start"], match["end"])
        else:
            match = PAIR.match(line)
            if match and not line.startswith("boundary"):
                summary["pairs"][(match["name"], match["side"])] = (
                    float(match["slack"]), match["start"], match["end"])
    for key in ("run", "mode", "wires", "unannotated", "setup_worst", "hold_worst"):
        if summary.get(key) is None:
            raise InputError(f"{path}: no {key} line")
    if summary["unannotated"]:
        raise InputError(f"{path}: {summary['unannotated']} drivers with loads have no parasitics")
    if routed and not summary["wires"].startswith("extracted"):
        raise InputError(f"{path}: the top's wires are {summary['wires']!r}, not extracted from a routed layout")
    return summary


def read_boundary(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}", "boundary.txt")
    lines = read_lines(path)
    header = "group slice setup_slack measured_budget hold_slack hold_arrival setup_start setup_end".split()
    if lines[0].split() != header:
        raise InputError(f"{path}: header {lines[0]!r}")
    groups = defaultdict(list)
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) == 3 and fields[2] == "untimed":
            groups[fields[0]].append(None)
            continue
        if len(fields) != len(header):
            raise InputError(f"{path}:{index}: {len(fields)} fields")
        row = dict(zip(header, fields))
        groups[row["group"]].append({
            "slice": int(number(row["slice"], path, index)),
            "setup": number(row["setup_slack"], path, index),
            "hold": None if row["hold_slack"] == "-" else number(row["hold_slack"], path, index),
            "start": row["setup_start"],
            "end": row["setup_end"],
        })
    return groups


def clean(name):
    name = re.sub(r"\$_[A-Z_]+_$", "", re.sub(r"/(QN?|D|SI|Y)$", "", name))
    return name.replace("\\", "")


def boundary_row(groups, group, path_label):
    timed = [row for row in groups.get(group, []) if row is not None]
    if len(timed) != 8:
        raise InputError(f"{path_label}: group {group} has {len(timed)} timed slices, not 8")
    return timed


def fmt(value):
    return f"{value:,.1f}"


def list_table(header, rows, widths=None):
    out = [".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(str(width) for width in widths))
    out.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            prefix = "   * -" if column == 0 else "     -"
            out.append(prefix + (" " + cell if cell else ""))
    return out


def cells_text(counter, shown=3):
    if not counter:
        return "none"
    if len(counter) == 1:
        master, count = next(iter(counter.items()))
        return f"{count:,} ``{master}``"
    families = Counter()
    flavours = set()
    for master, count in counter.items():
        match = re.fullmatch(r"(\w+?)_ASAP7_75t_(\w+)", master)
        families[match.group(1) if match else master] += count
        if match:
            flavours.add(match.group(2))
    order = sorted(families.items(), key=lambda item: (-item[1], item[0]))
    if len(order) == shown + 1:
        shown += 1
    parts = [f"{count:,} {family}" for family, count in order[:shown]]
    rest = order[shown:]
    if rest:
        parts.append(f"{sum(count for _, count in rest):,} of {len(rest)} other sizes")
    text = ", ".join(parts)
    if flavours:
        names = sorted(flavours, key=lambda flavour: {"SL": 0, "L": 1, "R": 2}.get(flavour, 3))
        text += "; " + (names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1])
    return text


def repeaters_table(census):
    by_bus = defaultdict(list)
    for item in census:
        by_bus[item["bus"]].append(item)
    unknown = sorted(set(by_bus) - {bus for bus, _ in BUSES} - IGNORED)
    rows = []
    totals = Counter()
    for bus, label in BUSES:
        items = by_bus.get(bus, [])
        if not items:
            continue
        repeaters = [item for item in items if not item["tap"]]
        taps = [item for item in items if item["tap"]]
        chains = {re.sub(r"\d+$", "", item["name"]) for item in repeaters}
        regions = Counter(item["region"] for item in repeaters)
        totals["repeaters"] += len(repeaters)
        totals["taps"] += len(taps)
        totals["east"] += regions.get(8, 0)
        rows.append([
            label,
            f"{len(chains):,}",
            cells_text(Counter(item["master"] for item in repeaters)),
            cells_text(Counter(item["master"] for item in taps)),
            str(regions.get(0, 0)),
            " ".join(str(regions.get(channel, 0)) for channel in CHANNELS),
            str(regions.get(8, 0)),
        ])
    header = ["Bus", "Chains", "Repeaters", "Taps", "West region", "Channels 1 to 7", "East strip"]
    widths = [18, 7, 16, 24, 7, 14, 6]
    if not totals["east"]:
        rows = [row[:-1] for row in rows]
        header, widths = header[:-1], widths[:-1]
    return list_table(header, rows, widths), totals, unknown


def height_range(values):
    return f"{min(values):.1f} to {max(values):.1f}" if values else "none"


def routing_table(nets, census):
    rows_of = defaultdict(list)
    for item in census:
        if not item["tap"]:
            rows_of[item["bus"]].append(item["y"])
    by_bus = defaultdict(list)
    for net in nets:
        by_bus[net["bus"]].append(net)
    unknown = sorted(set(by_bus) - {bus for bus, _ in BUSES} - IGNORED)
    rows = []
    for bus, label in BUSES:
        items = by_bus.get(bus, [])
        if not items:
            continue
        lengths = Counter()
        for net in items:
            lengths.update(net["layers"])
        total = sum(lengths.values())
        if total <= 0:
            raise InputError(f"bus {bus}: no routed wire")
        shares = sorted(lengths.items(), key=lambda item: -item[1])
        major = [f"{layer} {100 * length / total:.0f}%" for layer, length in shares if length / total >= 0.005]
        heights = [net["run_y"] for net in items if net["run"] >= RUN_MIN_UM]
        routed = f"{height_range(heights)} ({len(heights):,} nets)" if heights else "none"
        rows.append([label, f"{len(items):,}", f"{total / 1000:.1f}", ", ".join(major),
                     height_range(rows_of.get(bus, [])), routed])
    header = ["Bus", "Nets", "Wire (mm)", "Share of wire by layer", "Repeater heights (um)",
              "M6 run heights (um)"]
    return list_table(header, rows, [20, 7, 7, 28, 12, 18]), unknown


SUMMARY_ROWS = [
    ("Pass-through forward", "pass-through forward"),
    ("Stage-2 clock-gate enable", "pass-through stage-2 gate"),
    ("Credit return", "pass-through credit"),
    ("Pass-through entry, west pins to stage 1", "pass-through entry"),
    ("Pass-through exit, stage 2 to east pins", "pass-through exit"),
]
BOUNDARY_ROWS = [
    ("Beat broadcast", "func", "broadcast", "in"),
    ("Commands", "func", "commands", "in"),
    ("Slice reset", "func", "reset", "in"),
    ("``up_hold``, stage to slice", "func", "up_hold", "in"),
    ("``up_taken``, stage to slice", "func", "up_taken", "in"),
    ("Up word, slice to stage", "func", "up_word", "out"),
]
CHAIN_ROWS = [
    ("Up chain, stage to stage", "up chain, stage to stage"),
    ("Hold of the up chain, list writer to the stages", "up chain, hold to the stages"),
]
LATE_ROWS = [
    ("Status", "func", "status", "out"),
    ("Scan in, functional mode", "func", "scan_in", "in"),
    ("Scan out, functional mode", "func", "scan_out", "out"),
    ("Scan in, shift mode", "shift", "scan_in", "in"),
    ("Scan out, shift mode", "shift", "scan_out", "out"),
]


def paths_table(folder, before):
    summaries = {}
    boundaries = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            summaries[mode, corner] = read_summary(folder, mode, corner, routed=True)
            boundaries[mode, corner] = read_boundary(folder, mode, corner)
    before_summary = before_boundary = None
    if before:
        before_summary = read_summary(before[1], "func", "SS", routed=False)
        before_boundary = read_boundary(before[1], "func", "SS")

    def pair(summary, name, side, where):
        key = (name, side)
        if key not in summary["pairs"]:
            raise InputError(f"{where}: no line for {name} {side}")
        return summary["pairs"][key]

    rows = []
    records = {}

    def add_summary(label, name):
        slack, start, end = pair(summaries["func", "SS"], name, "setup", f"{folder}/func_SS/summary.txt")
        hold = pair(summaries["func", "FF"], name, "hold", f"{folder}/func_FF/summary.txt")[0]
        row = [label]
        if before:
            row.append(fmt(pair(before_summary, name, "setup", f"{before[1]}/func_SS/summary.txt")[0]))
        row += [fmt(slack), fmt(hold), f"``{clean(start)}`` to ``{clean(end)}``"]
        rows.append(row)
        records[label] = (slack, hold)

    def add_boundary(label, mode, group, direction):
        late = boundary_row(boundaries[mode, "SS"], group, f"{folder}/{mode}_SS/boundary.txt")
        early = boundary_row(boundaries[mode, "FF"], group, f"{folder}/{mode}_FF/boundary.txt")
        worst = min(late, key=lambda row: row["setup"])
        holds = [row["hold"] for row in early if row["hold"] is not None]
        if not holds:
            raise InputError(f"{folder}/{mode}_FF/boundary.txt: group {group} has no hold figure")
        row = [label]
        if before:
            if mode == "func":
                earlier = boundary_row(before_boundary, group, f"{before[1]}/func_SS/boundary.txt")
                row.append(fmt(min(item["setup"] for item in earlier)))
            else:
                row.append("")
        side = "to" if direction == "in" else "from"
        row += [fmt(worst["setup"]), fmt(min(holds)),
                f"{side} slice {worst['slice']}, ``{clean(worst['start'])}`` to ``{clean(worst['end'])}``"]
        rows.append(row)
        records[label] = (worst["setup"], min(holds))

    for label, name in SUMMARY_ROWS:
        add_summary(label, name)
    for label, mode, group, direction in BOUNDARY_ROWS:
        add_boundary(label, mode, group, direction)
    for label, name in CHAIN_ROWS:
        add_summary(label, name)
    for label, mode, group, direction in LATE_ROWS:
        add_boundary(label, mode, group, direction)

    header = ["Bus", "Setup at SS", "Hold at FF", "Worst setup path"]
    widths = [22, 8, 8, 50]
    if before:
        header.insert(1, f"Setup at SS, run {before[0]}")
        widths.insert(1, 10)
    return list_table(header, rows, widths), records, summaries


def main():
    parser = argparse.ArgumentParser(description="bus plan tables from the flat timing run of the routed top")
    parser.add_argument("--flat", required=True, help="flat timing folder")
    parser.add_argument("--run", required=True, help="name of the top's run, such as T11")
    parser.add_argument("--slice-run", required=True, help="name of the slice's run, such as S8")
    parser.add_argument("--before", help="RUN=FOLDER of an earlier flat run whose setup slack is shown beside")
    parser.add_argument("--out", required=True, help="folder of the generated tables")
    args = parser.parse_args()

    before = None
    if args.before:
        if "=" not in args.before:
            parser.error("--before takes RUN=FOLDER")
        before = tuple(args.before.split("=", 1))

    try:
        census = read_census(os.path.join(args.flat, "top", "repeaters.txt"))
        nets = read_wires(os.path.join(args.flat, "top", "wires.txt"))
        source = read_lines(os.path.join(args.flat, "top", "source.txt"))[0].strip()
        repeaters, totals, unknown_census = repeaters_table(census)
        routing, unknown_wires = routing_table(nets, census)
        paths, records, summaries = paths_table(args.flat, before)
    except InputError as error:
        print(f"bus_tables: FAIL {error}", file=sys.stderr)
        return 1

    try:
        commit = clean_commit()
    except TreeError as error:
        print(f"bus_tables: FAIL {error}", file=sys.stderr)
        return 1

    layout, _, flat_commit = re.sub(r"^\S*/", "", source).partition(", commit ")
    flat = f"the flat run of the top's {layout}" + (f" at commit {flat_commit}" if flat_commit else "")
    stamp = (f".. written by scripts/bus_tables.py at commit {commit} from run {args.run} (top) and run "
             f"{args.slice_run} (slice), {flat}; make bus-tables rewrites it")
    os.makedirs(args.out, exist_ok=True)

    text = [stamp, "", f"The census of the routed top of run {args.run} holds {totals['repeaters']:,} repeaters "
            f"and {totals['taps']:,} taps on the buses below."]
    if unknown_census:
        text[-1] += f" It also holds repeaters that belong to no listed bus ({', '.join(unknown_census)})."
    text += ["", *repeaters]
    write(os.path.join(args.out, "bus_repeaters.rst"), text)

    text = [stamp, "", f"Wire lengths are read from the routes of run {args.run}. A repeater height is the lower "
            f"edge of the repeater's row. An M6 run height is that of a net's longest M6 segment, over the nets "
            f"whose longest M6 segment is at least {RUN_MIN_UM:.0f} um long."]
    if unknown_wires:
        text[-1] += f" Nets of no listed bus ({', '.join(unknown_wires)}) are left out."
    text += ["", *routing]
    write(os.path.join(args.out, "bus_routing.rst"), text)

    setup_all = min(setup for setup, _ in records.values())
    hold_all = min(hold for _, hold in records.values())
    enable = records["Stage-2 clock-gate enable"][0]
    verdict = ("above the 30 ps that the design review asks for, so stage 2 stays gated" if enable >= 30.0 else
               "below the 30 ps that the design review asks for, so stage 2 must be left ungated")
    func_ss = summaries["func", "SS"]
    text = [stamp, "", f"The figures are from the flat run on the routed top of run {args.run} and the routed "
            f"slice of run {args.slice_run}, with extracted parasitics at both levels."]
    if before:
        text[-1] += f" The column of run {before[0]} is the functional mode's setup slack of that earlier flat run."
    text += ["", *paths, "",
             f"Over these buses setup keeps at least {fmt(setup_all)} ps and hold at least {fmt(hold_all)} ps. "
             f"The stage-2 enable keeps {fmt(enable)} ps, {verdict}. The run's worst setup slack in the "
             f"functional mode at SS is {worst_line(func_ss, 'setup')}, and its worst hold slack at FF is "
             f"{worst_line(summaries['func', 'FF'], 'hold')}."]
    write(os.path.join(args.out, "bus_paths.rst"), text)
    print(f"bus_tables: wrote bus_repeaters.rst, bus_routing.rst and bus_paths.rst in {args.out} from run {args.run}")
    return 0


def worst_line(summary, side):
    slack, start, end = summary[f"{side}_worst"]
    return f"{fmt(slack)} ps, from ``{clean(start)}`` to ``{clean(end)}``"


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    sys.exit(main())
