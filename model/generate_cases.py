#!/usr/bin/env python3
# FORMAT EXTENSIONS
# The test case files follow the format of the interface specification with
# three additions.
#
# Loose groups. An order group whose group field has bit 14 set (0x4000 to
# 0x7FFF) is matched on bits [47:2] and [0], so the late flag is not
# compared. The points that leave during a flush form such a group, even a
# single point, because the flush moves the release pointer on as soon as a
# point is stored, so whether a later point of a passed interval reaches the
# store in time depends on timing.
#
# The last two are used by the overload case alone.
#
# Optional sets. Consecutive expected lines whose group field is 0x8000 to
# 0xFFFE form an optional set. A received point that matches an unused
# member of the set, compared on bits [47:2] and [0] (the late flag is not
# compared), uses that member. A point that matches no member ends the set,
# and is then checked against the lines after it. Members never received are
# not missing at END.
#
# Loss count, opcode 0xC. Bit [27] low marks the number of points received so
# far. Bit [27] high reads DROPS of ports 0 to 3 over SPI and fails unless the
# points received since the mark plus the four counters equal [15:0]. With
# bit [26] also high, it fails as well when the four counters add up to 0.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from aggregator_model import (  # noqa: E402
    CaseError, COUNTER_NAMES, MODE_EXTEND, MODE_NORMAL, MODE_TRUNCATE, OP_COUNT, OP_DRAIN, OP_END,
    OP_FIGURE, OP_POINTS, OP_QUIET, OP_READY, OP_RESET, OP_SEND, OP_SPI_RAW, OP_SPI_RD, OP_SPI_WR,
    OP_WAIT, PED_OP_READ, PED_OP_WRITE, REG_BUCKET_SHIFT, REG_CONTROL, REG_DROPS, REG_EVICTIONS,
    REG_FRAME_ERRORS, REG_ID, REG_LATE_POINTS, REG_LATENCY, REG_PED_CTRL, REG_PED_RDATA, REG_PED_WDATA,
    REG_POINTS_OUT, REG_QUIET_TICKS, REG_RELEASE_DELAY, REG_STATUS, REG_TICK_CYCLES, REG_ZERO_CHARGE,
    RESET_CHIP, RESET_CORE, RESET_FE, RESET_SPI, CHIP_ID, CONTROL_CORE_RESET, CONTROL_FE_RESET,
    CONTROL_FLUSH, STATUS_CORE_RESET, STATUS_FE_RESET, STATUS_REFUSED, Timing, TimingHazard, centroid,
    describe_point, point_word, sample_charge, simulate,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(ROOT, "tests", "cases")
STIM_WORDS = 65536
EXPECT_WORDS = 16384

# A tick every 450 us holds chip time to the headers for the length of a case.
FROZEN = 60000

LOOSE_GROUP = 0x4000
OPTIONAL_GROUP = 0x8000
LATE_BIT = 1 << 1
COUNTERS = [address for address, _ in COUNTER_NAMES]
COUNTER_LABEL = dict(COUNTER_NAMES)


# STIMULUS

class Stimulus:
    def __init__(self, seed):
        self.words = []
        self.rng = random.Random(seed)
        self.fills = []
        self.pedestals = {}
        self.wdata = None
        self.sends = 0
        self.pool = None

    def command(self, opcode, field=0):
        self.words.append((opcode << 28) | field)

    def send(self, port, pixel, time, samples, idle=1, mode=MODE_NORMAL, argument=0):
        samples = list(samples)
        if not 1 <= len(samples) <= 16 or idle < 1:
            raise CaseError("bad SEND")
        self.command(OP_SEND, (port << 26) | (mode << 24) | (argument << 16) | idle)
        self.words.append((pixel << 20) | ((len(samples) - 1) << 16) | (time & 0xFFFF))
        padded = samples + [0] * (-len(samples) % 4)
        for i in range(0, len(padded), 4):
            self.words.append((padded[i] << 24) | (padded[i + 1] << 16) | (padded[i + 2] << 8) | padded[i + 3])
        self.sends += 1
        return self.sends - 1

    def wait(self, cycles):
        self.command(OP_WAIT, cycles)

    def drain(self):
        self.command(OP_DRAIN)

    def write(self, address, data):
        self.command(OP_SPI_WR, (address << 16) | (data & 0xFFFF))

    def read(self, address, expected=None, mask=0xFFFF):
        self.command(OP_SPI_RD, (address << 16) | ((expected or 0) & 0xFFFF))
        self.words.append(mask)
        self.fills.append((len(self.words) - 2, address, mask, expected is None))

    def ready(self, value):
        self.command(OP_READY, int(value))

    def reset(self, which, duration):
        self.command(OP_RESET, (which << 24) | duration)

    def points(self, count):
        self.command(OP_POINTS, count)

    def quiet(self, cycles):
        self.command(OP_QUIET, cycles)

    def figure(self, kind):
        self.command(OP_FIGURE, kind)

    def spi_raw(self, bits):
        self.command(OP_SPI_RAW, bits)

    def count_mark(self):
        self.command(OP_COUNT, 0)

    def count_check(self, total, need_drops):
        self.command(OP_COUNT, (1 << 27) | (int(need_drops) << 26) | total)

    def end(self):
        self.command(OP_END)

    def pedestal(self, pixel, value):
        if self.wdata != value:
            self.write(REG_PED_WDATA, value)
            self.wdata = value
        self.write(REG_PED_CTRL, (PED_OP_WRITE << 14) | pixel)
        self.pedestals[pixel] = value

    def configure(self, tick=FROZEN, quiet=8, shift=7, delay=1024):
        self.write(REG_TICK_CYCLES, tick)
        self.write(REG_QUIET_TICKS, quiet)
        self.write(REG_BUCKET_SHIFT, shift)
        self.write(REG_RELEASE_DELAY, delay)

    def release_all(self, cycles=2200, tick=4, restore=FROZEN):
        """Lets chip time run for a fixed stretch, so that every waveform closes and every bucket leaves in order."""
        self.write(REG_TICK_CYCLES, tick)
        self.wait(cycles)
        self.write(REG_TICK_CYCLES, restore)
        self.quiet(300)
        return int((cycles + 171) * 20 / 7.5 / tick)

    def settle(self, cycles=40):
        self.drain()
        self.wait(cycles)

    def advance(self, time):
        """Moves chip time to a stamp with a header that carries no charge."""
        self.send(0, 0xFFF, time, [0])
        self.settle(20)

    def check_counters(self, masked=()):
        for address in COUNTERS:
            self.read(address, mask=0 if address in masked else 0xFFFF)

    def samples(self, count, low=20, high=255):
        return [self.rng.randint(low, high) for _ in range(count)]


# EXPECTED OUTPUT

def group_runs(received):
    runs = []
    for point in received:
        token = point.token
        if runs and token is not None and runs[-1][0] == token:
            runs[-1][1].append(point.word)
        else:
            runs.append((token, [point.word]))
    return runs


def expect_lines(stim, result):
    if stim.pool is not None:
        return [(OPTIONAL_GROUP << 48) | word for word in stim.pool]
    lines = []
    group = 0
    for token, words in group_runs(result.received):
        flushed = token is not None and token[0] == "flush"
        if len(words) == 1 and not flushed:
            lines.append(words[0])
            continue
        group = group % (LOOSE_GROUP - 1) + 1
        field = group | (LOOSE_GROUP if flushed else 0)
        lines.extend((field << 48) | word for word in words)
    return lines


def canonical(stim, result):
    if stim.pool is not None:
        return None
    runs = []
    for token, words in group_runs(result.received):
        if token is not None and token[0] == "flush":
            words = [word & ~LATE_BIT for word in words]
        runs.append((len(words) > 1, tuple(sorted(words))))
    return runs


def fill_reads(stim, result):
    if len(result.reads) != len(stim.fills):
        raise CaseError("%d SPI reads ran, %d were written" % (len(result.reads), len(stim.fills)))
    for (position, address, mask, fill), (_, read_address, value) in zip(stim.fills, result.reads):
        if not fill or mask == 0:
            continue
        if value is None:
            raise CaseError("register 0x%02x reads a value that no write defined" % address)
        stim.words[position] = (stim.words[position] & ~0xFFFF) | value


def compare_reads(stim, result, seed):
    for (position, address, mask, _), (_, _, value) in zip(stim.fills, result.reads):
        expected = stim.words[position] & 0xFFFF
        if value is None or (value ^ expected) & mask:
            name = COUNTER_LABEL.get(address, "register 0x%02x" % address)
            raise TimingHazard("profile %s reads %s as %s, nominal %d" % (seed, name, value, expected))


def check_pool(stim, result, seed):
    pool = {}
    for word in stim.pool:
        pool[word & ~LATE_BIT] = pool.get(word & ~LATE_BIT, 0) + 1
    for point in result.received:
        key = point.word & ~LATE_BIT
        if not pool.get(key):
            raise TimingHazard("profile %s sends %s, not a candidate" % (seed, describe_point(point.word)))
        pool[key] -= 1
    for _, received, drops in result.counts:
        if received + drops != stim.pool_total:
            raise TimingHazard("profile %s: %d points and %d drops for %d packets"
                               % (seed, received, drops, stim.pool_total))


