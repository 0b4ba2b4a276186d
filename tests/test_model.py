import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

from aggregator_model import (  # noqa: E402
    MODE_EXTEND, MODE_TRUNCATE, OP_END, OP_SEND, OP_SPI_WR, OP_WAIT, PED_OP_WRITE, REG_BUCKET_SHIFT,
    REG_CONTROL, REG_FRAME_ERRORS, REG_PED_CTRL, REG_PED_WDATA, REG_QUIET_TICKS, REG_RELEASE_DELAY,
    REG_ZERO_CHARGE, SLOTS, Bank, CaseError, Packet, PointStore, Simulation, Timing, TimingHazard, centroid,
    interval_before, interval_due, interval_of, is_ahead, is_quiet, point_fields, point_word, sample_charge,
    simulate,
)


class StoreChip:
    def __init__(self, now, shift=2, delay=32):
        self.config = {REG_BUCKET_SHIFT: shift, REG_RELEASE_DELAY: delay}
        self.chip_time = now
        self.timing = Timing()
        self.lenient = False
        self.flush_serial = 0
        self.flushing = False


def packet(pixel, time, samples, ident=0):
    return Packet(ident, 0, pixel, time, samples)


def waveform_at(pixel, start, samples):
    bank = Bank(pixel & 3)
    bank.pedestal[pixel >> 2] = 0
    bank.accept(packet(pixel, start, samples))
    return bank.slots[bank.pointer[pixel >> 2]]


def offer(store, chip, pixel, start, samples):
    slot = waveform_at(pixel, start, samples)
    word = point_word(pixel, centroid(slot.start, slot.wsum, slot.charge), slot.charge, False, False)
    return store.offer(slot, word, chip)


# CENTROID AND CHARGE

def test_charge_floors_at_pedestal():
    assert sample_charge(10, 60) == 0
    assert sample_charge(60, 60) == 0
    assert sample_charge(61, 60) == 1
    assert sample_charge(255, 0) == 255


def test_centroid_rounds_down():
    # q = 0, 10, 20, 30: charge 60, wsum 10 + 40 + 90 = 140, 16 * 140 / 60 = 37.3
    assert centroid(1000, 140, 60) == 16000 + 37
    # q = 2, 0, 1: charge 3, wsum 2, 16 * 2 / 3 = 10.7
    assert centroid(1000, 2, 3) == 16000 + 10


def test_centroid_full_scale_waveform():
    # 32 samples of 255: charge 8160, wsum 255 * 496 = 126480, 16 * 126480 / 8160 = 248
    assert centroid(0x1234, 126480, 8160) == 0x12340 + 248
    assert 8160 < 1 << 13
    assert 126480 < 1 << 17


def test_centroid_wraps_with_the_timestamp():
    # start 0xFFFF plus two ticks: 0xFFFF0 + 32 wraps to 0x00010
    assert centroid(0xFFFF, 2, 1) == 0x00010


def test_point_layout():
    word = point_word(0xABC, 0x12345, 0x1FFF, True, True)
    assert word == (0xABC << 36) | (0x12345 << 16) | (0x1FFF << 3) | 0b110
    assert point_fields(word) == {"pixel": 0xABC, "centroid": 0x12345, "charge": 0x1FFF,
                                  "evicted": 1, "late": 1}


# CONTINUATION

def test_continuation_needs_matching_timestamp():
    bank = Bank(1)
    bank.pedestal[0x155 >> 2] = 5
    assert bank.accept(packet(0x155, 100, [5, 15, 25]))[0] == []
    assert bank.accept(packet(0x155, 103, [35]))[0] == []
    slot = bank.slots[bank.pointer[0x155 >> 2]]
    # q = 0, 10, 20, 30 at offsets 0..3
    assert (slot.start, slot.count, slot.charge, slot.wsum) == (100, 4, 60, 140)

    closes, _ = bank.accept(packet(0x155, 105, [9]))
    assert len(closes) == 1
    assert (closes[0].start, closes[0].count, closes[0].charge) == (100, 4, 60)
    slot = bank.slots[bank.pointer[0x155 >> 2]]
    assert (slot.start, slot.count, slot.charge) == (105, 1, 4)


