import argparse
import math
import os

import odb

import verdict
from verdict import BUILD_DIR, REPOSITORY, makefile_value

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NETS = ["VDD", "VSS"]
TOUCH_UM = 0.001

parser = argparse.ArgumentParser(
    description="DC current of each supply pad against the electromigration limit of its connection to the core ring.")
parser.add_argument("--odb", default=f"{BUILD_DIR}/9_final.odb")
parser.add_argument("--ir", default=f"{REPOSITORY}/build/signoff/pixel_aggregator/ir",
                    help="folder with the sign-off run's VDD.current.csv and VSS.current.csv")
parser.add_argument("--tech-lef", help="technology LEF (default: lef/sg13g2_tech.lef under PLATFORM_DIR)")
verdict.add_options(parser, timeout=900)
parser.add_argument("--plant-fault", action="store_true",
                    help="raise the current at the first pad with a connection to 1.5 times its limit")
arguments = parser.parse_args()

report = verdict.Report("pad_current", arguments.out_dir)
lines = report.lines


# CURRENT DENSITY LIMITS
# Routing layers give mA per um of width. Cut layers give mA per um2 of cut
# area, as the LEF reference defines DCCURRENTDENSITY for them.
def density_limits(path):
    limits = {}
    layer = None
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            words = text.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2 and layer is None:
                layer = words[1]
            elif words[:1] == ["END"] and words[1:] == [layer]:
                layer = None
            elif layer and words[:1] == ["DCCURRENTDENSITY"]:
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise RuntimeError(f"{path} line {number}: DCCURRENTDENSITY of {layer} is not a single average")
                limits[layer] = float(words[2])
    if not limits:
        raise RuntimeError(f"{path} gives no DCCURRENTDENSITY")
    return limits


