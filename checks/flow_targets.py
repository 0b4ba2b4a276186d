import argparse
import os
import re

import verdict
from verdict import BUILD_DIR

# BOUNDS
# The release's own targets for the back end: the routed database before the
# ECO stage within 0.3 ns of the setup slack that global routing left after
# repair, and an ECO stage whose kept round, at most the second, meets every
# class that sign-off judges.
ROUTED_FROM_GLOBAL_NS = 0.3
ECO_ROUNDS_MAX = 2

parser = argparse.ArgumentParser(description="Setup at global routing against the routed database, and the ECO rounds.")
parser.add_argument("--reports", default=f"{BUILD_DIR}/reports")
parser.add_argument("--plant-fault", action="store_true", help="read the routed setup slack 0.5 ns lower")
verdict.add_options(parser, timeout=60)
arguments = parser.parse_args()

report = verdict.Report("flow_targets", arguments.out_dir)
lines = report.lines


def check():
    global_path = os.path.join(arguments.reports, "9_1_worst_slack.txt")
    rounds_path = os.path.join(arguments.reports, "9_3_eco_rounds.txt")
    for path in (global_path, rounds_path):
        if not os.path.isfile(path):
            raise verdict.CheckError(f"{path} does not exist")

    with open(global_path) as stream:
        found = re.findall(r"^worst slack max (\S+)$", stream.read(), re.M)
    if len(found) != 1:
        raise verdict.CheckError(f"{global_path} does not give one worst setup slack")
    global_slack = float(found[0])

    rows = {}
    kept = None
    with open(rounds_path) as stream:
        header = stream.readline().split()
        if header[:4] != ["round", "wns_core", "wns", "tns"]:
            raise verdict.CheckError(f"{rounds_path} has an unknown header")
        for text in stream:
            fields = text.split()
            match = re.match(r"the database is round (\d+)'s", text)
            if match:
                kept = int(match.group(1))
            elif fields and fields[0].isdigit() and len(fields) == len(header):
                rows[int(fields[0])] = dict(zip(header, fields))
            elif text.strip():
                raise verdict.CheckError(f"{rounds_path}: cannot read '{text.strip()}'")
    if 0 not in rows or kept is None or kept not in rows:
        raise verdict.CheckError(f"{rounds_path} lacks the routed row or the kept round")

    routed = float(rows[0]["wns_core"]) - (0.5 if arguments.plant_fault else 0.0)
    if arguments.plant_fault:
        lines.append("Fault planted: the routed setup slack is read 0.5 ns lower.")
    final = rows[kept]
    misses = sum(int(final[name]) for name in ("setup_n", "hold_n", "slew", "cap"))
    gap = routed - global_slack
    correlated = abs(gap) <= ROUTED_FROM_GLOBAL_NS
    converged = kept <= ECO_ROUNDS_MAX and misses == 0
    lines.append(f"{'figure':52} {'value':>9}  result")
    lines.append(f"{'setup at slow after repair, global routing (ns)':52} {global_slack:9.3f}")
    lines.append(f"{'setup at slow on the routed database (ns)':52} {routed:9.3f}")
    lines.append(f"{'routed less global routing (ns)':52} {gap:9.3f}  "
                 f"{'pass' if correlated else f'over {ROUTED_FROM_GLOBAL_NS}'}")
    lines.append(f"{'ECO round kept':52} {kept:9d}  "
                 f"{'pass' if converged else f'over {ECO_ROUNDS_MAX} rounds or {misses} misses left'}")
    lines.append(f"{'setup, hold, slew and capacitance misses left':52} {misses:9d}")
    figures = f"routed setup {routed:.3f} ns against {global_slack:.3f} at global routing, ECO round {kept} kept with {misses} misses"
    return correlated and converged, figures


report.guard(arguments.timeout)
report.run(check)