def test_longest_waveform_is_32_samples():
    bank = Bank(0)
    bank.pedestal[0x010 >> 2] = 0
    bank.accept(packet(0x010, 200, [1] * 16))
    assert bank.accept(packet(0x010, 216, [1] * 16))[0] == []
    closes, _ = bank.accept(packet(0x010, 232, [1]))
    assert [c.count for c in closes] == [32]


def test_continuation_across_timestamp_wrap():
    bank = Bank(2)
    bank.pedestal[0x0A2 >> 2] = 0
    bank.accept(packet(0x0A2, 0xFFF8, [1] * 8))
    assert bank.accept(packet(0x0A2, 0x0000, [1] * 8))[0] == []
    assert bank.slots[bank.pointer[0x0A2 >> 2]].count == 16


def test_stale_pointer_is_not_continued():
    bank = Bank(0)
    bank.pedestal[0] = 0
    bank.pedestal[1] = 0
    bank.accept(packet(0x000, 10, [3]))
    bank.pointer[1] = bank.pointer[0]
    closes, _ = bank.accept(packet(0x004, 11, [3]))
    assert closes == []
    assert bank.open_count == 2


# SLOT ALLOCATION AND EVICTION

def test_allocation_is_next_fit_after_the_last_slot():
    bank = Bank(3)
    bank.reset(100)
    for index in range(3):
        bank.pedestal[index] = 0
        bank.accept(packet(4 * index + 3, 50, [1]))
    assert [bank.pointer[i] for i in range(3)] == [101, 102, 103]


def fill_ring(bank, start=300, step=2, pixels=None):
    for index, pixel in enumerate(pixels or range(SLOTS)):
        bank.pedestal[pixel] = 0
        assert bank.accept(packet(4 * pixel, (start + step * index) & 0xFFFF, [0]))[0] == []
    assert bank.open_count == SLOTS


def evict_new_pixels(bank, count, time=900):
    victims = []
    for k in range(count):
        bank.pedestal[300 + k] = 0
        closes, number = bank.accept(packet(4 * (300 + k), (time + k) & 0xFFFF, [0]))
        assert len(closes) == 1 and closes[0].evicted
        victims.append((number, closes[0].pixel >> 2))
    return victims


def test_full_ring_evicts_the_oldest_in_ring_order():
    bank = Bank(0)
    fill_ring(bank)
    assert evict_new_pixels(bank, 2) == [(0, 0), (1, 1)]
    assert bank.evictions == 2


def test_eviction_after_own_slot_reuse_takes_the_oldest():
    bank = Bank(0)
    fill_ring(bank)
    closes, number = bank.accept(packet(4 * 67, 300 + 2 * 67 + 5, [0]))
    assert number == 67 and len(closes) == 1 and not closes[0].evicted
    assert evict_new_pixels(bank, 3) == [(0, 0), (1, 1), (2, 2)]


def test_reopened_slot_is_evicted_in_turn_of_its_new_start():
    # p5 ends at T+10 and opens again at T+15, between p7 (T+14) and p8 (T+16)
    bank = Bank(0)
    fill_ring(bank, start=0x7000)
    closes, number = bank.accept(packet(4 * 5, 0x7000 + 15, [0]))
    assert number == 5 and len(closes) == 1 and not closes[0].evicted
    victims = evict_new_pixels(bank, 9, time=0x7000 + 700)
    assert victims == [(0, 0), (1, 1), (2, 2), (3, 3), (4, 4), (6, 6), (7, 7), (5, 5), (8, 8)]


def test_eviction_after_a_sweep_close_takes_the_oldest():
    bank = Bank(0)
    fill_ring(bank)
    bank.close(15, False)
    bank.pedestal[299] = 0
    closes, number = bank.accept(packet(4 * 299, 900, [0]))
    assert closes == [] and number == 15
    assert evict_new_pixels(bank, 3) == [(0, 0), (1, 1), (2, 2)]


