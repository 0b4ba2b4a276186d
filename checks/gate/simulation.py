import os
import re
import subprocess
import time

from verdict import CheckError

BENCH_DIR = os.path.dirname(os.path.abspath(__file__))

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_io/verilog/sg13g2_io.v",
]
SRAM_MODEL_DIR = f"{KIT}/sg13g2_sram/verilog"

# Chip pins as both benches connect them
INPUTS = [f"fe{port}_data[{bit}]" for port in range(4) for bit in range(8)] + [
    f"fe{port}_valid" for port in range(4)] + [
    "fe_clk", "core_clk", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "scan_en", "test_mode", "out_ready"]
OUTPUTS = [f"out_data[{bit}]" for bit in range(7, -1, -1)] + ["out_frame", "out_clk", "spi_miso"]

# Masters that carry no logic and may lack a model: they get empty modules.
PHYSICAL_ONLY = re.compile(r"bondpad_\w+|sg13g2_(fill|decap|antenna|Filler|Corner|sealring)\w*")

# The kit's models switch in zero time, so a register behind a longer clock
# tree sees its neighbour's new value and a shift skips a stage. Every flop
# and latch output is therefore delayed by 100 ps in a wrapper, which stays
# far below the shortest clock period.
OUTPUT_DELAY_NS = 0.1
WRAPPER_PREFIX = "delayed_"

MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\w+) *\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name


# KIT MODELS
def kit_modules(paths):
    modules = {}
    for path in paths:
        for match in MODULE.finditer(read(path)):
            name, ports, body = match.groups()
            outputs = [port.strip() for group in re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                       for port in group.split(",")]
            modules[name] = {
                "path": path,
                "ports": [port.strip() for port in ports.split(",")],
                "outputs": outputs,
                "storage": bool(re.search(r"\bihp_(dff|latch)\w*\s*\(", body)),
                "body": body,
            }
    return modules


def storage_masters(models, masters):
    # Clock gates hold a latch too, but their output is a clock and stays undelayed
    return [master for master in masters if master in models and models[master]["storage"]
            and set(models[master]["outputs"]) <= {"Q", "Q_N"}]


