import os
import random
import re

import numpy
import odb
from openroad import Design, Tech

BUILD_DIR = os.environ.get("BUILD_DIR", "build/pixel_aggregator")
PARASITICS = os.environ.get("SIGNOFF_PARASITICS", "build/signoff/pixel_aggregator/parasitics")
WORK = os.environ.get("WIRE_RC_WORK", f"{BUILD_DIR}/wire_rc")
PASS = os.environ.get("WIRE_RC_PASS", "the current build")
OUTPUT = "flow/wire_rc.tcl"
REPORT = "runs/wire_rc_fit.txt"

CORNERS = {"slow": "slow_1p08V_125C.spef", "fast": "fast_1p32V_m40C.spef"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FITTED = LAYERS[1:]
BINS = [(0, 5), (5, 20), (20, 50), (50, 1e9)]
PER_BIN = 1000
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}

# Below 20 fF the via cuts make most of a net's resistance, and its wire
# delay is small, so resistance is fitted on the larger nets only.
RESISTANCE_FROM = 20


def read_spef(path):
    """Wire capacitance in fF, resistance in ohm and pins of every net."""
    names = {}
    nets = {}
    scale = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                scale[line[1]] = float(value) * {"PF": 1e3, "FF": 1, "OHM": 1, "KOHM": 1e3}[unit]
            elif line.startswith("*D_NET"):
                name = line.split()[1]
                net = nets[names.get(name, name).replace("\\", "")] = {"cap": 0.0, "res": 0.0, "pins": set()}
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.strip()
            elif line.startswith("*END"):
                section = None
            elif section is None and re.match(r"\*\d+ ", line):
                key, value = line.split()
                names[key] = value
            elif section == "*CONN" and line.startswith(("*I", "*P")):
                instance, _, terminal = line.split()[1].rpartition(":")
                pin = f"{names.get(instance, instance)}:{terminal}" if instance else terminal
                net["pins"].add(names.get(pin, pin).replace("\\", ""))
            elif section == "*CAP":
                net["cap"] += float(line.split()[-1]) * scale["C"]
            elif section == "*RES":
                net["res"] += float(line.split()[-1]) * scale["R"]
    return nets


def estimate(mode, name):
    design.evalTclString(f"estimate_parasitics -{mode} -spef_file {WORK}/{name}.spef")
    return read_spef(f"{WORK}/{name}_func_slow.spef")


