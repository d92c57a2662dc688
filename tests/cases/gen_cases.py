#!/usr/bin/env python3
"""Write the sgu_tb cases under tests/cases from the reference model."""

import sys

from casegen import (Case, Record, random_record, model, READY_HIGH, READY_RANDOM,
                     CHECK_ADD, CHECK_SUM, CHECK_SYNDROMES, CHECK_LOST, CHECK_PARTIAL,
                     CHECK_EITHER, CHECK_RANGE, CHECK_NONE)

ALL_BANKS = range(12)
ALL_PATCHES = range(32)
ALL_PORTS = range(4)

# Shard tables, one valid besides the reset one and two refused
TABLE_SWAPPED = 0
for bank, tile in enumerate([3, 2, 1, 0, 0, 1, 2, 3, 3, 2, 1, 0]):
    TABLE_SWAPPED |= tile << (2 * bank)
TABLE_ALL_TILE0 = 0x000000
TABLE_FOUR_TWO = 0xFEA541


def start(case, core=60, rx=60, cfg=80):
    case.core_reset(0, core)
    case.rx_reset(ALL_PORTS, 0, rx)
    case.cfg_reset(0, cfg)
    case.ready(0, ALL_PORTS, READY_HIGH)


def round_records(case, tag, patches=ALL_PATCHES, banks=ALL_BANKS, skip=()):
    return [random_record(case.rng, tag, patch, bank)
            for patch in patches for bank in banks if (patch, bank) not in skip]


def deal(case, records, ports=ALL_PORTS):
    """Shuffle records and share them out between ports."""
    records = list(records)
    case.rng.shuffle(records)
    shares = {port: [] for port in ports}
    for index, record in enumerate(records):
        shares[list(ports)[index % len(ports)]].append(record)
    return shares


def send_shares(case, time, shares, gap=None):
    end = time
    for port, records in shares.items():
        if records:
            end = max(end, case.frames(port, time, records, gap=gap))
    return end


# Sustained workload

def workload():
    case = Case("workload", 101)
    case.measured = True
    start(case)
    period = 1000
    first = 300
    rounds = 8
    for number in range(rounds):
        strobe = first + period * number
        case.strobe(strobe)
        if number == 5:
            case.ready(strobe, ALL_PORTS, READY_RANDOM, 230)
        last = {}
        for patch in ALL_PATCHES:
            port = patch // 8
            last[patch] = (port, 3 * port + patch % 3)
        skip = {(patch, bank) for patch, (_, bank) in last.items()}
        shares = deal(case, round_records(case, number, skip=skip))
        end = send_shares(case, strobe + 60, shares)
        for port in ALL_PORTS:
            finals = [random_record(case.rng, number, patch, last[patch][1])
                      for patch in range(8 * port, 8 * port + 8)]
            case.rng.shuffle(finals)
            case.frame(port, end + 20, finals)
        if number == 3:
            case.write(strobe + 600, model.ADDR_SHARD_TABLE, TABLE_ALL_TILE0)
            case.read(None, model.ADDR_STATUS)
            case.write(None, model.ADDR_SHARD_TABLE, TABLE_SWAPPED)
            case.read(None, model.ADDR_STATUS)
            case.read(None, model.ADDR_SHARD_TABLE)
    case.ready(first + period * rounds, ALL_PORTS, READY_HIGH)
    finish = first + period * rounds + 100
    case.read_counters(finish, (0, 3))
    case.end(case.reg_model_next + 200)
    return case


# Back-to-back frames at drifting rx_clk phases

def back_to_back():
    case = Case("back_to_back", 202)
    case.rx_period_ps = [996, 1004, 997, 1003]
    start(case)
    period = 700
    for number in range(4):
        strobe = 300 + period * number
        case.strobe(strobe)
        shares = deal(case, round_records(case, number))
        send_shares(case, strobe + 50, shares)
    case.read_counters(300 + period * 4 + 100, (0, 3))
    shard_tables(case, case.reg_free + 50, 4)
    case.end(case.reg_model_next + 200)
    return case


def table_slots(tiles):
    """(tile, slot, bank) of every link slot under a table given as the tile of each bank."""
    slots = set()
    for tile in range(4):
        banks = [bank for bank in ALL_BANKS if tiles[bank] == tile]
        slots |= {(tile, slot, bank) for slot, bank in enumerate(banks)}
    return slots


def covering_tables(rng):
    """Valid tables that put every bank in every tile and link slot it can reach."""
    wanted = {(tile, slot, bank) for tile in range(4) for slot in range(3)
              for bank in range(slot, slot + 10)}
    tables = []
    while wanted:
        best = None
        for _ in range(2000):
            tiles = [tile for tile in range(4) for _ in range(3)]
            rng.shuffle(tiles)
            gain = len(table_slots(tiles) & wanted)
            if best is None or gain > best[0]:
                best = (gain, tiles)
        wanted -= table_slots(best[1])
        tables.append(sum(tile << (2 * bank) for bank, tile in enumerate(best[1])))
    return tables


