#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate"))

import simulation
import verdict
from simulation import OUTPUTS
from verdict import BUILD_DIR, CheckError

parser = argparse.ArgumentParser(description="Four-state simulation of the netlist through reset.")
parser.add_argument("--netlist", default=f"{BUILD_DIR}/9_final.v")
verdict.add_options(parser, timeout=540, timeout_help="seconds for each of compile and run", work_dir="reset_unknowns")
# The register behind spi_miso is clocked by spi_sclk alone, which stays idle
# here, so with its reset tied off nothing else can give it a value.
parser.add_argument("--plant-fault", nargs="?", const="spi_miso", metavar="PORT",
                    help="tie off the reset of the register behind PORT (spi_miso if none given)")
arguments = parser.parse_args()

report = verdict.Report("reset_unknowns", arguments.out_dir)

CORE_PERIOD = 7.5
RESET_HOLD = 16 * 20.0            # 16 fe_clk cycles
RELEASE = RESET_HOLD + 3.3        # clear of both clocks' edges
SETTLE_CYCLES = 300
WINDOW_CYCLES = 200


def fan_in(netlist, outputs, storage, drivers, net, limit):
    """Storage cells reached backwards from net through logic and pads."""
    pads = {instance["pins"]["pad"]: name for name, instance in netlist.instances.items()
            if "c2p" in instance["pins"] and "pad" in instance["pins"]}
    found = []
    seen = set()
    pending = [net]
    while pending and len(seen) < limit:
        net = pending.pop()
        name = drivers.get(net) or pads.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        instance = netlist.instances[name]
        if instance["master"] in storage:
            found.append(name)
        else:
            pending += [value for pin, value in instance["pins"].items() if pin not in outputs[instance["master"]]]
    return found


def plant(netlist, port):
    kit = simulation.kit_modules(simulation.CELL_MODELS)
    outputs = {master: kit[master]["outputs"] if master in kit else [] for master in netlist.masters()}
    storage = set(simulation.storage_masters(kit, netlist.masters()))
    drivers = netlist.drivers(outputs)
    ties = {name for name, instance in netlist.instances.items() if instance["master"].startswith("sg13g2_tie")}
    for name in sorted(fan_in(netlist, outputs, storage, drivers, port, 20000)):
        reset = netlist.instances[name]["pins"].get("RESET_B", "1'b")
        if not reset.startswith("1'b") and drivers.get(reset) not in ties:
            return netlist.reconnect([(name, "RESET_B", "1'b1")]), name
    raise CheckError(f"no register with a reset found behind {port}")


def check():
    os.makedirs(arguments.work_dir, exist_ok=True)
    netlist = simulation.Netlist(arguments.netlist)
    netlist.check_ports()

    text = netlist.text
    planted = None
    if arguments.plant_fault:
        if arguments.plant_fault not in OUTPUTS:
            raise CheckError(f"{arguments.plant_fault} is not an output of pixel_aggregator")
        text, victim = plant(netlist, arguments.plant_fault)
        planted = f"reset of {victim} tied off"

    # SIMULATION
    window_start = RELEASE + SETTLE_CYCLES * CORE_PERIOD
    end = window_start + WINDOW_CYCLES * CORE_PERIOD
    output, notes = simulation.simulate("reset_unknowns_tb", netlist, text, arguments.work_dir,
                                        [f"+release={RELEASE}", f"+end={end}"], arguments.timeout)

    samples = []
    for line in output.splitlines():
        match = re.fullmatch(r"(\d+\.\d+) ([01xz]{8}) ([01xz]) ([01xz]) ([01xz])", line)
        if not match:
            raise CheckError(f"trace line not understood: {line[:80]}")
        samples.append((float(match.group(1)), "".join(match.groups()[1:])))
    if not samples or samples[-1][0] < end - 2:
        raise CheckError(f"trace stops at {samples[-1][0] if samples else 0:.0f} ns, expected {end:.0f} ns")

    # RESULTS
    rows = []
    failing = []
    window = [bits for time, bits in samples if time >= window_start]
    for index, port in enumerate(OUTPUTS):
        unknown = [bits[index] for bits in window if bits[index] not in "01"]
        seen = sorted({bits[index] for bits in window})
        last = max((time for time, bits in samples if bits[index] not in "01"), default=None)
        if last is None:
            settled = "known from the start"
        elif last < RELEASE:
            settled = f"known {last + 1:.0f} ns after reset is asserted"
        else:
            settled = f"known {(last - RELEASE) / CORE_PERIOD:.0f} core cycles after release"
        if unknown:
            failing.append(port)
            settled = f"unknown ({''.join(seen)}) {len(unknown)} of {len(window)} samples"
        rows.append((port, "/".join(seen), settled))

    # REPORT
    report.lines.append(f"netlist   {os.path.abspath(arguments.netlist)}")
    if planted:
        report.lines.append(f"fault     {planted}")
    report.lines += [f"stimulus  func mode, rst_n low for {RESET_HOLD:.0f} ns with core_clk at 133 MHz and fe_clk "
                     f"at 50 MHz, spi_sclk low, spi_cs_n high, every register unknown at the start"] + notes
    report.lines += ["", f"{'output':<12} {'window':<7} settling"]
    report.lines += [f"{port:<12} {seen:<7} {settled}" for port, seen, settled in rows]

    figures = (f"{len(OUTPUTS)} outputs over {WINDOW_CYCLES} core cycles ({len(window)} samples) "
               f"from {SETTLE_CYCLES} core cycles after reset")
    if failing:
        return False, f"{', '.join(failing)} unknown in the window; {figures}"
    return True, f"{figures}, every sample 0 or 1"


if __name__ == "__main__":
    report.run(check)
