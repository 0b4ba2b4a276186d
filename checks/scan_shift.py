#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate"))

import simulation
import verdict
from verdict import BUILD_DIR, CheckError

parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of the netlist.")
parser.add_argument("--netlist", default=f"{BUILD_DIR}/9_final.v")
parser.add_argument("--chains", default=f"{BUILD_DIR}/reports/scan_chains.txt")
verdict.add_options(parser, timeout=540, timeout_help="seconds for each of compile and run", work_dir="scan_shift")
parser.add_argument("--plant-fault", choices=["chain", "length"],
                    help="break one chain in a netlist copy, or shorten one listed chain by a flop")
arguments = parser.parse_args()

report = verdict.Report("scan_shift", arguments.out_dir)

CHAINS = 8
MARGIN = 64
FIXED = [0] * 32 + [1] * 32 + [0, 1] * 16 + [0, 0, 1, 1] * 8
PATTERN_BITS = len(FIXED) + 192
HEADER = re.compile(r"chain (\d+) (fe[0-3]_data\[[0-7]\]) (out_data\[[0-7]\]) (\d+)")
FLOP = re.compile(r"(\d+) (\d+) flop (\S+) (\S+) (rise|fall)")
LOCKUP = re.compile(r"(\d+) - lockup (\S+) (\S+) low")


def bus_bit(port):
    name, bit = re.fullmatch(r"(\w+)\[(\d+)\]", port).groups()
    return name, int(bit)


def parse_listing(lines):
    chains = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        header = HEADER.fullmatch(line.strip())
        flop = FLOP.fullmatch(line.strip())
        lockup = LOCKUP.fullmatch(line.strip())
        if header:
            k = int(header.group(1))
            if k in chains:
                raise CheckError(f"chain listing line {number}: chain {k} listed twice")
            chains[k] = {"scan_in": header.group(2), "scan_out": header.group(3),
                         "length": int(header.group(4)), "flops": [], "lockups": []}
        elif flop and int(flop.group(1)) in chains:
            chain = chains[int(flop.group(1))]
            if int(flop.group(2)) != len(chain["flops"]):
                raise CheckError(f"chain listing line {number}: position {flop.group(2)} out of order")
            chain["flops"].append(flop.group(3).replace("\\", ""))
        elif lockup and int(lockup.group(1)) in chains:
            chains[int(lockup.group(1))]["lockups"].append(lockup.group(2).replace("\\", ""))
        else:
            raise CheckError(f"chain listing line {number} not understood: {line.strip()[:80]}")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"chain listing holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for k, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"chain {k} is listed with {chain['length']} flops but names {len(chain['flops'])}")
    for key in ("scan_in", "scan_out"):
        ports = [chain[key] for chain in chains.values()]
        if len(set(ports)) != len(ports):
            raise CheckError(f"two chains share a {key.replace('_', '-')} port")
    return chains


