"""Reads the hand-off GDS back with KLayout and checks it against the final
database's DEF: one top cell of the design's name, the seal ring, the die
outline, every pad and SRAM instance of the DEF, and shapes and fill on each
routing metal. Exits non-zero on the first miss; prints one line a check.

    python3 flow/views_gds.py [GDS] [DEF]
"""
import collections
import os
import re
import sys

import klayout.db as kdb

build = os.environ.get("BUILD_DIR", "build/pixel_aggregator")
design = os.environ.get("DESIGN", "pixel_aggregator")
platform = os.environ["PLATFORM_DIR"]
views = os.environ.get("VIEWS_DIR", f"{build}/views")
gds = sys.argv[1] if len(sys.argv) > 1 else f"{views}/{design}.gds"
def_file = sys.argv[2] if len(sys.argv) > 2 else f"{build}/9_final.def"

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"views: check gds failed: {message}")
    sys.exit(1)


for name in (gds, def_file):
    if not os.path.isfile(name) or os.path.getsize(name) == 0:
        fail(f"{name} is missing or empty")

# Layer numbers from the platform's stream map: drawn and fill datatypes.
drawn = {}
fill = {}
with open(f"{platform}/sg13g2.map") as stream_map:
    for line in stream_map:
        words = line.split()
        if len(words) == 4 and words[0] in METALS:
            if "NET" in words[1].split(","):
                drawn[words[0]] = (int(words[2]), int(words[3]))
            elif words[1] == "FILL":
                fill[words[0]] = (int(words[2]), int(words[3]))
for metal in METALS:
    if metal not in drawn:
        fail(f"the stream map gives no drawn layer for {metal}")

# The DEF's die and its pad and SRAM instances, by master.
with open(def_file) as channel:
    text = channel.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not (units and die and components):
    fail(f"{def_file} has no UNITS, DIEAREA or COMPONENTS section")
scale = int(units.group(1))
die_width = (int(die.group(3)) - int(die.group(1))) / scale
die_height = (int(die.group(4)) - int(die.group(2))) / scale
expected = collections.Counter()
for master in re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M):
    if master.startswith(("sg13g2_IOPad", "RM_IHPSG13", "bondpad")):
        expected[master] += 1
if not expected:
    fail(f"{def_file} lists no pad or SRAM instance")

try:
    layout = kdb.Layout()
    layout.read(gds)
except RuntimeError as error:
    fail(f"KLayout cannot read {gds}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, expected [{design!r}]")
top = layout.top_cell()
print(f"views: gds top cell {design}, {layout.cells()} cells")

# Instances by cell name over the whole hierarchy.
found = collections.Counter()
iterator = top.begin_instances_rec()
while not iterator.at_end():
    found[layout.cell(iterator.inst_cell().cell_index()).name] += 1
    iterator.next()
seal = [name for name in found if name.lower().startswith("sealring")]
if not seal:
    fail("no seal ring cell is placed")
for master, count in sorted(expected.items()):
    if found[master] != count:
        fail(f"{found[master]} instances of {master}, the DEF has {count}")
print(f"views: gds seal ring {seal[0]}; " +
      ", ".join(f"{count} {master}" for master, count in sorted(expected.items())))

# Outline: the seal ring and fill stay within the die, and the drawn metal
# reaches its edges.
box = top.dbbox()
width, height = box.width(), box.height()
if abs(width - die_width) > 1.0 or abs(height - die_height) > 1.0:
    fail(f"the layout is {width:.2f} by {height:.2f} um, the die {die_width:.2f} by {die_height:.2f} um")
print(f"views: gds outline {width:.2f} by {height:.2f} um, die {die_width:.2f} by {die_height:.2f} um")

# Every routing metal carries shapes, and each with a fill layer carries fill.
def has_shapes(pair):
    layer = layout.find_layer(*pair)
    return layer is not None and not top.begin_shapes_rec(layer).at_end()


for metal in METALS:
    if not has_shapes(drawn[metal]):
        fail(f"no shape on {metal} {drawn[metal]}")
    if metal in fill and not has_shapes(fill[metal]):
        fail(f"no fill on {metal} {fill[metal]}")
print("views: gds shapes on " + ", ".join(METALS) + "; fill on " + ", ".join(m for m in METALS if m in fill))
print("views: gds read back")
