import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import floorplan
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(f"{floorplan.BUILD_DIR}/6_pdn.odb")
block = design.getBlock()
db_tech = design.getDb().getTech()

STRAP_WIDTH = 30.0
STRAP_CLEARANCE = 2.0
VIA_NAME = "TopVia2EWNS"
VIA_PITCH = 1.96
VIA_ENCLOSURE = 0.55
# TopVia2 cut size and spacing, as the grid's own arrays draw them
VIA_CUT = 0.9
VIA_CUT_SPACING = 1.06

top_metal1 = db_tech.findLayer("TopMetal1")
top_metal2 = db_tech.findLayer("TopMetal2")
via = db_tech.findVia(VIA_NAME)
core = block.getCoreArea()


def rings(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getWireShapeType() == "RING":
                boxes.append(box)
    return boxes


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def top_via_boxes(net):
    """Boxes of the net's TopVia2 vias that the grid already drew. A box of
    the grid holds an array of cuts (four rows at a stripe's end on the
    ring), so the whole box is kept clear, not only its centre."""
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            tech_via, block_via = box.getTechVia(), box.getBlockVia()
            bottom = (tech_via or block_via).getBottomLayer()
            if bottom is not None and bottom.getName() == "TopMetal1":
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


# A strap may lie over a stripe of its own net where the grid has already
# joined the stripe to the ring. A cut of the strap's array there would
# overlap the grid's cuts or stand too close to them (TV2.a and TV2.b). The
# fourth pass had six such cuts at one VSS strap on the south edge; the fifth
# pass left out the positions within one pitch of the grid's via centres, and
# two cuts still overlapped the bottom row of a four-row array there. Every
# position whose cut, grown by the cut spacing, meets a box of the grid's
# vias is now left out.
def add_vias(swire, area, existing):
    x0, y0, x1, y1 = area
    margin = floorplan.dbu(block, VIA_ENCLOSURE + 0.95)
    pitch = floorplan.dbu(block, VIA_PITCH)
    keep = floorplan.dbu(block, VIA_CUT / 2 + VIA_CUT_SPACING)
    count = 0
    skipped = 0
    y = y0 + margin
    while y <= y1 - margin:
        x = x0 + margin
        while x <= x1 - margin:
            if any(x - keep < bx1 and bx0 < x + keep and y - keep < by1 and by0 < y + keep
                   for bx0, by0, bx1, by1 in existing):
                skipped += 1
            else:
                odb.dbSBox_create(swire, via, x, y, "STRIPE")
                count += 1
            x += pitch
        y += pitch
    if skipped:
        print(f"pad_straps: {skipped} cuts left out beside the grid's own TopVia2 cuts")
    return count


def outermost(boxes):
    return min(min(box.xMin(), box.yMin()) for box in boxes)


if outermost(rings(block.findNet("VDD"))) >= outermost(rings(block.findNet("VSS"))):
    sys.exit("pad_straps: the VDD ring must be the outer one")


# STRAPS FROM EVERY CORE SUPPLY PAD TO ITS RING
# The core ring keeps VDD outside and VSS inside. Each pad's supply bus lies
# across the pad near its inner edge, VSS on TopMetal1 nearest the core and
# VDD behind it on TopMetal1 and TopMetal2. A strap leaves the pad straight
# towards the core: VDD on TopMetal2 over the VSS bus, and VSS on the layer
# that crosses the VDD ring without touching it. TopVia2 arrays join a strap
# to a ring or bus of its own net on the other layer.
for inst in floorplan.chip_pads(block):
    name = floorplan.pad_name(inst)
    if not name.startswith(("vdd_", "vss_")):
        continue
    net_name = "VDD" if name.startswith("vdd_") else "VSS"
    net = block.findNet(net_name)
    side = floorplan.pad_side(name)
    vertical = side in ("north", "south")
    box = inst.getBBox()

    # The pad's bus of its own net nearest to the core, on TopMetal1 or TopMetal2
    pins = []
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getNet().getName() != net_name:
            continue
        for layer, rect in iterm.getGeometries():
            if layer.getName() not in ("TopMetal1", "TopMetal2"):
                continue
            across = rect.dx() if vertical else rect.dy()
            if across < (box.getDX() if vertical else box.getDY()) / 2:
                continue
            depth = {"south": core.yMin() - rect.yMax(), "north": rect.yMin() - core.yMax(),
                     "west": core.xMin() - rect.xMax(), "east": rect.xMin() - core.xMax()}[side]
            pins.append((depth, layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    if not pins:
        sys.exit(f"pad_straps: {inst.getName()} has no {net_name} bus across it on the top metals")
    if net_name == "VDD":
        pins = [pin for pin in pins if pin[1] == top_metal2] or pins
    _, pin_layer, pin = min(pins, key=lambda entry: entry[0])

    # The ring segment of the net on this side
    segments = []
    for ring in rings(net):
        rect = (ring.xMin(), ring.yMin(), ring.xMax(), ring.yMax())
        if vertical and rect[2] - rect[0] > rect[3] - rect[1]:
            distance = abs((rect[1] + rect[3]) / 2 - (pin[1] + pin[3]) / 2)
        elif not vertical and rect[3] - rect[1] > rect[2] - rect[0]:
            distance = abs((rect[0] + rect[2]) / 2 - (pin[0] + pin[2]) / 2)
        else:
            continue
        segments.append((distance, ring.getTechLayer(), rect))
    if not segments:
        sys.exit(f"pad_straps: no {net_name} ring segment faces {inst.getName()}")
    _, ring_layer, ring = min(segments, key=lambda entry: entry[0])

    # VDD is the outer ring, so its strap crosses no other ring. The VSS strap
    # takes the layer of the VDD ring's other direction.
    if net_name == "VDD":
        layer = top_metal2
    else:
        layer = top_metal1 if vertical else top_metal2
    # The strap slides along the pad until it stands clear of the other net's
    # stripes on its layer, which run out to the rings.
    other = block.findNet("VSS" if net_name == "VDD" else "VDD")
    clearance = floorplan.dbu(block, STRAP_CLEARANCE)
    blocked = [(wire.xMin() - clearance, wire.yMin() - clearance, wire.xMax() + clearance, wire.yMax() + clearance)
               for swire in other.getSWires() for wire in swire.getWires()
               if not wire.isVia() and wire.getTechLayer() == layer]
    half = floorplan.dbu(block, STRAP_WIDTH / 2)
    middle = (box.xMin() + box.xMax()) // 2 if vertical else (box.yMin() + box.yMax()) // 2
    low, high = (pin[0], pin[2]) if vertical else (pin[1], pin[3])
    step = floorplan.dbu(block, 0.5)
    strap = None
    for centre in sorted(range(low + half, high - half + 1, step), key=lambda value: abs(value - middle)):
        if vertical:
            trial = (centre - half, min(pin[1], ring[1]), centre + half, max(pin[3], ring[3]))
        else:
            trial = (min(pin[0], ring[0]), centre - half, max(pin[2], ring[2]), centre + half)
        if not any(x0 < trial[2] and trial[0] < x1 and y0 < trial[3] and trial[1] < y1
                   for x0, y0, x1, y1 in blocked):
            strap = trial
            break
    if strap is None:
        sys.exit(f"pad_straps: no room for a {STRAP_WIDTH:.0f} um strap at {inst.getName()}")

    existing = top_via_boxes(net)
    swire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(swire, layer, *strap, "STRIPE")
    cuts = {}
    for end, end_layer, rect in (("pad", pin_layer, pin), ("ring", ring_layer, ring)):
        cuts[end] = 0 if end_layer == layer else add_vias(swire, overlap(strap, rect), existing)
    print(f"pad_straps: {inst.getName()} {net_name} {layer.getName()} "
          f"{floorplan.microns(block, strap[2] - strap[0]):.1f} x {floorplan.microns(block, strap[3] - strap[1]):.1f} um, "
          f"TopVia2 cuts at pad {cuts['pad']}, at ring {cuts['ring']}")

# The grid reaches every cell and SRAM from the pads only through the straps.
design.evalTclString("check_power_grid -net VDD")
design.evalTclString("check_power_grid -net VSS")

design.writeDb(f"{floorplan.BUILD_DIR}/6_pdn.odb")
