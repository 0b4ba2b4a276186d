import klayout.db as kdb

source = globals()["input"]
target = globals()["output"]

layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu

# RULES
# Keep-out distance from each front-end layer in um, the larger of the
# Activ:filler and GatPoly:filler rules (SG13G2 Layout Rules, 5.6 and 5.9).
# The nofill layers are only kept clear.
KEEP_OUT = {
    (1, 0): 1.1,    # Activ, GFil.d
    (5, 0): 1.1,    # GatPoly, AFil.c and GFil.d
    (6, 0): 1.1,    # Cont, AFil.c and GFil.d
    (14, 0): 1.1,   # pSD, GFil.d
    (7, 21): 1.1,   # nSD:block, GFil.d
    (28, 0): 1.1,   # SalBlock, GFil.d
    (31, 0): 1.1,   # NWell, AFil.d and GFil.e
    (32, 0): 1.1,   # nBuLay, AFil.d and GFil.e
    (26, 0): 1.1,   # TRANS, AFil.e and GFil.f
    (46, 21): 1.5,  # PWell:block, AFil.i
    (1, 23): 0.0,   # Activ:nofill
    (5, 23): 0.0,   # GatPoly:nofill
}
OUTLINE_MARGIN = max(KEEP_OUT.values())

ROUTING = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}  # metal and via layer numbers
EDGE_SEAL = (39, 0)

FILL_CELL = "ActGatP_FILL_CELL"

# TILE
# A dummy transistor on a 5.8 x 5.0 um pitch: a 4.0 um Activ square under a
# 5.0 x 3.4 um GatPoly bar, which overhangs it by 0.5 um at each end (GFil.j).
# Abutting tiles leave 1.8 um (x) and 1.0 um (y) between Activ squares, and
# 0.8 um and 1.6 um between GatPoly bars (GFil.c). All tiles share one grid
# from the origin, which keeps every edge on the 5 nm manufacturing grid.
PITCH = kdb.DBox(0, 0, 5.8, 5.0)
ACTIV_BOX = kdb.DBox(0.9, 0.5, 4.9, 4.5)
GATPOLY_BOX = kdb.DBox(0.4, 0.8, 5.4, 4.2)

# KLayout ends with status 0 on sys.exit with a message, so errors are raised.
if layout.has_cell(FILL_CELL):
    raise RuntimeError(f"fill_front: {source} already holds {FILL_CELL}")

# SEAL RING
edge_seal_layer = layout.find_layer(*EDGE_SEAL)
if edge_seal_layer is None:
    raise RuntimeError(f"fill_front: {source} has no seal ring")
frame = kdb.Region(top.begin_shapes_rec(edge_seal_layer)).holes()
if frame.is_empty():
    raise RuntimeError(f"fill_front: the seal ring of {source} encloses nothing")

# CELL OUTLINES
# Every cell that draws more than metal and vias is kept out by its outline,
# so the fill never lies over a cell. The seal ring and the top cell's own
# shapes are kept out by their front-end shapes instead.
device_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in ROUTING]
outlined_cells = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox(edge_seal_layer).empty() and any(not cell.bbox(layer).empty() for layer in device_layers):
        outlined_cells.add(index)

outlines = kdb.Region()
for instance in top.each_inst():
    if instance.cell_index in outlined_cells:
        outlines.insert(instance.bbox())

keep_out = outlines.sized(round(OUTLINE_MARGIN / dbu))
for (number, datatype), distance in KEEP_OUT.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(outlined_cells))
    keep_out += kdb.Region(shapes).sized(round(distance / dbu))

region = frame - keep_out

# FILL
fill_cell = layout.create_cell(FILL_CELL)
fill_cell.shapes(layout.layer(1, 22)).insert(ACTIV_BOX)
fill_cell.shapes(layout.layer(5, 22)).insert(GATPOLY_BOX)

footprint = PITCH.to_itype(dbu)
top.fill_region(region, fill_cell.cell_index(), footprint, kdb.Vector(footprint.width(), 0),
                kdb.Vector(0, footprint.height()), kdb.Point(0, 0))

tiles = sum(instance.size() for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index())
die_area = top.dbbox().area()
print(f"fill_front: {tiles} tiles, Activ +{100 * tiles * ACTIV_BOX.area() / die_area:.1f}%, "
      f"GatPoly +{100 * tiles * GATPOLY_BOX.area() / die_area:.1f}% of the die")

layout.write(target)
