import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import floorplan
import odb
from openroad import Design, Tech

CHAINS = 8
LOCKUP_MASTER = "sg13g2_dllrq_1"
TIE_MASTER = "sg13g2_tiehi"
TIE_LOW_MASTER = "sg13g2_tielo"
OUTPUT_MUX_MASTER = "sg13g2_mux2_1"

# Order in which a chain visits the clock groups of its region. Falling-edge
# flops follow the front-end rising-edge group behind a lockup latch, and the
# core group after them needs none, since it captures half a cycle later.
SEGMENTS = [("fe_clk", "rise"), ("fe_clk", "fall"), ("core_clk", "rise"), ("spi_sclk", "rise")]

# A synchronizer's first stage may feed nothing but its own second stage, so
# each pair is stitched as one unit in that order.
STAGE_PAIRS = [
    (re.compile(r"(.*\.u_[^.]*sync[^.]*)\.first_stage(\[\d+\])?$"), r"\1.second_stage\2"),
    (re.compile(r"(.*\.u_resets\.\w+_chain)\[0\]$"), r"\1[1]"),
]

tech = Tech()
design = Design(tech)
design.readDb(f"{floorplan.BUILD_DIR}/7_place.odb")
block = design.getBlock()
db = design.getDb()
reports = os.environ.get("REPORTS", f"{floorplan.BUILD_DIR}/reports")


def tcl(command):
    design.evalTclString(command)


def port_name(pad_name):
    return re.sub(r"_(\d+)$", r"[\1]", pad_name)


def plain_name(inst):
    return inst.getName().replace("\\", "").split("$")[0]


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def pad_of(net):
    source = driver(net)
    if source is None or not source.getInst().getMaster().isPad():
        return None
    return floorplan.pad_name(source.getInst())


def clock_of(flop):
    # Walk from the clock pin to a clock pad, through buffers, inverters,
    # clock gates and the functional input of the test clock muxes.
    net = flop.findITerm("CLK").getNet()
    inverted = False
    while True:
        pad = pad_of(net)
        if pad is not None:
            return pad, "fall" if inverted else "rise"
        inst = driver(net).getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_inv"):
            inverted = not inverted
            net = inst.findITerm("A").getNet()
        elif master.startswith("sg13g2_buf"):
            net = inst.findITerm("A").getNet()
        elif master.startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith("sg13g2_mux2"):
            net = inst.findITerm("A0").getNet()
        else:
            sys.exit(f"scan_stitch: clock of {flop.getName()} passes {inst.getName()} ({master})")


def new_inst(master_name, name, location):
    inst = odb.dbInst_create(block, db.findMaster(master_name), name)
    inst.setLocation(*location)
    inst.setPlacementStatus("PLACED")
    return inst


def new_net(name):
    return odb.dbNet_create(block, name)


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        iterm.connect(new_net(f"{plain_name(inst)}_{pin.lower()}"))
    return iterm.getNet()


# SCAN FLOPS
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
by_name = {plain_name(flop): flop for flop in flops}
clock = {flop: clock_of(flop) for flop in flops}

units = []
paired = set()
for flop in flops:
    for pattern, partner in STAGE_PAIRS:
        match = pattern.match(plain_name(flop))
        if not match:
            continue
        second = by_name.get(match.expand(partner))
        if second is None:
            sys.exit(f"scan_stitch: no second stage for {flop.getName()}")
        if clock[second] != clock[flop]:
            sys.exit(f"scan_stitch: {flop.getName()} and its second stage are clocked apart")
        units.append((flop, second))
        paired.update((flop, second))
units += [(flop,) for flop in flops if flop not in paired]
print(f"scan_stitch: {len(flops)} scan flops in {len(units)} units, {len(paired) // 2} synchronizer pairs")

# SCAN INPUTS
# Each chain enters through the port register of a front-end data pad, which
# already sits on that pad's net, so no register joins the port paths.
port_registers = {}
for pad in floorplan.chip_pads(block):
    name = floorplan.pad_name(pad)
    if not re.fullmatch(r"fe\d_data_\d", name):
        continue
    net = pad.findITerm("p2c").getNet()
    loads = [iterm.getInst() for iterm in net.getITerms()
             if iterm.getInst() in clock and iterm.getMTerm().getName() == "D"]
    if len(loads) != 1:
        sys.exit(f"scan_stitch: pad {name} feeds {len(loads)} registers")
    port_registers[name] = (pad, net, loads[0])


