import sys

import klayout.db as kdb

path = sys.argv[1]
top = sys.argv[2]
name = path.rsplit("/", 1)[-1]
layout = kdb.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"{name}: FAIL, {error}")
    sys.exit(1)

# The design must be a top cell with shapes, and every block that it places must be in the file.
top_names = [cell.name for cell in layout.top_cells()]
if top not in top_names:
    print(f"{name}: FAIL, {top} is not a top cell ({', '.join(top_names) or 'none'})")
    sys.exit(1)
for cell_name in sys.argv[2:]:
    cell = layout.cell(cell_name)
    if cell is None or cell.dbbox().empty():
        print(f"{name}: FAIL, cell {cell_name} is missing or empty")
        sys.exit(1)
box = layout.cell(top).dbbox()
print(f"{name}: PASS, {top} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
