import argparse
import collections
import os

import odb

import verdict
from verdict import BUILD_DIR

PLAN_PCT = 52.0
TOLERANCE_PCT = 1.0

parser = argparse.ArgumentParser(description="Core utilization at the floorplan and in the final database.")
parser.add_argument("--floorplan", default=f"{BUILD_DIR}/2_floorplan.odb")
parser.add_argument("--final", default=f"{BUILD_DIR}/9_final.odb")
verdict.add_options(parser, timeout=600)
parser.add_argument("--plant-fault", action="store_true",
                    help="remove every tenth standard cell from the floorplan after reading it")
arguments = parser.parse_args()

report = verdict.Report("utilization", arguments.out_dir)
lines = report.lines


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db.getChip().getBlock()


# Fill and decap cells are both CORE SPACER in the kit's LEF.
def survey(block):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    by_master = collections.Counter()
    cells = 0
    fill = sram = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units ** 2
        if master.isBlock():
            sram += area
        elif master.getType() == "CORE_SPACER":
            fill += area
        elif master.isCore():
            cells += 1
            by_master[master.getName()] += area
    cell_area = sum(by_master.values())
    return {
        "core": core_area,
        "core_box": tuple(value / units for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())),
        "cells": cells,
        "cell_area": cell_area,
        "by_master": by_master,
        "sram": sram,
        "fill": fill,
        "utilization": 100 * (cell_area + sram) / core_area,
    }


report.guard(arguments.timeout)

try:
    # FLOORPLAN
    block = read_block(arguments.floorplan)
    if arguments.plant_fault:
        standard = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
        for inst in standard[::10]:
            odb.dbInst_destroy(inst)
        lines.append(f"Fault planted: {len(standard[::10])} of {len(standard)} standard cells removed from the floorplan.")
        lines.append("")
    plan = survey(block)
    if plan["cells"] == 0 or plan["sram"] == 0:
        raise RuntimeError(f"{arguments.floorplan} has {plan['cells']} standard cells and "
                           f"{plan['sram']:.0f} um2 of SRAM")

    # FINAL
    final = survey(read_block(arguments.final))
    if final["cells"] == 0:
        raise RuntimeError(f"{arguments.final} has no standard cells")
except Exception as error:
    report.finish(False, f"cannot run: {error}")

low, high = PLAN_PCT - TOLERANCE_PCT, PLAN_PCT + TOLERANCE_PCT
passed = low <= plan["utilization"] <= high
growth = final["utilization"] - plan["utilization"]
cell_growth = 100 * (final["cell_area"] / plan["cell_area"] - 1)

# REPORT
lines.append("Utilization is standard-cell area plus SRAM area over the core area. Fill and decap cells are left out.")
lines.append("")
lines.append(f"{'':24} {'floorplan':>16} {'final':>16}")
lines.append(f"{'database':24} {os.path.basename(arguments.floorplan):>16} {os.path.basename(arguments.final):>16}")
lines.append(f"{'core area (um2)':24} {plan['core']:16.0f} {final['core']:16.0f}")
lines.append(f"{'standard cells':24} {plan['cells']:16d} {final['cells']:16d}")
lines.append(f"{'cell area (um2)':24} {plan['cell_area']:16.0f} {final['cell_area']:16.0f}")
lines.append(f"{'SRAM area (um2)':24} {plan['sram']:16.0f} {final['sram']:16.0f}")
lines.append(f"{'fill area (um2)':24} {plan['fill']:16.0f} {final['fill']:16.0f}")
lines.append(f"{'utilization (%)':24} {plan['utilization']:16.2f} {final['utilization']:16.2f}")
lines.append("")
lines.append(f"The floorplan must lie within {low:.0f} to {high:.0f}% (plan {PLAN_PCT:.0f}%).")
lines.append(f"Growth to the final database: {growth:+.2f} points, cell area {cell_growth:+.1f}%.")
if plan["core_box"] != final["core_box"]:
    lines.append(f"Note that the core differs between the two databases: {plan['core_box']} and {final['core_box']}.")
lines.append("")

change = collections.Counter(final["by_master"])
change.subtract(plan["by_master"])
lines.append("Largest changes of cell area by master:")
lines.append("")
lines.append(f"{'master':28} {'floorplan um2':>14} {'final um2':>14} {'change um2':>14}")
for name, area in sorted(change.items(), key=lambda item: -abs(item[1]))[:10]:
    lines.append(f"{name:28} {plan['by_master'][name]:14.0f} {final['by_master'][name]:14.0f} {area:+14.0f}")

report.finish(passed, f"floorplan {plan['utilization']:.2f}% (plan {PLAN_PCT:.0f}, {low:.0f} to {high:.0f}%), "
                      f"final {final['utilization']:.2f}% ({growth:+.2f} points, cell area {cell_growth:+.1f}%)")
