import heapq
import random
from collections import deque

# CLOCKS AND BENCH TIMING, picoseconds
CORE_PERIOD = 7500
FE_PERIOD = 20000
CORE_OFFSET = 1300
FE_OFFSET = 2900
SPI_FRAME = 3413100           # lead, 32 bits, release and gap
SPI_CAPTURE = 3163100         # last rising edge of a frame
SPI_RESPONSE = 1613100        # register loaded into the shift register at bit 16
SPI_BIT = 100000
SPI_LEAD = 13100

# SIZES
SLOTS = 256
BUCKETS = 16
BUCKET_POINTS = 32
LONGEST_WAVEFORM = 32
PIXELS = 4096
LEAD_WINDOW = 4096            # ticks ahead of chip time
LEAD_LIMIT = 65536 - LEAD_WINDOW - 1

# REGISTERS
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_TICK_CYCLES = 0x03
REG_QUIET_TICKS = 0x04
REG_BUCKET_SHIFT = 0x05
REG_RELEASE_DELAY = 0x06
REG_PED_CTRL = 0x08
REG_PED_WDATA = 0x09
REG_PED_RDATA = 0x0A
REG_DROPS = 0x10
REG_FRAME_ERRORS = 0x14
REG_EVICTIONS = 0x18
REG_ZERO_CHARGE = 0x1C
REG_LATE_POINTS = 0x1D
REG_POINTS_OUT = 0x1E
REG_LATENCY = 0x20

CHIP_ID = 0x5041
CONTROL_FLUSH = 0x0001
CONTROL_CORE_RESET = 0x0002
CONTROL_FE_RESET = 0x0004
STATUS_REFUSED = 0x0002
STATUS_CORE_RESET = 0x0004
STATUS_FE_RESET = 0x0008
PED_OP_READ = 1
PED_OP_WRITE = 2

CONFIG_DEFAULTS = {
    REG_TICK_CYCLES: 100,
    REG_QUIET_TICKS: 8,
    REG_BUCKET_SHIFT: 2,
    REG_RELEASE_DELAY: 32,
}
COUNTER_NAMES = (
    [(REG_DROPS + p, "drops%d" % p) for p in range(4)]
    + [(REG_FRAME_ERRORS + p, "frame_errors%d" % p) for p in range(4)]
    + [(REG_EVICTIONS + b, "evictions%d" % b) for b in range(4)]
    + [(REG_ZERO_CHARGE, "zero_charge"), (REG_LATE_POINTS, "late_points"),
       (REG_POINTS_OUT, "points_out")]
)

# COMMANDS
OP_SEND = 0x1
OP_WAIT = 0x2
OP_DRAIN = 0x3
OP_SPI_WR = 0x4
OP_SPI_RD = 0x5
OP_READY = 0x6
OP_RESET = 0x7
OP_POINTS = 0x8
OP_QUIET = 0x9
OP_FIGURE = 0xA
OP_SPI_RAW = 0xB
OP_COUNT = 0xC
OP_END = 0xF

MODE_NORMAL = 0
MODE_TRUNCATE = 1
MODE_EXTEND = 2

RESET_CHIP = 0
RESET_CORE = 1
RESET_FE = 2
RESET_SPI = 3

# The bench cuts a frame that would set both soft resets.
CUT_FRAME = (1 << 31) | (REG_CONTROL << 24) | CONTROL_CORE_RESET | CONTROL_FE_RESET


class CaseError(Exception):
    pass


class TimingHazard(Exception):
    pass


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def is_ahead(timestamp, now):
    return 1 <= (timestamp - now) % 65536 <= 32767


def is_quiet(now, last, quiet_ticks):
    return quiet_ticks + 1 <= (now - last) % 65536 <= 32767


def sample_charge(sample, pedestal):
    return max(sample - pedestal, 0)