def shard_tables(case, time, number):
    """One round under each table, most blocks present, the rest erased at the timeout."""
    rng = case.rng
    case.write(time, model.ADDR_TIMEOUT, 220)
    time = case.reg_free
    tables = covering_tables(rng)
    for table in tables:
        case.write(time, model.ADDR_SHARD_TABLE, table)
        case.strobe(time + 20)

        # Send the same patches in every round. A patch left out of one round is released with
        # all blocks erased, and its next round would then be sent wholly erased as well.
        records = [random_record(rng, number, patch, bank)
                   for patch in range(16) for bank in ALL_BANKS if rng.random() < 0.9]
        send_shares(case, time + 30, deal(case, records))
        number += 1
        time += 280
    case.write(time, model.ADDR_SHARD_TABLE, model.RESET_SHARD_TABLE)
    case.read(None, model.ADDR_STATUS)
    case.read(None, model.ADDR_PARTIAL)
    case.read(None, model.ADDR_SYNDROMES)


# Lane errors and FIFO overflow under bank contention

# Every port sends FLOOD_FRAMES frames of 8 records back to back, one every 17 cycles, all to
# bank 0 while the other ports do the same. Round robin at the bank lets a port write at most one
# record every 8 cycles. When the last frame starts (cycle 255) a port has been sent 120 records.
# It can hold at most 32 in its FIFO, 1 in the FIFO output register and 8 in its bank queue, and
# it has written at most 33. At least 46 records, or 6 frames, are therefore dropped. The check
# asks for 2, which still holds at one write every 4 cycles.
FLOOD_TAG = 0x83
FLOOD_FRAMES = 16
FLOOD_DROPS = 2


def bad_beats(records, crc_xor=0):
    return [beat for record in records for beat in record.beats()]


def raw_frame(beats, ones, falling_end=False, crc=None):
    """Frame lane high for ones beats, then a CRC-like beat and idle beats."""
    lane = [(1, beats[index % len(beats)]) for index in range(ones)]
    check = model.crc16([data for _, data in lane]) if crc is None else crc
    lane.append((0, check))
    if len(lane) % 2:
        lane.append((0, 0))
    lane.append((0, 0))
    if len(lane) % 2:
        lane.append((0, 0))
    return lane


def frame_errors():
    case = Case("frame_errors", 303)
    start(case)
    rng = case.rng
    case.strobe(300)
    tag = 0
    pool = [(patch, bank) for patch in ALL_PATCHES for bank in ALL_BANKS]
    rng.shuffle(pool)

    def take(count, block=None):
        chosen = [pool.pop() for _ in range(count)]
        records = [random_record(rng, tag, patch, bank) for patch, bank in chosen]
        if block is not None:
            records[0].block = block
        return records

    # Length, CRC and block errors, each followed by a good frame
    time = {port: 340 for port in ALL_PORTS}

    def put(port, beats):
        time[port] = case.burst(port, time[port], beats) + 3

    put(0, model.frame_beats(take(2)))
    put(0, model.frame_beats(take(3), crc_xor=0x0100))
    put(0, model.frame_beats(take(2)))
    put(0, raw_frame(bad_beats(take(2)), 5))
    put(0, model.frame_beats(take(1)))
    put(0, raw_frame(bad_beats(take(2)), 6))
    put(0, model.frame_beats(take(2)))
    put(0, raw_frame(bad_beats(take(3)), 40))
    put(0, model.frame_beats(take(2)))
    put(1, model.frame_beats(take(3, block=6)))
    put(1, model.frame_beats(take(2)))
    put(1, model.frame_beats(take(2, block=7)))
    put(1, model.frame_beats(take(3, block=6), crc_xor=0x8000))
    put(1, model.frame_beats(take(1)))
    put(1, raw_frame(bad_beats(take(3)), 33))
    put(1, model.frame_beats(take(8)))
    put(1, raw_frame(bad_beats(take(2)), 6, crc=0x1234))
    put(1, model.frame_beats(take(1)))
    reserved = take(2)
    reserved[1].reserved = 0x5A5A5A
    put(2, model.frame_beats(reserved))
    put(2, model.frame_beats(take(4), crc_xor=0x0001))
    case.burst(2, time[2], model.frame_beats(take(2)))
    time[2] = case.port_free[2]
    case.frame(2, None, take(2))
    time[2] = case.port_free[2] + 3
    put(2, [(0, 0), (1, 0xFFFF), (0, 0), (0, 0)])
    put(2, model.frame_beats(take(3)))
    put(3, raw_frame(bad_beats(take(2)), 7))
    put(3, model.frame_beats(take(4)))
    put(3, model.frame_beats(take(8), crc_xor=0xFFFF))
    put(3, model.frame_beats(take(5)))
    put(3, raw_frame(bad_beats(take(4)), 12, crc=0x0))

    # Send whole frames from every port to one bank at a time
    case.write(500, model.ADDR_TIMEOUT, 1500)
    contention = 1330
    case.strobe(contention - 40)
    for port in ALL_PORTS:
        records = [random_record(rng, 1, patch, bank)
                   for bank in ALL_BANKS for patch in range(8 * port, 8 * port + 8)]
        case.frames(port, contention, records)
        case.overflow[port].append((contention - 5, contention + 400))
        case.late[port] = 900
    case.write(contention + 1000, model.ADDR_TIMEOUT, 0x200)

    # A complete round after the contention round
    next_round = contention - 40 + 1500 + 200
    case.strobe(next_round)
    send_shares(case, next_round + 40, deal(case, round_records(case, 2)))

    # Flood bank 0 from every port with records of a slot that is never opened
    flood = next_round + 400
    for port in ALL_PORTS:
        records = [random_record(rng, FLOOD_TAG, index % 32, 0) for index in range(8 * FLOOD_FRAMES)]
        case.frames(port, flood, records)
        case.overflow[port].append((flood - 5, flood + 17 * FLOOD_FRAMES))

    reads = flood + 17 * FLOOD_FRAMES + 600
    case.write(reads, model.ADDR_PARTIAL, 0)
    case.write(None, model.ADDR_SYNDROMES, 0)
    for port in ALL_PORTS:
        case.read(None, 0x10 + 4 * port + 1)
        case.read(None, 0x10 + 4 * port + 2)
    case.end(case.reg_model_next + 200)
    return case