def evaluate(name, stim, seeds):
    lenient = stim.pool is not None
    nominal = simulate(stim.words, Timing(), lenient=lenient)
    fill_reads(stim, nominal)
    if stim.pool is not None:
        check_pool(stim, nominal, "nominal")
    reference = canonical(stim, nominal)
    for seed in seeds:
        try:
            variant = simulate(stim.words, Timing(seed), lenient=lenient)
        except TimingHazard as hazard:
            raise TimingHazard("%s, profile %d: %s" % (name, seed, hazard))
        compare_reads(stim, variant, seed)
        if stim.pool is not None:
            check_pool(stim, variant, seed)
        elif canonical(stim, variant) != reference:
            first = first_difference(reference, canonical(stim, variant))
            raise TimingHazard("%s: profile %d sends another point stream (%s)" % (name, seed, first))
    return nominal


def first_difference(first, second):
    for index, (a, b) in enumerate(zip(first, second)):
        if a != b:
            return "run %d: %s against %s" % (index, [describe_point(w) for w in a[1]],
                                              [describe_point(w) for w in b[1]])
    return "%d runs against %d" % (len(first), len(second))


def write_case(name, stim, lines, directory):
    if len(stim.words) > STIM_WORDS or len(lines) > EXPECT_WORDS:
        raise CaseError("%s: %d stimulus words, %d expected points" % (name, len(stim.words), len(lines)))
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, name + ".stim"), "w") as handle:
        handle.write("// generated by model/generate_cases.py\n")
        handle.writelines("%08x\n" % word for word in stim.words)
    with open(os.path.join(directory, name + ".expect"), "w") as handle:
        handle.write("// generated by model/generate_cases.py\n")
        handle.writelines("%016x\n" % line for line in lines)


def require(condition, message):
    if not condition:
        raise CaseError(message)


def flushed(point):
    return point.token is not None and point.token[0] == "flush"


def point_of(pixel, start, samples, pedestal=0, evicted=False, late=False):
    charges = [sample_charge(s, pedestal) for s in samples]
    charge = sum(charges)
    wsum = sum(q * i for i, q in enumerate(charges))
    return point_word(pixel, centroid(start, wsum, charge), charge, evicted, late)


# RELEASE POINTER AND DUE RULE

def flush_quiet_input(stim, pixels):
    # Sixteen waveforms within 100 ticks of chip time are flushed, and the
    # store empties while the flush runs. Every interval that held a point
    # has then been released and stays released, so later waveforms of those
    # intervals leave late at once. Returns the late points expected.
    stim.reset(RESET_CORE, 20)
    stim.configure(quiet=2000, shift=4, delay=32)
    flushed, probed = pixels[:16], pixels[16:18]
    top = 0x8EA0
    for i, pixel in enumerate(flushed):
        stamp = top if i == 5 else top - 96 + (37 * i) % 97
        stim.send(i % 4, pixel, stamp, stim.samples(1 + i % 3))
    stim.drain()
    stim.wait(100)
    stim.write(REG_CONTROL, CONTROL_FLUSH)
    stim.points(len(flushed))

    # Assumption: the flush has ended 600 fe_clk cycles after its last point.
    # Chip time stays at 0x8EA0, so intervals 0x8E8 and 0x8E9 are not due.
    stim.wait(600)
    stim.write(REG_QUIET_TICKS, 8)
    probes = []
    for pixel, stamp in zip(probed, (top - 20, top - 12)):
        samples = stim.samples(1)
        probes.append(point_of(pixel, stamp, samples, late=True))
        stim.send(1, pixel, stamp, samples)
        stim.settle(100)
    stim.release_all()
    return probes


def delay_raise(stim):
    # A point of interval k + 1 leaves when due and the pointer passes the
    # empty interval k. RELEASE_DELAY then grows with the store empty, and a
    # waveform of interval k closes: the pointer has not moved back, so the
    # point is late.
    # A quiet time of 0 closes each waveform one tick after its sample, so
    # the first point after the core reset is stored before it is due.
    stim.reset(RESET_CORE, 20)
    stim.write(REG_RELEASE_DELAY, 8)
    stim.write(REG_QUIET_TICKS, 0)
    after, before = 0x5D1, 0x5D6
    for pixel in (after, before):
        stim.pedestal(pixel, 0)
    stim.advance(0x14D0)
    stim.send(0, after, 0x14DC, stim.samples(1))
    stim.settle(20)
    stim.advance(0x14DE)
    stim.wait(600)
    stim.advance(0x14F0)
    stim.points(1)
    stim.wait(100)
    stim.write(REG_RELEASE_DELAY, 200)
    stim.wait(50)
    samples = stim.samples(1)
    stim.send(1, before, 0x14D9, samples)
    stim.settle(300)
    stim.write(REG_QUIET_TICKS, 8)
    stim.release_all()
    return point_of(before, 0x14D9, samples, late=True)


def delay_limit(stim, pixels):
    # RELEASE_DELAY 32767, with chip time moved by headers to one tick before
    # the first interval is due, then past the second and past the last.
    # Steps stay under 61440 - RELEASE_DELAY ticks, so no interval of the
    # store passes out of the window behind chip time. POINTS_OUT shows how
    # many points have left after each step.
    stim.reset(RESET_CORE, 20)
    stim.configure(quiet=8, shift=2, delay=32767)
    base = 0x2000
    for i, pixel in enumerate(pixels):
        stim.send(i % 4, pixel, base + 3 * i, stim.samples(1))
    stim.settle(20)
    stim.advance(base + 40)
    stim.wait(100)
    stim.advance(base + 0x4000)
    stim.wait(600)
    for stamp in (base + 4 + 32766, base + 8 + 32767, base + 24 + 32767 + 10):
        stim.advance(stamp & 0xFFFF)
        stim.wait(600)
        stim.read(REG_POINTS_OUT)
    return len(pixels)


def ready_stall(stim, pixels):
    # Twelve points are stored, then out_ready stays low while chip time
    # moves on by about 36,000 ticks, more than 32,768 ticks past their
    # intervals: a header moves it 20,000 ticks, and it then runs at one
    # tick a core cycle. The points leave in order once out_ready rises, so
    # POINTS_OUT counts all twelve 300 fe_clk cycles later, and waveforms
    # stamped at the chip time after the stall are not late.
    stim.reset(RESET_CORE, 20)
    stim.configure(quiet=40, shift=2, delay=3000)
    stored, fresh = pixels[:12], pixels[12:20]
    base = 0x3000
    stim.ready(0)
    for i, pixel in enumerate(stored):
        stim.send(i % 4, pixel, base + 3 * i, stim.samples(1))
    stim.settle(20)
    # Assumption: the sweep has closed all twelve 1,500 fe_clk cycles later,
    # before the header that makes their intervals due.
    stim.advance(base + 80)
    stim.wait(1500)
    stim.advance(base + 80 + 20000)
    stim.write(REG_TICK_CYCLES, 1)
    stall = 6000
    stim.wait(stall)
    stim.write(REG_TICK_CYCLES, FROZEN)

    # Assumption: after the header, chip time has run on by
    # (stall + 171) * 20 / 7.5 ticks to within 500, far inside the margins of
    # the late rule.
    now = (base + 80 + 20000 + int((stall + 171) * 20 / 7.5)) & 0xFFFF
    stim.ready(1)
    stim.wait(300)
    stim.read(REG_POINTS_OUT)
    for i, pixel in enumerate(fresh):
        stim.send(i % 4, pixel, (now + 50 + 2 * i) & 0xFFFF, stim.samples(1))
    stim.settle(20)
    stim.advance((now + 700) & 0xFFFF)
    stim.wait(200)
    stim.release_all(tick=1)


def header_steps(stim, pixels):
    # Headers move chip time on in steps of 500 ticks until every interval is
    # due, then 1,200 ticks further, with out_ready low. All twelve points
    # leave once it rises.
    stim.reset(RESET_CORE, 20)
    stim.configure(tick=100, quiet=8, shift=3, delay=32000)
    pixels = pixels[:12]
    base = 0x3000
    for i, pixel in enumerate(pixels):
        stim.send(i % 4, pixel, base + 3 * i, stim.samples(1))
    stim.settle(20)
    stim.advance(base + 60)
    stim.wait(400)
    stim.ready(0)
    stamp = base + 60
    while stamp < base + 40 + 32000:
        stamp += 500
        stim.advance(stamp & 0xFFFF)
    stim.advance((stamp + 1200) & 0xFFFF)
    stim.wait(100)
    stim.ready(1)
    stim.wait(800)
    stim.read(REG_POINTS_OUT)
    stim.release_all()


