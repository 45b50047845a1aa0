#!/usr/bin/env python3
"""SLVT share of the cells, per level and over the whole unit, from utilization reports of routed levels."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
parser.add_argument("level", nargs="+", help="NAME=REPORT or NAME=REPORT*COPIES")
arguments = parser.parse_args()

pattern = re.compile(r"^utilization: (SL|L|R)\s+(\d+) cells")
failed = False
total = {"SL": 0, "all": 0}
for item in arguments.level:
    name, _, source = item.partition("=")
    path, _, copies = source.partition("*")
    copies = int(copies or 1)
    counts = {}
    try:
        with open(path) as report:
            for line in report:
                match = pattern.match(line)
                if match:
                    counts[match.group(1)] = int(match.group(2))
    except OSError as error:
        print(f"slvt: {name}: cannot read {path}: {error}")
        sys.exit(1)
    if sorted(counts) != ["L", "R", "SL"] or sum(counts.values()) == 0:
        print(f"slvt: {name}: {path} gives no count for every flavour")
        sys.exit(1)
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells
    verdict = "over" if share > arguments.limit else "within"
    failed |= share > arguments.limit
    print(f"slvt: {name}: {counts['SL']} of {cells} cells, {share:.1f}% ({verdict} {arguments.limit:g}%), {copies} cop{'y' if copies == 1 else 'ies'}")
    total["SL"] += copies * counts["SL"]
    total["all"] += copies * cells

share = 100.0 * total["SL"] / total["all"]
failed |= share > arguments.limit
print(f"slvt: overall: {total['SL']} of {total['all']} cells, {share:.1f}% "
      f"({'over' if share > arguments.limit else 'within'} {arguments.limit:g}%)")
print("SLVT FAIL" if failed else "SLVT PASS")
sys.exit(1 if failed else 0)