def frame_errors_sequel(case):
    """Check the sums of the first part, then send the pairs and the one-beat frames."""
    frame_errors_reads(case)
    time = space_after_failure(case, case.reg_free + 100)
    event_rate(case, time)


def frame_errors_reads(case):
    """Add the checks that sum the frame counters, with the drops that the flood must cause."""
    for port in ALL_PORTS:
        sent = sum(1 for frame in case.frames_by_port[port] if frame.status == "ok")
        case.read(None, 0x10 + 4 * port, CHECK_ADD, 0, sent - FLOOD_DROPS, auto=False)
        case.read(None, 0x13 + 4 * port, CHECK_SUM, sent, sent, auto=False)



# A good frame in the cycle after a failed one, with the port FIFO near full

# Ports 0 and 1 each send SPACE_PAIRS pairs of a failing frame X and a good frame G that starts on
# the rising edge after X's last beat. Every record is for bank 0, which ports 2 and 3 flood
# meanwhile, so ports 0 and 1 empty their FIFOs at one record every eight cycles. Before each X the
# port sends one-record frames for about 100 cycles, which are passed whenever at most 24 entries
# are in use, and so leave 24 or 25 in use. After SPACE_GAP idle cycles at least one more record
# has been taken, and X finds at least 8 entries free. Nothing is written from X's start to G's
# start, so G must find as many, whereas a check that still counted X's records would find about 2.
SPACE_ROUNDS = range(3, 7)
SPACE_PAIRS = 8
SPACE_LEAD = 50
SPACE_FILL = 34
SPACE_GAP = 16
SPACE_KINDS = ("crc", "block", "long", "late", "crc", "block", "short")


def stale_frames(case, count, size):
    """Beats of back-to-back frames of size records for bank 0 of a slot that is never opened."""
    beats = []
    for _ in range(count):
        beats += model.frame_beats([random_record(case.rng, FLOOD_TAG, case.rng.randrange(32), 0)
                                    for _ in range(size)])
    return beats


def failing_frame(case, kind):
    """Beats of a frame X that fails after whole records, up to the beat before G."""
    records = [random_record(case.rng, FLOOD_TAG, case.rng.randrange(32), 0) for _ in range(8)]
    if kind == "crc":
        return model.frame_beats(records, crc_xor=1 << case.rng.randrange(16))
    if kind == "block":
        case.rng.choice(records).block = case.rng.choice((6, 7))
        return model.frame_beats(records)
    data = bad_beats(records)
    # The lane stays 1 past 32 beats, falls on a falling edge after 29 beats, or falls after 30
    ones = {"long": 33, "late": 29, "short": 30}[kind]
    lane = [(1, data[index % 32]) for index in range(ones)] + [(0, 0)]
    if len(lane) % 2:
        lane.append((0, 0))
    return lane


def space_after_failure(case, time):
    """Send the pairs from time on, and read the counters of ports 0 and 1 once they are done."""
    rng = case.rng
    for port in (0, 1):
        for offset in range(4):
            case.write(time if port == offset == 0 else None, 0x10 + 4 * port + offset, 0)
    case.write(None, model.ADDR_TIMEOUT, 3500)
    opened = case.reg_free + 20
    for index in range(len(SPACE_ROUNDS)):
        case.strobe(opened + 4 * index)
    good = [[random_record(rng, number, patch, 0) for patch in range(first, first + 8)]
            for number in SPACE_ROUNDS for first in range(0, 32, 8)]

    # Send the pairs on ports 0 and 1
    begin = opened + 60
    end = begin
    for port in (0, 1):
        start_time = begin + 70 * port
        beats = stale_frames(case, SPACE_LEAD, 1)
        windows = [(start_time - 1, start_time + len(beats) / 2)]
        for pair in range(SPACE_PAIRS):
            beats += [(0, 0)] * (2 * SPACE_GAP)
            beats += failing_frame(case, SPACE_KINDS[(pair + 3 * port) % len(SPACE_KINDS)])
            beats += model.frame_beats(good.pop())
            fill = start_time + len(beats) / 2
            beats += stale_frames(case, SPACE_FILL, 1)
            windows.append((fill - 1, start_time + len(beats) / 2))
        end = max(end, case.burst(port, start_time, beats))
        case.overflow[port] += windows

    # Flood bank 0 from ports 2 and 3 until the pairs are done
    for port in (2, 3):
        count = int((end - begin) / 17) + 12
        flood_end = case.burst(port, begin - 40, stale_frames(case, count, 8))
        case.overflow[port].append((begin - 45, flood_end))

    # Check each X once in its error counter, and each frame once in FRAMES_OK or OVERFLOW_DROPS
    reads = max(case.port_free) + 400
    passed = SPACE_LEAD + SPACE_PAIRS * (SPACE_FILL + 1)
    for port in (0, 1):
        for offset in range(4):
            case.read(reads if port == offset == 0 else None, 0x10 + 4 * port + offset)
        case.read(None, 0x10 + 4 * port, CHECK_ADD, 0, 0xFFFF, auto=False)
        case.read(None, 0x13 + 4 * port, CHECK_SUM, passed, passed, auto=False)
    return case.reg_free + 50