def inside(point, box):
    x, y = point
    return box[0] - TOUCH_UM <= x <= box[2] + TOUCH_UM and box[1] - TOUCH_UM <= y <= box[3] + TOUCH_UM


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# PADS AND CONNECTIONS
# A supply pad is the pad in front of a bond pad that carries one of the net's
# block pins, since sign-off feeds the net at those pins. Its connection is
# every strap of the net that lands on the pad's own pins and reaches the core
# ring, with the via arrays at both of its ends.
def survey(block, net_name, limits):
    units = block.getDbUnitsPerMicron()

    def microns(rect):
        return tuple(value / units for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    net = block.findNet(net_name)
    if net is None:
        raise RuntimeError(f"the database has no net {net_name}")
    core = microns(block.getCoreArea())
    pads = [inst for inst in block.getInsts() if inst.isPlaced()
            and inst.getMaster().getType().startswith("PAD") and inst.getMaster().getType() != "PAD_SPACER"]
    wires, vias, rings = [], [], []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                vias.append((box, microns(box)))
            elif box.getWireShapeType() == "RING":
                rings.append((box.getTechLayer().getName(), microns(box)))
            else:
                wires.append((box.getTechLayer().getName(), microns(box)))

    found = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for pin in bpin.getBoxes():
                source = (pin.getTechLayer().getName(), microns(pin))
                near = [inst for inst in pads if touch(microns(inst.getBBox()), source[1])]
                if len(near) != 1:
                    raise RuntimeError(f"{net_name} pin at {source[1]} touches {len(near)} pads")
                found.append((near[0], source))

    result = []
    for inst, source in found:
        box = microns(inst.getBBox())
        pins = [(shape_layer.getName(), microns(rect)) for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getNet().getName() == net_name
                for shape_layer, rect in iterm.getGeometries()]
        west_or_east = box[2] <= core[0] or box[0] >= core[2]
        straps = []
        for layer, wire in wires:
            if not overlap(wire, box) or (inside(wire[:2], box) and inside(wire[2:], box)):
                continue
            if not any(overlap(wire, pin) for _, pin in pins) or not any(touch(wire, ring) for _, ring in rings):
                continue
            if layer not in limits:
                raise RuntimeError(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
            width = wire[3] - wire[1] if west_or_east else wire[2] - wire[0]
            # Via arrays side by side at one end share its current, so an end's
            # limit is their sum. Other vias under the strap are not its ends.
            ends = {"pad": [], "ring": []}
            for via, area in vias:
                if not overlap(area, wire):
                    continue
                shapes = (via.getBlockVia() or via.getTechVia()).getBoxes()
                metals = {shape.getTechLayer().getName() for shape in shapes if shape.getTechLayer().getType() == "ROUTING"}
                cuts = [shape for shape in shapes if shape.getTechLayer().getType() == "CUT"]
                if layer not in metals or not cuts:
                    continue
                if any(other in metals - {layer} and overlap(area, target) for other, target in pins):
                    end = "pad"
                elif any(other in metals - {layer} and overlap(area, target) for other, target in rings):
                    end = "ring"
                else:
                    continue
                cut = cuts[0].getTechLayer().getName()
                if cut not in limits:
                    raise RuntimeError(f"{cut} has no DCCURRENTDENSITY in the technology LEF")
                cut_area = sum(shape.getDX() * shape.getDY() for shape in cuts) / units ** 2
                ends[end].append((len(cuts), cut_area * limits[cut]))
            straps.append({"layer": layer, "width": width, "metal": width * limits[layer],
                           "vias": {end: (sum(via[0] for via in arrays), sum(via[1] for via in arrays))
                                    for end, arrays in ends.items() if arrays}})
        result.append({"pad": inst.getName(), "net": net_name, "source": source, "straps": straps})
    return result


# SEGMENT CURRENTS
# Every line must parse. The current entering at a pad is the sum over the
# segments, on any layer, that leave the area of its block pin. The bond pad
# there holds no load, and the solver may feed it on every metal.
def entering(path, pads, layers):
    totals = [0.0] * len(pads)
    crossings = [0] * len(pads)
    count = 0
    with open(path) as stream:
        header = stream.readline().rstrip("\r\n").split(",")
        if header != HEADER:
            raise RuntimeError(f"{path}: header is {header}, expected {HEADER}")
        for number, text in enumerate(stream, 2):
            fields = text.rstrip("\r\n").split(",")
            try:
                if len(fields) != 7 or fields[0] not in layers or fields[3] not in layers:
                    raise ValueError
                values = [float(fields[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise RuntimeError(f"{path} line {number} cannot be read: {text.strip()[:80]}")
            count += 1
            for index, pad in enumerate(pads):
                box = pad["source"][1]
                if inside(values[0:2], box) != inside(values[2:4], box):
                    totals[index] += abs(values[4])
                    crossings[index] += 1
    if count == 0:
        raise RuntimeError(f"{path} has no segments")
    for index, pad in enumerate(pads):
        if crossings[index] == 0:
            raise RuntimeError(f"{path}: no segment leaves the block pin of {pad['pad']}, "
                               f"so the file does not belong to this database")
    return totals, count


report.guard(arguments.timeout)

try:
    tech_lef = arguments.tech_lef or os.path.join(makefile_value("PLATFORM_DIR"), "lef", "sg13g2_tech.lef")
    limits = density_limits(tech_lef)
    if not os.path.isfile(arguments.odb):
        raise RuntimeError(f"{arguments.odb} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    layers = {layer.getName() for layer in db.getTech().getLayers()}

    pads = []
    segments = {}
    for net in NETS:
        found = survey(block, net, limits)
        if not found:
            raise RuntimeError(f"{net} has no block pin on a pad")
        totals, segments[net] = entering(os.path.join(arguments.ir, f"{net}.current.csv"), found, layers)
        for pad, total in zip(found, totals):
            pad["current"] = 1e3 * total
        pads += found
except Exception as error:
    report.finish(False, f"cannot run: {error}")

for pad in pads:
    pad["limit"] = sum(min([strap["metal"]] + [via[1] for via in strap["vias"].values()]) for strap in pad["straps"])

if arguments.plant_fault:
    victim = next((pad for pad in pads if pad["limit"] > 0), pads[0])
    victim["current"] = max(victim["current"], 1.5 * victim["limit"])
    lines.append(f"Fault planted: the current entering at {victim['pad']} is raised to {victim['current']:.1f} mA.")
    lines.append("")

# TABLE
lines.append(f"Currents from {arguments.ir}, connections from {arguments.odb}, limits from {tech_lef}.")
lines.append("A pad's limit is the sum over its straps to the core ring, each taken at its weakest part: the strap's")
lines.append("width times the layer's DCCURRENTDENSITY, or a via array's cut area times the cut layer's.")
lines.append("The whole pad current is held against the pad's own straps, although some of it reaches the core ring")
lines.append("through the pad ring's supply bus and the straps on neighbouring pads.")
lines.append("")
lines.append(f"{'net':4} {'pad':20} {'current mA':>10} {'limit mA':>9} {'margin mA':>10} {'margin %':>9}  connection")
failures = []
for pad in pads:
    margin = pad["limit"] - pad["current"]
    share = 100 * margin / pad["limit"] if pad["limit"] else -100.0
    parts = []
    for strap in pad["straps"]:
        parts.append(f"{strap['layer']} {strap['width']:.2f} um {strap['metal']:.0f} mA" + "".join(
            f", {end} vias {cuts} cuts {limit:.0f} mA" for end, (cuts, limit) in strap["vias"].items()))
    if margin < 0 or not pad["straps"]:
        failures.append(pad["pad"])
    lines.append(f"{pad['net']:4} {pad['pad']:20} {pad['current']:10.2f} {pad['limit']:9.1f} {margin:10.1f} {share:9.1f}  "
                 + ("; ".join(parts) or "none, no strap from this pad to the core ring"))
lines.append("")
totals = [f"{net} {sum(pad['current'] for pad in pads if pad['net'] == net):.1f} mA over {segments[net]} segments"
          for net in NETS]
lines.append(f"Total current entering: {', '.join(totals)}.")

worst = min(pads, key=lambda pad: pad["limit"] - pad["current"])
figures = (f"{len(pads)} supply pads, worst {worst['pad']} {worst['current']:.1f} mA against {worst['limit']:.1f} mA")
if failures:
    figures += f", {len(failures)} over their limit or without a connection ({' '.join(failures)})"
report.finish(not failures, figures)
