"""Writes each level's design file for a speed grade: the 1.06 GHz grade's file with clk at the grade's period."""

import argparse
import json
import re
import sys

LEVELS = {"fsc_top": "design.json", "fsc_slice": "designs/fsc_slice.json"}


def grade_period(grade):
    """clk_period of the grade's branch in constraints/grades.tcl, in ns."""
    text = open("constraints/grades.tcl").read()
    branch = re.search(r"^\s{4}" + re.escape(grade) + r" \{(.*?)^\s{4}\}", text, re.S | re.M)
    if not branch:
        raise SystemExit(f"grade_designs: no grade {grade} in constraints/grades.tcl")
    period = re.search(r"^\s*set clk_period (\d+(?:\.\d+)?)\s*$", branch.group(1), re.M)
    if not period:
        raise SystemExit(f"grade_designs: grade {grade} sets no clk_period")
    return float(period.group(1)) / 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grade")
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing")
    args = parser.parse_args()
    period = grade_period(args.grade)
    stale = []
    for level, source in LEVELS.items():
        design = json.load(open(source))
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1:
            raise SystemExit(f"grade_designs: {source} has {len(clocks)} clocks on port clk")
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period
        text = json.dumps(design, indent=2) + "\n"
        target = f"designs/{level}_{args.grade}.json"
        if args.check:
            try:
                same = open(target).read() == text
            except FileNotFoundError:
                same = False
            if not same:
                stale.append(target)
        else:
            open(target, "w").write(text)
            print(f"grade_designs: {target} with clk at {period} ns")
    if stale:
        print("grade_designs: not as generated: " + " ".join(stale))
        sys.exit(1)
    if args.check:
        print(f"grade_designs: the {args.grade} grade's design files are current")


if __name__ == "__main__":
    main()
