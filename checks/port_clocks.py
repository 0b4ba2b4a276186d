import argparse
import os
import statistics

import verdict
from verdict import BUILD_DIR, REPOSITORY, makefile_value

GROUP_SPREAD_MAX_NS = 0.3
FE_CLOCK = "fe_clk"

# The insertion bounds keep the delay cells that shift-mode hold needs on a
# front-end input to eight. They hold at the four input groups only, because
# the link lanes share their tree with out_clk.
FE_INPUT_GROUPS = ["fe0", "fe1", "fe2", "fe3"]
CORNERS = [
    ("slow_1p08V_125C", "LIBS_SLOW", 3.3),
    ("fast_1p32V_m40C", "LIBS_FAST", 1.35),
]
GROUPS = FE_INPUT_GROUPS + ["out_ready", "spi_in", "link", "spi_miso"]
# Lane 9 of the output link carries out_clk.
CLOCK_LANE = "_stage[9]"

parser = argparse.ArgumentParser(description="Clock insertion and spread at the port registers, one session per corner.")
parser.add_argument("--odb", default=f"{BUILD_DIR}/9_final.odb")
parser.add_argument("--sdc", default=f"{REPOSITORY}/constraints/func.sdc")
parser.add_argument("--spef", default=f"{REPOSITORY}/build/signoff/pixel_aggregator/parasitics",
                    help="folder with one CORNER.spef for each corner")
parser.add_argument("--estimate-parasitics", action="store_true",
                    help="estimate parasitics from placement instead of reading SPEF")
parser.add_argument("--libs-slow", help="Liberty files of the slow corner (default: LIBS_SLOW of the Makefile)")
parser.add_argument("--libs-fast", help="Liberty files of the fast corner (default: LIBS_FAST of the Makefile)")
verdict.add_options(parser, timeout=1800, timeout_help="seconds for each session", work_dir="port_clocks")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--plant-fault", action="store_true",
                    help="slow the leaf clock buffer of one fe0 register fivefold")
arguments = parser.parse_args()

report = verdict.Report("port_clocks", arguments.out_dir)
lines = report.lines


def session(corner, libs, spef):
    table = os.path.join(arguments.work_dir, f"{corner}.tsv")
    log = os.path.join(arguments.work_dir, f"{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(PORT_CLOCKS_LIBS=libs,
                       PORT_CLOCKS_DB=os.path.abspath(arguments.odb),
                       PORT_CLOCKS_SDC=os.path.abspath(arguments.sdc),
                       PORT_CLOCKS_SPEF=os.path.abspath(spef) if spef else "",
                       PORT_CLOCKS_OUT=os.path.abspath(table),
                       PORT_CLOCKS_FAULT="1" if arguments.plant_fault else "0",
                       PLATFORM_DIR=makefile_value("PLATFORM_DIR"))
    verdict.run_openroad("port_clocks.tcl", environment, log, arguments.timeout, arguments.threads, corner)
    return read_table(table, corner)


def read_table(path, corner):
    registers = {group: [] for group in GROUPS}
    counts = {}
    complete = False
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            fields = text.rstrip("\n").split("\t")
            try:
                if fields == ["done"]:
                    complete = True
                elif fields[0] == "register" and len(fields) == 6 and fields[1] in registers and fields[4] in ("^", "v"):
                    edge = "fall" if fields[4] == "v" else "rise"
                    registers[fields[1]].append((fields[2], fields[3], edge, float(fields[5])))
                elif fields[0] == "group" and len(fields) == 3 and fields[1] in registers:
                    counts[fields[1]] = int(fields[2])
                else:
                    raise ValueError
            except ValueError:
                raise RuntimeError(f"{path} line {number} cannot be read: {text.strip()}")
    if not complete:
        raise RuntimeError(f"{path} is incomplete")
    for group in GROUPS:
        if not counts.get(group):
            raise RuntimeError(f"{corner}: no register found for port group {group}")
        if len(registers[group]) != counts[group]:
            raise RuntimeError(f"{corner}: {counts[group] - len(registers[group])} registers of {group} "
                               f"have no timed data input, so their clock arrival is unknown")
    return registers


def summary(entries):
    values = [entry[3] for entry in entries]
    return min(values), max(values), statistics.mean(values), max(values) - min(values)


def row(name, entries, edges, result):
    low, high, mean, spread = summary(entries)
    clocks = ",".join(sorted({entry[1] for entry in entries}))
    return (f"{name:14} {clocks:9} {edges:10} {len(entries):9d} "
            f"{low:7.3f} {high:7.3f} {mean:7.3f} {spread:7.3f}  {result}")


failures = []
worst_insertion = []
worst_spread = None