def test_slot_freed_by_the_sweep_and_reused_is_evicted_last():
    # p4 starts 1,000 ticks early and is closed by the sweep, and a new pixel
    # m takes slot 4 at T+600
    bank = Bank(0)
    fill_ring(bank, start=0x7000)
    bank.close(4, False)
    bank.pedestal[4] = 0
    bank.pedestal[280] = 0
    closes, number = bank.accept(packet(4 * 280, 0x7000 + 600, [0]))
    assert closes == [] and number == 4
    victims = evict_new_pixels(bank, 6, time=0x7000 + 700)
    assert victims == [(0, 0), (1, 1), (2, 2), (3, 3), (5, 5), (6, 6)]


def test_equal_starts_go_to_the_lowest_slot():
    bank = Bank(0)
    fill_ring(bank, start=500, step=0)
    assert evict_new_pixels(bank, 3) == [(0, 0), (1, 1), (2, 2)]
    bank = Bank(0)
    fill_ring(bank, start=500)
    for number in (200, 9, 120):
        bank.slots[number].start = 400
    assert bank.oldest(1100) == 9
    assert [number for number, _ in evict_new_pixels(bank, 4, time=1100)] == [9, 120, 200, 0]


def test_oldest_across_the_timestamp_wrap():
    # slots 0 to 127 start at 0xFF00 to 0xFFFE, slots 128 to 255 at 0x0000 to 0x00FE
    bank = Bank(0)
    fill_ring(bank, start=0xFF00)
    assert bank.slots[128].start == 0x0000
    assert bank.oldest(0x0200) == 0
    assert evict_new_pixels(bank, 2, time=0x0200) == [(0, 0), (1, 1)]
    for number in range(2, 128):
        bank.close(number, False)
    assert bank.oldest(0x0300) == 128


def test_victim_age_is_taken_from_chip_time():
    # A packet stamped behind the ring's starts must not make the ring's
    # younger waveforms look 65,000 ticks old.
    bank = Bank(0)
    fill_ring(bank)
    bank.pedestal[1000] = 0
    closes, number = bank.accept(packet(4 * 1000, 301, [0]), now=900)
    assert number == 0 and closes[0].pixel == 0 and closes[0].evicted


def test_a_held_victim_is_evicted_whole():
    # A continuation of the oldest waveform comes first, and the eviction
    # takes that waveform with the continuation's samples.
    bank = Bank(0)
    fill_ring(bank)
    bank.accept(packet(0, 301, [7] * 16))
    bank.held[0] = 40
    bank.pedestal[300] = 0
    closes, number = bank.accept(packet(4 * 300, 900, [0]), cycle=40)
    assert number == 0 and closes[0].evicted and (closes[0].count, closes[0].charge) == (17, 112)


def test_full_ring_waits_for_a_known_and_idle_oldest():
    chip = Simulation([OP_END << 28])
    chip.chip_time = 900
    chip.config[REG_QUIET_TICKS] = 30000
    bank = chip.banks[0]
    fill_ring(bank)
    assert bank.oldest_lost is None
    assert chip.bank_ready(bank, 10)

    bank.held[0] = 40
    assert not chip.bank_ready(bank, 40)
    assert chip.bank_ready(bank, 41)

    evict_new_pixels(bank, 1)
    bank.oldest_lost = 100
    assert not chip.bank_ready(bank, 200)
    chip.bank_step(bank, 100 + chip.timing.oldest_lap - 1)
    assert bank.oldest_lost is not None
    chip.bank_step(bank, 100 + chip.timing.oldest_lap)
    assert bank.oldest_lost is None
    assert chip.bank_ready(bank, 100 + chip.timing.oldest_lap)


def test_only_a_close_of_the_oldest_loses_it():
    bank = Bank(0)
    fill_ring(bank)
    bank.accept(packet(4 * 300, 900, [0]), cycle=5)
    assert bank.oldest_lost == 5
    bank.oldest_lost = None
    bank.close(7, False, now=900, cycle=10)
    assert bank.oldest_lost is None
    bank.close(1, False, now=900, cycle=20)
    assert bank.oldest_lost == 20
    bank.reset()
    assert bank.oldest_lost is None


