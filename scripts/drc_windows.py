#!/usr/bin/env python3
"""Count the DRC windows that several sign-off draws covered, from the clipped GDS of each window.

Each argument is a sign-off output folder, or a window list that --save wrote from one. A clip keeps the die's boundary and whole cells and wires that
cross its edge, so a window is known by the median of its layers' centres, the boundary aside, rounded to
1 um; windows are about 10 um wide.
"""
import argparse
import pathlib
import re
import statistics
import sys

import klayout.db as db


def windows(folder):
    drc = pathlib.Path(folder) / "drc"
    clips = sorted(drc.glob("window*.gds"))
    if not clips:
        sys.exit(f"drc_windows: no window clips in {drc}")
    centres = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(str(clip))
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"drc_windows: {clip} has {len(tops)} top cells")
        xs, ys = [], []
        die = tops[0].dbbox()
        for index in layout.layer_indexes():
            box = db.Region(tops[0].begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if box.empty() or box == die:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            sys.exit(f"drc_windows: {clip} holds no shapes inside the die")
        centres.add((round(statistics.median(xs)), round(statistics.median(ys))))
    if len(centres) != len(clips):
        sys.exit(f"drc_windows: {len(clips)} clips in {drc} give only {len(centres)} distinct windows")
    return centres, len(clips)


def verdict(folder):
    log = pathlib.Path(str(folder).rstrip("/") + ".log")
    if not log.exists():
        sys.exit(f"drc_windows: no log {log}")
    text = log.read_text()
    line = re.search(r"^(PASS|FAIL|OPEN)\s+drc\s+(.*)$", text, re.M)
    if not line:
        sys.exit(f"drc_windows: no drc line in {log}")
    total = re.search(r"ran on (\d+) of the die's (\d+) windows", text)
    if not total:
        sys.exit(f"drc_windows: no window count in {log}")
    stock = re.search(r"(\d+) markers lie in (\d+) rules that stock blocks break too", text)
    found = f"{stock.group(1)} stock markers in {stock.group(2)} rules" if stock else "no stock markers"
    return line.group(1), f"{line.group(2).strip()}, {found}", int(total.group(1)), int(total.group(2))


def saved(path):
    """A window list as --save writes it: the draw's line, then one centre a line."""
    lines = [line for line in pathlib.Path(path).read_text().splitlines() if not line.startswith("#")]
    head = re.fullmatch(r"(PASS|FAIL|OPEN) (.*); (\d+) of (\d+) windows", lines[0]) if lines else None
    if not head:
        sys.exit(f"drc_windows: {path} has no draw line")
    centres = set()
    for line in lines[1:]:
        point = re.fullmatch(r"(-?\d+) (-?\d+)", line)
        if not point:
            sys.exit(f"drc_windows: {path}: unparsed line '{line}'")
        centres.add((int(point.group(1)), int(point.group(2))))
    if len(centres) != len(lines) - 1:
        sys.exit(f"drc_windows: {path} repeats a window")
    ran, total = int(head.group(3)), int(head.group(4))
    return centres, len(centres), head.group(1), head.group(2), ran, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--save", type=pathlib.Path, help="folder for each draw's window list")
    args = parser.parse_args()

    union = set()
    die_windows = None
    for folder in args.folders:
        if pathlib.Path(folder).is_file():
            centres, clips, status, text, ran, total = saved(folder)
        else:
            centres, clips = windows(folder)
            status, text, ran, total = verdict(folder)
            if args.save:
                args.save.mkdir(parents=True, exist_ok=True)
                name = pathlib.Path(str(folder).rstrip("/")).name
                rows = [f"# written by scripts/drc_windows.py --save from {folder}",
                        f"{status} {text}; {ran} of {total} windows"]
                rows += [f"{x} {y}" for x, y in sorted(centres)]
                (args.save / f"{name}.txt").write_text("\n".join(rows) + "\n")
        if ran != clips:
            sys.exit(f"drc_windows: {folder} ran {ran} windows but holds {clips} clips")
        if die_windows not in (None, total):
            sys.exit(f"drc_windows: {folder} counts {total} windows on the die, another draw {die_windows}")
        die_windows = total
        new = len(centres - union)
        union |= centres
        print(f"{folder}: {status} {text}; {ran} windows, {new} not in an earlier draw")
    print(f"union: {len(union)} of {die_windows} windows ({100.0 * len(union) / die_windows:.1f}%)")


if __name__ == "__main__":
    main()
