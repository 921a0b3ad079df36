# Run with klayout -zz -rd lef=MACRO.lef -rd lyt=TECH.lyt -rd out=MACRO.gds -r pin_gds.py
import re
import klayout.db as db

# LAYER MAP
text = open(lyt).read()
numbers = {}
for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
    numbers[name] = (int(layer), int(datatype))

# PIN SHAPES
layout = db.Layout()
layout.dbu = 0.00025
cell = None
pin = None
layer = None
shapes = 0
for line in open(lef):
    words = line.replace(';', ' ').split()
    if not words:
        continue
    if words[0] == 'MACRO':
        cell = layout.create_cell(words[1])
    elif words[0] == 'PIN':
        pin = words[1]
    elif words[0] == 'OBS' or (words[0] == 'END' and len(words) > 1 and words[1] == pin):
        pin = None
    elif words[0] == 'LAYER':
        layer = words[1]
    elif words[0] == 'RECT' and pin is not None:
        if layer not in numbers:
            raise SystemExit(f'{lef}: pin {pin} lies on {layer}, which the layer map lacks')
        box = db.DBox(*map(float, words[1:5]))
        cell.shapes(layout.layer(*numbers[layer])).insert(box)
        shapes += 1

if cell is None or shapes == 0:
    raise SystemExit(f'{lef}: no macro pins found')
layout.write(out)
print(f'{cell.name}: {shapes} pin shapes')