def test_near_a_full_ring_the_bank_takes_one_packet_at_a_time():
    chip = Simulation([OP_END << 28])
    bank = chip.banks[0]
    for index in range(SLOTS - 4):
        bank.pedestal[index] = 0
        bank.accept(packet(4 * index, 300, [0]))
    bank.pending.append((20, 30, packet(4 * 1000, 301, [0])))
    assert chip.bank_ready(bank, 10)
    bank.accept(packet(4 * 300, 300, [0]))
    assert not chip.bank_ready(bank, 10)
    bank.pending.clear()
    assert chip.bank_ready(bank, 10)


# CHIP TIME

def test_half_range_compare():
    assert is_ahead(0x1001, 0x1000)
    assert is_ahead(0x8FFF, 0x1000)
    assert not is_ahead(0x9000, 0x1000)
    assert not is_ahead(0x1000, 0x1000)
    assert is_ahead(0x0002, 0xFFFE)


def test_first_header_after_reset_loads_chip_time():
    chip = Simulation([OP_END << 28])
    chip.chip_time = 0x1000
    chip.time_loaded = False
    chip.load_time(0x9000)
    assert chip.chip_time == 0x9000
    chip.load_time(0x8FF0)
    assert chip.chip_time == 0x9000
    chip.load_time(0x9001)
    assert chip.chip_time == 0x9001
    chip.load_time(0x1001)
    assert chip.chip_time == 0x9001


def test_sweep_moves_past_a_held_slot():
    chip = Simulation([OP_END << 28])
    chip.chip_time = 0x200
    bank = chip.banks[1]
    bank.pedestal[0x101 >> 2] = 0
    bank.pedestal[0x105 >> 2] = 0
    _, held = bank.accept(packet(0x101, 0x100, [4]))
    _, quiet = bank.accept(packet(0x105, 0x100, [4]))
    bank.held[held] = 1 << 20
    bank.sweep_pointer = held
    for cycle in range(2 * SLOTS):
        chip.bank_step(bank, cycle)
    assert bank.slots[held].open
    assert not bank.slots[quiet].open
    assert [waveform.pixel for waveform in bank.closes] == [0x105]


def test_quiet_window():
    assert not is_quiet(108, 100, 8)
    assert is_quiet(109, 100, 8)
    assert is_quiet(100 + 32767, 100, 8)
    assert not is_quiet(100 + 32768, 100, 8)


def test_interval_due():
    # interval 10 covers ticks 40..43 at shift 2; due once now - 44 reaches 32
    assert interval_of(41 << 4, 2) == 10
    assert not interval_due(10, 75, 2, 32)
    assert interval_due(10, 76, 2, 32)


# POINT STORE

def run_store(store, chip, cycles=40, start=0):
    sent = []
    for cycle in range(start, start + cycles):
        store.release_step(chip, chip.flushing, cycle)
        while store.outgoing:
            sent.append(store.outgoing.popleft()[0])
    return sent


def offer_at(store, chip, pixel, start, samples, cycle):
    slot = waveform_at(pixel, start, samples)
    word = point_word(pixel, centroid(slot.start, slot.wsum, slot.charge), slot.charge, False, False)
    return store.offer(slot, word, chip, cycle)


def test_release_in_centroid_order_oldest_interval_first():
    chip = StoreChip(now=50, shift=2, delay=32)
    store = PointStore()
    run_store(store, chip)
    for pixel, start, samples in [(0x011, 41, [1, 9]), (0x021, 40, [5]), (0x031, 37, [2]), (0x041, 40, [0, 0, 4])]:
        assert offer(store, chip, pixel, start, samples) == "stored"
    chip.chip_time = 200
    order = [point_fields(word)["pixel"] for word in run_store(store, chip, start=1000)]
    # interval 9 (tick 37) leaves before interval 10; there 40.0 < 41+14/16 < 42.0
    assert order == [0x031, 0x021, 0x011, 0x041]


def test_full_bucket_spills_late_into_the_next_interval():
    chip = StoreChip(now=50, shift=2, delay=32)
    store = PointStore()
    for index in range(32):
        assert offer(store, chip, 4 * index, 40, [1]) == "stored"
    assert offer(store, chip, 0x400, 41, [1]) == "spilled"
    value, word, _, release = store.entries[11][0]
    assert release == 11
    assert point_fields(word)["late"] == 1