# One-beat frames, one event in every rx_clk cycle, with rx_clk3 in phase with core_clk

# A frame lane that is 1 on every rising-edge beat and 0 on every falling-edge beat starts a frame
# in every cycle, and each fails the length check. With the FIFO short of space each is dropped for
# space instead. The clocks run in phase with 5 ps of jitter, so that rx_clk3's rising edge falls on
# either side of core_clk's from cycle to cycle, which a fixed phase would never do.
EVENT_PORT = 3
EVENT_JITTER_PS = 5
EVENT_CYCLES = 2000
EVENT_REPEATS = 8
EVENT_FILL = 6
EVENT_BURST = 150


def one_beat_frames(case, cycles):
    return [beat for _ in range(cycles)
            for beat in ((1, case.rng.getrandbits(16)), (0, case.rng.getrandbits(16)))]


def event_rate(case, time):
    """Send the one-beat frames from time on, and read the counters of port 3 once they are done."""
    case.jitter(time, (EVENT_PORT,), EVENT_JITTER_PS)
    for offset in range(4):
        case.write(time + 10 if offset == 0 else None, 0x10 + 4 * EVENT_PORT + offset, 0)

    # Count a length failure in every cycle
    begin = case.reg_free + 20
    beats = one_beat_frames(case, EVENT_CYCLES)
    beats += [(0, 0)] * 40

    # Fill the FIFO behind bank 0, then let the one-beat frames meet it full
    contention = begin + len(beats) / 2
    for _ in range(EVENT_REPEATS):
        beats += stale_frames(case, EVENT_FILL, 8)
        beats += one_beat_frames(case, EVENT_BURST)
    end = case.burst(EVENT_PORT, begin, beats)
    case.overflow[EVENT_PORT].append((contention - 1, end))
    for port in range(3):
        count = int((end - contention) / 17) + 6
        flood_end = case.burst(port, contention - 40, stale_frames(case, count, 8))
        case.overflow[port].append((contention - 45, flood_end))

    # Check the events one by one, and every frame once in the sum
    reads = max(case.port_free) + 400
    frames = EVENT_CYCLES + EVENT_REPEATS * (EVENT_FILL + EVENT_BURST)
    for offset in range(4):
        case.read(reads if offset == 0 else None, 0x10 + 4 * EVENT_PORT + offset)
    for offset in range(3):
        case.read(None, 0x10 + 4 * EVENT_PORT + offset, CHECK_ADD, 0, 0xFFFF, auto=False)
    case.read(None, 0x13 + 4 * EVENT_PORT, CHECK_SUM, frames, frames, auto=False)
    return case.reg_free + 50


# Design review cases R2, R4 and R14

def review():
    case = Case("review", 404)
    start(case)
    rng = case.rng
    case.write(100, model.ADDR_TIMEOUT, 600)
    period = 300
    first = 400
    skip_r4d = {(23, 5)}
    for number in range(10):
        strobe = first + period * number
        case.strobe(strobe)
        skip = set(skip_r4d)
        special = []
        if number == 0:
            skip |= {(20, bank) for bank in ALL_BANKS}
            singles = [random_record(rng, number, 20, bank) for bank in ALL_BANKS]
            singles += [random_record(rng, number, patch, 0) for patch in (21, 22, 24)]
            skip |= {(patch, 0) for patch in (21, 22, 24)}
            for index, record in enumerate(singles):
                case.frame(0, strobe + 20 + 18 * index, [record])
        if number == 1:
            skip |= {(21, bank) for bank in ALL_BANKS} | {(22, 2)}
            first_part = [random_record(rng, number, 21, bank) for bank in range(11)]
            case.frames(0, strobe + 20, first_part)
            duplicate = random_record(rng, number, 21, 0)
            case.frame(0, strobe + 120, [duplicate])
            case.frame(0, strobe + 220, [random_record(rng, number, 21, 11)])
        if number == 4:
            skip |= {(7, 4)}
            case.frame(0, strobe + 20, [random_record(rng, number, 7, 4)], crc_xor=0x0040)
        ports = (1, 2, 3)
        shares = deal(case, round_records(case, number, patches=range(0, 16), skip=skip), ports)
        send_shares(case, strobe + 30, shares)
        if number == 9:
            case.frame(0, strobe + 60, [random_record(rng, 1, 22, 2)])

    # A bank tag that matches a block written 256 rounds earlier
    quiet = first + period * 10 + 500
    case.write(quiet, model.ADDR_ROUND_NEXT, 257)
    case.strobe(quiet + 300)
    records = round_records(case, 257 & 0xFF, patches=range(0, 16), banks=range(1, 12))
    send_shares(case, quiet + 330, deal(case, records, (1, 2, 3)))
    case.read(quiet + 1200, model.ADDR_STALE)
    case.read(None, model.ADDR_DUPLICATE)
    case.read(None, model.ADDR_LOST)
    case.read(None, model.ADDR_PARTIAL, CHECK_PARTIAL, 0, 0, auto=False)
    case.read(None, model.ADDR_SYNDROMES, CHECK_SYNDROMES, 0, 0, auto=False)

    # First syndromes after a core reset
    reset = case.reg_free + 100
    case.core_reset(reset, 40)
    case.strobe(reset + 41)
    case.write(reset + 60, model.ADDR_TIMEOUT, 700)
    for number in range(2):
        strobe = reset + 400 + period * number
        case.strobe(strobe)
        send_shares(case, strobe + 30, deal(case, round_records(case, number)))
    case.read(reset + 1500, model.ADDR_SYNDROMES)
    case.read(None, model.ADDR_ROUND_NEXT)
    case.end(case.reg_model_next + 200)
    return case


