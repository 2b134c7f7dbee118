# TopMetal2 check

import os
import sys

import klayout.db as db


# Report a failure and stop
def fail(text):
    print(f"check: FAIL {text}", flush=True)
    sys.exit(1)


# Read TopMetal2's layer numbers from the kit's layer map
kit = os.environ.get("PDK_ROOT")
if not kit:
    fail("PDK_ROOT is not set")
layer_map = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
try:
    with open(layer_map) as file:
        rows = file.read().splitlines()
except OSError as error:
    fail(f"cannot read the layer map {layer_map}: {error}")
datatypes = {}
for row in rows:
    fields = row.split()
    if len(fields) < 4 or fields[0].startswith("#"):
        continue
    name = fields[1] if fields[0] == "NAME" else fields[0]
    if name.split("/")[0] == "TopMetal2":
        try:
            datatypes.setdefault(int(fields[-2]), set()).add(int(fields[-1]))
        except ValueError:
            fail(f"cannot read this row of {layer_map}: {row}")
if len(datatypes) != 1:
    fail(f"the layer map {layer_map} gives TopMetal2 the layer numbers {sorted(datatypes)}, not one")
topmetal2, mapped = datatypes.popitem()
print(f"check: TopMetal2 is layer {topmetal2} in {layer_map}, datatypes {sorted(mapped)} and any other", flush=True)

# Read the layout
if len(sys.argv) != 2:
    fail("usage: check_topmetal2.py GDS")
gds = sys.argv[1]
if not os.path.isfile(gds):
    fail(f"{gds} is missing")
layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"cannot read {gds}: {error}")
top_cells = layout.top_cells()
if not top_cells:
    fail(f"{gds} has no top cell")
print(f"check: read {gds}, top cells {', '.join(cell.name for cell in top_cells)}", flush=True)

# Count shapes, texts and pins by layer over the whole hierarchy
counts = {datatype: 0 for datatype in mapped}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != topmetal2:
        continue
    count = counts.get(info.datatype, 0)
    for cell in top_cells:
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    counts[info.datatype] = count
for datatype, count in sorted(counts.items()):
    print(f"check: {topmetal2}/{datatype}: {count} shapes", flush=True)
found = sum(counts.values())

# Report the verdict
if found:
    fail(f"{found} shapes on TopMetal2 in {gds}")
print(f"check: ok   nothing on TopMetal2 in {gds}", flush=True)