# REGIONS
# Balanced bisection, always across the longer side, so every region holds
# the same number of flops and stays compact.
def bisect(group, parts):
    if parts == 1:
        return [group]
    xs = [center(unit[0])[0] for unit in group]
    ys = [center(unit[0])[1] for unit in group]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    group = sorted(group, key=lambda unit: center(unit[0])[axis])
    target = sum(len(unit) for unit in group) * (parts // 2) / parts
    count = 0
    for index, unit in enumerate(group):
        if count + len(unit) / 2 >= target:
            break
        count += len(unit)
    return bisect(group[:index], parts // 2) + bisect(group[index:], parts - parts // 2)


def centroid(region):
    points = [center(unit[0]) for unit in region]
    return sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)


# Regions pick the free front-end data pad nearest their centre, the region
# nearest the pads first. The flops are then split again without the chosen
# port registers, which gives the same regions less those eight flops.
regions = bisect(units, CHAINS)
free = dict(port_registers)
heads = [None] * CHAINS
order = sorted(range(CHAINS), key=lambda k: min(distance(centroid(regions[k]), center(entry[2]))
                                                 for entry in free.values()))
for k in order:
    name = min(free, key=lambda name: distance(centroid(regions[k]), center(free[name][2])))
    heads[k] = (name,) + free.pop(name)
head_registers = {head[3] for head in heads}
regions = bisect([unit for unit in units if unit[0] not in head_registers], CHAINS)


# ORDER
# Nearest neighbour within each clock group of the region, starting from
# where the chain stands. A group opens on a single flop where it can, so
# that no synchronizer takes its scan data across a lockup latch.
def nearest_path(pool, start):
    path = []
    position = start
    pool = list(pool)
    while pool:
        candidates = range(len(pool))
        if not path and any(len(unit) == 1 for unit in pool):
            candidates = [i for i in candidates if len(pool[i]) == 1]
        index = min(candidates, key=lambda i: distance(position, center(pool[i][0])))
        unit = pool.pop(index)
        path.append(unit)
        position = center(unit[-1])
    return path, position


chains = []
for k in range(CHAINS):
    pad_name, pad, scan_in, register = heads[k]
    flops_in_order = [register]
    position = center(register)
    for segment in SEGMENTS:
        members = [unit for unit in regions[k] if clock[unit[0]] == segment]
        path, position = nearest_path(members, position)
        flops_in_order += [flop for unit in path for flop in unit]
    chains.append((pad_name, scan_in, flops_in_order))

if any(re.search(r"\.first_stage|_chain\[0\]$", plain_name(chain[2][-1])) for chain in chains):
    sys.exit("scan_stitch: a chain ends on a synchronizer's first stage")

# SCAN OUTPUTS
# Chain tails take the out_data pads by least total distance.
out_pads = {floorplan.pad_name(pad): pad for pad in floorplan.chip_pads(block)
            if re.fullmatch(r"out_(data_\d|frame|clk)", floorplan.pad_name(pad))}
data_pads = [out_pads[f"out_data_{bit}"] for bit in range(CHAINS)]
best = min(itertools.permutations(range(CHAINS)),
           key=lambda bits: sum(distance(center(chains[k][2][-1]), center(data_pads[bits[k]]))
                                for k in range(CHAINS)))

core = block.getCoreArea()
test_mode = block.findInst("u_pad_test_mode").findITerm("p2c").getNet()


def output_mux(pad, name):
    # The mux sits at the core edge beside its pad, between the delay line
    # and the pad's c2p.
    c2p = pad.findITerm("c2p")
    functional = c2p.getNet()
    x = core.xMax() - db.findMaster(OUTPUT_MUX_MASTER).getWidth()
    mux = new_inst(OUTPUT_MUX_MASTER, f"u_scan_{name}", (x, center(pad)[1]))
    c2p.disconnect()
    padside = new_net(f"scan_{name}")
    c2p.connect(padside)
    mux.findITerm("X").connect(padside)
    mux.findITerm("A0").connect(functional)
    mux.findITerm("S").connect(test_mode)
    return mux


# The forwarded clock and the frame pass through the same mux, so all ten
# link lanes keep equal delay from the DDR flops. In test mode these two pins
# carry nothing that a tester reads, and their muxes select a constant low.
# Passed through in a trial, the frame's falling-edge launch missed the
# tester's output budget in shift by 4.79 ns.
for name in ("out_frame", "out_clk"):
    mux = output_mux(out_pads[name], name)
    location = center(mux)
    tie = new_inst(TIE_LOW_MASTER, f"u_scan_{name}_tie", location)
    tie_net = new_net(f"scan_{name}_tie")
    tie.findITerm("L_LO").connect(tie_net)
    mux.findITerm("A1").connect(tie_net)

# STITCHING
scan_en = block.findInst("u_pad_scan_en").findITerm("p2c").getNet()
listing = []
lockups = 0

for k, (pad_name, scan_in, chain) in enumerate(chains):
    bit = best[k]
    mux = output_mux(data_pads[bit], f"out_data_{bit}")
    scan_out = f"out_data[{bit}]"
    listing.append(f"chain {k} {port_name(pad_name)} {scan_out} {len(chain)}")

    source = scan_in
    previous = None
    for position, flop in enumerate(chain):
        if previous is not None and clock[previous][1] == "rise" and clock[flop] != clock[previous]:
            # A lockup latch, open while the launching clock is low, holds the
            # bit for half a cycle where the chain changes clock tree or edge.
            location = tuple((a + b) // 2 for a, b in zip(center(previous), center(flop)))
            latch = new_inst(LOCKUP_MASTER, f"u_scan_lockup_{k}_{lockups}", location)
            tie = new_inst(TIE_MASTER, f"u_scan_lockup_tie_{k}_{lockups}", location)
            tie_net = new_net(f"scan_lockup_tie_{k}_{lockups}")
            tie.findITerm("L_HI").connect(tie_net)
            latch.findITerm("RESET_B").connect(tie_net)
            latch.findITerm("D").connect(source)
            latch.findITerm("GATE_N").connect(previous.findITerm("CLK").getNet())
            source = new_net(f"scan_lockup_{k}_{lockups}")
            latch.findITerm("Q").connect(source)
            listing.append(f"{k} - lockup {latch.getName()} {clock[previous][0]} low")
            lockups += 1
        flop.findITerm("SCD").connect(source)
        flop.findITerm("SCE").connect(scan_en)
        listing.append(f"{k} {position} flop {flop.getName()} {clock[flop][0]} {clock[flop][1]}")
        source = output_net(flop, "Q")
        previous = flop
    mux.findITerm("A1").connect(source)

# The chains are not recorded in the database's scan structures: the API
# cannot name a chain, and write_def fails on an unnamed one.
lengths = [len(chain) for _, _, chain in chains]
print(f"scan_stitch: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches")
for k, (pad_name, _, chain) in enumerate(chains):
    print(f"scan_stitch: chain {k} {pad_name} -> out_data_{best[k]}, {len(chain)} flops")

os.makedirs(reports, exist_ok=True)
with open(f"{reports}/scan_chains.txt", "w") as listing_file:
    listing_file.write("\n".join(listing) + "\n")

# REPAIR AND LEGALISATION
# scan_en and test_mode are held by case analysis in the functional SDC, and
# repair_design skips held nets. Released here, their fanout gets buffered.
for lib in os.environ["LIBS_SLOW"].split():
    tcl(f"read_liberty {lib}")
tcl(f"read_sdc {os.environ['SDC_FILE']}")
tcl(f"source {os.environ['PLATFORM_DIR']}/setRC.tcl")
tcl(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
tcl(f"set_dont_use {{{os.environ['DONT_USE_CELLS']}}}")
tcl("unset_case_analysis [get_ports {scan_en test_mode}]")

tcl("estimate_parasitics -placement")
tcl("repair_design")
tcl("detailed_placement")
tcl("check_placement -verbose")
tcl("global_connect")

design.writeDb(f"{floorplan.BUILD_DIR}/8_1_stitch.odb")