# Stalled links and a slot reused during its release (R5 of the design review)

def stall():
    case = Case("stall", 505)
    start(case)
    case.write(100, model.ADDR_TIMEOUT, 200)
    period = 250
    time = 400
    opened = 0

    def run_round(strobe, number):
        case.strobe(strobe)
        records = round_records(case, number, patches=range(0, 4))
        send_shares(case, strobe + 5, deal(case, records))

    for number in range(15):
        run_round(time, number)
        if number == 4:
            low = time + 180
            case.stall(low, low + 10 * period, links=(2,))
        time += period
        opened += 1
    time += 650
    backlog_from = time
    for number in range(15, 24):
        run_round(time, number)
        if number == 15:
            case.stall(time + 180, backlog_from + 8 * period - 6)
        time += period
        opened += 1
    reuse = backlog_from + 8 * period
    case.scenarios = [{}, {"stall_budget": 32},
                      {"stall_end": {1: reuse + 1}},
                      {"stall_budget": 32, "stall_end": {1: reuse + 1}}]
    reads = time + 700
    case.read(reads, model.ADDR_LOST, CHECK_LOST, 32 * opened, 0, auto=False)
    case.read(None, model.ADDR_SYNDROMES, CHECK_SYNDROMES, 0, 0, auto=False)
    case.read(None, model.ADDR_PARTIAL, CHECK_PARTIAL, 0, 0, auto=False)
    case.read(None, model.ADDR_STALE)
    case.end(case.reg_model_next + 200)
    return case


# Erasure carried into the next round, and a core reset realigned by ROUND_NEXT

def erasure():
    case = Case("erasure", 606)
    start(case)
    case.write(100, model.ADDR_TIMEOUT, 250)
    case.write(None, model.ADDR_ROUND_NEXT, 20)
    period = 300
    time = 600
    for number in range(20, 26):
        case.strobe(time)
        skip = set()
        if number == 20:
            skip = {(5, 3), (9, 0), (9, 11)}
        if number == 21:
            skip = {(9, 0)}
        records = round_records(case, number, patches=range(0, 12), skip=skip)
        send_shares(case, time + 20, deal(case, records))
        time += period
    reset = time - period + 500
    case.core_reset(reset, 40)
    case.write(reset + 60, model.ADDR_TIMEOUT, 250)
    time = reset + 300
    for number in range(26, 29):
        case.strobe(time)
        records = round_records(case, number, patches=range(0, 8))
        send_shares(case, time + 20, deal(case, records))
        time += period
    time += 200
    realign = time - 150
    case.write(realign, model.ADDR_ROUND_NEXT, 29)
    for number in range(29, 32):
        case.strobe(time)
        records = round_records(case, number, patches=range(0, 12))
        send_shares(case, time + 20, deal(case, records))
        time += period
    case.read(time + 200, model.ADDR_STALE)
    case.read(None, model.ADDR_LOST)
    case.read(None, model.ADDR_ROUND_NEXT)
    case.read(None, model.ADDR_TIMEOUT)
    case.read(None, model.ADDR_PARTIAL, CHECK_PARTIAL, 0, 0, auto=False)
    case.end(case.reg_model_next + 200)
    return case


# Core reset in mid-traffic, with a beat held on a link

def reset_core():
    case = Case("reset_core", 707)
    start(case)
    case.write(100, model.ADDR_TIMEOUT, 300)
    period = 400
    time = 400
    for number in range(2):
        case.strobe(time)
        send_shares(case, time + 20, deal(case, round_records(case, number, patches=range(16))))
        time += period
    case.strobe(time)
    for port in ALL_PORTS:
        case.frames(port, time + 70, round_records(case, 2, patches=range(4 * port, 4 * port + 4),
                                                      banks=range(4)))
    reset = time + 100
    case.core_reset(reset, 30)
    release = reset + 30

    # Accesses in the first cycle after the reset ends
    case.strobe(release + 0.5)
    case.read(release, model.ADDR_ROUND_NEXT)
    for port in ALL_PORTS:
        case.frame(port, release, round_records(case, 0, patches=[port], banks=range(6)))
    case.strobe(release + 60)
    for port in ALL_PORTS:
        case.frames(port, release + 50, round_records(case, 0, patches=[port + 4], banks=range(12)))
    case.write(release + 300, model.ADDR_TIMEOUT, 0x123)

    # A beat held on link 0 while the core reset is asserted
    time = release + 600
    case.strobe(time)
    send_shares(case, time + 20, deal(case, round_records(case, 1, patches=range(8, 16))))
    hold = release + 1100
    case.stall(hold, hold + 600, links=(0,))
    second = hold + 100
    case.write(second - 12, model.ADDR_TIMEOUT, 0x0F0)
    case.core_reset(second, 30)
    case.ready(second + 1, (0,), READY_HIGH)
    case.reg_free = second + 5
    case.read(second + 5, model.ADDR_ROUND_NEXT)
    case.read(None, model.ADDR_TIMEOUT, CHECK_EITHER, 0x0F0, 0x400, auto=False)
    case.write(None, model.ADDR_TIMEOUT, 0x0F0)
    case.scenarios = [{}, {"stall_budget": 32}]

    time = second + 600
    case.strobe(time)
    send_shares(case, time + 20, deal(case, round_records(case, 0, patches=range(8))))
    case.read(time + 700, model.ADDR_SYNDROMES)
    case.read(None, model.ADDR_STALE)
    case.read_counters(None, (0, 2))
    case.end(case.reg_model_next + 200)
    return case