def light_traffic(stim, per_bank):
    # RELEASE_DELAY 128 is 32 intervals at BUCKET_SHIFT 2. Each port sends a
    # waveform of one or two short packets to its own bank every 100 fe_clk
    # cycles, stamped a few ticks ahead of chip time, about six points an
    # interval. Each bank cycles through eight pixels, so a pixel returns
    # about 20 ticks after its last waveform. Buckets then hold points of two
    # or three intervals at once, and nothing may drop.
    # Assumption: no packet is longer than four samples, so a header moves
    # chip time at most six ticks past another port's waveform, inside the
    # quiet time of 8 ticks, and no waveform closes between its packets.
    stim.reset(RESET_CORE, 20)
    stim.configure(tick=100, quiet=8, shift=2, delay=128)
    base = 0x4000
    waveforms = 75
    period = 100
    for port in range(4):
        stim.write(REG_DROPS + port, 0)
    gap = [1 + 25 * port for port in range(4)]
    for index in range(waveforms):
        for port in range(4):
            pixel = per_bank[port][index % 8]
            stamp = base + (index * period + 25 * port) * 2 // 75 + 2
            first = stim.rng.randint(1, 4)
            stim.send(port, pixel, stamp, stim.samples(first, 1, 255), idle=gap[port])
            busy = 4 + first
            if stim.rng.random() < 0.5:
                second = stim.rng.randint(1, 4)
                stim.send(port, pixel, stamp + first, stim.samples(second, 1, 255), idle=1)
                busy += 1 + 4 + second
            gap[port] = period - busy

    # Assumption: 800 fe_clk cycles (21 ticks) after the last packet every
    # waveform is stored, so none meets the fast release that follows.
    stim.drain()
    stim.wait(800)
    stim.release_all()
    return 4 * waveforms


# EVICTION ORDER
# A full ring learns its next oldest waveform only when the sweep completes a
# lap, up to 1,024 core cycles, and holds every header until then. Packets
# that evict are therefore sent 600 fe_clk cycles (12 us) apart.
EVICTION_GAP = 600


def oldest_first(waveforms, count, now):
    """The first evictions of a full ring: earliest start before now first, lower slot among equal starts."""
    ordered = sorted(waveforms, key=lambda entry: (-((now - entry[1]) % 65536), entry[0]))
    return [point_of(pixel, start, samples, evicted=True, late=True) for _, start, pixel, samples in ordered[:count]]


def fill_ring(stim, bank, first, charged, base, early=(), loaded=()):
    # The bank's ring is opened in slot order by one-sample waveforms of the
    # pixels with index first to first + 255, two ticks apart. An early pixel
    # starts 1,000 ticks before its place. Returns (slot, start, pixel,
    # samples) of each waveform.
    # Assumption: allocation starts at slot 0 after a core reset.
    stim.reset(RESET_CORE, 20)
    stim.configure(quiet=30000, shift=2, delay=8)
    for pixel in [4 * (first + index) + bank for index in sorted(charged)] + list(loaded):
        stim.pedestal(pixel, 0)
    waveforms = []
    for index in range(256):
        pixel = 4 * (first + index) + bank
        samples = stim.samples(1) if index in charged else [0]
        stamp = (base + 2 * index - (1000 if index in early else 0)) & 0xFFFF
        stim.send(0, pixel, stamp, samples, idle=2)
        waveforms.append((index, stamp, pixel, samples))
    stim.drain()
    stim.wait(200)
    return waveforms


def flush_ring(stim):
    stim.write(REG_CONTROL, CONTROL_FLUSH)
    stim.wait(1500)
    stim.write(REG_QUIET_TICKS, 8)


def eviction_after_reuse(stim, bank, evictions, reopened=(), stale=(), base=0x7000):
    # A reopened pixel ends its waveform with a packet that does not continue
    # it, and its own slot opens again for a waveform five ticks after the old
    # one's sample. A stale pixel starts 1,000 ticks early, a short quiet time
    # lets the sweep close it alone, and a new pixel takes its slot. New pixels
    # then evict one at a time, oldest start first, past the reused slots.
    # Only the waveforms that an eviction could take and those in reused
    # slots carry charge, and a flush closes the rest as one group. Returns
    # the evicted points in order and the number of points.
    charged = set(range(evictions + 3))
    for index in list(reopened) + list(stale):
        charged |= set(range(index, index + 4))
    movers = [4 * (280 + k) + bank for k in range(len(stale))]
    newcomers = [4 * (300 + k) + bank for k in range(evictions)]
    waveforms = fill_ring(stim, bank, 0, charged, base, early=stale, loaded=movers)

    for index in reopened:
        slot, start, pixel, _ = waveforms[index]
        samples = stim.samples(1)
        stim.send(0, pixel, (start + 5) & 0xFFFF, samples)
        stim.settle(EVICTION_GAP)
        waveforms[index] = (slot, (start + 5) & 0xFFFF, pixel, samples)

    if stale:
        stim.write(REG_QUIET_TICKS, 1000)
        stim.wait(1000)
        stim.write(REG_QUIET_TICKS, 30000)
    for k, index in enumerate(stale):
        samples = stim.samples(1)
        stamp = (base + 600 + k) & 0xFFFF
        stim.send(1, movers[k], stamp, samples)
        stim.settle(100)
        waveforms[index] = (index, stamp, movers[k], samples)

    for k, pixel in enumerate(newcomers):
        stim.send(1, pixel, (base + 700 + k) & 0xFFFF, [0])
        stim.settle(EVICTION_GAP)
    flush_ring(stim)
    return oldest_first(waveforms, evictions, base + 700), len(charged) + len(reopened) + len(stale)


def eviction_of_busy_slot(stim, bank):
    # The oldest waveform takes a 16-sample continuation on port 2, and a new
    # pixel's packet on port 3 is published 4, 5 or 6 fe_clk cycles after it,
    # so it reaches the bank while the continuation is accumulated or written
    # back. The bank must wait and evict that waveform whole. A second new
    # pixel then evicts the next oldest. Three new pixels back to back close
    # the part: each waits for the lap after the eviction before it and must
    # still take the oldest, not the waveform that the eviction before opened.
    # Returns the evicted points in order and the number of points.
    base = 0x7000
    rounds = (4, 5, 6)
    last = 3
    evictions = 2 * len(rounds) + last
    charged = set(range(evictions + 2))
    newcomers = [4 * (800 + k) + bank for k in range(evictions)]
    waveforms = fill_ring(stim, bank, 512, charged, base)
    for round_index, offset in enumerate(rounds):
        index = 2 * round_index
        slot, start, pixel, samples = waveforms[index]
        more = stim.samples(16)
        waveforms[index] = (slot, start, pixel, samples + more)
        stim.send(2, pixel, start + 1, more, idle=1)
        for k, idle in ((index, 16 + offset), (index + 1, 1)):
            stim.send(3, newcomers[k], base + 700 + k, [0], idle=idle)
            stim.settle(EVICTION_GAP)
    for k in range(2 * len(rounds), evictions):
        stim.send(3, newcomers[k], base + 700 + k, [0], idle=1)
    stim.settle(last * EVICTION_GAP)
    flush_ring(stim)
    return oldest_first(waveforms, evictions, base + 700), len(charged)


# CASES
# Unless a case says otherwise, chip time is held still (FROZEN) and moves
# only with headers, the release delay is 1024 ticks against buckets of 128
# ticks, and every case ends by letting chip time run for a fixed stretch.
# A point then reaches the store several hundred ticks before its interval is
# due, so the order of the points depends on the specification alone. The
# release pointer counts in intervals and never moves back, so a case changes
# BUCKET_SHIFT only across a core reset.