def centroid(start, wsum, charge):
    return (start * 16 + (16 * wsum) // charge) % (1 << 20)


def interval_of(centroid_value, shift):
    return (centroid_value >> 4) >> shift


def interval_bits(shift):
    return 16 - shift


def interval_mask(shift):
    return (1 << interval_bits(shift)) - 1


def lag(tick, now):
    return (now - tick) % 65536


def interval_end(interval, shift):
    return ((interval + 1) << shift) % 65536


def interval_due(interval, now, shift, delay):
    return delay <= lag(interval_end(interval, shift), now) <= LEAD_LIMIT


def release_target(now, shift, delay):
    return ((now - delay) % 65536) >> shift


def frame_position(tick, now):
    return (now - tick + LEAD_WINDOW) % 65536


def interval_before(interval, pointer, now, shift):
    """Chip-time frame: the interval lies before the release pointer."""
    return frame_position((interval << shift) % 65536, now) > frame_position((pointer << shift) % 65536, now)


def centroid_key(centroid_value, now):
    return signed(centroid_value - (now << 4), 20)


def point_word(pixel, centroid_value, charge, evicted, late):
    return ((pixel & 0xFFF) << 36) | ((centroid_value & 0xFFFFF) << 16) \
        | ((charge & 0x1FFF) << 3) | (int(evicted) << 2) | (int(late) << 1)


def point_fields(word):
    return {
        "pixel": (word >> 36) & 0xFFF,
        "centroid": (word >> 16) & 0xFFFFF,
        "charge": (word >> 3) & 0x1FFF,
        "evicted": (word >> 2) & 1,
        "late": (word >> 1) & 1,
    }


def describe_point(word):
    f = point_fields(word)
    return "pixel 0x%03x centroid %d+%d/16 charge %d%s%s" % (
        f["pixel"], f["centroid"] >> 4, f["centroid"] & 15, f["charge"],
        " evicted" if f["evicted"] else "", " late" if f["late"] else "")


def waveform_point(waveform, late=False):
    if waveform.charge == 0:
        return None
    return point_word(waveform.pixel, centroid(waveform.start, waveform.wsum, waveform.charge),
                      waveform.charge, waveform.evicted, late)


# PACKETS

class Packet:
    __slots__ = ("ident", "port", "pixel", "time", "samples", "mode", "argument", "idle")

    def __init__(self, ident, port, pixel, time, samples, mode=MODE_NORMAL, argument=0, idle=1):
        self.ident = ident
        self.port = port
        self.pixel = pixel
        self.time = time
        self.samples = list(samples)
        self.mode = mode
        self.argument = argument
        self.idle = idle

    def header_word(self):
        return (self.pixel << 20) | ((len(self.samples) - 1) << 16) | self.time

    def wire_bytes(self):
        data = [self.pixel >> 4, ((self.pixel & 15) << 4) | (len(self.samples) - 1),
                self.time >> 8, self.time & 0xFF] + self.samples
        if self.mode == MODE_TRUNCATE:
            return data[:self.argument]
        if self.mode == MODE_EXTEND:
            return data + [0] * self.argument
        return data


def decode_commands(words):
    commands = []
    position = 0
    sends = 0
    while position < len(words):
        word = words[position]
        position += 1
        opcode = word >> 28
        if opcode == OP_SEND:
            header = words[position]
            position += 1
            count = ((header >> 16) & 15) + 1
            samples = []
            for i in range(count):
                samples.append((words[position + i // 4] >> (24 - 8 * (i % 4))) & 0xFF)
            position += (count + 3) // 4
            packet = Packet(sends, (word >> 26) & 3, header >> 20, header & 0xFFFF, samples,
                            (word >> 24) & 3, (word >> 16) & 0xFF, word & 0xFFFF)
            sends += 1
            commands.append((OP_SEND, packet))
        elif opcode == OP_SPI_RD:
            commands.append((OP_SPI_RD, (word >> 16) & 0x7F, word & 0xFFFF, words[position] & 0xFFFF))
            position += 1
        elif opcode == OP_END:
            commands.append((OP_END,))
            break
        elif opcode == 0:
            raise CaseError("command list has no END")
        else:
            commands.append((opcode, word))
    return commands


# WAVEFORMS

class Waveform:
    __slots__ = ("open", "pixel", "start", "charge", "wsum", "count", "sources", "evicted")

    def __init__(self):
        self.open = False
        self.pixel = 0
        self.start = 0
        self.charge = 0
        self.wsum = 0
        self.count = 0
        self.sources = []
        self.evicted = False

    def copy(self, evicted):
        closed = Waveform()
        closed.pixel = self.pixel
        closed.start = self.start
        closed.charge = self.charge
        closed.wsum = self.wsum
        closed.count = self.count
        closed.sources = list(self.sources)
        closed.evicted = evicted
        return closed


class Bank:
    def __init__(self, index):
        self.index = index
        self.pedestal = [None] * (PIXELS // 4)
        self.pointer = [0] * (PIXELS // 4)
        self.slots = [Waveform() for _ in range(SLOTS)]
        self.reset(SLOTS - 1)

    def reset(self, last_allocated=SLOTS - 1):
        for slot in self.slots:
            slot.open = False
        self.open_count = 0
        self.last_allocated = last_allocated
        self.closes = deque()
        self.held = {}
        self.sweep_pointer = 0
        self.ready_cycle = 0
        self.pending = []
        self.evictions = 0
        self.flush_pass = None
        self.oldest_lost = None       # cycle of the last close of the oldest waveform

    def oldest(self, now):
        """Open slot with the earliest start, the lowest number among equal starts."""
        ages = [((now - slot.start) % 65536, -number) for number, slot in enumerate(self.slots) if slot.open]
        return -max(ages)[1] if ages else None

    def close(self, number, evicted, now=None, cycle=0):
        if evicted or (now is not None and number == self.oldest(now)):
            self.oldest_lost = cycle
        slot = self.slots[number]
        slot.open = False
        self.open_count -= 1
        return slot.copy(evicted)

    def allocate(self, closes, cycle, now):
        if self.open_count == SLOTS:
            chosen = self.oldest(now)
            closes.append(self.close(chosen, True, now, cycle))
            self.evictions += 1
        else:
            chosen = (self.last_allocated + 1) % SLOTS
            while self.slots[chosen].open:
                chosen = (chosen + 1) % SLOTS
        self.last_allocated = chosen
        return chosen

    def accept(self, packet, cycle=0, now=None):
        """Lookup, continuation and accumulation of one packet; returns closed waveforms and the slot used."""
        if now is None:
            now = packet.time
        index = packet.pixel >> 2
        pedestal = self.pedestal[index]
        if pedestal is None:
            if any(packet.samples):
                raise CaseError("pixel 0x%03x is used before its pedestal is written" % packet.pixel)
            pedestal = 0
        closes = []
        number = self.pointer[index]
        slot = self.slots[number]
        live = slot.open and slot.pixel == packet.pixel
        n = len(packet.samples)
        if live and packet.time == (slot.start + slot.count) & 0xFFFF and slot.count + n <= LONGEST_WAVEFORM:
            offset = slot.count
        else:
            if live and self.open_count == SLOTS:
                # a full ring has no reserved slot, so the pixel reopens its own
                closes.append(self.close(number, False, now, cycle))
                self.last_allocated = number
            else:
                if live:
                    closes.append(self.close(number, False, now, cycle))
                number = self.allocate(closes, cycle, now)
            self.pointer[index] = number
            slot = self.slots[number]
            slot.open = True
            slot.pixel = packet.pixel
            slot.start = packet.time
            slot.charge = 0
            slot.wsum = 0
            slot.count = 0
            slot.sources = []
            self.open_count += 1
            offset = 0
        for i, sample in enumerate(packet.samples):
            q = sample_charge(sample, pedestal)
            slot.charge += q
            slot.wsum += q * (offset + i)
        slot.count += n
        slot.sources.append(packet.ident)
        return closes, number

    def last_tick(self, number):
        slot = self.slots[number]
        return (slot.start + slot.count - 1) & 0xFFFF


# POINT STORE

class PointStore:
    # Margins in core cycles. The model reads a bucket and moves the release
    # pointer faster than the implementation does, so a point that meets a
    # release near its start or end, or an interval that the pointer has just
    # passed, could go either way there.
    READOUT_START_MARGIN = 16
    READOUT_END_MARGIN = 120
    PASS_MARGIN = 200
    # Points of a release still on their way out when its places may already be
    # free in the implementation (link FIFO and output register).
    LEAVING_MARGIN = 8

    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = [[] for _ in range(BUCKETS)]
        self.release_counts = {}
        self.outgoing = deque()
        self.serial = 0
        self.held = 0
        self.pointer = 0
        self.following = True
        self.first_bypassed = False
        self.readout = None
        self.read_end = None
        self.readout_start = [None] * BUCKETS
        self.readout_end = [None] * BUCKETS
        self.freed = [0] * BUCKETS
        self.last_write = [None] * BUCKETS
        self.passes = deque()

    def empty(self):
        return self.held == 0 and not self.outgoing

    def shift_changed(self, old, new):
        if self.held or self.outgoing or self.readout is not None:
            raise CaseError("BUCKET_SHIFT changes from %d to %d while points are stored" % (old, new))

        # first interval of the new size at or after the old start
        def renumber(interval):
            return ((((interval << old) % 65536) + (1 << new) - 1) % 65536) >> new

        self.pointer = renumber(self.pointer)
        self.passes = deque((when, renumber(first), renumber(last)) for when, first, last in self.passes)

    def reading(self, number, cycle):
        """Whether the bucket is being read into the sort index."""
        return self.readout is not None and self.readout[0] == number and cycle < self.read_end

    def leaving(self, number):
        """Places of a release that stay occupied until its points have left."""
        if self.readout is None or self.readout[0] != number:
            return 0
        return self.readout[3]

    def place_hazard(self, number, cycle):
        """Whether the places of a release in this bucket may be free or not in the implementation."""
        if self.readout is not None and self.readout[0] == number:
            batch = self.readout[2]
            return sum(1 for entry in self.outgoing if entry[3] == batch) <= self.LEAVING_MARGIN
        end = self.readout_end[number]
        return end is not None and cycle - end <= self.READOUT_END_MARGIN

    def passed_lately(self, interval, cycle, shift):
        mask = interval_mask(shift)
        for when, first, last in self.passes:
            if cycle - when <= self.PASS_MARGIN + 4 * (((last - first) & mask) // 16) \
                    and (interval - first) & mask < (last - first) & mask:
                return True
        return False

    def offer(self, waveform, word, chip, cycle=0):
        """Returns 'stored', 'spilled', 'bypassed' or None for a wait."""
        shift = chip.config[REG_BUCKET_SHIFT] & 7
        now = chip.chip_time
        mask = interval_mask(shift)
        # The points of a flush form one group whose late flags are not compared
        strict = not chip.lenient and not chip.flushing
        value = centroid(waveform.start, waveform.wsum, waveform.charge)
        interval = interval_of(value, shift)

        # released interval
        if interval_before(interval, self.pointer, now, shift):
            if strict and self.passed_lately(interval, cycle, shift):
                raise TimingHazard("point %s arrives just after the pointer passed its interval"
                                   % describe_point(word))
            if strict and self.outgoing:
                raise TimingHazard("late point %s meets a release in progress" % describe_point(word))
            token = ("flush", chip.flush_serial) if chip.flushing else None
            self.outgoing.append((word | 2, waveform, token, None))
            if self.following:
                self.following = False
                self.first_bypassed = True
            return "bypassed"

        # The pointer stays on an interval until its release ends, so a point
        # of that interval that arrives meanwhile is stored and released a
        # second time, which may break centroid order. No case may rely on it.
        if self.readout is not None and self.readout[1] == interval and strict:
            raise TimingHazard("point %s arrives during the release of its interval" % describe_point(word))

        # home bucket, then the next one
        for number, late, release in ((interval % BUCKETS, False, interval),
                                      ((interval + 1) % BUCKETS, True, (interval + 1) & mask)):
            if strict and self.readout is not None and self.readout[0] == number \
                    and abs(cycle - self.readout_start[number]) <= self.READOUT_START_MARGIN:
                raise TimingHazard("point %s meets the start of the read of bucket %d" % (describe_point(word), number))
            if self.reading(number, cycle):
                return None
            stored = len(self.entries[number])
            occupied = stored + self.leaving(number)
            if strict and self.place_hazard(number, cycle):
                other = stored if occupied > stored else stored + self.freed[number]
                if (occupied < BUCKET_POINTS) != (other < BUCKET_POINTS):
                    raise TimingHazard("point %s meets the places of a release in bucket %d as they are freed"
                                       % (describe_point(word), number))
            if occupied < BUCKET_POINTS:
                self.entries[number].append((value, word | (2 if late else 0), waveform, release))
                self.release_counts[release] = self.release_counts.get(release, 0) + 1
                self.last_write[number] = cycle
                self.held += 1
                self.following = False
                self.first_bypassed = False
                return "spilled" if late else "stored"
        return None

    def release_step(self, chip, flushing, cycle=0):
        shift = chip.config[REG_BUCKET_SHIFT] & 7
        delay = chip.config[REG_RELEASE_DELAY]
        now = chip.chip_time
        mask = interval_mask(shift)
        target = release_target(now, shift, delay)

        # reset: an empty store follows chip time both ways
        if self.following:
            if self.held == 0:
                self.pointer = target
            return False

        # a release holds the pointer on its interval until its points have
        # left, and a point of that interval stored meanwhile is released again
        if self.readout is not None:
            number, interval, batch, places = self.readout
            if any(entry[3] == batch for entry in self.outgoing):
                return False
            self.readout = None
            self.read_end = None
            self.readout_end[number] = cycle
            self.freed[number] = places
            if interval not in self.release_counts:
                self.move(interval, (interval + 1) & mask, cycle)

        if self.held == 0 and self.first_bypassed and interval_before(target, self.pointer, now, shift) \
                and not chip.lenient:
            raise TimingHazard("the pointer would follow chip time back after a late first point")

        # walk to the next held interval or the first one not due
        pointer = self.pointer
        held = None
        if self.held:
            held = min((release - pointer) & mask for release in self.release_counts)
        if flushing and held is not None:
            step = held
            release = True
        elif interval_due(pointer, now, shift, delay):
            due = (target - pointer) & mask
            step = due if held is None else min(due, held)
            release = held is not None and held < due
        else:
            step = 0
            release = False
        if step:
            self.move(pointer, (pointer + step) & mask, cycle)
        if not release:
            return False

        # release of the pointer's interval
        interval = self.pointer
        number = interval % BUCKETS
        if self.last_write[number] is not None and cycle - self.last_write[number] <= self.READOUT_START_MARGIN \
                and not chip.lenient and not flushing:
            raise TimingHazard("bucket %d is written just before its readout" % number)
        occupied = len(self.entries[number])
        chosen = [e for e in self.entries[number] if e[3] == interval]
        self.entries[number] = [e for e in self.entries[number] if e[3] != interval]
        del self.release_counts[interval]
        self.held -= len(chosen)
        self.serial += 1
        for value, word, waveform, _ in sorted(chosen, key=lambda e: centroid_key(e[0], now)):
            token = ("flush", chip.flush_serial) if flushing else ("release", self.serial, value)
            self.outgoing.append((word, waveform, token, self.serial))
        # the read into the sort index takes one occupied place every other cycle
        self.readout = (number, interval, self.serial, len(chosen))
        self.read_end = cycle + 2 * occupied + 9
        self.readout_start[number] = cycle
        return True

    def move(self, first, last, cycle):
        self.pointer = last
        self.passes.append((cycle, first, last))
        if len(self.passes) > 32:
            self.passes.popleft()


# TIMING PROFILES

class Timing:
    """Latencies of the implementation that the specification leaves open; cases must not depend on them."""

    def __init__(self, seed=None):
        self.seed = seed
        rng = random.Random(seed)
        self.rng = rng
        nominal = seed is None

        def pick(value, low, high):
            return value if nominal else rng.randint(low, high)

        self.core_offset = CORE_OFFSET if nominal else rng.randrange(0, CORE_PERIOD)
        self.fe_offset = FE_OFFSET if nominal else rng.randrange(0, FE_PERIOD)
        self.publish_sync = pick(3, 2, 5)
        self.header_read = pick(5, 4, 7)
        self.bank_gap = pick(1, 0, 3)
        self.lookup_apply = pick(3, 2, 5)
        self.hold_after = pick(5, 3, 9)
        self.read_sync = pick(3, 2, 5)
        self.reset_sync_fe = pick(2, 2, 3)
        self.reset_sync_core = pick(2, 2, 3)
        self.cross_sync_fe = pick(3, 2, 4)
        self.cross_sync_core = pick(3, 2, 4)
        self.register_apply = pick(5, 3, 8)
        self.tick_phase = pick(0, 0, 10000)
        self.tick_restart = False if nominal else rng.random() < 0.5
        self.sweep_skip = 0.0 if nominal else rng.choice([0.0, 0.3, 0.6])
        self.close_queue = pick(4, 2, 6)
        self.builder_latency = pick(4, 2, 12)
        self.builder_interval = pick(8, 6, 8)
        self.store_latency = pick(2, 1, 6)
        self.link_fifo = pick(4, 2, 6)
        self.link_sync = pick(3, 2, 4)
        self.ingress_depth = 48 if nominal else rng.choice([48, 64])
        self.sweep_start = [0] * 4 if nominal else [rng.randrange(SLOTS) for _ in range(4)]
        self.arbiter_start = [0] * 4 if nominal else [rng.randrange(4) for _ in range(4)]
        self.sweep_first = False if nominal else rng.random() < 0.5
        self.sweep_hold = True if nominal else rng.random() < 0.5
        # core cycles from a close of the oldest waveform until the bank
        # knows the next oldest, a sweep lap of an idle or a busy bank
        self.oldest_lap = pick(2 * SLOTS, SLOTS, 5 * SLOTS)


# INGRESS

class Ingress:
    def __init__(self, port):
        self.port = port
        self.reset_fe()
        self.reset_core()
        self.clear(0)
        self.drop_slack = None

    def reset_fe(self):
        self.state = "wait_low"
        self.bytes = []
        self.sources = None
        self.admitted = False
        self.was_open = False
        self.line = (False, 0, None)

    def reset_core(self):
        self.parser = "idle"
        self.parser_packet = None
        self.parser_ready = 0
        self.parser_end = 0
        self.finishing = False

    def clear(self, time):
        self.published = deque()
        self.written = 0
        self.read = 0
        self.read_seen = 0
        self.read_history = deque([(time, 0)])


# CHIP AND BENCH

class Received:
    __slots__ = ("word", "token", "sources", "time")

    def __init__(self, word, token, sources, time):
        self.word = word
        self.token = token
        self.sources = sources
        self.time = time


class Result:
    def __init__(self):
        self.received = []
        self.reads = []
        self.figures = []
        self.counts = []
        self.end_fe_cycle = 0
        self.min_slack = [None] * 4
        self.packets_sent = 0
        self.bytes_sent = 0
        self.notes = []


class Simulation:
    FLUSH_IDLE = 1024

    def __init__(self, words, timing=None, limit_fe_cycles=3000000, lenient=False):
        self.timing = timing or Timing()
        self.lenient = lenient
        self.commands = decode_commands(words)
        self.limit = limit_fe_cycles
        self.result = Result()
        self.now = 0
        self.fe_cycle = 0
        self.core_cycle = 0
        self.banks = [Bank(b) for b in range(4)]
        self.ports = [Ingress(p) for p in range(4)]
        self.drivers = [deque() for _ in range(4)]
        self.streams = [deque() for _ in range(4)]
        self.store = PointStore()
        self.events = []
        self.event_serial = 0
        self.out_ready = True
        self.link_fifo = deque()
        self.link_busy_until = None
        self.link_current = None
        self.rst_n = True
        self.core_reset_bit = False
        self.fe_reset_bit = False
        self.core_in_reset = False
        self.fe_in_reset = False
        self.reset_history = {"core": [(0, False)], "fe": [(0, False)]}
        self.link_fifo = deque()
        self.link_current = None
        self.flush_serial = 0
        self.registers_reset()
        self.datapath_reset()

    # REGISTER FILE
    def registers_reset(self):
        self.config = dict(CONFIG_DEFAULTS)
        self.counters = {address: 0 for address, _ in COUNTER_NAMES}
        self.latency = [None] * 4
        self.refused = False
        self.pedestal_wdata = 0
        self.pedestal_rdata = 0

    def count(self, address, amount=1):
        self.counters[address] = min(0xFFFF, self.counters[address] + amount)

    def register_value(self, address):
        if address == REG_ID:
            return CHIP_ID
        if address == REG_CONTROL:
            return (CONTROL_CORE_RESET if self.core_reset_bit else 0) | (CONTROL_FE_RESET if self.fe_reset_bit else 0)
        if address == REG_STATUS:
            return ((STATUS_REFUSED if self.refused else 0) | (STATUS_CORE_RESET if self.core_in_reset else 0)
                    | (STATUS_FE_RESET if self.fe_in_reset else 0))
        if address in self.config:
            return self.config[address] & (7 if address == REG_BUCKET_SHIFT else 0xFFFF)
        if address == REG_PED_WDATA:
            return self.pedestal_wdata
        if address == REG_PED_RDATA:
            return self.pedestal_rdata
        if address in self.counters:
            return self.counters[address]
        if REG_LATENCY <= address < REG_LATENCY + 4:
            seen = self.latency[address - REG_LATENCY]
            return 0x00FF if seen is None else (seen[1] << 8) | seen[0]
        return 0

    def register_write(self, address, data):
        if address == REG_CONTROL:
            if data & CONTROL_FLUSH:
                self.start_flush()
            self.core_reset_bit = bool(data & CONTROL_CORE_RESET)
            self.fe_reset_bit = bool(data & CONTROL_FE_RESET)
            self.schedule_core(self.timing.reset_sync_core, self.update_core_reset)
            self.schedule_fe(self.timing.reset_sync_fe, self.update_fe_reset)
        elif address == REG_STATUS:
            if data & STATUS_REFUSED:
                self.refused = False
        elif address in self.config:
            value = data & (7 if address == REG_BUCKET_SHIFT else 0xFFFF)
            if address == REG_BUCKET_SHIFT and value != self.config[address]:
                self.store.shift_changed(self.config[address], value)
            self.config[address] = value
        elif address == REG_PED_WDATA:
            self.pedestal_wdata = data & 0xFF
        elif address == REG_PED_CTRL:
            operation = data >> 14
            pixel = data & 0xFFF
            if self.core_in_reset:
                self.refused = True
            elif operation == PED_OP_WRITE:
                self.banks[pixel & 3].pedestal[pixel >> 2] = self.pedestal_wdata
            elif operation == PED_OP_READ:
                self.pedestal_rdata = self.banks[pixel & 3].pedestal[pixel >> 2]
        elif address in self.counters:
            self.counters[address] = 0
        elif REG_LATENCY <= address < REG_LATENCY + 4:
            self.latency[address - REG_LATENCY] = None

    # EVENTS
    def schedule_at(self, time, action):
        self.event_serial += 1
        heapq.heappush(self.events, (time, self.event_serial, action))

    def schedule_core(self, cycles, action):
        self.schedule_at(self.core_edge_time(self.core_cycle + cycles), action)

    def schedule_fe(self, cycles, action):
        self.schedule_at(self.fe_edge_time(self.fe_cycle + cycles), action)

    def core_edge_time(self, cycle):
        return self.timing.core_offset + cycle * CORE_PERIOD

    def fe_edge_time(self, cycle):
        return self.timing.fe_offset + cycle * FE_PERIOD

    # RESETS
    def in_reset_at(self, domain, time):
        state = False
        for when, value in self.reset_history[domain]:
            if when > time:
                break
            state = value
        return state

    def set_domain(self, domain, value):
        history = self.reset_history[domain]
        if history[-1][1] != value:
            history.append((self.now, value))
            if len(history) > 64:
                del history[:32]

    def update_core_reset(self):
        active = (not self.rst_n) or self.core_reset_bit
        if active and not self.core_in_reset:
            self.datapath_reset()
        self.core_in_reset = active
        self.set_domain("core", active)

    def update_fe_reset(self):
        active = (not self.rst_n) or self.fe_reset_bit
        if active and not self.fe_in_reset:
            self.check_link_idle("front-end reset")
            for ingress in self.ports:
                if ingress.state == "recv" and ingress.sources is not None and len(ingress.bytes) >= 2:
                    self.result.notes.append("port %d packet cut by front-end reset" % ingress.port)
                ingress.reset_fe()
                ingress.clear(self.now)
            self.link_busy_until = None
            self.link_current = None
        self.fe_in_reset = active
        self.set_domain("fe", active)

    def check_link_idle(self, what):
        if self.link_current is not None or self.link_fifo:
            raise TimingHazard("%s meets a point on the output link" % what)

    def datapath_reset(self):
        self.check_link_idle("core reset")
        for bank in self.banks:
            bank.reset()
            bank.sweep_pointer = self.timing.sweep_start[bank.index]
        for ingress in self.ports:
            ingress.reset_core()
            ingress.clear(self.now)
        self.arbiter = list(self.timing.arbiter_start)
        self.chip_time = 0
        self.time_loaded = False
        self.prescale = self.timing.tick_phase % max(1, self.config[REG_TICK_CYCLES])
        self.builder_entry = None
        self.builder_ready = 0
        self.builder_next = 0
        self.builder_turn = 0
        self.store.reset()
        self.store_wait = None
        self.flushing = False
        self.flush_end = None
        self.link_fifo = deque()

    def chip_reset_assert(self):
        self.rst_n = False
        self.check_link_idle("chip reset")
        self.registers_reset()
        self.core_reset_bit = False
        self.fe_reset_bit = False
        self.update_core_reset()
        self.update_fe_reset()

    def chip_reset_release(self):
        self.rst_n = True
        self.schedule_core(self.timing.reset_sync_core, self.update_core_reset)
        self.schedule_fe(self.timing.reset_sync_fe, self.update_fe_reset)

    def fifo_open_fe(self, ingress):
        if self.fe_in_reset:
            return False
        return not self.in_reset_at("core", self.now - self.timing.cross_sync_fe * FE_PERIOD)

    def fifo_open_core(self):
        if self.core_in_reset:
            return False
        return not self.in_reset_at("fe", self.now - self.timing.cross_sync_core * CORE_PERIOD)

    # FLUSH
    def start_flush(self):
        self.flushing = True
        self.flush_serial += 1
        for bank in self.banks:
            bank.flush_pass = SLOTS

    def flush_done(self):
        if any(bank.open_count or bank.closes or bank.pending for bank in self.banks):
            return False
        if any(bank.flush_pass for bank in self.banks):
            return False
        return self.builder_entry is None and self.store.held == 0 and self.store_wait is None

    # FRONT-END DOMAIN
    def fe_step(self):
        for port in range(4):
            valid, data, source = self.ports[port].line
            self.ingress_fe(port, valid, data, source)
            self.ports[port].line = self.driver_step(port)
        self.link_fe()
        self.run_control()

    def driver_step(self, port):
        stream = self.streams[port]
        if not stream and self.drivers[port]:
            packet = self.drivers[port].popleft()
            stream.extend([(False, 0, None)] * packet.idle)
            wire = packet.wire_bytes()
            stream.extend((True, byte, packet) for byte in wire)
            self.result.packets_sent += 1
            self.result.bytes_sent += len(wire)
        if stream:
            return stream.popleft()
        return (False, 0, None)

    def drivers_busy(self):
        return any(self.streams) or any(self.drivers)

    def ingress_fe(self, port, valid, data, source):
        ingress = self.ports[port]
        if self.fe_in_reset:
            return
        state = ingress.state
        open_now = self.fifo_open_fe(ingress)
        if ingress.was_open and not open_now:
            ingress.published = deque(p for p in ingress.published if ingress.parser_packet is p[1])
            ingress.written = 0
        ingress.was_open = open_now
        if ingress.admitted and not open_now:
            ingress.written -= 4 + (ingress.bytes[1] & 15) + 1
            ingress.admitted = False
            self.result.notes.append("port %d packet cut as its FIFO closed" % port)
            ingress.state = "discard" if state == "recv" else "wait_low"
            state = ingress.state
        if state == "wait_low":
            if not valid:
                ingress.state = "idle"
        elif state == "idle":
            if valid:
                ingress.bytes = [data]
                ingress.sources = source
                ingress.state = "recv"
        elif state == "discard":
            if not valid:
                ingress.state = "idle"
        elif state == "recv":
            if not valid:
                self.count(REG_FRAME_ERRORS + port)
                if ingress.admitted:
                    ingress.written -= 5 + (ingress.bytes[1] & 15)
                ingress.admitted = False
                ingress.state = "idle"
                return
            ingress.bytes.append(data)
            if len(ingress.bytes) == 2:
                need = 5 + (data & 15)
                self.update_read_seen(ingress)
                free = self.timing.ingress_depth - max(0, ingress.written - ingress.read_seen)
                if not self.fifo_open_fe(ingress) or free < need:
                    self.count(REG_DROPS + port)
                    ingress.state = "discard"
                    return
                slack = free - need
                if ingress.drop_slack is None or slack < ingress.drop_slack:
                    ingress.drop_slack = slack
                ingress.written += need
                ingress.admitted = True
            elif len(ingress.bytes) > 2 and len(ingress.bytes) == 5 + (ingress.bytes[1] & 15):
                ingress.state = "check_end"
        elif state == "check_end":
            ingress.admitted = False
            if valid:
                self.count(REG_FRAME_ERRORS + port)
                ingress.written -= len(ingress.bytes)
                ingress.state = "wait_low"
                return
            raw = ingress.bytes
            packet = Packet(ingress.sources.ident if ingress.sources else -1, port,
                            (raw[0] << 4) | (raw[1] >> 4), (raw[2] << 8) | raw[3], raw[4:])
            visible = self.now + self.timing.publish_sync * CORE_PERIOD
            ingress.published.append((visible, packet))
            ingress.state = "idle"

    def update_read_seen(self, ingress):
        limit = self.now - self.timing.read_sync * FE_PERIOD
        history = ingress.read_history
        while len(history) > 1 and history[1][0] <= limit:
            history.popleft()
        if history[0][0] <= limit:
            ingress.read_seen = history[0][1]

    def link_fe(self):
        if self.fe_in_reset:
            return
        if self.link_current is not None and self.fe_cycle >= self.link_busy_until:
            word, token, sources = self.link_current
            self.result.received.append(Received(word, token, sources, self.fe_cycle))
            self.last_point_fe = self.fe_cycle
            self.link_current = None
        if self.link_current is None and self.link_fifo and self.out_ready:
            visible, item = self.link_fifo[0]
            if visible <= self.now:
                self.link_fifo.popleft()
                self.link_current = item
                self.link_busy_until = self.fe_cycle + 3

    # CORE DOMAIN
    def core_step(self):
        if self.core_in_reset:
            return
        cycle = self.core_cycle
        self.tick()
        open_core = self.fifo_open_core()
        for ingress in self.ports:
            self.parser_step(ingress, cycle, open_core)
        for bank in self.banks:
            self.crossbar_step(bank, cycle)
        for bank in self.banks:
            self.bank_step(bank, cycle)
        self.builder_step(cycle)
        self.store_step(cycle)
        if self.flushing and self.flush_done():
            self.flushing = False
            self.flush_end = cycle

    def tick(self):
        self.prescale += 1
        if self.prescale >= max(1, self.config[REG_TICK_CYCLES]):
            self.prescale = 0
            self.chip_time = (self.chip_time + 1) & 0xFFFF

    def load_time(self, timestamp):
        if not self.time_loaded or is_ahead(timestamp, self.chip_time):
            self.chip_time = timestamp
            self.time_loaded = True
            if self.timing.tick_restart:
                self.prescale = 0

    def parser_step(self, ingress, cycle, open_core):
        if not open_core and not ingress.finishing:
            if ingress.parser in ("header", "stream"):
                ingress.finishing = True
            else:
                ingress.published.clear()
        if ingress.parser == "stream" and cycle >= ingress.parser_end:
            ingress.read += len(ingress.parser_packet.samples)
            ingress.parser = "idle"
            ingress.parser_packet = None
            if ingress.finishing:
                ingress.published.clear()
                ingress.finishing = False
        if ingress.parser == "idle" and open_core and ingress.published and ingress.published[0][0] <= self.now:
            _, packet = ingress.published.popleft()
            ingress.parser_packet = packet
            ingress.parser = "header"
            ingress.parser_ready = cycle + self.timing.header_read
            ingress.read += 4
        ingress.read_history.append((self.now, ingress.read))
        if len(ingress.read_history) > 256:
            ingress.read_history.popleft()

    def bank_ready(self, bank, cycle):
        if cycle < bank.ready_cycle or len(bank.closes) + len(bank.pending) >= self.timing.close_queue:
            return False

        # near a full ring one packet at a time
        if bank.pending and SLOTS - bank.open_count < 3 + len(bank.pending):
            return False

        # A full ring takes a header only while it knows its oldest waveform
        # and that slot is not accumulated or written back, so an eviction
        # always takes the oldest.
        if bank.open_count < SLOTS:
            return True
        if bank.oldest_lost is not None:
            return False
        return bank.held.get(bank.oldest(self.chip_time), -1) < cycle

    def crossbar_step(self, bank, cycle):
        for step in range(4):
            port = (self.arbiter[bank.index] + 1 + step) % 4
            ingress = self.ports[port]
            packet = ingress.parser_packet
            if ingress.parser != "header" or cycle < ingress.parser_ready or (packet.pixel & 3) != bank.index:
                continue
            if not self.bank_ready(bank, cycle):
                return
            self.arbiter[bank.index] = port
            n = len(packet.samples)
            ingress.parser = "stream"
            ingress.parser_end = cycle + n
            bank.ready_cycle = cycle + 1 + n + self.timing.bank_gap
            bank.pending.append((cycle + self.timing.lookup_apply, cycle + 1 + n + self.timing.hold_after, packet))
            self.load_time(packet.time)
            if cycle == ingress.parser_ready:
                seen = self.latency[bank.index]
                self.latency[bank.index] = (5, 5) if seen is None else (min(seen[0], 5), max(seen[1], 5))
            return

    def bank_step(self, bank, cycle):
        if bank.oldest_lost is not None and cycle - bank.oldest_lost >= self.timing.oldest_lap:
            bank.oldest_lost = None
        while bank.pending and bank.pending[0][0] <= cycle:
            _, hold_until, packet = bank.pending.pop(0)
            closes, number = bank.accept(packet, cycle, self.chip_time)
            bank.held[number] = hold_until
            for waveform in closes:
                bank.closes.append(waveform)
                if waveform.evicted:
                    self.count(REG_EVICTIONS + bank.index)
        if bank.open_count == 0 and bank.flush_pass is None:
            return
        if self.timing.sweep_skip and self.timing.rng.random() < self.timing.sweep_skip:
            return
        number = bank.sweep_pointer
        slot = bank.slots[number]
        room = len(bank.closes) + len(bank.pending) < self.timing.close_queue - 1
        if self.timing.sweep_hold and slot.open and not room:
            return
        bank.sweep_pointer = (number + 1) % SLOTS
        if bank.flush_pass is not None:
            bank.flush_pass -= 1
            if bank.flush_pass <= 0:
                bank.flush_pass = None if bank.open_count == 0 else SLOTS
        if not slot.open or not room:
            return
        if bank.held.get(number, -1) >= cycle:
            return
        if not self.timing.sweep_first and any(p[2].pixel == slot.pixel for p in bank.pending):
            return
        if self.flushing or is_quiet(self.chip_time, bank.last_tick(number), self.config[REG_QUIET_TICKS]):
            bank.closes.append(bank.close(number, False, self.chip_time, cycle))

    def builder_step(self, cycle):
        if self.builder_entry is not None and cycle >= self.builder_ready:
            waveform = self.builder_entry
            if waveform.charge == 0:
                self.count(REG_ZERO_CHARGE)
                self.builder_entry = None
            else:
                if self.store_wait is None:
                    self.store_wait = (cycle + self.timing.store_latency, waveform)
                    self.builder_entry = None
        if self.builder_entry is None and cycle >= self.builder_next:
            for step in range(4):
                index = (self.builder_turn + 1 + step) % 4
                if self.banks[index].closes:
                    self.builder_turn = index
                    self.builder_entry = self.banks[index].closes.popleft()
                    self.builder_ready = cycle + self.timing.builder_latency
                    self.builder_next = cycle + self.timing.builder_interval
                    break

    def store_step(self, cycle):
        self.store.release_step(self, self.flushing, cycle)
        if self.store_wait is not None and cycle >= self.store_wait[0]:
            waveform = self.store_wait[1]
            word = waveform_point(waveform)
            # The implementation ends a flush only after the store has been
            # idle for 1,024 cycles, and the model as soon as it is empty. A
            # point that is not late could leave at once or wait until due.
            if self.flush_end is not None and cycle - self.flush_end <= self.FLUSH_IDLE + self.store.PASS_MARGIN \
                    and not self.lenient:
                shift = self.config[REG_BUCKET_SHIFT] & 7
                interval = interval_of(centroid(waveform.start, waveform.wsum, waveform.charge), shift)
                if not interval_before(interval, self.store.pointer, self.chip_time, shift):
                    raise TimingHazard("point %s reaches the store as a flush ends" % describe_point(word))
            outcome = self.store.offer(waveform, word, self, cycle)
            if outcome is not None:
                self.store_wait = None
                if outcome in ("spilled", "bypassed"):
                    self.count(REG_LATE_POINTS)
        if self.store.outgoing and len(self.link_fifo) < self.timing.link_fifo:
            if self.in_reset_at("fe", self.now - self.timing.cross_sync_core * CORE_PERIOD):
                raise TimingHazard("a point leaves the store while the output link is in reset")
            word, waveform, token, _ = self.store.outgoing.popleft()
            visible = self.now + self.timing.link_sync * FE_PERIOD
            self.link_fifo.append((visible, (word, token, waveform.sources)))
            self.count(REG_POINTS_OUT)

    # CONTROL PROCESS
    def run_control(self):
        while True:
            if self.wait is not None:
                if not self.wait():
                    return
                self.wait = None
            try:
                self.wait = next(self.control)
            except StopIteration:
                self.finished = True
                return

    def control_process(self):
        # power-on reset as the bench applies it
        self.chip_reset_assert()
        yield self.until_fe(self.fe_cycle + 10)
        self.schedule_at(self.now + FE_PERIOD // 4, self.chip_reset_release)
        yield self.until_fe(self.fe_cycle + 11)

        points_awaited = 0
        marked = 0
        for index, command in enumerate(self.commands):
            opcode = command[0]
            if opcode == OP_SEND:
                self.drivers[command[1].port].append(command[1])
            elif opcode == OP_WAIT:
                yield self.until_fe(self.fe_cycle + (command[1] & 0xFFFFFFF))
            elif opcode == OP_DRAIN:
                while self.drivers_busy():
                    yield self.until_fe(self.fe_cycle + 1)
                yield self.until_fe(self.fe_cycle + 1)
            elif opcode == OP_SPI_WR:
                word = command[1]
                yield from self.spi_frame((word >> 16) & 0x7F, word & 0xFFFF, True)
            elif opcode == OP_SPI_RD:
                value = yield from self.spi_frame(command[1], 0, False)
                self.result.reads.append((index, command[1], value))
            elif opcode == OP_READY:
                yield self.until_fe(self.fe_cycle + 1)
                self.out_ready = bool(command[1] & 1)
            elif opcode == OP_RESET:
                which = (command[1] >> 24) & 15
                duration = command[1] & 0xFFFF
                if which == RESET_CHIP:
                    self.chip_reset_assert()
                    yield self.until_fe(self.fe_cycle + duration)
                    self.schedule_at(self.now + FE_PERIOD // 4, self.chip_reset_release)
                    yield self.until_fe(self.fe_cycle + 1)
                elif which in (RESET_CORE, RESET_FE):
                    bit = CONTROL_CORE_RESET if which == RESET_CORE else CONTROL_FE_RESET
                    yield from self.spi_frame(REG_CONTROL, bit, True)
                    yield self.until_fe(self.fe_cycle + duration)
                    yield from self.spi_frame(REG_CONTROL, 0, True)
                else:
                    yield from self.spi_cut(duration)
            elif opcode == OP_POINTS:
                points_awaited += command[1] & 0xFFFF
                while len(self.result.received) < points_awaited:
                    yield self.until_fe(self.fe_cycle + 1)
            elif opcode == OP_QUIET:
                length = command[1] & 0xFFFF
                self.last_point_fe = self.fe_cycle
                while self.fe_cycle - self.last_point_fe < length or self.link_current is not None:
                    yield self.until_fe(self.fe_cycle + 1)
            elif opcode == OP_FIGURE:
                kind = command[1] & 15
                if kind in (0, 1, 2):
                    values = []
                    base = REG_LATENCY if kind == 0 else REG_DROPS
                    for offset in range(4):
                        value = yield from self.spi_frame(base + offset, 0, False)
                        values.append(value)
                    self.result.figures.append((kind, values))
            elif opcode == OP_SPI_RAW:
                yield from self.spi_cut(command[1] & 0xFFFF)
            elif opcode == OP_COUNT:
                word = command[1]
                if not (word >> 27) & 1:
                    marked = len(self.result.received)
                else:
                    drops = 0
                    for port in range(4):
                        value = yield from self.spi_frame(REG_DROPS + port, 0, False)
                        drops += value
                    self.result.counts.append((index, len(self.result.received) - marked, drops))
            elif opcode == OP_END:
                self.result.end_fe_cycle = self.fe_cycle
                return

    def until_fe(self, cycle):
        return lambda: self.fe_cycle >= cycle

    def until_time(self, time):
        return lambda: self.now >= time

    def spi_frame(self, address, data, write):
        start = self.now
        yield self.until_time(start + SPI_RESPONSE)
        value = self.register_value(address) if not write else None
        yield self.until_time(start + SPI_CAPTURE)
        if write:
            self.schedule_at(self.now + self.timing.register_apply * CORE_PERIOD,
                             lambda: self.register_write(address, data))
        yield self.until_time(start + SPI_FRAME)
        return value

    def spi_cut(self, bits):
        start = self.now
        yield self.until_time(start + SPI_LEAD + bits * SPI_BIT + 200000)

    # MAIN LOOP
    def run(self):
        self.wait = None
        self.finished = False
        self.last_point_fe = 0
        self.control = self.control_process()
        next_fe = self.timing.fe_offset
        next_core = self.timing.core_offset
        self.fe_cycle = -1
        self.core_cycle = -1
        while not self.finished:
            if next_fe <= next_core:
                self.now = next_fe
                self.fe_cycle += 1
                self.run_events()
                self.fe_step()
                next_fe += FE_PERIOD
                if self.fe_cycle > self.limit:
                    raise CaseError("case runs past %d fe_clk cycles" % self.limit)
            else:
                self.now = next_core
                self.core_cycle += 1
                self.run_events()
                self.core_step()
                next_core += CORE_PERIOD
        for ingress in self.ports:
            self.result.min_slack[ingress.port] = ingress.drop_slack
        self.result.counters = dict(self.counters)
        return self.result

    def run_events(self):
        while self.events and self.events[0][0] <= self.now:
            _, _, action = heapq.heappop(self.events)
            action()


def simulate(words, timing=None, limit_fe_cycles=3000000, lenient=False):
    return Simulation(words, timing, limit_fe_cycles, lenient).run()