# Receive port resets

def reset_rx():
    case = Case("reset_rx", 808)
    start(case)
    rng = case.rng
    case.write(100, model.ADDR_TIMEOUT, 2500)
    case.strobe(300)
    pool = [(patch, bank) for patch in ALL_PATCHES for bank in ALL_BANKS if (patch, bank) != (0, 0)]
    rng.shuffle(pool)

    def take(count, tag=0):
        return [random_record(rng, tag, *pool.pop()) for _ in range(count)]

    # Sweep an rx reset across the commit of an 8-record frame
    time = 340
    offsets = [-6, -4, -2, -1, 0, 1, 2, 3, 4, 6, 8, 10, 13, 16, 20]
    for offset in offsets:
        end = case.frame(0, time, take(8))
        crc = end - 1
        case.rx_reset([0], crc + offset + 0.3, 16)
        time = crc + offset + 16 + 30

    # A frame in the first cycle after the reset, one across the quiet time
    case.rx_reset([1], 400, 20)
    case.frame(1, 420, take(2))
    case.frame(1, 428, take(8))
    case.frame(1, 450, take(3))

    # Port 2 reset in mid-traffic while port 3 runs on
    case.frames(2, 360, take(24))
    case.rx_reset([2], 395.3, 16)
    case.frames(2, 440, take(16))
    case.frames(3, 360, take(40))

    # All four ports together at the minimum length
    together = time + 100
    for port in ALL_PORTS:
        case.frame(port, together - 20, take(4))
    case.rx_reset(ALL_PORTS, together, 16)
    for port in ALL_PORTS:
        case.frame(port, together + 50, take(3))

    # Lane window after an rx reset on every port
    window = together + 220
    for offset in (21, 24, 18, 25):
        for port in ALL_PORTS:
            low = window + 2 * port + 0.3
            high = low + 16
            case.rx_reset([port], low, 16)
            tested = take(2)
            case.frame(port, high + offset, tested)
            if offset < model.QUIET_IGNORED:
                # Resend the blocks with new data, so that a frame let through shows in the syndrome
                again = [random_record(rng, 0, record.patch, record.bank) for record in tested]
                case.frame(port, high + 40, again + take(2))
        window += 200
    if window > 300 + 2500 - 200:
        raise ValueError("reset_rx: the window sweep runs into the timeout of round 0")

    # The next round is complete, so each erased block carries over
    case.strobe(300 + 2500 + 200)
    send_shares(case, 300 + 2500 + 240, deal(case, round_records(case, 1)))

    # Receive resets in test mode, where each reset pin acts without its synchronizer. A frame
    # sent while the pin is low must be ignored, and its blocks are sent again with new data.
    test = 300 + 2500 + 600
    case.test_mode(test, True)
    case.strobe(test + 20)
    resent = {(port, bank) for port in ALL_PORTS for bank in (0, 1)}
    for port in ALL_PORTS:
        low = test + 40 + 3 * port + 0.3
        high = low + 16
        case.rx_reset([port], low, 16)
        case.frame(port, low + 4, [random_record(rng, 2, port, bank) for bank in (0, 1)])
        case.frame(port, high + 30, [random_record(rng, 2, port, bank) for bank in (0, 1)])
    others = round_records(case, 2, patches=range(8), skip=resent)
    send_shares(case, test + 130, deal(case, others))
    case.test_mode(test + 350, False)
    case.read_counters(test + 400, (0, 3))
    case.end(case.reg_model_next + 200)
    return case


# Register port reset

def reset_cfg():
    case = Case("reset_cfg", 909)
    start(case)
    case.write(100, model.ADDR_TIMEOUT, 600)
    case.strobe(300)
    send_shares(case, 320, deal(case, round_records(case, 0)))
    case.strobe(700)
    send_shares(case, 720, deal(case, round_records(case, 1, patches=range(16))))
    time = 400
    old = 600
    for index, offset in enumerate([0, 8, 16, 24, 32, 48, 64, 96]):
        value = 0x111 * (index + 1)
        case.write(time, model.ADDR_TIMEOUT, value)
        case.cfg_reset(time + offset + 0.4, 64)
        release = time + offset + 64.4
        case.reg_free = release
        case.read(release, model.ADDR_TIMEOUT, CHECK_EITHER, old, value, auto=False)
        case.write(None, model.ADDR_TIMEOUT, value)
        old = value
        time = case.reg_free + 50
    case.read(time, model.ADDR_SYNDROMES)
    case.read(None, model.ADDR_TIMEOUT)
    case.read_counters(None, (0,))
    case.end(case.reg_model_next + 200)
    return case


# Minimum reset lengths, and a core reset swept across a transfer

