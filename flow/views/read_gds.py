import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("design")
parser.add_argument("--macro", action="append", default=[], metavar="CELL=COUNT",
                    help="a macro cell placed COUNT times in the top cell")
parser.add_argument("--empty", action="append", default=[], metavar="CELL",
                    help="a macro left as an empty cell")
parser.add_argument("--reference", action="append", default=[], metavar="CELL=GDS",
                    help="the view whose top cell the macro cell must equal")
args = parser.parse_args()

failures = []


def fail(reason):
    failures.append(reason)
    print(f"read_gds: FAIL {reason}")


def summary(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    box = cell.bbox()
    return shapes, cell.child_instances(), (box.width() * layout.dbu, box.height() * layout.dbu)


layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"read_gds: FAIL {args.gds} can't be read: {error}")
    sys.exit(1)

# top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.design]:
    fail(f"top cells are {tops}, not [{args.design}]")
    sys.exit(1)
top = layout.top_cell()
shapes, children, size = summary(layout, top)
print(f"read_gds: {args.gds}: top cell {top.name}, {size[0]:.3f} x {size[1]:.3f} um, "
      f"{shapes} shapes, {children} instances, {layout.cells()} cells")

# placed macros
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
for entry in args.macro:
    name, count = entry.split("=")
    print(f"read_gds: {name} placed {placed.get(name, 0)} times")
    if placed.get(name, 0) != int(count):
        fail(f"{name} is placed {placed.get(name, 0)} times, not {count}")

# a merged macro equals its own view's top cell
for entry in args.reference:
    name, path = entry.split("=")
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name}")
        continue
    reference = db.Layout()
    reference.read(path)
    merged = summary(layout, cell)
    own = summary(reference, reference.top_cell())
    print(f"read_gds: {name} here {merged[0]} shapes, {merged[1]} instances; in {path} {own[0]} and {own[1]}")
    if merged != own:
        fail(f"{name} differs from the top cell of {path}")

# empty cells: only the named macros may have no layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"read_gds: empty cells {empty}")
if empty != sorted(args.empty):
    fail(f"empty cells are {empty}, not {sorted(args.empty)}")

verdict = "FAIL" if failures else "PASS"
print(f"read_gds: {args.design} {verdict}")
sys.exit(1 if failures else 0)