def test_bucket_holds_points_of_several_intervals():
    # intervals 10 and 26 share bucket 10; the release of 10 leaves 26 stored
    chip = StoreChip(now=50, shift=2, delay=32)
    store = PointStore()
    run_store(store, chip)
    assert offer(store, chip, 0x001, 40, [1]) == "stored"
    assert offer(store, chip, 0x002, 40 + 64, [1]) == "stored"
    assert len(store.entries[10]) == 2
    chip.chip_time = 76
    sent = run_store(store, chip, start=1000)
    assert [point_fields(word)["pixel"] for word in sent] == [0x001]
    assert [entry[3] for entry in store.entries[10]] == [26]
    assert store.pointer == 11


def test_point_waits_only_when_home_and_spill_are_full():
    chip = StoreChip(now=50, shift=2, delay=32)
    store = PointStore()
    run_store(store, chip)
    for index in range(32):
        assert offer(store, chip, 4 * index, 40 + 64, [1]) == "stored"
    assert offer(store, chip, 0x400, 40, [1]) == "spilled"
    for index in range(31):
        assert offer(store, chip, 4 * index + 1, 44 + 64, [1]) == "stored"
    assert offer(store, chip, 0x401, 40, [1]) is None


def test_released_interval_sends_the_point_late():
    chip = StoreChip(now=50, shift=2, delay=32)
    store = PointStore()
    run_store(store, chip)
    assert offer(store, chip, 0x001, 44, [1]) == "stored"
    chip.chip_time = 200
    run_store(store, chip, start=1000)
    assert store.pointer == (200 - 32) >> 2
    assert offer_at(store, chip, 0x003, 40, [1], 2000) == "bypassed"
    word = store.outgoing[0][0]
    assert point_fields(word)["late"] == 1


def test_pointer_follows_chip_time_both_ways_until_the_first_point():
    chip = StoreChip(now=0x9000, shift=2, delay=32)
    store = PointStore()
    run_store(store, chip)
    assert store.pointer == (0x9000 - 32) >> 2
    chip.chip_time = 0x1000
    run_store(store, chip)
    assert store.pointer == (0x1000 - 32) >> 2
    assert offer(store, chip, 0x001, 0x1000, [1]) == "stored"
    assert not store.following


def test_delay_raise_never_moves_the_pointer_back():
    # the point of interval k + 1 leaves and the pointer passes interval k
    chip = StoreChip(now=0x14DE, shift=2, delay=8)
    store = PointStore()
    run_store(store, chip)
    assert offer(store, chip, 0x5D1, 0x14DC, [9]) == "stored"
    chip.chip_time = 0x14F0
    assert len(run_store(store, chip, start=1000)) == 1
    assert store.pointer == 0x53A
    chip.config[REG_RELEASE_DELAY] = 200
    run_store(store, chip, start=2000)
    assert store.pointer == 0x53A
    assert offer_at(store, chip, 0x5D6, 0x14D9, [9], 3000) == "bypassed"


def test_overdue_interval_stays_due():
    # interval 0 ends at tick 4; the lead window is 4,096 ticks ahead
    assert interval_due(0, 4 + 3000, 2, 3000)
    assert interval_due(0, 4 + 40000, 2, 3000)
    assert interval_due(0, (4 + 61439) % 65536, 2, 3000)
    assert not interval_due(0, (4 + 61440) % 65536, 2, 3000)
    assert not interval_due(0, 4 + 2999, 2, 3000)
    assert interval_due(0, 4 + 32767, 2, 32767)
    assert not interval_due(0, 4 + 32766, 2, 32767)


def test_late_rule_after_a_long_stall():
    # pointer 36,000 ticks behind chip time: a new point near chip time is not late
    chip = StoreChip(now=0x3000, shift=2, delay=3000)
    store = PointStore()
    run_store(store, chip)
    assert offer(store, chip, 0x001, 0x3000, [1]) == "stored"
    chip.chip_time = (0x3000 + 36000) % 65536
    assert store.pointer < 0x3000 >> 2
    assert not interval_before((chip.chip_time + 50) >> 2, store.pointer, chip.chip_time, 2)
    assert offer_at(store, chip, 0x002, chip.chip_time + 50, [1], 500) == "stored"
    assert interval_before(0x2FF0 >> 2, 0x3000 >> 2, chip.chip_time, 2)