def reset_min():
    case = Case("reset_min", 1010)
    start(case, core=64, rx=64, cfg=64)
    case.write(70, model.ADDR_TIMEOUT, 300)
    period = 400

    def run_round(time, number, patches=range(12)):
        case.strobe(time)
        send_shares(case, time + 20, deal(case, round_records(case, number, patches=patches)))

    run_round(300, 0)
    case.core_reset(750, 16)
    case.strobe(766.5)
    case.write(770, model.ADDR_TIMEOUT, 300)
    run_round(1000, 0)
    case.rx_reset([1], 1450, 16)
    case.frame(1, 1466, round_records(case, 1, patches=[0], banks=range(4)))
    run_round(1500, 1, patches=range(8, 20))
    case.cfg_reset(1700, 64)
    case.read(1764, model.ADDR_TIMEOUT)
    case.core_reset(1950, 16)
    case.rx_reset(ALL_PORTS, 1950, 16)
    case.write(1980, model.ADDR_TIMEOUT, 300)
    run_round(2200, 0)

    # Sweep a core reset across a register write
    time = 2700
    for index, offset in enumerate([0, 8, 14, 20, 28, 40]):
        value = 0x100 + index
        case.write(time, model.ADDR_TIMEOUT, value)
        case.core_reset(time + offset + 0.3, 16)
        case.read(time + 160, model.ADDR_TIMEOUT, CHECK_EITHER, 0x400, value, auto=False)
        time += 360

    # Sweep a core reset across the commit of a frame
    for offset in [-3, 0, 1, 3, 6, 12]:
        end = case.frame(2, time, round_records(case, 3, patches=[offset + 4], banks=range(8)))
        case.core_reset(end - 1 + offset + 0.6, 16)
        time = end + offset + 120
    case.write(time, model.ADDR_TIMEOUT, 300)
    run_round(time + 220, 0)
    case.read(time + 800, model.ADDR_STALE)
    case.read_counters(None, (0, 2))

    # Lane window after a core reset on every port
    time = case.reg_free + 100
    for offset in (21, 24):
        case.core_reset(time, 16)
        high = time + 16
        case.strobe(high + 6)
        for port in ALL_PORTS:
            tested = round_records(case, 0, patches=[port], banks=range(4))
            case.frame(port, high + offset, tested)
            rest = round_records(case, 0, patches=[port], banks=range(4, 12))
            if offset < model.QUIET_IGNORED:
                rest = round_records(case, 0, patches=[port], banks=range(4)) + rest
            case.frames(port, high + 40, rest)
        case.read(high + 400, 0x10)
        for port in range(1, 4):
            case.read(None, 0x10 + 4 * port)
        time = case.reg_free + 100
    case.end(case.reg_model_next + 200)
    return case


# Register map

def registers():
    case = Case("registers", 1111)
    start(case)
    mapped = [0, 1, 2, 3, 0x10, 0x17, 0x1A, 0x1F] + list(range(0x20, 0x25))
    case.read(100, 0)
    for address in mapped[1:]:
        case.read(None, address)
    for address in (0x004, 0x00F, 0x025, 0x02F, 0x100, 0x8000, 0xFFFF):
        case.read(None, address)
    for address, data in ((0, 0xFFFFFFFF), (1, 0xFFFFFFFF), (0, 0x2A5), (1, 0x123),
                          (2, TABLE_SWAPPED | 0xFF000000), (2, TABLE_FOUR_TWO),
                          (3, 0), (2, TABLE_ALL_TILE0), (0x004, 0xFFFFFFFF),
                          (0x025, 0xFFFFFFFF), (0x8000, 1), (2, model.RESET_SHARD_TABLE)):
        case.write(None, address, data)
        for check in sorted({3, address} if address in (2, 3) else {address}):
            case.read(None, check)
    case.write(None, model.ADDR_ROUND_NEXT, 0)
    case.write(None, model.ADDR_TIMEOUT, 300)

    # Traffic that moves every counter
    time = case.reg_free + 100
    case.strobe(time)
    records = round_records(case, 0, patches=range(0, 24))
    send_shares(case, time + 20, deal(case, records))
    case.frame(0, time + 250, [random_record(case.rng, 0, 30, 1)], crc_xor=1)
    case.burst(1, time + 250, raw_frame(bad_beats([random_record(case.rng, 0, 30, 2)]), 5))
    case.frame(2, time + 190, [random_record(case.rng, 0, 31, 3)])
    case.frame(2, time + 200, [random_record(case.rng, 0, 31, 3)])
    case.frame(3, time + 190, [random_record(case.rng, 7, 31, 4)])
    case.strobe(time + 400)
    case.write(time + 480, model.ADDR_ROUND_NEXT, 5)
    time += 900
    case.read_counters(time)
    for address in list(range(0x10, 0x20)) + list(range(0x20, 0x25)):
        case.write(None, address, 0xFFFF0000 | address)
    case.read_counters(None)

    # Register writes during a release burst
    time = case.reg_free + 100
    case.strobe(time)
    send_shares(case, time + 20, deal(case, round_records(case, 5, patches=range(0, 16))))
    case.write(time + 300 + 6, model.ADDR_SHARD_TABLE, TABLE_SWAPPED)
    case.write(time + 520, model.ADDR_TIMEOUT, 500)
    case.strobe(time + 700)
    send_shares(case, time + 720, deal(case, round_records(case, 6, patches=range(0, 16))))
    case.write(time + 700 + 500 + 6, model.ADDR_SYNDROMES, 0)
    case.write(None, model.ADDR_SHARD_TABLE, model.RESET_SHARD_TABLE)
    case.read(time + 2000, model.ADDR_SYNDROMES, CHECK_SYNDROMES, -1, 1, auto=False)
    case.read(None, model.ADDR_TIMEOUT)
    case.read(None, model.ADDR_LOST)
    case.end(case.reg_model_next + 200)
    return case