try:
    os.makedirs(arguments.work_dir, exist_ok=True)
    for path in (arguments.odb, arguments.sdc):
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} does not exist")

    if arguments.plant_fault:
        lines.append("Fault planted: the leaf clock buffer of one fe0 register is derated to five times its delay.")
        lines.append("")
    if arguments.estimate_parasitics:
        lines.append("Note that the parasitics are estimated from placement, not extracted.")
        lines.append("")
    lines.append("Insertion is the late arrival of the clock at each register's clock pin, counted from the clock's pad,")
    lines.append("with the SDC's derates. The half period is taken off registers on the falling edge. All figures in ns.")
    lines.append("")

    for corner, variable, insertion_max in CORNERS:
        libs = getattr(arguments, variable.lower()) or makefile_value(variable)
        for lib in libs.split():
            if not os.path.isfile(lib):
                raise RuntimeError(f"{lib} does not exist")
        spef = None
        if not arguments.estimate_parasitics:
            spef = os.path.join(arguments.spef, f"{corner}.spef")
            if not os.path.isfile(spef):
                raise RuntimeError(f"{spef} does not exist")
        registers = session(corner, libs, spef)

        # TABLE
        lines.append(f"{corner}, " + (f"parasitics from {spef}" if spef else "parasitics estimated from placement"))
        lines.append("")
        lines.append(f"{'group':14} {'clock':9} {'edges':10} {'registers':>9} "
                     f"{'min':>7} {'max':>7} {'mean':>7} {'spread':>7}  result")
        fe_entries = []
        for group in GROUPS:
            entries = registers[group]
            fe_group = [entry for entry in entries if entry[1] == FE_CLOCK]
            fe_entries += fe_group
            bounded = group in FE_INPUT_GROUPS
            if bounded and not fe_group:
                raise RuntimeError(f"{corner}: no {group} register is clocked by {FE_CLOCK}")
            if bounded and summary(fe_group)[1] >= insertion_max:
                failures.append(f"{group} fe_clk insertion {summary(fe_group)[1]:.3f} ns at {corner}")

            # A DDR group is judged one edge at a time. Each data edge is compared
            # with the same edge of out_clk, which leaves through a register pair
            # of its own, so the pad's difference between rise and fall cancels.
            edges = sorted({entry[2] for entry in entries}, reverse=True)
            parts = [(group, edges[0], entries)]
            if len(edges) > 1:
                parts = [(f"{group} {edge}", edge, [entry for entry in entries if entry[2] == edge]) for edge in edges]
                lines.append(row(group, entries, ",".join(edges), "reported, edges judged apart"))
            # The link's registers are clocked apart on purpose (the clock
            # stage's link lane offsets): the clock lane's registers are
            # reported alone, and the data and frame lanes of each edge are
            # judged together, so that a lane that drifts from the others
            # still fails.
            if group == "link":
                judged = []
                for name, edge, part in parts:
                    clock_lane = [entry for entry in part if CLOCK_LANE in entry[0]]
                    data_lanes = [entry for entry in part if CLOCK_LANE not in entry[0]]
                    if not data_lanes:
                        raise RuntimeError(f"{corner}: no data lane register in {name}")
                    if clock_lane:
                        lines.append(row(f"{name} clock", clock_lane, edge, "reported, clocked apart"))
                    judged.append((f"{name} data", edge, data_lanes))
                parts = judged
            for name, edge, part in parts:
                problems = []
                spread = summary(part)[3]
                if spread > GROUP_SPREAD_MAX_NS:
                    problems.append(f"spread over {GROUP_SPREAD_MAX_NS}")
                    failures.append(f"{name} spread {spread:.3f} ns at {corner}")
                if bounded and summary(fe_group)[1] >= insertion_max:
                    problems.append(f"insertion not under {insertion_max}")
                if worst_spread is None or spread > worst_spread[0]:
                    worst_spread = (spread, name, corner)
                lines.append(row(name, part, edge, "; ".join(problems) or "pass"))
        lines.append(row("all fe_clk", fe_entries, "", "reported"))
        inputs = [entry for group in FE_INPUT_GROUPS for entry in registers[group] if entry[1] == FE_CLOCK]
        worst_insertion.append(f"{summary(inputs)[1]:.3f} ns at {corner} (bound {insertion_max})")
        lines.append("")

        lines.append(f"{'group':14} {'register':64} {'clock':9} {'edge':5} {'insertion':>9}")
        for group in GROUPS:
            for name, clock, edge, insertion in sorted(registers[group]):
                lines.append(f"{group:14} {name:64} {clock:9} {edge:5} {insertion:9.3f}")
        lines.append("")
except Exception as error:
    report.finish(False, f"cannot run: {error}")

bounds = " and ".join(f"{insertion_max} ns at {corner}" for corner, variable, insertion_max in CORNERS)
lines.append(f"Bounds: fe_clk insertion at the registers of {', '.join(FE_INPUT_GROUPS)} under {bounds}, and a "
             f"spread of at most {GROUP_SPREAD_MAX_NS} ns within each port group (each edge of the link's data and frame lanes) at every corner.")
if failures:
    lines.append("")
    lines.append("Failed:")
    lines += [f"- {failure}" for failure in failures]
figures = (f"fe_clk insertion at the input registers up to {', '.join(worst_insertion)}, "
           f"largest spread {worst_spread[0]:.3f} ns in {worst_spread[1]} at {worst_spread[2]} "
           f"(bound {GROUP_SPREAD_MAX_NS})")
if arguments.estimate_parasitics:
    figures += ", parasitics estimated"
report.finish(not failures, figures)