def sram_models(masters):
    library = {}
    for entry in sorted(os.listdir(SRAM_MODEL_DIR)):
        if entry.endswith(".v"):
            library.update(kit_modules([os.path.join(SRAM_MODEL_DIR, entry)]))
    paths = []
    pending = [master for master in masters if master.startswith("RM_IHPSG13_")]
    while pending:
        master = pending.pop()
        if master not in library:
            raise CheckError(f"no SRAM model for {master} in {SRAM_MODEL_DIR}")
        path = library[master]["path"]
        if path in paths:
            continue
        paths.append(path)
        for inner in re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\))?\s*\w+\s*\(", library[master]["body"], re.M | re.S):
            if inner in library and library[inner]["path"] not in paths:
                pending.append(inner)
    return paths


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read(path)
        modules = re.findall(r"^module\s+(\w+)", self.text, re.M)
        if modules != ["pixel_aggregator"]:
            raise CheckError(f"{path}: expected one module pixel_aggregator, found {modules or 'none'}")
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            self.instances[plain(name)] = {
                "master": master,
                "span": match.span(3),
                "pins": {pin: plain(net) for pin, net in PIN.findall(body)},
            }
        if not self.instances:
            raise CheckError(f"{path}: no cell instances found")
        declared = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", self.text, re.M | re.S).group(2)
        self.ports = {"input": [], "output": []}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", declared, re.M):
            for name in names.split(","):
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    self.ports[direction] += [f"{name.strip()}[{bit}]" for bit in range(low, high + 1)]
                else:
                    self.ports[direction].append(name.strip())

    def check_ports(self):
        for direction, expected in (("input", INPUTS), ("output", OUTPUTS)):
            if sorted(self.ports[direction]) != sorted(expected):
                differing = sorted(set(self.ports[direction]) ^ set(expected))
                raise CheckError(f"{direction}s of the netlist and the bench differ: {', '.join(differing)}")

    def masters(self):
        return sorted({instance["master"] for instance in self.instances.values()})

    def drivers(self, output_pins):
        table = {}
        for name, instance in self.instances.items():
            for pin in output_pins.get(instance["master"], ()):
                net = instance["pins"].get(pin)
                if net:
                    table[net] = name
        return table

    def reconnect(self, edits):
        # edits: (instance, pin, new net text); applied back to front so
        # that earlier spans stay valid
        text = self.text
        for name, pin, net in sorted(edits, key=lambda edit: -self.instances[edit[0]]["span"][0]):
            start, end = self.instances[name]["span"]
            body, count = re.subn(rf"\.{pin}\(\s*(\\\S+ |[^()\s]*)\s*\)", f".{pin}({net})", text[start:end])
            if count != 1:
                raise CheckError(f"pin {pin} of {name} not found")
            text = text[:start] + body + text[end:]
        return text


# SIMULATION DIRECTORY
def prepare(netlist, text, work_dir):
    """Write the netlist copy, the delayed wrappers and any empty modules."""
    os.makedirs(work_dir, exist_ok=True)
    masters = netlist.masters()
    cell_paths = sram_models(masters)
    models = kit_modules(CELL_MODELS + cell_paths)

    wrapped = storage_masters(models, masters)
    missing = [master for master in masters if master not in models]
    unknown = [master for master in missing if not PHYSICAL_ONLY.fullmatch(master)]
    if unknown:
        raise CheckError(f"no simulation model for {', '.join(unknown)}")

    lines = ["`timescale 1ns/10ps", ""]
    for master in wrapped:
        ports = models[master]["ports"]
        outputs = models[master]["outputs"]
        inputs = [port for port in ports if port not in outputs]
        connections = ", ".join(f".{port}({'cell_' + port if port in outputs else port})" for port in ports)
        lines += [f"module {WRAPPER_PREFIX}{master} ({', '.join(ports)});",
                  f"  output {', '.join(outputs)};",
                  f"  input {', '.join(inputs)};",
                  f"  wire {', '.join('cell_' + port for port in outputs)};",
                  f"  {master} model ({connections});"]
        lines += [f"  assign #{OUTPUT_DELAY_NS} {port} = cell_{port};" for port in outputs]
        lines += ["endmodule", ""]
    for master in missing:
        pins = sorted({pin for instance in netlist.instances.values() if instance["master"] == master
                       for pin in instance["pins"]})
        lines += [f"module {master} ({', '.join(pins)});"]
        lines += [f"  inout {pin};" for pin in pins]
        lines += ["endmodule", ""]
    cells_path = os.path.join(work_dir, "cells.v")
    with open(cells_path, "w") as handle:
        handle.write("\n".join(lines))

    if wrapped:
        pattern = re.compile(r"^ (" + "|".join(map(re.escape, wrapped)) + r") ", re.M)
        text = pattern.sub(lambda match: f" {WRAPPER_PREFIX}{match.group(1)} ", text)
    netlist_path = os.path.join(work_dir, "netlist.v")
    with open(netlist_path, "w") as handle:
        handle.write(text)

    return [cells_path, netlist_path] + CELL_MODELS + cell_paths, {
        "wrapped": wrapped, "stubs": missing}


def run(command, log_path, timeout):
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} ran past {timeout} s (log {log_path})")
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error.strerror}")
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        # Icarus prints a "sorry" for every conditional edge path of the
        # kit's specify blocks, which it skips, so those lines are dropped.
        tail = [line for line in read(log_path).splitlines() if "sorry: ifnone" not in line][-5:]
        raise CheckError(f"{os.path.basename(command[0])} exited {result.returncode}: " + " | ".join(tail))
    return elapsed


def simulate(top, netlist, text, work_dir, plusargs, timeout):
    """Run the bench top on the netlist text; return its trace and the report's model and run-time lines."""
    sources, models = prepare(netlist, text, work_dir)
    trace_path = os.path.join(work_dir, "trace.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)

    # FUNCTIONAL selects the SRAM models' behavioural view, without timing checks
    binary = os.path.join(work_dir, "simulation.vvp")
    compile_time = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", BENCH_DIR, "-s", top, "-o", binary,
                        os.path.join(BENCH_DIR, f"{top}.v")] + sources,
                       os.path.join(work_dir, "compile.log"), timeout)
    run_time = run(["vvp", "-n", binary, f"+trace={trace_path}"] + plusargs,
                   os.path.join(work_dir, "simulation.log"), timeout)
    return read(trace_path), [
        f"models    Q delayed {OUTPUT_DELAY_NS} ns on {', '.join(models['wrapped'])}, "
        f"empty modules for {', '.join(models['stubs']) or 'none'}",
        f"run time  compile {compile_time:.0f} s, simulation {run_time:.0f} s"]