# Duplicates in every slot, lost patches and timeout values

LOST_SIZES = (1, 7, 21, 32, 13, 27, 3, 19)
SATURATION_LENGTH = 64
TIMEOUTS = (0x0D5, 0x32A, 0x4B3)


def lost_sets(rng):
    """Patches left incomplete in each of rounds 0 to 7, odd in every group of eight somewhere."""
    while True:
        sets = [set(rng.sample(range(32), size)) for size in LOST_SIZES]
        odd = [sum(1 for lost in sets if len([p for p in lost if p // 8 == group]) % 2)
               for group in range(4)]
        if min(odd) >= 2:
            return sets


def counting():
    case = Case("counting", 1212)
    start(case)
    rng = case.rng
    case.write(100, model.ADDR_TIMEOUT, 0xFFF)

    # Send every block but one twice, then the last block once
    time = 300
    finals_after = None
    pending = []
    for number, lost in enumerate(lost_sets(rng)):
        case.strobe(time)
        complete = [patch for patch in ALL_PATCHES if patch not in lost]
        held = {patch: (patch + 5 * number) % 12 for patch in complete}
        records = [random_record(rng, number, patch, bank)
                   for patch in complete for bank in ALL_BANKS if bank != held[patch]]
        copies = [Record(r.tag, r.patch, r.kind, r.block, r.outcomes, r.flags) for r in records]
        end = send_shares(case, max([time + 20] + [case.port_free[p] + 1 for p in ALL_PORTS]),
                          deal(case, records + copies))
        if pending:
            send_shares(case, max([finals_after] + [case.port_free[p] + 1 for p in ALL_PORTS]),
                        deal(case, pending))
        pending = [random_record(rng, number, patch, held[patch]) for patch in complete]
        finals_after = end + 120
        time = end - 20
    send_shares(case, max([finals_after] + [case.port_free[p] + 1 for p in ALL_PORTS]),
                deal(case, pending))

    # Reopen every slot, then close them all with ROUND_NEXT
    time = max(case.port_free) + 150
    for number in range(8, 16):
        case.strobe(time)
        count = number - 8
        records = round_records(case, number, patches=rng.sample(range(32), count))
        if records:
            send_shares(case, max([time + 10] + [case.port_free[p] + 1 for p in ALL_PORTS]),
                        deal(case, records))
        # Leave room for the picks that each lost round unblocks
        time += 100
    close = max(case.port_free + [time]) + 150
    case.write(close, model.ADDR_ROUND_NEXT, 100)
    case.read(None, model.ADDR_LOST)
    case.read(None, model.ADDR_DUPLICATE)
    case.read(None, model.ADDR_STALE)

    # Check that early blocks count and a late block is erased after a timeout
    time = case.reg_free + 20
    for value in TIMEOUTS:
        case.write(time, model.ADDR_TIMEOUT, value)
        opened = time + 150
        case.strobe(opened)
        number = 100 + TIMEOUTS.index(value)
        for port in ALL_PORTS:
            patch = 4 * TIMEOUTS.index(value) + port
            late_bank = (patch * 5) % 12
            early = [random_record(rng, number, patch, bank) for bank in ALL_BANKS if bank != late_bank]
            case.frame(port, opened + value - 90 - 20 - 2 * 11, early[:8])
            case.frame(port, None, early[8:])
            # Leave time for the 32 picks that follow the timeout
            case.frame(port, opened + value + 80, [random_record(rng, number, patch, late_bank)])
        time = case.reg_free + 20
    last = time + max(TIMEOUTS) + 200
    case.read(last, model.ADDR_STALE)
    case.read(None, model.ADDR_DUPLICATE)
    case.read(None, model.ADDR_PARTIAL)
    case.read(None, model.ADDR_SYNDROMES)
    case.read_counters(None, (0, 3))

    # Run the testbench's saturation program. It takes LOST_PATCHES past 0xFFFF and the other
    # counters to about SATURATION_LENGTH events, and +saturation_length=65536 takes all 21 past 0xFFFF.
    case.saturation(case.reg_model_next + 200, SATURATION_LENGTH)
    case.end(case.reg_model_next + 201)
    return case


CASES = [workload, back_to_back, frame_errors, review, stall, erasure, reset_core,
         reset_rx, reset_cfg, reset_min, registers, counting]
EXTRA_READS = {"frame_errors": frame_errors_sequel}


def main(names):
    for make in CASES:
        if names and make.__name__ not in names:
            continue
        case = make()
        case.build()
        if case.name in EXTRA_READS:
            end = case.end_time
            case.control = [item for item in case.control if item[1] != 10]
            case.reg_free = case.regs[-1].time + 200
            EXTRA_READS[case.name](case)
            case.end(case.reg_model_next + 600)
            case.build()
        case.write_files()
        print(case.summary())


if __name__ == "__main__":
    main(sys.argv[1:])
