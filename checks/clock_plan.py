import argparse
import os
import statistics

import verdict
from verdict import BUILD_DIR, REPOSITORY, makefile_value

# BOUNDS
# Derived in the specification (Core clock plan). Means are over the clock
# pins below each tap, late arrivals at slow and early ones at fast.
TAP_MEANS_MAX_NS = 0.15
INSERTION_MAX_NS = {"slow_1p08V_125C": 4.6, "fast_1p32V_m40C": 1.9}
TAP_SPREAD_MAX_NS = {"slow_1p08V_125C": 1.2, "fast_1p32V_m40C": 0.5}
SRAM_LEAD_NS = {"slow_1p08V_125C": (0.15, 0.55), "fast_1p32V_m40C": (0.05, 0.3)}
CORNERS = [("slow_1p08V_125C", "LIBS_SLOW"), ("fast_1p32V_m40C", "LIBS_FAST")]
TAPS = ["crossbar", "bank0", "bank1", "bank2", "bank3", "north_west", "north_east", "south_west", "south_east"]
SRAM_BANKS = {"bank0": "bank0", "bank1": "bank1", "bank2": "bank2", "bank3": "bank3", "point_store": "south_east"}

parser = argparse.ArgumentParser(description="Core clock insertion by tap and the SRAM clock lead, one session per corner.")
parser.add_argument("--odb", default=f"{BUILD_DIR}/9_final.odb")
parser.add_argument("--sdc", default=f"{REPOSITORY}/constraints/func.sdc")
parser.add_argument("--spef", default=f"{REPOSITORY}/build/signoff/pixel_aggregator/parasitics",
                    help="folder with one CORNER.spef for each corner")
parser.add_argument("--estimate-parasitics", action="store_true",
                    help="estimate parasitics from placement instead of reading SPEF")
verdict.add_options(parser, timeout=1800, timeout_help="seconds for each session", work_dir="clock_plan")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--plant-fault", action="store_true", help="make bank 0's SRAM feed five times slower")
arguments = parser.parse_args()

report = verdict.Report("clock_plan", arguments.out_dir)
lines = report.lines


def session(corner, libs, spef):
    table = os.path.join(arguments.work_dir, f"{corner}.tsv")
    log = os.path.join(arguments.work_dir, f"{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(CLOCK_PLAN_LIBS=libs,
                       CLOCK_PLAN_DB=os.path.abspath(arguments.odb),
                       CLOCK_PLAN_SDC=os.path.abspath(arguments.sdc),
                       CLOCK_PLAN_SPEF=os.path.abspath(spef) if spef else "",
                       CLOCK_PLAN_OUT=os.path.abspath(table),
                       CLOCK_PLAN_FAULT="1" if arguments.plant_fault else "0",
                       PLATFORM_DIR=makefile_value("PLATFORM_DIR"))
    verdict.run_openroad("clock_plan.tcl", environment, log, arguments.timeout, arguments.threads, corner)
    return read_table(table, corner)


def read_table(path, corner):
    arrivals = {}
    counts = {}
    complete = False
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            fields = text.rstrip("\n").split("\t")
            try:
                if fields == ["done"]:
                    complete = True
                elif fields[0] == "pin" and len(fields) == 6:
                    late, early = float(fields[4]), float(fields[5])
                    arrival = late if corner.startswith("slow") else early
                    if abs(arrival) == float("inf"):
                        raise RuntimeError(f"{corner}: core_clk does not reach {fields[3]}")
                    arrivals.setdefault((fields[1], fields[2]), []).append(arrival)
                elif fields[0] == "group" and len(fields) == 4:
                    counts[(fields[1], fields[2])] = int(fields[3])
                else:
                    raise ValueError
            except ValueError:
                raise RuntimeError(f"{path} line {number} cannot be read: {text.strip()}")
    if not complete:
        raise RuntimeError(f"{path} is incomplete")
    expected = [(tap, "tap") for tap in TAPS] + [(bank, "sram") for bank in SRAM_BANKS]
    for key in expected:
        if not counts.get(key) or len(arrivals.get(key, [])) != counts[key]:
            raise RuntimeError(f"{corner}: no clock pins found below u_core_clock_{key[0]}_{key[1]}")
    return arrivals