def routed_wire(net):
    """Routed length per layer in um and the number of via cuts."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    cuts = 0
    walk = odb.dbWirePathItr()
    walk.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while walk.getNextPath(path):
        while walk.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                cuts += 1
            elif box.getTechLayer().getName() in lengths:
                lengths[box.getTechLayer().getName()] += abs(box.getDX() - box.getDY()) / units
    return lengths, cuts


def fit(matrix, target):
    """Least squares on the log of the ratio, with outliers weighted down."""
    values, *_ = numpy.linalg.lstsq(matrix / target[:, None], numpy.ones(len(target)), rcond=None)
    for _ in range(30):
        predicted = matrix @ values
        error = numpy.log(predicted / target)
        limit = 1.5 * numpy.median(numpy.abs(error))
        weights = numpy.minimum(1, numpy.sqrt(limit / numpy.abs(error)))
        step, *_ = numpy.linalg.lstsq(matrix / predicted[:, None] * weights[:, None], -error * weights, rcond=None)
        values = numpy.maximum(values + step, 1e-6)
    return values


def spread(estimated, extracted, cap):
    ratio = estimated / extracted
    cells = []
    for low, high in BINS + [(0, 1e9)]:
        chosen = ratio[(cap >= low) & (cap < high)]
        if len(chosen) == 0:
            cells.append("-")
            continue
        p10, p50, p90 = numpy.percentile(chosen, [10, 50, 90])
        cells.append(f"{p50:5.2f} {p10:4.2f}-{p90:4.2f}")
    return "".join(f"{cell:>17}" for cell in cells)


def worst_slack(delay, scene):
    """Worst slack over the path groups and the number of failing endpoints."""
    design.evalTclString("estimate_parasitics -global_routing")
    paths = f"find_timing_paths -path_delay {delay} -scenes {scene} -slack_max 0 -group_path_count 100000 -endpoint_path_count 1"
    slacks = design.evalTclString(f"lmap path [{paths}] {{get_property $path slack}}").split()
    return min(float(slack) for slack in slacks), len(slacks)


os.makedirs(WORK, exist_ok=True)

# PLATFORM VALUES
with open(f"{os.environ['PLATFORM_DIR']}/setRC.tcl") as platform_file:
    platform_text = platform_file.read()
platform = {}
for layer, resistance, capacitance in re.findall(r"-layer (\S+) -resistance (\S+) -capacitance (\S+)", platform_text):
    platform[layer] = (float(resistance) * 1e3, float(capacitance) * 1e3)
for kind, resistance, capacitance in re.findall(r"set_wire_rc -(\w+) -resistance (\S+) -capacitance (\S+)", platform_text):
    platform[kind] = (float(resistance) * 1e3, float(capacitance) * 1e3)

# EXTRACTION
extracted = {corner: read_spef(f"{PARASITICS}/{file}") for corner, file in CORNERS.items()}

# ESTIMATES
tech = Tech()
design = Design(tech)
design.readDb(f"{BUILD_DIR}/9_1_grt.odb")
design.evalTclString(f"source {os.environ.get('FLOW_DIR', 'flow')}/scenes.tcl")
platform_route = estimate("global_routing", "route_platform")
platform_place = estimate("placement", "place_platform")

# Each layer in turn gets 1 fF/um with every other layer and via at zero,
# so that the estimate's capacitance reads as its length on that layer.
guide = {}
for layer in LAYERS:
    for other in LAYERS:
        value = 0.001 if other == layer else 0
        design.evalTclString(f"set_layer_rc -layer {other} -resistance 0 -capacitance {value}")
    for via in ["Via1", "Via2", "Via3", "Via4"]:
        design.evalTclString(f"set_layer_rc -via {via} -resistance 0")
    guide[layer] = estimate("global_routing", f"route_{layer}")

# Signal nets carry only capacitance here and clock nets only resistance, so
# one run gives both the Steiner length and the estimator's clock nets. The
# pins keep a resistance of one milliohm.
design.evalTclString("set_wire_rc -signal -resistance 0 -capacitance 0.001")
design.evalTclString("set_wire_rc -clock -resistance 0.001 -capacitance 0")
steiner = estimate("placement", "place_unit")
clock_nets = {name for name, net in steiner.items() if net["cap"] == 0 and net["res"] > 0.1}

# SAMPLE
matching = [name for name, net in extracted["slow"].items()
            if name in platform_route and net["pins"] == platform_route[name]["pins"]
            and name not in SUPPLIES and net["cap"] > 0 and steiner[name]["cap"] + steiner[name]["res"] > 0.1]
random.seed(1)
signal = []
for low, high in BINS:
    members = [name for name in matching if name not in clock_nets and low <= extracted["slow"][name]["cap"] < high]
    signal += random.sample(members, min(PER_BIN, len(members)))
held_out = set(random.sample(signal, len(signal) // 2))
groups = {
    "fit": [name for name in signal if name not in held_out],
    "held out": [name for name in signal if name in held_out],
    "clock": [name for name in matching if name in clock_nets],
}

final = odb.dbDatabase.create()
odb.read_db(final, f"{BUILD_DIR}/9_final.odb")
units = final.getChip().getBlock().getDbUnitsPerMicron()
final_nets = {net.getName().replace("\\", ""): net for net in final.getChip().getBlock().getNets()}
routed = {name: routed_wire(final_nets[name]) for name in signal}

# MODEL PER NET
# The estimate's own via and pin resistance stays at the platform's values
# and is taken out of the target before the fit.
data = {}
for group, names in groups.items():
    clock = group == "clock"
    kind = "clock" if clock else "signal"
    lengths = numpy.array([[guide[layer][name]["cap"] for layer in FITTED] for name in names])
    steiner_length = numpy.array([steiner[name]["res" if clock else "cap"] for name in names])
    route_res = numpy.array([platform_route[name]["res"] for name in names])
    place_res = numpy.array([platform_place[name]["res"] for name in names])
    data[group] = {
        "lengths": lengths,
        "steiner": steiner_length,
        "route_via": route_res - lengths @ [platform[layer][0] for layer in FITTED],
        "place_via": place_res - steiner_length * platform[kind][0],
        "route_cap": numpy.array([platform_route[name]["cap"] for name in names]),
        "route_res": route_res,
        "place_cap": numpy.array([platform_place[name]["cap"] for name in names]),
        "place_res": place_res,
    }

# FIT
result = {}
for corner in CORNERS:
    for group, names in groups.items():
        data[group][corner] = {key: numpy.array([extracted[corner][name][key] for name in names]) for key in ("cap", "res")}
    train = data["fit"]
    clock = data["clock"]
    wide = train["slow"]["cap"] >= RESISTANCE_FROM
    wide_clock = clock["slow"]["cap"] >= RESISTANCE_FROM
    result[corner] = {
        "layer_cap": fit(train["lengths"], train[corner]["cap"]),
        "layer_res": fit(train["lengths"][wide], (train[corner]["res"] - train["route_via"])[wide]),
        "signal": (fit(train["steiner"][wide, None], (train[corner]["res"] - train["place_via"])[wide])[0],
                   fit(train["steiner"][:, None], train[corner]["cap"])[0]),
        "clock": (fit(clock["steiner"][wide_clock, None], (clock[corner]["res"] - clock["place_via"])[wide_clock])[0],
                  fit(clock["steiner"][:, None], clock[corner]["cap"])[0]),
    }

# TCL
with open(OUTPUT, "w") as tcl:
    tcl.write(f"# Generated by flow/wire_rc_fit.py from {PASS}'s 9_1_grt.odb, 9_final.odb and the sign-off extraction of 9_final.odb\n")
    tcl.write("# Sourced after the platform's setRC.tcl, once the scenes or corners are defined. Metal1 and the vias keep the platform's values.\n")
    for corner, values in result.items():
        tcl.write(f"\n# {corner.upper()} CORNER\n")
        tcl.write(f"foreach scene [get_scenes *{corner}] {{\n")
        for layer, resistance, capacitance in zip(FITTED, values["layer_res"], values["layer_cap"]):
            tcl.write(f"  set_layer_rc -corner $scene -layer {layer} -resistance {resistance / 1e3:.5E} -capacitance {capacitance / 1e3:.5E}\n")
        for kind in ("signal", "clock"):
            resistance, capacitance = values[kind]
            tcl.write(f"  set_wire_rc -corner $scene -{kind} -resistance {resistance / 1e3:.5E} -capacitance {capacitance / 1e3:.5E}\n")
        tcl.write("}\n")

# SLACK AT GLOBAL ROUTING
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/setRC.tcl")
slack_platform = (worst_slack("max", "func_slow"), worst_slack("min", "func_fast"))
design.evalTclString(f"source {OUTPUT}")
slack_fitted = (worst_slack("max", "func_slow"), worst_slack("min", "func_fast"))

# REPORT
routed_total = sum(sum(routed[name][0].values()) for name in signal)
guide_total = sum(guide[layer][name]["cap"] for layer in FITTED for name in signal)
cut_share = numpy.median([20 * routed[name][1] / extracted["slow"][name]["res"] for name in signal])
with open(REPORT, "w") as report:
    report.write(f"Wire RC fit: estimates on {PASS}'s 9_1_grt.odb against the sign-off extraction of its 9_final.odb\n\n")
    report.write(f"{len(matching) - len(groups['clock'])} signal nets keep their pins from global routing to the final layout. "
                 f"{len(signal)} of them are sampled, up to {PER_BIN} per bin of extracted wire capacitance, "
                 f"and split at random into {len(groups['fit'])} fitted and {len(groups['held out'])} held out. "
                 f"The clock values come from all {len(groups['clock'])} clock nets.\n")
    report.write(f"The sampled nets are routed on {routed_total / guide_total:.2f} times their guide length. "
                 f"Via cuts at the sign-off's 20 ohm make a median {100 * cut_share:.0f}% of their extracted resistance, "
                 f"so the fitted resistance per um is an effective figure. It is fitted on nets of {RESISTANCE_FROM} fF and more.\n")
    report.write("The slow and fast extractions are the typical one with capacitance scaled by 1.12 and 0.88, so the fitted "
                 "capacitance scales the same way and the resistance is equal.\n")
    for corner, values in result.items():
        report.write(f"\n{corner.upper()} CORNER\n\n")
        report.write(f"{'':8}{'ohm/um platform':>17}{'fitted':>8}{'fF/um platform':>16}{'fitted':>8}\n")
        rows = [(layer, platform[layer], (res, cap)) for layer, res, cap in zip(FITTED, values["layer_res"], values["layer_cap"])]
        rows += [(kind, platform[kind], values[kind]) for kind in ("signal", "clock")]
        for name, before, after in rows:
            report.write(f"{name:8}{before[0]:17.3f}{after[0]:8.3f}{before[1]:16.4f}{after[1]:8.4f}\n")
        report.write("\nEstimate over extraction per net, median and 10th-90th percentile, by extracted wire capacitance at slow\n\n")
        header = "".join(f"{f'{low}-{high} fF' if high < 1e9 else f'over {low} fF':>17}" for low, high in BINS)
        report.write(f"{'':34}{header}{'all':>17}\n")
        for group in groups:
            part = data[group]
            cap = part["slow"]["cap"]
            kind = "clock" if group == "clock" else "signal"
            rows = [
                ("placement C", part["place_cap"], part["steiner"] * values[kind][1], part[corner]["cap"]),
                ("placement R", part["place_res"], part["steiner"] * values[kind][0] + part["place_via"], part[corner]["res"]),
            ]
            if group != "clock":
                rows = [
                    ("global route C", part["route_cap"], part["lengths"] @ values["layer_cap"], part[corner]["cap"]),
                    ("global route R", part["route_res"], part["lengths"] @ values["layer_res"] + part["route_via"], part[corner]["res"]),
                ] + rows
            for label, before, after, target in rows:
                report.write(f"{label:15}{group:>9}  platform{spread(before, target, cap)}\n")
                report.write(f"{'':24}    fitted{spread(after, target, cap)}\n")
    report.write("\nWorst slack and failing endpoints on 9_1_grt.odb with global-routing parasitics\n\n")
    report.write(f"{'':22}{'platform':>16}{'fitted':>16}\n")
    for label, before, after in zip(("setup at func_slow", "hold at func_fast"), slack_platform, slack_fitted):
        report.write(f"{label:22}{before[0]:9.3f} ns {before[1]:4}{after[0]:9.3f} ns {after[1]:4}\n")