def test_intervals_released_by_a_flush_stay_released():
    chip = StoreChip(now=0x8EA0, shift=4, delay=32)
    store = PointStore()
    run_store(store, chip)
    chip.flushing = True
    for pixel, start in ((0x001, 0x8E90), (0x002, 0x8EA0)):
        assert offer(store, chip, pixel, start, [1]) == "stored"
    assert len(run_store(store, chip, start=100)) == 2
    chip.flushing = False
    run_store(store, chip, start=1000)
    assert store.pointer == 0x8EB
    assert offer_at(store, chip, 0x003, 0x8E94, [1], 2000) == "bypassed"


def release_full_bucket(chip, store):
    # 32 points of interval 10 fill bucket 10, whose release then starts
    run_store(store, chip)
    for index in range(32):
        assert offer(store, chip, 4 * index, 40, [1]) == "stored"
    chip.chip_time = 76
    assert store.release_step(chip, False, 100)
    assert len(store.outgoing) == 32


def test_point_waits_while_its_home_bucket_is_read():
    chip = StoreChip(now=50, shift=2, delay=32)
    store = PointStore()
    run_store(store, chip)
    for index in range(20):
        assert offer(store, chip, 4 * index, 40, [1]) == "stored"
    chip.chip_time = 76
    assert store.release_step(chip, False, 100)
    assert store.reading(10, 130)
    assert offer_at(store, chip, 0x002, 40 + 64, [1], 130) is None
    assert not store.reading(10, 100 + 73)
    assert offer_at(store, chip, 0x002, 40 + 64, [1], 100 + 73) == "stored"
    assert store.entries[10][0][3] == 26
    assert point_fields(store.entries[10][0][1])["late"] == 0


def test_spill_waits_while_the_next_bucket_is_read():
    chip = StoreChip(now=50, shift=2, delay=32)
    store = PointStore()
    run_store(store, chip)
    for index in range(20):
        assert offer(store, chip, 4 * index + 1, 44, [1]) == "stored"
    for index in range(32):
        assert offer(store, chip, 4 * index + 2, 40 + 64, [1]) == "stored"
    chip.chip_time = 80
    assert store.release_step(chip, False, 100)
    assert store.readout[1] == 11
    assert offer_at(store, chip, 0x003, 41 + 64, [1], 130) is None
    assert offer_at(store, chip, 0x003, 41 + 64, [1], 200) == "spilled"
    assert store.entries[11][0][3] == 27


def test_released_places_stay_occupied_until_the_points_have_left():
    chip = StoreChip(now=50, shift=2, delay=32)
    store = PointStore()
    release_full_bucket(chip, store)
    assert offer_at(store, chip, 0x002, 40 + 64, [1], 300) == "spilled"
    assert store.entries[11][0][3] == 27
    store.outgoing.clear()
    store.release_step(chip, False, 400)
    assert store.readout is None
    assert offer_at(store, chip, 0x006, 40 + 64, [1], 400 + PointStore.READOUT_END_MARGIN + 1) == "stored"


def test_freeing_of_released_places_is_a_timing_hazard():
    chip = StoreChip(now=50, shift=2, delay=32)
    store = PointStore()
    release_full_bucket(chip, store)
    while len(store.outgoing) > PointStore.LEAVING_MARGIN:
        store.outgoing.popleft()
    with pytest.raises(TimingHazard):
        offer_at(store, chip, 0x002, 40 + 64, [1], 300)
    store.outgoing.clear()
    store.release_step(chip, False, 400)
    with pytest.raises(TimingHazard):
        offer_at(store, chip, 0x002, 40 + 64, [1], 450)


def test_point_of_the_interval_under_release_is_a_timing_hazard():
    chip = StoreChip(now=50, shift=2, delay=32)
    store = PointStore()
    release_full_bucket(chip, store)
    with pytest.raises(TimingHazard):
        offer_at(store, chip, 0x002, 41, [1], 300)


