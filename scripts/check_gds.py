"""Read a hand-off GDS back: its top cell, its empty cells and a merged macro against the macro's own GDS."""

import argparse
import hashlib
import re
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def digest(layout, cell):
    """A digest of a cell and everything below it, by cell name, layer and shape. The merge gives a standard
    cell that both files hold two copies of each shape, so the shapes of a layer count as a set."""
    total = hashlib.sha256()
    layers = sorted(((layout.get_info(layer).layer, layout.get_info(layer).datatype), layer)
                    for layer in layout.layer_indexes())
    cells = [cell.cell_index()] + sorted(cell.called_cells())
    for index in sorted(cells, key=lambda index: layout.cell(index).name):
        child = layout.cell(index)
        total.update(child.name.encode())
        for info, layer in layers:
            shapes = sorted(set(str(shape) for shape in child.shapes(layer).each()))
            if shapes:
                total.update(f"{info[0]}/{info[1]}".encode())
                total.update("\n".join(shapes).encode())
        placements = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.size()}"
                            for inst in child.each_inst())
        total.update("\n".join(placements).encode())
    return total.hexdigest(), len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty-ok", default="^$", help="pattern of cells that may be empty")
    parser.add_argument("--macro", help="NAME=COUNT, a cell placed COUNT times in the top cell")
    parser.add_argument("--same-as", help="the macro's own GDS, whose top cell must equal the merged one")
    args = parser.parse_args()

    failures = []
    layout = read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    print(f"gds: {args.gds}: top cells {', '.join(tops)}, {layout.cells()} cells, "
          f"empty {', '.join(empty) or 'none'}")
    if tops != [args.top]:
        failures.append(f"top cells {tops}, not [{args.top}]")
    for name in empty:
        if not re.match(args.empty_ok, name):
            failures.append(f"cell {name} is empty")

    top = layout.cell(args.top)
    if top is not None and not failures:
        box = top.dbbox()
        print(f"gds: {args.top} spans {box.width():.3f} x {box.height():.3f} um")

    if args.macro and top is not None:
        name, count = args.macro.split("=")
        macro = layout.cell(name)
        placed = sum(inst.size() for inst in top.each_inst() if inst.cell.name == name)
        print(f"gds: {placed} placements of {name} in {args.top}")
        if macro is None or macro.is_empty():
            failures.append(f"no layout of {name}")
        elif placed != int(count):
            failures.append(f"{placed} placements of {name}, not {count}")
        elif args.same_as:
            own = read(args.same_as)
            merged_digest, merged_cells = digest(layout, macro)
            own_digest, own_cells = digest(own, own.top_cell())
            same = merged_digest == own_digest and own.top_cell().name == name
            print(f"gds: {name} merged ({merged_cells} cells) {'equals' if same else 'differs from'} "
                  f"{args.same_as} ({own_cells} cells)")
            if not same:
                failures.append(f"{name} in {args.gds} differs from {args.same_as}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"GDS {'FAIL' if failures else 'PASS'} {args.top}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