failures = []
figures = []
try:
    os.makedirs(arguments.work_dir, exist_ok=True)
    for path in (arguments.odb, arguments.sdc):
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} does not exist")
    if arguments.plant_fault:
        lines.append("Fault planted: bank 0's SRAM feed buffer is derated to five times its delay.")
        lines.append("")
    if arguments.estimate_parasitics:
        lines.append("Note that the parasitics are estimated from placement, not extracted.")
        lines.append("")
    lines.append("Arrival of core_clk at the clock pins below each tap of the core clock plan, counted from the pad,")
    lines.append("with the SDC's derates: late arrivals at slow, early ones at fast. All figures in ns.")
    lines.append("")

    for corner, variable in CORNERS:
        libs = makefile_value(variable)
        for lib in libs.split():
            if not os.path.isfile(lib):
                raise RuntimeError(f"{lib} does not exist")
        spef = None
        if not arguments.estimate_parasitics:
            spef = os.path.join(arguments.spef, f"{corner}.spef")
            if not os.path.isfile(spef):
                raise RuntimeError(f"{spef} does not exist")
        arrivals = session(corner, libs, spef)

        # TAPS
        lines.append(f"{corner}, " + (f"parasitics from {spef}" if spef else "parasitics estimated from placement"))
        lines.append("")
        lines.append(f"{'tap':12} {'pins':>5} {'min':>7} {'max':>7} {'mean':>7} {'spread':>7}  result")
        means = {}
        for tap in TAPS:
            values = arrivals[(tap, "tap")]
            low, high, mean = min(values), max(values), statistics.mean(values)
            means[tap] = mean
            problems = []
            if high > INSERTION_MAX_NS[corner]:
                problems.append(f"insertion over {INSERTION_MAX_NS[corner]}")
            if high - low > TAP_SPREAD_MAX_NS[corner]:
                problems.append(f"spread over {TAP_SPREAD_MAX_NS[corner]}")
            failures += [f"{tap} {problem} at {corner}" for problem in problems]
            lines.append(f"{tap:12} {len(values):5d} {low:7.3f} {high:7.3f} {mean:7.3f} {high - low:7.3f}  "
                         f"{'; '.join(problems) or 'pass'}")
        balance = max(means.values()) - min(means.values())
        if corner.startswith("slow") and balance > TAP_MEANS_MAX_NS:
            failures.append(f"tap means {balance:.3f} ns apart at {corner}")
        lines.append(f"tap means {balance:.3f} ns apart" + (f" (bound {TAP_MEANS_MAX_NS})" if corner.startswith("slow") else " (reported)"))
        lines.append("")

        # SRAM LEAD
        low_bound, high_bound = SRAM_LEAD_NS[corner]
        lines.append(f"{'SRAMs':12} {'clock':>7} {'bank mean':>9} {'lead':>7}  result")
        leads = []
        for bank, tap in SRAM_BANKS.items():
            clock = statistics.mean(arrivals[(bank, "sram")])
            lead = means[tap] - clock
            leads.append(lead)
            passed = low_bound <= lead <= high_bound
            if not passed:
                failures.append(f"{bank} SRAM lead {lead:.3f} ns at {corner}")
            lines.append(f"{bank:12} {clock:7.3f} {means[tap]:9.3f} {lead:7.3f}  "
                         f"{'pass' if passed else f'outside {low_bound} to {high_bound}'}")
        lines.append("")
        figures.append(f"{corner.split('_')[0]}: tap means {balance:.3f} apart, SRAM lead {min(leads):.3f} to {max(leads):.3f}")
except Exception as error:
    report.finish(False, f"cannot run: {error}")

lines.append(f"Bounds: insertion at most {INSERTION_MAX_NS}, spread within a tap at most {TAP_SPREAD_MAX_NS}, "
             f"tap means within {TAP_MEANS_MAX_NS} ns at slow, SRAM lead within {SRAM_LEAD_NS}.")
if failures:
    lines.append("")
    lines.append("Failed:")
    lines += [f"- {failure}" for failure in failures]
report.finish(not failures, "; ".join(figures) + (", parasitics estimated" if arguments.estimate_parasitics else ""))