def test_point_of_the_interval_under_release_in_a_flush_is_released_again():
    chip = StoreChip(now=50, shift=2, delay=32)
    store = PointStore()
    run_store(store, chip)
    assert offer(store, chip, 0x001, 40, [1]) == "stored"
    chip.flushing = True
    assert store.release_step(chip, True, 100)
    assert offer_at(store, chip, 0x002, 41, [1], 300) == "stored"
    store.outgoing.clear()
    sent = run_store(store, chip, start=400)
    assert [point_fields(word)["pixel"] for word in sent] == [0x002]
    assert point_fields(sent[0])["late"] == 0


def test_shift_change_moves_the_pointer_to_the_next_interval_start():
    chip = StoreChip(now=0x1234, shift=2, delay=32)
    store = PointStore()
    run_store(store, chip)
    assert offer(store, chip, 0x001, 0x1234, [1]) == "stored"
    run_store(store, chip, start=100)
    chip.chip_time = 0x1300
    run_store(store, chip, start=1000)
    assert store.pointer == (0x1300 - 32) >> 2
    store.shift_changed(2, 4)
    assert store.pointer == ((0x1300 - 32) + 15) >> 4
    store.shift_changed(4, 0)
    assert store.pointer == ((0x1300 - 32) + 15) >> 4 << 4
    store.pointer = 0xFFFF
    store.shift_changed(0, 3)
    assert store.pointer == 0


def test_shift_change_with_points_stored_is_refused():
    chip = StoreChip(now=50, shift=2, delay=32)
    store = PointStore()
    run_store(store, chip)
    assert offer(store, chip, 0x001, 40, [1]) == "stored"
    with pytest.raises(CaseError):
        store.shift_changed(2, 3)


def flush_then_send(gap):
    words, send = stimulus_words()
    send(0x100, [9])
    words += [(OP_WAIT << 28) | 200, (OP_SPI_WR << 28) | (REG_CONTROL << 16) | 1, (OP_WAIT << 28) | gap]
    send(0x180, [5])
    words += [(OP_WAIT << 28) | 3000, OP_END << 28]
    return words


def test_point_that_meets_the_end_of_a_flush_is_a_timing_hazard():
    # the store's flush runs on for 1,024 idle cycles after the model's
    with pytest.raises(TimingHazard):
        simulate(flush_then_send(100))
    result = simulate(flush_then_send(1500))
    assert [point_fields(p.word)["late"] for p in result.received] == [0, 0]


# INGRESS FRAMING

def stimulus_words():
    words = [(OP_SPI_WR << 28) | (REG_PED_WDATA << 16), (OP_SPI_WR << 28) | (REG_PED_CTRL << 16) | (PED_OP_WRITE << 14) | 0x123]

    def send(time, samples, mode=0, argument=0, idle=1):
        words.append((OP_SEND << 28) | (mode << 24) | (argument << 16) | idle)
        words.append((0x123 << 20) | ((len(samples) - 1) << 16) | time)
        padded = samples + [0] * (-len(samples) % 4)
        for i in range(0, len(padded), 4):
            words.append((padded[i] << 24) | (padded[i + 1] << 16) | (padded[i + 2] << 8) | padded[i + 3])
    return words, send


def test_valid_high_after_the_last_byte_is_a_framing_error():
    words, send = stimulus_words()
    send(0x100, [9, 9, 9, 9], mode=MODE_EXTEND, argument=1)
    send(0x104, [1, 2], idle=1)
    send(0x200, [7], mode=MODE_TRUNCATE, argument=3)
    send(0x201, [3], idle=1)
    words += [(OP_WAIT << 28) | 200, (OP_SPI_WR << 28) | (REG_CONTROL << 16) | 1, (OP_WAIT << 28) | 2000,
              OP_END << 28]
    result = simulate(words)
    assert result.counters[REG_FRAME_ERRORS] == 2
    points = sorted(point_fields(p.word)["centroid"] for p in result.received)
    # only the good packets land: 1, 2 at ticks 0x104, 0x105; 3 at tick 0x201
    assert points == [(0x104 << 4) + 10, 0x201 << 4]
    assert result.counters[REG_ZERO_CHARGE] == 0