def case_basic(stim):
    # Every part drains its ports before the next one starts, and timestamps
    # rise from part to part, so no header moves chip time past a waveform
    # that another port is still sending.
    stim.reset(RESET_CHIP, 20)
    stim.configure()
    pixels = {"single": 0x041, "pedestal": 0x2A6, "chain": 0x133, "long": 0x3F0, "zero": 0x555,
              "exceed": 0x7A2, "gap": 0x0C9, "back": 0x6BB}
    for pixel in pixels.values():
        stim.pedestal(pixel, 0)
    stim.pedestal(pixels["pedestal"], 60)
    stim.pedestal(pixels["zero"], 200)
    time = 0x2000

    # one packet to an idle bank
    stim.send(0, pixels["single"], time, stim.samples(7))
    stim.settle()
    time += 20

    # samples below the pedestal add nothing
    stim.send(1, pixels["pedestal"], time, [10, 59, 60, 61, 200, 255, 0, 90])
    stim.settle()
    time += 20

    # continuation over three packets, 32 samples of full scale
    stim.send(2, pixels["long"], time, [255] * 16)
    stim.send(2, pixels["long"], time + 16, [255] * 8)
    stim.send(2, pixels["long"], time + 24, [255] * 8)
    stim.settle()
    time += 40

    # 16 + 15 samples, then one that fits and one that no longer fits
    stim.send(3, pixels["chain"], time, stim.samples(16))
    stim.send(3, pixels["chain"], time + 16, stim.samples(15))
    stim.send(3, pixels["chain"], time + 31, stim.samples(1))
    stim.send(3, pixels["chain"], time + 32, stim.samples(4))
    stim.settle()
    time += 40

    # a packet that would make 33 samples opens its own waveform
    stim.send(0, pixels["exceed"], time, stim.samples(16))
    stim.send(0, pixels["exceed"], time + 16, stim.samples(16))
    stim.send(0, pixels["exceed"], time + 32, stim.samples(1))
    stim.settle()
    time += 40

    # wrong timestamps never continue a waveform
    stim.send(1, pixels["gap"], time, stim.samples(4))
    stim.send(1, pixels["gap"], time + 5, stim.samples(4))
    stim.send(2, pixels["back"], time, stim.samples(4))
    stim.send(2, pixels["back"], time + 3, stim.samples(4))
    stim.settle()
    time += 20

    # zero charge alone, then charge followed by samples under the pedestal
    stim.send(2, pixels["zero"], time, [10, 200, 150])
    stim.send(2, pixels["zero"], time + 10, [201, 199, 230])
    stim.send(2, pixels["zero"], time + 13, [0, 0, 180])
    stim.settle()
    time += 40

    # two ports on one bank at line rate
    two = [0x100, 0x104]
    for pixel in two:
        stim.pedestal(pixel, 5)
    for step in range(6):
        for port, pixel in enumerate(two):
            stim.send(port, pixel, time + 32 * step, stim.samples(16), idle=1)
            stim.send(port, pixel, time + 32 * step + 16, stim.samples(16), idle=1)
    stim.settle(100)
    time += 240

    # four ports on one bank, two packets each at once
    # Assumption: with a 48-byte FIFO the last port served still has room for
    # its second packet (40 of 48 bytes), which the model checks with margin.
    four = [0x201, 0x205, 0x209, 0x20D]
    for pixel in four:
        stim.pedestal(pixel, 0)
    for port, pixel in enumerate(four):
        stim.send(port, pixel, time + port, stim.samples(16), idle=1)
        stim.send(port, pixel, time + port + 16, stim.samples(16), idle=1)
    stim.settle(100)
    time += 64

    # held-back packet read while the next publishes
    # Port 0 is alone when it arrives, so the round robin then serves ports 1,
    # 2 and 3 in that order. Port 3 starts one fe_clk cycle later each time,
    # so its second packet publishes at another point of the first one's read.
    for delay in range(2, 10):
        group = [0x403 + 16 * delay + 4 * port for port in range(4)]
        for pixel in group:
            stim.pedestal(pixel, 0)
        for port in range(3):
            stim.send(port, group[port], time + port, stim.samples(16), idle=1 + 2 * port)
        stim.send(3, group[3], time, stim.samples(16), idle=delay)
        stim.send(3, group[3], time + 16, stim.samples(16), idle=1)
        stim.settle(20)
        time += 64

    stim.release_all()
    stim.check_counters()
    stim.end()

    def verify(result):
        require(result.counters[REG_ZERO_CHARGE] == 1, "zero-charge waveform not counted once")
        require(all(result.counters[REG_DROPS + p] == 0 for p in range(4)), "drops in the basic case")
        require(min(s for s in result.min_slack if s is not None) >= 4, "ingress FIFO too close to full")
        require(len(result.received) == 28 + 32, "basic case makes %d points" % len(result.received))
    return verify


def case_spacing(stim):
    # Assumption: a later packet of a pixel is published at least two fe_clk
    # cycles after the one before it, and every port takes the same time from
    # publishing to the crossbar, so the packets reach the bank in order.
    stim.reset(RESET_CHIP, 20)
    stim.configure()
    pixels = [0x010 + 4 * i + bank for bank in range(4) for i in range(4)]
    for pixel in pixels:
        stim.pedestal(pixel, 3)
    time = 0x4000
    turn = 0

    # two packets on two ports, the second published d cycles after the first
    # A first packet one sample shorter ends one core cycle earlier at the
    # bank, so the lengths 13 to 16 fill in the spacings between fe_clk steps.
    for offset in range(2, 11):
        for length in (16, 15, 14, 13):
            pixel = pixels[turn % len(pixels)]
            first, second = turn % 4, (turn + 1) % 4
            short = 4 + (turn % 13)
            stim.send(first, pixel, time, stim.samples(length), idle=1 + 16 - length)
            stim.send(second, pixel, time + length, stim.samples(short), idle=1 + 16 - short + offset)
            stim.settle(10 + turn % 3)
            time += 64
            turn += 1

    # three packets on three ports, 16 + 8 + 8 samples
    for offset in range(10, 15):
        for phase in range(3):
            pixel = pixels[turn % len(pixels)]
            ports = [(turn + k) % 4 for k in range(3)]
            stim.send(ports[0], pixel, time, stim.samples(16), idle=1)
            stim.send(ports[1], pixel, time + 16, stim.samples(8), idle=1 + 8 + 2)
            stim.send(ports[2], pixel, time + 24, stim.samples(8), idle=1 + 8 + 2 + offset)
            stim.settle(10 + phase)
            time += 64
            turn += 1

    # three packets on one port with growing gaps
    for gap in range(1, 9):
        pixel = pixels[turn % len(pixels)]
        port = turn % 4
        stim.send(port, pixel, time, stim.samples(4), idle=1)
        stim.send(port, pixel, time + 4, stim.samples(4), idle=gap)
        stim.send(port, pixel, time + 8, stim.samples(1), idle=gap)
        stim.settle(10)
        time += 64
        turn += 1

    # four ports on one bank in the same cycle, then the same four again
    # One-sample packets reach the bank two core cycles apart, so the
    # pointer writes of the first round wait behind the lookups of the rest.
    for bank in range(4):
        for port in range(4):
            stim.send(port, pixels[4 * bank + port], time, stim.samples(1), idle=1)
        for port in range(4):
            stim.send(port, pixels[4 * bank + port], time + 1, stim.samples(3), idle=1)
        stim.settle(10)
        time += 64

    stim.drain()
    stim.wait(100)
    stim.release_all()
    oldest, busy_points = eviction_of_busy_slot(stim, 3)
    stim.check_counters()
    stim.end()

    def verify(result):
        require(len(result.received) == 36 + 15 + 8 + 16 + busy_points,
                "spacing case makes %d points" % len(result.received))
        evicted = [p.word for p in result.received if p.word >> 2 & 1]
        require(evicted == oldest, "bank 3 evicts %s" % [describe_point(w) for w in evicted])
    return verify


def case_slots(stim):
    stim.reset(RESET_CHIP, 20)
    oldest, reuse_points = eviction_after_reuse(stim, 0, 9, reopened=(5, 67))

    # Assumption: no slot is closed by the sweep while the ring is filled
    # (quiet time 4000 ticks), so allocation runs in ring order from slot 0
    # and the ring's waveforms are evicted in the order they were opened.
    stim.reset(RESET_CORE, 20)
    stim.configure(quiet=4000)
    bank = 2
    real = {}
    for index in list(range(8)) + list(range(256, 266)):
        pixel = 4 * index + bank
        real[index] = pixel
        stim.pedestal(pixel, 2)
    time = 0x6000

    # fill all 256 slots; samples of 0 need no pedestal
    for index in range(256):
        pixel = 4 * index + bank
        samples = stim.samples(2) if index in real else [0, 0]
        stim.send(0, pixel, time + index, samples, idle=1)
    stim.drain()
    stim.wait(200)

    # four new pixels evict the four oldest waveforms
    for index in range(256, 260):
        stim.send(0, real[index], time + 300, stim.samples(3), idle=1)
        stim.settle(EVICTION_GAP)

    # an eviction followed at once by a header of the evicted pixel
    # The header waits in its parser until the bank knows its next oldest
    # waveform, so two laps pass before the next port starts.
    stim.send(1, real[260], time + 310, stim.samples(2), idle=1)
    stim.send(1, real[4], time + 4 + 2, stim.samples(2), idle=1)
    stim.settle(2 * EVICTION_GAP)

    # a continuation followed at once by an eviction
    # The new waveform of real[4] in slot 5 and the one of real[6] in slot 6
    # both start at time + 6, and the lower slot goes first.
    stim.send(2, real[6], time + 6 + 2, stim.samples(3), idle=1)
    stim.send(2, real[261], time + 320, stim.samples(2), idle=1)
    stim.settle(EVICTION_GAP)

    # a stale pointer of an evicted pixel
    stim.send(3, real[0], time + 2, stim.samples(2), idle=1)
    stim.settle(EVICTION_GAP)

    stim.write(REG_QUIET_TICKS, 8)
    # Assumption: 256 waveforms close together and the point builder takes
    # eight core cycles for each, so chip time runs at one tick in eight
    # cycles to keep that backlog (256 ticks) well inside the release delay.
    stim.release_all(cycles=4500, tick=8)
    stim.check_counters()
    stim.end()

    def verify(result):
        evicted = [p.word for p in result.received if p.word >> 2 & 1]
        require(result.counters[REG_EVICTIONS + bank] == 8, "evictions %d" % result.counters[REG_EVICTIONS + bank])
        require(result.counters[REG_EVICTIONS] == len(oldest), "bank 0 evictions %d" % result.counters[REG_EVICTIONS])
        require(evicted[:len(oldest)] == oldest, "bank 0 evicts %s"
                % [describe_point(w) for w in evicted[:len(oldest)]])
        tied = [w >> 36 for w in evicted[len(oldest) + 6:]]
        require(tied == [real[4], real[6]], "bank 2 evicts pixels %s at the tie" % [hex(p) for p in tied])
        require(len(result.received) == 16 + reuse_points, "slots case makes %d points" % len(result.received))
    return verify


