import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import verdict
from verdict import BUILD_DIR, CheckError

# THE KIT'S RECOMMENDED RULES
# The sign-off run's DRC leaves out the kit's recommended rules. This check
# runs the kit's own deck on the final GDS for the tables that hold them
# (TopMetal2, pad, MIM and the npn transistors' substrate ties) with those
# rules switched on. The kit's TM2.bR does not report a wide line beside
# another wide line (checks/tm2_wide_space.drc says why), so the rule is also
# run as its text states it, by that script. The check passes only when both
# reports are empty. Density is judged by the sign-off run and is left out
# here.
TABLES = ["topmetal2", "pad", "mim", "npnsubstratetie"]
RECOMMENDED = ["TM2.bR", "Pad.fR_TM2", "MIM.gR", "npn13G2.bR", "npn13G2L.cR", "npn13G2V.cR"]

parser = argparse.ArgumentParser(description="The kit's recommended rules on the final GDS.")
parser.add_argument("--gds", default=f"{BUILD_DIR}/9_final.gds")
parser.add_argument("--topcell", default="pixel_aggregator")
verdict.add_options(parser, timeout=3600, work_dir="recommended_rules")
parser.add_argument("--plant-fault", action="store_true",
                    help="judge instead a small layout of TopMetal2 lines 100 um long: two 8 um wide and 2 um apart, "
                         "and one 3 um wide 2 um beside another 8 um wide")
arguments = parser.parse_args()

report = verdict.Report("recommended_rules", arguments.out_dir)
lines = report.lines
report.guard(arguments.timeout)

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
deck = os.path.join(kit, "libs.tech", "klayout", "tech", "drc", "run_drc.py")


def planted_layout(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.topcell)
    top_metal2 = layout.layer(134, 0)
    for x0, x1 in ((0.0, 8.0), (10.0, 18.0), (30.0, 33.0), (35.0, 43.0)):
        top.shapes(top_metal2).insert(kdb.DBox(x0, 0.0, x1, 100.0))
    layout.write(path)


def check():
    work = arguments.work_dir
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    gds = arguments.gds
    if arguments.plant_fault:
        gds = os.path.join(work, "planted.gds")
        planted_layout(gds)
        lines.append("Fault planted: the layout judged is TopMetal2 lines 100 um long, two 8 um wide and 2 um apart, "
                     "and one 3 um wide 2 um beside another 8 um wide.")
    if not os.path.isfile(gds):
        raise CheckError(f"{gds} does not exist")
    if not os.path.isfile(deck):
        raise CheckError(f"the kit's DRC runner {deck} does not exist")

    command = [os.environ.get("PYTHON_EXE", sys.executable), deck, f"--path={gds}", f"--topcell={arguments.topcell}",
               f"--run_dir={work}", "--no_density", "--mp=1"] + [f"--table={table}" for table in TABLES]
    lines.append("Command: " + " ".join(command))
    log = os.path.join(work, "run_drc.log")
    environment = dict(os.environ, KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
    with open(log, "w") as stream:
        try:
            run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=work, env=environment,
                                 timeout=arguments.timeout - 60)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the kit's deck did not finish (log {log})")
    # The kit's runner ends with code 1 when it found violations, which the
    # result database then lists; any other failure is the check's.
    with open(log, errors="replace") as stream:
        found = "Violations were detected" in stream.read()
    if run.returncode != 0 and not (run.returncode == 1 and found):
        raise CheckError(f"the kit's deck ended with code {run.returncode} (log {log})")

    # Every recommended rule must have been executed, as the deck's logs say.
    logs = ""
    for name in os.listdir(work):
        if name.endswith(".log"):
            with open(os.path.join(work, name), errors="replace") as stream:
                logs += stream.read()
    executed = set(re.findall(r"Executing rule (\S+)", logs))
    missing = [rule for rule in RECOMMENDED if rule not in executed]
    if missing:
        raise CheckError(f"the deck did not execute {', '.join(missing)} (logs in {work})")

    databases = [os.path.join(work, name) for name in os.listdir(work) if name.endswith(".lyrdb")]
    if not databases:
        raise CheckError(f"the kit's deck wrote no result database (log {log})")

    # TM2.bR as its text states it, without shielding
    own = os.path.join(work, "tm2_wide_space.lyrdb")
    own_log = os.path.join(work, "tm2_wide_space.log")
    command = ["klayout", "-b", "-r", os.path.join(verdict.REPOSITORY, "checks", "tm2_wide_space.drc"),
               "-rd", f"input={gds}", "-rd", f"topcell={arguments.topcell}", "-rd", f"report={own}"]
    lines.append("Command: " + " ".join(command))
    with open(own_log, "w") as stream:
        try:
            run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=work,
                                 timeout=arguments.timeout - 60)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the TopMetal2 space script did not finish (log {own_log})")
    with open(own_log, errors="replace") as stream:
        if run.returncode != 0 or "TM2.bR.wide markers:" not in stream.read():
            raise CheckError(f"the TopMetal2 space script failed (log {own_log})")
    if not os.path.isfile(own):
        raise CheckError(f"the TopMetal2 space script wrote no result database (log {own_log})")
    databases.append(own)
    counts = {}
    for database in databases:
        root = ElementTree.parse(database).getroot()
        items = root.find("items")
        if items is None:
            raise CheckError(f"{database} has no items section")
        for item in items.findall("item"):
            category = (item.findtext("category") or "").strip().strip("'")
            counts[category] = counts.get(category, 0) + 1
    lines.append(f"Rules executed: {len(executed)}, of which recommended: {', '.join(RECOMMENDED)}")
    for category, count in sorted(counts.items()):
        lines.append(f"{category}: {count}")
    total = sum(counts.values())
    summary = ", ".join(f"{category} {count}" for category, count in sorted(counts.items()))
    return total == 0, (f"{total} markers in the kit's tables {', '.join(TABLES)} with the recommended rules on"
                        " and in TM2.bR without shielding"
                        + (f" ({summary})" if summary else ""))


report.run(check)