def prbs15(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits


def stimulus(k, cycles):
    # Runs and toggles first, then a sequence of its own for each chain, so
    # that swapped or crossed chains cannot line up by accident.
    return FIXED + prbs15(0x1ACE + 0x0F13 * k, cycles - len(FIXED))


def compare(expected, observed, lag):
    for cycle in range(lag, len(observed)):
        if observed[cycle] != str(expected[cycle - lag]):
            return cycle
    return None


def measure(expected, observed):
    for lag in range(0, len(observed) - PATTERN_BITS + 1):
        if compare(expected, observed, lag) is None:
            return lag
    return None


def check():
    os.makedirs(arguments.work_dir, exist_ok=True)
    chains_path = arguments.chains
    listing = simulation.read(chains_path).splitlines()
    netlist = simulation.Netlist(arguments.netlist)
    netlist.check_ports()
    text = netlist.text

    # FAULTS
    planted = None
    if arguments.plant_fault == "length":
        victim = max(i for i, line in enumerate(listing) if line.startswith("0 ") and " flop " in line)
        header = next(i for i, line in enumerate(listing) if line.startswith("chain 0 "))
        fields = listing[header].split()
        fields[-1] = str(int(fields[-1]) - 1)
        listing[header] = " ".join(fields)
        del listing[victim]
        planted = "chain 0 listed one flop short"
        chains_path = os.path.join(arguments.work_dir, "scan_chains.txt")
        with open(chains_path, "w") as handle:
            handle.write("\n".join(listing) + "\n")

    chains = parse_listing(listing)
    absent = [name for chain in chains.values() for name in chain["flops"] + chain["lockups"]
              if name not in netlist.instances]
    if absent:
        raise CheckError(f"{len(absent)} listed cells are not in the netlist, first {absent[0]}")
    for k, chain in chains.items():
        if "SCD" not in netlist.instances[chain["flops"][0]]["pins"]:
            raise CheckError(f"chain {k} starts on {chain['flops'][0]}, which has no SCD pin")

    if arguments.plant_fault == "chain":
        k = 3
        victim = chains[k]["flops"][chains[k]["length"] // 2]
        text = netlist.reconnect([(victim, "SCD", "1'b0")])
        planted = f"chain {k} broken at {victim} (scan input tied low)"

    # STIMULUS
    cycles = max(chain["length"] for chain in chains.values()) + PATTERN_BITS + MARGIN
    streams = {k: stimulus(k, cycles) for k in chains}
    words = [0] * cycles
    for k, chain in chains.items():
        port, bit = bus_bit(chain["scan_in"])
        shift = 8 * int(port[2]) + bit
        for cycle, value in enumerate(streams[k]):
            words[cycle] |= value << shift
    pattern_path = os.path.join(arguments.work_dir, "patterns.hex")
    with open(pattern_path, "w") as handle:
        handle.write("\n".join(f"{word:08x}" for word in words) + "\n")

    # SIMULATION
    output, notes = simulation.simulate("scan_shift_tb", netlist, text, arguments.work_dir,
                                        [f"+patterns={pattern_path}", f"+cycles={cycles}"], arguments.timeout)
    trace = output.split()
    if len(trace) != cycles or any(not re.fullmatch(r"[01xz]{8}", line) for line in trace):
        raise CheckError(f"trace holds {len(trace)} samples of out_data, expected {cycles}")

    # COMPARISON
    rows = []
    failing = []
    for k, chain in sorted(chains.items()):
        _, bit = bus_bit(chain["scan_out"])
        observed = [line[7 - bit] for line in trace]
        measured = measure(streams[k], observed)
        mismatch = compare(streams[k], observed, chain["length"])
        if mismatch is None:
            first = "none"
        else:
            position = mismatch - chain["length"]
            first = f"cycle {mismatch} (bit {position}), expected {streams[k][position]}, got {observed[mismatch]}"
        if measured != chain["length"] or mismatch is not None:
            failing.append(k)
        rows.append((k, chain["scan_in"], chain["scan_out"], chain["length"], len(chain["lockups"]),
                     "none" if measured is None else measured, first))

    # REPORT
    report.lines += [f"netlist   {os.path.abspath(arguments.netlist)}",
                     f"listing   {os.path.abspath(chains_path)}"]
    if planted:
        report.lines.append(f"fault     {planted}")
    report.lines += [f"shift     {cycles} cycles at 25 MHz, test_mode=1 scan_en=1 rst_n=1, "
                     f"{PATTERN_BITS} pattern bits a chain"] + notes
    report.lines += ["", f"{'chain':>5}  {'scan-in':<12} {'scan-out':<12} {'listed':>6} {'lockups':>7} "
                         f"{'measured':>8}  first mismatch"]
    report.lines += [f"{k:>5}  {scan_in:<12} {scan_out:<12} {listed:>6} {lockups:>7} {str(measured):>8}  {first}"
                     for k, scan_in, scan_out, listed, lockups, measured, first in rows]

    lengths = [chain["length"] for chain in chains.values()]
    if failing:
        detail = "; ".join(f"chain {row[0]} measured {row[5]} listed {row[3]}, first mismatch {row[6]}"
                           for row in rows if row[0] in failing)
        return False, f"{len(failing)} of {len(chains)} chains wrong ({detail})"
    return True, (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {cycles} shift cycles, "
                  f"every measured length as listed, no mismatch")


if __name__ == "__main__":
    report.run(check)