def case_ring(stim):
    # Every port feeds its own bank, so the four rings are walked side by
    # side. The slot numbers below are those of a ring that starts at slot 0
    # after each reset; the points and counters do not depend on them.
    stim.reset(RESET_CHIP, 20)
    stim.configure(quiet=4000)

    def pixel(index, bank):
        return 4 * index + bank

    for index in (41, 45, 245, 256, 257):
        for bank in range(4):
            stim.pedestal(pixel(index, bank), 2)

    # close and reopen in one cycle, all the way round
    # The second packet of each pixel does not continue the first, so the
    # slot of the first closes in the cycle that the next slot opens.
    time = 0x1000
    for index in range(128):
        for bank in range(4):
            first = stim.samples(2) if index == 45 else [0]
            stim.send(bank, pixel(index, bank), time, first, idle=3)
            stim.send(bank, pixel(index, bank), time + 3, [0], idle=3)
        time += 4
    stim.drain()
    stim.wait(100)

    # Assumption: with chip time still, the sweep closes all but the newest
    # waveforms within 2,500 fe_clk cycles, so the release does not start
    # with 512 closes waiting for the point builder.
    stim.write(REG_QUIET_TICKS, 8)
    stim.wait(2500)

    # ring passing an open slot
    # The short waveforms are stamped behind chip time, so the sweep closes
    # each soon after it opens and most slots stay free. They carry no
    # charge, so they need no pedestal and make no points.
    # Assumption: the point builder takes a close every eight core cycles at
    # worst, faster than the four ports open them here.
    held_bank = 2
    held = pixel(512, held_bank)
    stim.pedestal(held, 2)
    held_time = 0x1400
    held_samples = stim.samples(32)
    stim.send(0, held, held_time, held_samples[:16])
    stim.drain()
    stim.wait(20)
    for index in range(320):
        stim.send(index % 4, pixel(600 + index, held_bank), held_time - 100, [0], idle=15)
    stim.drain()
    stim.wait(300)
    stim.send(0, held, held_time + 16, held_samples[16:])
    stim.drain()
    stim.wait(100)
    stim.release_all()
    stim.reset(RESET_CORE, 20)

    # full ring with one slot closed by the sweep
    # Slot 40 is quiet from the start and slot 41 a little later (slots 244
    # and 245 on bank 1). The rest stay open until the quiet time drops to 20
    # ticks, apart from a run of groups of 16, which stay open to the end.
    # The run starts at slot 32, or at slot 240 on bank 1 and wraps round.
    # The new pixel then takes the one closed slot, with the late slot still
    # open beside it.
    stim.write(REG_QUIET_TICKS, 60)
    time = 0x3000
    kept_start = [32, 240, 32, 32]
    kept_groups = [1, 4, 7, 14]
    first_quiet = [40, 244, 40, 40]
    for index in range(256):
        for bank in range(4):
            if index == first_quiet[bank]:
                stamp = time - 200
            elif index == first_quiet[bank] + 1:
                stamp = time + 30
            elif (index - kept_start[bank]) % 256 < 16 * kept_groups[bank]:
                stamp = time + 40
            else:
                stamp = time
            samples = stim.samples(2) if index == first_quiet[bank] + 1 else [0]
            stim.send(bank, pixel(index, bank), stamp, samples, idle=1)
    stim.drain()
    stim.wait(600)
    for bank in range(4):
        stim.send(bank, pixel(256, bank), time + 40, stim.samples(3))
    stim.drain()
    stim.wait(200)

    # free slots only past full groups
    # Assumption: the 608 zero-charge waveforms close within 3,000 fe_clk
    # cycles, at eight core cycles each in the point builder. The late
    # slot then closes alone, and the next search starts in a group whose
    # later slots are all open, with 0, 3, 6 or 13 full groups after it. The
    # searches of banks 1 and 3 wrap round past slot 255. A search that
    # misjudges the rest of its start group finds no slot, so the third new
    # pixel evicts.
    stim.write(REG_QUIET_TICKS, 20)
    stim.wait(3000)
    stim.write(REG_QUIET_TICKS, 5)
    stim.wait(600)
    for index in (257, 258, 259):
        for bank in range(4):
            samples = stim.samples(3) if index == 257 else [0, 0, 0]
            stim.send(bank, pixel(index, bank), time + 40, samples)
    stim.drain()
    stim.wait(200)

    # Assumption: the kept groups, up to 416 waveforms, close together, so
    # chip time runs at one tick in eight core cycles, as fast as the point
    # builder takes them.
    stim.release_all(cycles=4500, tick=8)
    # The ring's starts run across the wrap of the 16-bit time at slot 128.
    oldest, reuse_points = eviction_after_reuse(stim, 1, 6, stale=(4, 15), base=0xFF00)
    stim.check_counters()
    stim.end()

    def verify(result):
        require(len(result.received) == 4 + 1 + 4 + 4 + 4 + reuse_points,
                "ring case makes %d points" % len(result.received))
        for bank in range(4):
            require(result.counters[REG_EVICTIONS + bank] == (len(oldest) if bank == 1 else 0),
                    "evictions in bank %d" % bank)
        evicted = [p.word for p in result.received if p.word >> 2 & 1]
        require(evicted == oldest, "bank 1 evicts %s" % [describe_point(w) for w in evicted])
        whole = point_of(held, held_time, held_samples, pedestal=2)
        require([p.word for p in result.received].count(whole) == 1, "held waveform lost its slot")
    return verify


def case_sweep(stim):
    stim.reset(RESET_CHIP, 20)

    # one packet on an idle chip at the reset configuration, then silence
    # Assumption: at 100 core cycles a tick the point leaves about 45 ticks
    # (1,700 fe_clk cycles) later; the quiet close happens at least 14 ticks
    # before its interval is due at the default release delay of 32.
    stim.pedestal(0x3C5, 0)
    stim.send(0, 0x3C5, 0x1200, [40, 90, 60, 10])
    stim.points(1)
    stim.wait(100)

    # flush with waveforms open on every bank
    # Assumption: chip time is held still, so without the flush nothing
    # would leave within the watchdog; the flush releases one unordered group.
    stim.reset(RESET_CORE, 20)
    stim.configure()
    flush_pixels = [0x400 + 5 * i for i in range(8)]
    for pixel in flush_pixels:
        stim.pedestal(pixel, 1)
    for i, pixel in enumerate(flush_pixels):
        stim.send(i % 4, pixel, 0x1400 + 40 * i, stim.samples(1 + 3 * i % 16))
    stim.drain()
    stim.wait(100)
    stim.write(REG_CONTROL, CONTROL_FLUSH)
    stim.points(len(flush_pixels))
    stim.wait(600)

    # sweep against every phase of a packet
    # Assumption: at four core cycles a tick chip time runs 0.67 ticks per
    # fe_clk cycle from the anchor header; every packet is stamped 100 ticks
    # behind it, so its slot is quiet from the moment it opens, and its point
    # still reaches the store 400 ticks before it is due even when the sweep
    # loses three laps to a full close queue. A waveform that starts with a
    # zero-charge packet gives the same point whether the sweep closes it
    # before its second packet or not; only ZERO_CHARGE differs.
    anchor = 0x3000
    sweep_pixels = [0x800 + 4 * i + b for b in range(4) for i in range(12)]
    for pixel in sweep_pixels:
        stim.pedestal(pixel, 0)
    stim.write(REG_TICK_CYCLES, 4)
    stim.send(0, 0xFFF, anchor, [0])
    stim.wait(30)
    elapsed = 30
    for rep in range(120):
        pixel = sweep_pixels[rep % len(sweep_pixels)]
        port = rep % 4
        now = anchor + int(elapsed * 2 / 3)
        time = (now - 100) & 0xFFFF
        if rep % 2:
            zeros = 1 + rep % 12
            stim.send(port, pixel, time, [0] * zeros)
            stim.send(port, pixel, time + zeros, stim.samples(1 + rep % 16), idle=1 + rep % 7)
        else:
            stim.send(port, pixel, time, stim.samples(1 + rep % 16))
        pause = 14 + rep % 23
        stim.wait(pause)
        elapsed += pause
    stim.drain()
    stim.write(REG_TICK_CYCLES, 1)
    stim.wait(2000)
    stim.quiet(300)

    # sweep passing a slot that stays held
    # One pixel of bank 1 keeps its slot held from packet to packet, four
    # 8-sample packets to a waveform, all stamped behind chip time. The sweep
    # meets that slot held on every lap and must move on. A header on bank 3
    # then makes an older waveform of bank 1 quiet, and its continuation
    # comes 160 packets (about 2,200 core cycles) later, so the sweep has
    # closed it by then and the continuation starts a waveform of its own. A
    # sweep that waited at the held slot would follow it round the ring and
    # merge the two. The busy waveforms carry no charge, so where they split
    # changes only ZERO_CHARGE.
    # Assumption: the ports are a quarter period apart, so a packet reaches
    # bank 1 every 14 core cycles and nothing drops at any FIFO depth. The
    # bank 3 header takes idle time from its port, so the spacing holds.
    stim.reset(RESET_CORE, 20)
    stim.write(REG_TICK_CYCLES, FROZEN)
    busy = 0xA01
    older = 0xC05
    stim.pedestal(older, 0)
    anchor = 0x6000
    stim.advance(anchor)
    older_samples = [stim.samples(4), stim.samples(8)]
    stim.send(1, older, anchor - 2, older_samples[0])
    stim.settle(20)
    length = 8
    gap = 9
    for index in range(210):
        port = index % 4
        idle = gap + (round(port * (4 + length + gap) / 4) if index < 4 else 0)
        if index == 40:
            stim.send(port, 0xFFF, anchor + 100, [0])
            idle -= 6
        if index == 200:
            stim.send(port, older, anchor + 2, older_samples[1], idle=idle)
            continue
        stim.send(port, busy, anchor - 100 + length * (index % 4), [0] * length, idle=idle)
    stim.drain()
    stim.wait(100)
    stim.write(REG_CONTROL, CONTROL_FLUSH)
    stim.points(2)
    stim.wait(100)

    # flush while every bank takes continuations
    # Each waveform is one charged sample and then zero-charge packets, so its
    # point is the same whether the flush closes it before, between or after
    # them. The flush meets slots that are taking samples and must come round
    # for them again. Nothing is quiet, so only the flush closes slots.
    stim.reset(RESET_CORE, 20)
    stim.configure(quiet=4000)
    base = 0x5000
    for i in range(12):
        for bank in range(4):
            stim.send(bank, sweep_pixels[12 * bank + i], base + i, stim.samples(1))
    stim.drain()
    stim.wait(50)
    for i in range(12):
        for bank in range(4):
            stim.send(bank, sweep_pixels[12 * bank + i], base + i + 1, [0] * 16)
    stim.write(REG_CONTROL, CONTROL_FLUSH)
    for i in range(12):
        for bank in range(4):
            stim.send(bank, sweep_pixels[12 * bank + i], base + i + 17, [0] * 15)
    stim.drain()

    # Assumption: the flush has sent all 48 points 1,500 fe_clk cycles after
    # the last packet. The flush has passed the interval of the next
    # waveform, which therefore leaves late at once; a waveform that the
    # flush left open would follow it as an extra point.
    stim.wait(1500)
    samples = stim.samples(2)
    probe = point_of(sweep_pixels[0], base - 300, samples, late=True)
    stim.send(0, sweep_pixels[0], base - 300, samples)
    stim.drain()
    stim.write(REG_QUIET_TICKS, 8)
    stim.release_all()
    late_probes = flush_quiet_input(stim, sweep_pixels[1::2])
    stim.check_counters(masked=(REG_ZERO_CHARGE, REG_LATE_POINTS))
    stim.end()

    def verify(result):
        require(len(result.received) == 1 + 8 + 120 + 2 + 48 + 1 + 16 + len(late_probes),
                "sweep case makes %d points" % len(result.received))
        late = [p.word for p in result.received if p.word & LATE_BIT and not flushed(p)]
        require(len(late_probes) == 2 and late == [probe] + late_probes,
                "late points outside a flush: %s" % [describe_point(w) for w in late])
        words = [p.word for p in result.received]
        require(all(point_of(older, anchor - 2 + 4 * i, older_samples[i]) in words for i in range(2)),
                "continuation merged with a waveform that had turned quiet")
    return verify


def case_order(stim):
    stim.reset(RESET_CHIP, 20)
    stim.configure(quiet=4000, delay=400)
    track = [4 * i + 3 for i in range(40)]
    for pixel in track:
        stim.pedestal(pixel, 0)
    base = 0xE000

    # 40 points of one 128-tick interval, closed in order by later packets
    # Assumption: all 40 close in one bank and leave its close queue in order,
    # so the first 32 fill the bucket and the last 8 spill with the late flag.
    for i, pixel in enumerate(track):
        stim.send(0, pixel, base + 3 * i, stim.samples(1))
    stim.drain()
    stim.wait(50)
    for i, pixel in enumerate(track):
        stim.send(0, pixel, base + 200 + i, [0])
    stim.drain()
    stim.wait(300)
    drift = stim.release_all()
    now = base + 239 + drift

    # a point whose interval left long ago goes out at once, flagged late
    stim.write(REG_QUIET_TICKS, 8)
    stim.pedestal(0x7F3, 0)
    stim.send(1, 0x7F3, now - 2600, stim.samples(3))
    stim.wait(100)
    stim.points(1)
    stim.quiet(200)

    # waveforms across the 16-bit wrap of the timestamp
    wrap = [0x901, 0x905, 0x909, 0x90D]
    for pixel in wrap:
        stim.pedestal(pixel, 0)
    stim.send(1, wrap[0], 0xFFF0, stim.samples(16))
    stim.send(1, wrap[0], 0x0000, stim.samples(16))
    stim.send(2, wrap[1], 0xFFFA, stim.samples(16))
    stim.send(3, wrap[2], 0xFFFE, stim.samples(2))
    stim.send(3, wrap[3], 0x0005, stim.samples(6))
    stim.drain()
    stim.wait(100)
    drift = stim.release_all() + int(2 * 171 * 8 / 3 / FROZEN)

    # silence for more than half the timestamp range, then traffic
    # Assumption: at one core cycle a tick, 15,000 fe_clk cycles are 40,000
    # ticks; chip time then waits for the headers again, which lead it by
    # about 100 ticks.
    gap = [0x0A2, 0x0A6]
    for pixel in gap:
        stim.pedestal(pixel, 0)
    stim.write(REG_TICK_CYCLES, 1)
    stim.wait(15000)
    stim.write(REG_TICK_CYCLES, FROZEN)
    after = (0x0005 + drift + int(15171 * 8 / 3) + 100) & 0xFFFF
    for i, pixel in enumerate(gap):
        stim.send(i, pixel, after, stim.samples(16))
        stim.send(i, pixel, after + 16, stim.samples(16))
    stim.settle(100)
    drift = stim.release_all()

    # bucket sorted against arrival order
    # Buckets are four ticks wide here. The long waveform closes after the
    # single sample but leaves first, because its charge comes early. The
    # waveform stamped behind chip time reaches the store last.
    stim.reset(RESET_CORE, 20)
    stim.write(REG_BUCKET_SHIFT, 2)
    start = (after + 16 + drift + 0x400) & 0xFF00
    early, single, behind = 0x5C1, 0x5C6, 0x5CB
    for pixel in (early, single, behind):
        stim.pedestal(pixel, 0)
    head = [90, 250, 255, 180, 90, 40, 20, 10, 6, 4, 3, 2, 2, 1, 1, 1]
    stim.send(0, early, start + 102, head)
    stim.send(1, single, start + 107, [200])
    stim.send(0, early, start + 118, [1] * 16)
    stim.drain()
    stim.wait(400)
    stim.advance(start + 150)
    stim.wait(400)
    stim.send(2, behind, start + 106, [150])
    stim.settle(100)
    stim.release_all(cycles=900)
    raised = delay_raise(stim)
    stim.check_counters()
    stim.end()
    sorted_bucket = [point_of(early, start + 102, head + [1] * 16), point_of(behind, start + 106, [150]),
                     point_of(single, start + 107, [200])]

    def verify(result):
        late = [p for p in result.received if p.word >> 1 & 1]
        require(len(late) == 9 + 1, "%d late points in the order case" % len(late))
        require(len(result.received) == 40 + 1 + 4 + 2 + 3 + 2, "order case makes %d points" % len(result.received))
        require([p.word for p in result.received[-5:-2]] == sorted_bucket, "bucket of four ticks out of order")
        require(result.received[-1].word == raised, "point of a passed interval not late")
    return verify


def case_backpressure(stim):
    # Assumption: while out_ready is low no point arrives for an interval that
    # is already due, and the interval that waits holds 24 points, more than
    # the output FIFO can take, so its places stay occupied.
    stim.reset(RESET_CHIP, 20)
    stim.configure(quiet=8, shift=2, delay=40)
    base = 0x5000
    old = [0x300 + i for i in range(24)]
    others = [0x3A0, 0x3A4, 0x3A8]
    for pixel in old + others:
        stim.pedestal(pixel, 0)

    # Old points wait while a point of the aliasing interval arrives. Its home
    # bucket has 24 places held by that release, so it is stored there.
    stim.ready(0)
    for i, pixel in enumerate(old):
        stim.send(i % 4, pixel, base + i % 4, stim.samples(1))
    stim.drain()
    stim.wait(50)
    # Assumption: the sweep closes the 24 old waveforms within 2,500 fe_clk
    # cycles, six laps of a sweep that gets two cycles in five.
    stim.send(0, others[0], base + 28, stim.samples(4))
    stim.drain()
    stim.wait(2500)
    stim.send(1, others[1], base + 64, stim.samples(1))
    stim.drain()
    stim.wait(500)
    stim.send(2, others[2], base + 80, stim.samples(2))
    stim.drain()
    stim.wait(800)
    stim.ready(1)
    stim.wait(300)
    # Assumption: at 50 core cycles a tick the sweep closes the last waveform
    # about 20 ticks before its interval is due at this release delay of 40.
    stim.release_all(cycles=1500, tick=50)

    # out_ready toggling while points stream
    # Assumption: a stop takes effect at the next point boundary, which the
    # bench checks; the model only needs the order.
    stim.reset(RESET_CORE, 20)
    stim.configure()
    stream = [0x600 + 4 * i + b for b in range(4) for i in range(6)]
    for pixel in stream:
        stim.pedestal(pixel, 0)
    time = 0x7000
    for i, pixel in enumerate(stream):
        stim.send(i % 4, pixel, time + 7 * i, stim.samples(1 + i % 8))
    stim.drain()
    stim.wait(50)
    # Assumption: at four core cycles a tick both buckets leave between 1,000
    # and 3,000 fe_clk cycles after the rate is set, inside the toggling.
    stim.write(REG_TICK_CYCLES, 4)
    for step in range(300):
        stim.ready(0)
        stim.wait(3 + step % 7)
        stim.ready(1)
        stim.wait(2 + step % 5)
    stim.wait(1500)
    stim.write(REG_TICK_CYCLES, FROZEN)
    stim.quiet(300)
    ready_stall(stim, stream)
    header_steps(stim, old)
    stim.check_counters()
    stim.end()

    def verify(result):
        require(len(result.received) == 24 + 3 + 24 + 20 + 12, "backpressure case makes %d points" % len(result.received))
        late = [p.word >> 36 for p in result.received if p.word & LATE_BIT]
        require(late == [], "late points under back-pressure: %s" % late)
    return verify


def case_errors(stim):
    stim.reset(RESET_CHIP, 20)
    stim.configure()
    pixels = [0x0E0 + 4 * i + b for b in range(4) for i in range(7)]
    for pixel in pixels:
        stim.pedestal(pixel, 0)
    time = 0x2400

    # each malformed packet is followed by a good one that would continue it
    # The last is a one-sample packet with valid high for one byte too many.
    # A malformed packet's bytes are given back to the FIFO: the list runs
    # three times on each port with no reset between, so a port that kept
    # them would lose 90 of its 64 bytes and drop the good packets.
    faults = [(MODE_TRUNCATE, 1, 4), (MODE_TRUNCATE, 3, 4), (MODE_TRUNCATE, 7, 4), (MODE_EXTEND, 1, 4),
              (MODE_EXTEND, 5, 4), (MODE_TRUNCATE, 2, 4), (MODE_EXTEND, 1, 1)]
    # The ports send side by side, so a packet's stamp follows its place in
    # its port's list, and the ports' stamps lie 16 ticks apart.
    rounds = 3
    errors = [0] * 4
    for port in range(4):
        for turn in range(rounds * len(faults)):
            mode, argument, count = faults[turn % len(faults)]
            pixel = pixels[len(faults) * port + turn % len(faults)]
            stamp = time + 64 * turn + 16 * port
            stim.send(port, pixel, stamp, stim.samples(count), mode=mode, argument=argument)
            stim.send(port, pixel, stamp + count, stim.samples(4), idle=1)
            errors[port] += 1
    stim.drain()
    stim.wait(200)
    stim.release_all()

    # packets that arrive while a core reset holds the FIFOs closed are dropped
    # Assumption: the core reset takes effect within 20 fe_clk cycles of the
    # end of the CONTROL write (171 cycles) and lasts until the second write;
    # the packets start 60 cycles into it and end 250 cycles before its end.
    for port in range(4):
        for k in range(3):
            stim.send(port, pixels[port], 0x3000 + k, stim.samples(4), idle=240 if k == 0 else 30)
    stim.reset(RESET_CORE, 500)
    stim.wait(50)
    time = 0x3100
    for port in range(4):
        stim.send(port, pixels[4 + port], time + port, stim.samples(5))
    stim.drain()
    stim.wait(100)
    stim.release_all()
    stim.check_counters()
    stim.end()

    def verify(result):
        for port in range(4):
            require(result.counters[REG_FRAME_ERRORS + port] == errors[port], "framing errors on port %d" % port)
            require(result.counters[REG_DROPS + port] == 3, "drops on port %d" % port)
        require(len(result.received) == 28 * rounds + 4, "errors case makes %d points" % len(result.received))
    return verify


def case_overload(stim):
    # Assumption: every packet is its own waveform, so each one either becomes
    # exactly one point or is dropped; which ones drop is left to the
    # implementation, and the late flag is not compared.
    stim.reset(RESET_CHIP, 20)
    stim.configure(tick=100, quiet=8, shift=7, delay=1024)
    pixels = [[0xC00 + 16 * i + 4 * p + b for i in range(2) for b in range(4)] for p in range(4)]
    for group in pixels:
        for pixel in group:
            stim.pedestal(pixel, 0)
    stim.pool = []
    base = 0x2000
    rounds = 300
    for p in range(4):
        stim.write(REG_DROPS + p, 0)
    stim.count_mark()
    for r in range(rounds):
        for p in range(4):
            pixel = pixels[p][r % 8]
            sample = 1 + (7 * r + 13 * p) % 250
            time = base + 24 * r + p
            stim.send(p, pixel, time, [sample], idle=1)
            stim.pool.append(point_of(pixel, time, [sample]))
    stim.pool_total = 4 * rounds
    stim.drain()
    stim.wait(200)
    stim.release_all(cycles=3000)
    stim.count_check(stim.pool_total, True)
    stim.check_counters(masked=COUNTERS[:4] + [REG_LATE_POINTS, REG_POINTS_OUT])
    stim.end()

    def verify(result):
        drops = sum(result.counters[REG_DROPS + p] for p in range(4))
        require(drops > 0, "overload drops nothing")
        require(len(result.received) + drops == stim.pool_total, "overload loses points")
    return verify


def case_resets(stim):
    stim.reset(RESET_CHIP, 20)
    stim.configure()
    edge_pixels = [0x128 + 0x100 * p for p in range(4)]
    for pixel in edge_pixels:
        stim.pedestal(pixel, 0xC8)
    # A port that takes sample bytes for a header reads pixel 0x818 or 0x8F8
    # with charge, because every edge packet carries samples of 0x81.
    stim.pedestal(0x818, 0)
    stim.pedestal(0x8F8, 0)
    work = [0x240 + 4 * i + b for b in range(4) for i in range(4)]
    lost = [0x2C0 + 5 * p for p in range(4)]
    for pixel in work + lost:
        stim.pedestal(pixel, 0)
    edge = [0x81] * 16

    def edge_packet(port, time=0x8181, idle=1):
        stim.send(port, edge_pixels[port], time, edge, idle=idle)

    # CHIP RESET
    # A waveform left open and a packet cut by rst_n never become points.
    stim.send(0, work[0], 0x1000, stim.samples(4))
    stim.drain()
    stim.wait(100)
    stim.send(1, work[1], 0x1010, stim.samples(16), idle=1)
    stim.wait(8)
    stim.reset(RESET_CHIP, 30)
    # Assumption: a packet whose first byte is driven in the first fe_clk
    # cycle after rst_n rises meets the front-end reset synchronizer, so
    # whether it counts or lands is not fixed; it carries no charge.
    edge_packet(2, 0x8181)
    stim.read(REG_ID, CHIP_ID)
    stim.write(REG_QUIET_TICKS, 0x0123)
    stim.read(REG_QUIET_TICKS, 0x0123)
    stim.read(REG_TICK_CYCLES, 100)
    stim.read(REG_RELEASE_DELAY, 32)
    for address in (REG_FRAME_ERRORS, REG_EVICTIONS, REG_LATE_POINTS, REG_POINTS_OUT):
        stim.read(address, 0)
    stim.configure()
    for pixel in work[:4]:
        stim.pedestal(pixel, 0)
    time = 0x8181 + 100
    stim.send(0, work[2], time, stim.samples(6))
    stim.send(3, work[3], time + 3, stim.samples(2))
    stim.drain()
    stim.wait(100)
    stim.release_all()

    # CORE RESET
    # Assumption: waveforms stamped near 0x1000 are open and not due when the
    # core reset arrives, so they vanish; edge packets cover the cycles around
    # its start. The front ends run on into 0x9000 during the reset, more
    # than half the range from the reset value of chip time, so only an
    # unconditional load keeps the later waveforms whole and on time.
    stim.configure()
    stim.advance(0xC800)
    stim.advance(0x0E00)
    pre = 0x0F00
    stim.send(0, work[4], pre + 0x100, stim.samples(4))
    stim.send(1, work[5], pre + 0x104, stim.samples(4))
    stim.drain()
    stim.wait(50)
    # Assumption: a flush has finished its pass over the slots 600 fe_clk
    # cycles after its last point; a waveform opened during the pass may or
    # may not be closed by it.
    stim.write(REG_CONTROL, CONTROL_FLUSH)
    stim.points(2)
    stim.wait(600)
    stim.send(2, work[6], pre + 0x108, stim.samples(4))
    stim.send(3, work[7], pre + 0x10C, stim.samples(4))
    stim.drain()
    stim.wait(50)
    for port in range(4):
        for k in range(6):
            edge_packet(port, pre, idle=100 if k == 0 else 1)
    stim.write(REG_CONTROL, CONTROL_CORE_RESET)
    for port in range(4):
        for k in range(3):
            stim.send(port, lost[port], 0x8FC0 + 16 * k + port, stim.samples(8), idle=60)
    stim.read(REG_STATUS, STATUS_CORE_RESET, mask=STATUS_REFUSED | STATUS_CORE_RESET)
    stim.write(REG_PED_WDATA, 0x33)
    stim.wdata = 0x33
    stim.write(REG_PED_CTRL, (PED_OP_WRITE << 14) | work[8])
    stim.read(REG_STATUS, STATUS_CORE_RESET | STATUS_REFUSED, mask=STATUS_REFUSED | STATUS_CORE_RESET)
    stim.drain()
    stim.write(REG_CONTROL, 0)
    # Assumption: the first header after the core reset, accepted or dropped,
    # carries 0x9000 and no charge, so chip time is the same either way.
    stim.send(1, edge_pixels[1], 0x9000, edge, idle=1)
    stim.write(REG_STATUS, STATUS_REFUSED)
    stim.read(REG_STATUS, 0, mask=STATUS_REFUSED | STATUS_CORE_RESET)
    stim.write(REG_PED_CTRL, (PED_OP_READ << 14) | work[8])
    stim.read(REG_PED_RDATA, stim.pedestals[work[8]])
    stim.wait(50)

    # Every waveform stays within the quiet time of chip time, and the sweep
    # passes its slot several times before the second packet arrives.
    restart = 0x9010
    whole = [stim.samples(16) for _ in range(4)]
    for i in range(4):
        stim.send(i, work[8 + i], restart + 2 * i, whole[i][:8])
    stim.drain()
    stim.wait(400)
    for i in range(4):
        stim.send(i, work[8 + i], restart + 2 * i + 8, whole[i][8:])
    stim.drain()
    stim.wait(100)
    stim.release_all()

    # FRONT-END RESET
    # The status bit follows the front-end reset both ways, while the core
    # stays out of reset.
    status = STATUS_FE_RESET | STATUS_CORE_RESET
    stim.read(REG_STATUS, 0, mask=status)
    stim.write(REG_CONTROL, CONTROL_FE_RESET)
    stim.read(REG_STATUS, STATUS_FE_RESET, mask=status)
    stim.write(REG_CONTROL, 0)
    stim.read(REG_STATUS, 0, mask=status)

    # Assumption: the reset starts within 20 fe_clk cycles of the end of the
    # first CONTROL write and ends within 20 of the second; edge packets fill
    # both windows. The banks keep their slots, so a waveform opened before
    # the reset continues after it.
    stim.configure()
    time = 0xA000
    stim.send(0, work[12], time, stim.samples(8))
    stim.send(1, work[13], time + 4, stim.samples(4))
    stim.drain()
    stim.wait(50)
    for port in range(4):
        for k in range(6):
            edge_packet(port, idle=110 if k == 0 else 1)
    stim.reset(RESET_FE, 200)
    for port in range(4):
        edge_packet(port)
    stim.drain()
    stim.wait(30)
    stim.send(0, work[12], time + 8, stim.samples(8))
    stim.send(1, work[14], time + 20, stim.samples(4))
    stim.drain()
    stim.wait(100)

    # SPI CHIP SELECT
    # A cut frame would set both soft resets; traffic runs across it.
    stim.send(2, work[15], time + 40, stim.samples(16))
    stim.reset(RESET_SPI, 31)
    stim.read(REG_ID, CHIP_ID)
    stim.read(REG_CONTROL, 0)
    for bits in (1, 8, 16, 24):
        stim.spi_raw(bits)
    stim.read(REG_CONTROL, 0)
    stim.send(3, work[11], time + 60, stim.samples(3))
    stim.drain()
    stim.wait(100)
    stim.release_all()
    # Whether a packet cut by a reset counts as a drop or a framing error is
    # left open, so those counters are read but not compared here.
    # Late flags in a flush depend on timing, so LATE_POINTS is not compared.
    stim.check_counters(masked=COUNTERS[:8] + [REG_ZERO_CHARGE, REG_LATE_POINTS])
    stim.end()

    def verify(result):
        pixels = [point >> 36 & 0xFFF for point in (p.word for p in result.received)]
        require(work[0] not in pixels and work[1] not in pixels, "points from before the chip reset")
        require(work[6] not in pixels and work[7] not in pixels, "points from before the core reset")
        require(not set(lost) & set(pixels), "points from packets sent during the core reset")
        words = [p.word for p in result.received]
        require(all(point_of(work[8 + i], restart + 2 * i, whole[i]) in words for i in range(4)),
                "waveforms split or late after the core reset")
        require(len(result.received) == 2 + 2 + 4 + 3 + 1 + 1, "resets case makes %d points" % len(result.received))
        require(not any(p.word & LATE_BIT for p in result.received if not flushed(p)),
                "late points after the core reset")
    return verify


def case_latency(stim):
    # Every port keeps to its own bank, so every lookup is granted in its
    # first cycle and the monitors read exactly five.
    stim.reset(RESET_CHIP, 20)
    stim.configure()
    pixels = [0x500 + 4 * i + b for b in range(4) for i in range(2)]
    for pixel in pixels:
        stim.pedestal(pixel, 0)
    time = 0x3000
    for i in range(2):
        for bank in range(4):
            pixel = 0x500 + 4 * i + bank
            for k in range(8):
                stim.send(bank, pixel, time + 4 * k, stim.samples(4), idle=1)
            for k in range(8):
                stim.send(bank, pixel, time + 40 + k, stim.samples(1), idle=1)
        time += 100
    stim.drain()
    stim.wait(100)
    stim.figure(0)
    for bank in range(4):
        stim.read(REG_LATENCY + bank, 0x0505)
    stim.release_all()
    limit = delay_limit(stim, pixels)
    stim.check_counters()
    stim.end()

    def verify(result):
        require(len(result.received) == 8 * 2 + limit, "latency case makes %d points" % len(result.received))
        require(not any(p.word & LATE_BIT for p in result.received), "late points in the latency case")
    return verify


def case_workload(stim):
    # Assumption: every port runs the same packet lengths and gaps, so the
    # ports stay in step, and in each pair of packets the four ports use four
    # different banks; no bank then serves more than one port at a time, and
    # nothing may drop at any FIFO depth from 48 bytes.
    stim.reset(RESET_CHIP, 20)
    stim.configure(tick=100)
    tile = stim.rng.sample(range(4096), 4096)
    per_bank = [[p for p in tile if p & 3 == b][:32] for b in range(4)]
    for bank in range(4):
        for pixel in per_bank[bank]:
            stim.pedestal(pixel, 0)
    stim.figure(2)
    rounds = 200
    base = 0x1000
    for r in range(rounds):
        banks = stim.rng.sample(range(4), 4)
        time = base + 32 * r
        for port in range(4):
            pixel = stim.rng.choice(per_bank[banks[port]])
            stim.send(port, pixel, time, stim.samples(16, 0, 255), idle=1)
            stim.send(port, pixel, time + 16, stim.samples(16, 0, 255), idle=1)
    stim.drain()
    stim.figure(1)
    stim.wait(200)
    stim.release_all(cycles=1500)
    light = light_traffic(stim, per_bank)
    stim.check_counters()
    stim.figure(0)
    for bank in range(4):
        stim.read(REG_LATENCY + bank, 0x0505)
    stim.end()

    def verify(result):
        require(all(result.counters[REG_DROPS + p] == 0 for p in range(4)), "drops in the workload")
        require(len(result.received) == 4 * rounds + light, "workload makes %d points" % len(result.received))
    return verify


CASES = [
    ("basic", case_basic),
    ("spacing", case_spacing),
    ("slots", case_slots),
    ("sweep", case_sweep),
    ("order", case_order),
    ("backpressure", case_backpressure),
    ("errors", case_errors),
    ("overload", case_overload),
    ("resets", case_resets),
    ("latency", case_latency),
    ("workload", case_workload),
    ("ring", case_ring),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--profiles", type=int, default=8)
    parser.add_argument("--out", default=CASE_DIRECTORY)
    args = parser.parse_args()
    failed = False
    for index, (name, build) in enumerate(CASES):
        if args.names and name not in args.names:
            continue
        stim = Stimulus(1000 + index)
        verify = build(stim)
        seeds = [100 * index + k for k in range(args.profiles)]
        try:
            result = evaluate(name, stim, seeds)
            verify(result)
        except (CaseError, TimingHazard) as error:
            print("%-13s FAILED %s" % (name, error))
            failed = True
            continue
        lines = expect_lines(stim, result)
        write_case(name, stim, lines, args.out)
        drops = sum(result.counters[REG_DROPS + p] for p in range(4))
        print("%-13s %6d stimulus words %6d expected points %8d fe_clk cycles %5d packets %4d drops"
              % (name, len(stim.words), len(lines), result.end_fe_cycle, result.packets_sent, drops))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
