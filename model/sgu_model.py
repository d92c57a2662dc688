"""Reference model of the hailstone-sgu syndrome gatherer."""

import copy

PATCHES = 32
BANKS = 12
SLOTS = 8
ROUND_MASK = 0x7FF

ADDR_TIMEOUT = 0x000
ADDR_ROUND_NEXT = 0x001
ADDR_SHARD_TABLE = 0x002
ADDR_STATUS = 0x003
ADDR_STALE = 0x020
ADDR_DUPLICATE = 0x021
ADDR_LOST = 0x022
ADDR_PARTIAL = 0x023
ADDR_SYNDROMES = 0x024
PORT_COUNTERS = ("frames_ok", "crc_errors", "format_errors", "overflow_drops")

# Counters that wrap from 0xFFFF to 0. All others stop at 0xFFFF until cleared.
WRAPPING_COUNTERS = ("frames_ok", "syndromes")
COUNTER_MAX = 0xFFFF

RESET_TIMEOUT = 0x400
RESET_SHARD_TABLE = 0xFEA540

# Core cycles from a frame's CRC beat to its records reaching the banks
ARRIVAL_EARLY = 6
ARRIVAL_NOMINAL = 30
ARRIVAL_LATE = 80

# Lane window after a reset rises: frames that start this many cycles after it
QUIET_IGNORED = 22
QUIET_RECEIVED = 24


def crc16(beats):
    crc = 0xFFFF
    for beat in beats:
        for bit in range(15, -1, -1):
            feedback = ((crc >> 15) ^ (beat >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


class Record:
    def __init__(self, tag, patch, kind, block, outcomes, flags, reserved=0):
        self.tag = tag & 0xFF
        self.patch = patch
        self.kind = kind
        self.block = block
        self.outcomes = outcomes & 0xFFF
        self.flags = flags & 0xFFF
        self.reserved = reserved

    @property
    def bank(self):
        return self.kind * 6 + self.block

    def word(self):
        value = self.tag << 56
        value |= self.patch << 51
        value |= self.kind << 50
        value |= self.block << 47
        value |= (self.reserved & 0x7FFFFF) << 24
        value |= self.flags << 12
        value |= self.outcomes
        return value

    def beats(self):
        word = self.word()
        return [(word >> shift) & 0xFFFF for shift in (48, 32, 16, 0)]

    @classmethod
    def from_beats(cls, beats):
        word = 0
        for beat in beats:
            word = (word << 16) | beat
        return cls(word >> 56, (word >> 51) & 0x1F, (word >> 50) & 1,
                   (word >> 47) & 7, word & 0xFFF, (word >> 12) & 0xFFF,
                   (word >> 24) & 0x7FFFFF)


def frame_beats(records, crc_xor=0):
    """Lane beats (frame bit, data) of one frame, CRC and trailing idle beat."""
    data = [beat for record in records for beat in record.beats()]
    beats = [(1, beat) for beat in data]
    beats.append((0, crc16(data) ^ crc_xor))
    beats.append((0, 0))
    return beats


def table_valid(table):
    counts = [0, 0, 0, 0]
    for bank in range(BANKS):
        counts[(table >> (2 * bank)) & 3] += 1
    return counts == [3, 3, 3, 3]


class Range:
    """A count known to lie between lo and hi."""

    def __init__(self, lo=0, hi=None):
        self.lo = lo
        self.hi = lo if hi is None else hi

    def add(self, lo, hi=None):
        self.lo += lo
        self.hi += lo if hi is None else hi

    def __repr__(self):
        return f"Range({self.lo}, {self.hi})"


def counter_value(name, count):
    """Register value of a counter after count events since its last clear."""
    if name in WRAPPING_COUNTERS:
        # A range across a wrap allows every value, since a register check is one span
        if count.lo >> 16 != count.hi >> 16:
            return Range(0, COUNTER_MAX)
        return Range(count.lo & COUNTER_MAX, count.hi & COUNTER_MAX)
    return Range(min(count.lo, COUNTER_MAX), min(count.hi, COUNTER_MAX))


# Receive port

class Frame:
    def __init__(self, port, start, end, records, status):
        self.port = port
        self.start = start
        self.end = end
        self.records = records
        self.status = status
        self.uncertain = False


def deframe(port, bursts):
    """Split one port's bursts into frames and classify each by the lane rules.

    Each burst is (time of its first beat in ns, beats), starts on a rising
    edge and holds an even number of beats; the lanes are idle between bursts.
    """
    frames = []
    state = "idle"
    previous_frame_bit = 0
    beats_in_frame = []
    start_time = 0.0
    last_end = None
    for time, beats in bursts:
        if last_end is not None and time > last_end + 0.25:
            if state == "frame":
                raise ValueError(f"port {port}: burst at {time} ends inside a frame")
            previous_frame_bit = 0
            if state == "wait":
                state = "idle"
        for index, (frame_bit, data) in enumerate(beats):
            beat_time = time + 0.5 * index
            rising = index % 2 == 0
            if state == "idle":
                if frame_bit and rising and not previous_frame_bit:
                    state = "frame"
                    beats_in_frame = [data]
                    start_time = beat_time
            elif state == "frame":
                if frame_bit:
                    beats_in_frame.append(data)
                    if len(beats_in_frame) > 32:
                        frames.append(Frame(port, start_time, beat_time, [], "format"))
                        state = "wait"
                else:
                    frames.append(_close_frame(port, start_time, beat_time, rising,
                                               beats_in_frame, data))
                    state = "idle"
            elif state == "wait":
                if not frame_bit:
                    state = "idle"
            previous_frame_bit = frame_bit
        last_end = time + 0.5 * len(beats)
    if state == "frame":
        raise ValueError(f"port {port}: lanes end inside a frame")
    return frames


def _close_frame(port, start, end, rising, data, crc_beat):
    if not rising or len(data) % 4:
        return Frame(port, start, end, [], "format")
    if crc16(data) != crc_beat:
        return Frame(port, start, end, [], "crc")
    records = [Record.from_beats(data[index:index + 4]) for index in range(0, len(data), 4)]
    if any(record.block > 5 for record in records):
        return Frame(port, start, end, [], "format")
    return Frame(port, start, end, records, "ok")


def apply_port_windows(frames, resets, overflow_windows):
    """Mark frames that a reset or a possible FIFO overflow affects.

    resets holds (assert time, release time) of every reset that clears the
    port; overflow_windows holds (from, to) of frame starts that may find the
    FIFO short of space.
    """
    for frame in frames:
        for low, high in resets:
            # A frame start is known to half a cycle either side of frame.start.
            earliest = frame.start - 0.5
            latest = frame.start + 0.5
            if low - 120 <= frame.end <= low + 8:
                if frame.status != "ok":
                    raise ValueError(f"port {frame.port}: error frame at reset {low}")
                frame.uncertain = True
            elif frame.start < low < frame.end:
                frame.status = "ignored"
            elif low <= frame.start and latest <= high + QUIET_IGNORED + 1e-6:
                frame.status = "ignored"
            elif low <= frame.start and earliest < high + QUIET_RECEIVED - 1e-6:
                raise ValueError(f"port {frame.port}: frame at {frame.start} on the quiet edge "
                                 f"after the reset at {high}")
        for low, high in overflow_windows:
            if low <= frame.start < high:
                # The space check comes first, so an error frame may be counted as a drop instead
                frame.uncertain = True
                frame.overflow = True
    return frames


def port_counters(frames, time, resets, clears):
    """Counter ranges of one port at a read issued at time.

    resets holds the core resets and clears maps each counter name to the
    times of the writes that cleared it.
    """
    counters = {name: Range() for name in PORT_COUNTERS}
    last_reset = max([low for low, _ in resets if low < time], default=None)
    for frame in frames:
        if frame.status == "ignored" or frame.end > time - 60:
            continue
        if last_reset is not None and frame.end < last_reset - 120:
            continue
        near_reset = last_reset is not None and frame.end <= last_reset + 8
        name = {"ok": "frames_ok", "crc": "crc_errors", "format": "format_errors"}[frame.status]
        overflow = getattr(frame, "overflow", False)
        for counter in (name, "overflow_drops") if overflow else (name,):
            cleared = [clear for clear in clears.get(counter, []) if clear < time]
            if cleared and frame.end < max(cleared) - 60:
                continue
            if cleared and frame.end <= max(cleared) + 60:
                counters[counter].add(0, 1)
            elif frame.uncertain or near_reset:
                counters[counter].add(0, 1)
            else:
                counters[counter].add(1)
    return counters


# Gatherer

class Syndrome:
    def __init__(self, time, phase, patch, round_number, npr, seq):
        self.time = time
        self.phase = phase
        self.patch = patch
        self.round = round_number
        self.npr = npr
        self.seq = seq
        self.erased = [False] * BANKS
        self.events = [0] * BANKS
        self.flags = [0] * BANKS
        self.either_self = [False] * BANKS
        self.either_prev = [False] * BANKS
        self.required = True
        self.latest = time
        self.due = None

    def key(self):
        return (self.phase, self.patch, self.round)

    def content(self):
        return (self.npr, tuple(self.erased), tuple(self.events), tuple(self.flags),
                tuple(self.either_self), tuple(self.either_prev))

    def partial(self):
        return any(self.erased)


class PatchSlot:
    def __init__(self):
        self.present = [0] * BANKS
        self.outcomes = [0] * BANKS
        self.flags = [0] * BANKS
        self.released = False
        self.ready_time = None

    def complete(self):
        return all(state == 1 for state in self.present)


class RoundSlot:
    def __init__(self, round_number, opened, timeout):
        self.round = round_number
        self.opened = opened
        self.timeout_at = opened + timeout
        self.patches = [PatchSlot() for _ in range(PATCHES)]


class Gatherer:
    """Transaction model of sgu_top behind the port FIFOs.

    Releases are taken as instant; the times kept with each syndrome only mark
    which outcomes a testbench can rely on near a reset or a stall.
    """

    def __init__(self, stall_budget=0):
        self.stall_budget = stall_budget
        self.syndromes = []
        self.phase = 0
        self.reads = []
        self.log = []
        self.stalls = []
        self.in_stall = None
        self.stall_used = 0
        self.critical = []
        self._reset_state(0.0)
        self.ignore_strobes_until = -1.0

    def _reset_state(self, time):
        self.timeout = RESET_TIMEOUT
        self.round_next = 0
        self.shard_table = RESET_SHARD_TABLE
        self.status = 0
        self.counters = {name: Range() for name in
                         ("stale", "duplicate", "lost", "partial", "syndromes")}
        self.slots = [None] * SLOTS
        self.order = [[] for _ in range(PATCHES)]
        self.td_valid = [False] * PATCHES
        self.td_round = [0] * PATCHES
        self.td_outcomes = [[0] * BANKS for _ in range(PATCHES)]
        self.td_missing = [[False] * BANKS for _ in range(PATCHES)]
        self.td_uncertain = [[False] * BANKS for _ in range(PATCHES)]
        self.seq = [0] * PATCHES
        self.patch_free = [0.0] * PATCHES

    # Events

    def core_reset(self, low, high):
        self._release_until(low)
        # Drop the timeouts of rounds that the reset closes
        self.critical = [item for item in self.critical if item[2] == -1 or item[1] < low - 8]
        self.critical.append((low - 8, high + 8, -1))
        for slot in self.slots:
            if slot is not None and low - 8 <= slot.timeout_at <= high + 8:
                if not all(state.released for state in slot.patches):
                    raise ValueError(f"round {slot.round} times out at the core reset {low}")
        for syndrome in self.syndromes:
            if syndrome.latest >= low - 20:
                syndrome.required = False
        self._reset_state(high)
        self.phase += 1
        self.ignore_strobes_until = high + 4

    def strobe(self, time):
        self._release_until(time)
        if time <= self.ignore_strobes_until:
            self.log.append((time, "strobe ignored"))
            return
        slot_index = self.round_next & 7
        old = self.slots[slot_index]
        if old is not None:
            self._close(old, time)
        self.slots[slot_index] = RoundSlot(self.round_next, time, self.timeout)
        self.critical.append((time, time, slot_index))
        self.critical.append((time + self.timeout, time + self.timeout, slot_index))
        for patch in range(PATCHES):
            self.order[patch].append(slot_index)
        self.round_next = (self.round_next + 1) & ROUND_MASK

    def _close(self, slot, time):
        for patch, state in enumerate(slot.patches):
            if state.released:
                continue
            self.counters["lost"].add(1)
            self.td_valid[patch] = False
            self.seq[patch] += 1
            # A later round of the patch waits for this one to close
            self.patch_free[patch] = max(self.patch_free[patch], time)
            self.log.append((time, f"lost patch {patch} round {slot.round}"))
            index = self.slots.index(slot)
            self.order[patch].remove(index)
        index = self.slots.index(slot)
        self.critical = [item for item in self.critical if item[2] != index or item[0] <= time]
        self.slots[index] = None

    def record(self, time, record, maybe=False):
        self._release_until(time)
        slot = self.slots[record.tag & 7]
        stale = slot is None or (slot.round & 0xFF) != record.tag
        if not stale and slot.patches[record.patch].released:
            stale = slot.patches[record.patch].present[record.bank] != 1
        if stale:
            self.counters["stale"].add(0 if maybe else 1, 1)
            return "stale"
        state = slot.patches[record.patch]
        bank = record.bank
        if state.present[bank] == 1 and (state.complete() or state.released):
            # A released or complete patch counts the record as stale or duplicate.
            self.counters["stale"].add(0, 1)
            self.counters["duplicate"].add(0, 1)
            return "stale or duplicate"
        if state.present[bank] == 1:
            self.counters["duplicate"].add(0 if maybe else 1, 1)
            return "duplicate"
        if state.present[bank] == 2:
            raise ValueError("a record follows an uncertain one into the same block")
        state.present[bank] = 2 if maybe else 1
        state.outcomes[bank] = record.outcomes
        state.flags[bank] = record.flags
        if state.complete():
            state.ready_time = time
        self._release_ready(time)
        return "accepted"

    def write(self, time, address, data):
        self._release_until(time)
        if address == ADDR_TIMEOUT:
            self.timeout = data & 0xFFF
        elif address == ADDR_ROUND_NEXT:
            self.critical.append((time - 80, time + 80, -1))
            self.round_next = data & ROUND_MASK
            for slot in list(self.slots):
                if slot is not None:
                    self._close(slot, time)
            # The next syndrome of every patch carries no previous round.
            self.td_valid = [False] * PATCHES
        elif address == ADDR_SHARD_TABLE:
            if table_valid(data & 0xFFFFFF):
                self.shard_table = data & 0xFFFFFF
                self.status = 0
            else:
                self.status = 1
        elif address == ADDR_STALE:
            self.counters["stale"] = Range()
        elif address == ADDR_DUPLICATE:
            self.counters["duplicate"] = Range()
        elif address == ADDR_LOST:
            self.counters["lost"] = Range()
        elif address == ADDR_PARTIAL:
            self.counters["partial"] = Range()
        elif address == ADDR_SYNDROMES:
            self.counters["syndromes"] = Range()

    def read(self, time, address):
        self._release_until(time)
        simple = {ADDR_TIMEOUT: self.timeout, ADDR_ROUND_NEXT: self.round_next,
                  ADDR_SHARD_TABLE: self.shard_table, ADDR_STATUS: self.status}
        if address in simple:
            return Range(simple[address])
        names = {ADDR_STALE: "stale", ADDR_DUPLICATE: "duplicate", ADDR_LOST: "lost",
                 ADDR_PARTIAL: "partial", ADDR_SYNDROMES: "syndromes"}
        if address in names:
            name = names[address]
            return counter_value(name, self.counters[name])
        return None

    def stall(self, low, high):
        self.stalls.append((low, high))

    def finish(self, time):
        self._release_until(time)

    # Release

    def _stalled(self, time):
        return any(low <= time < high for low, high in self.stalls)

    def _release_until(self, time):
        """Release every patch that became releasable before time."""
        while True:
            candidates = []
            for patch in range(PATCHES):
                if not self.order[patch]:
                    continue
                slot = self.slots[self.order[patch][0]]
                state = slot.patches[patch]
                ready = slot.timeout_at
                if state.ready_time is not None:
                    ready = min(ready, state.ready_time)
                ready = max(ready, self.patch_free[patch])
                if ready <= time:
                    candidates.append((ready, patch))
            if not candidates:
                return
            ready, patch = min(candidates)
            release_time = self._release_time(ready)
            if release_time is None or release_time > time:
                return
            self._release(patch, release_time, ready)

    def _release_ready(self, time):
        self._release_until(time)

    def _release_time(self, ready):
        for low, high in self.stalls:
            if low <= ready < high:
                if self.stall_used < self.stall_budget:
                    self.stall_used += 1
                    return ready
                return high
        return ready

    def _release(self, patch, time, ready):
        slot_index = self.order[patch].pop(0)
        slot = self.slots[slot_index]
        state = slot.patches[patch]
        state.released = True
        self.patch_free[patch] = time
        round_number = slot.round
        previous = (round_number - 1) & ROUND_MASK
        npr = not self.td_valid[patch] or (self.td_round[patch] & 0x7F) != (previous & 0x7F)
        syndrome = Syndrome(time, self.phase, patch, round_number, npr, self.seq[patch])
        self.seq[patch] += 1
        for bank in range(BANKS):
            present = state.present[bank]
            carry = not npr and self.td_missing[patch][bank]
            prev_uncertain = not npr and self.td_uncertain[patch][bank]
            if present == 2 and prev_uncertain:
                raise ValueError(f"patch {patch} bank {bank}: uncertain in two rounds running")
            syndrome.either_self[bank] = present == 2
            syndrome.either_prev[bank] = prev_uncertain
            if present == 0 or carry:
                syndrome.erased[bank] = True
            else:
                reference = 0 if npr else self.td_outcomes[patch][bank]
                syndrome.events[bank] = state.outcomes[bank] ^ reference
                syndrome.flags[bank] = state.flags[bank]
            if present:
                self.td_outcomes[patch][bank] = state.outcomes[bank]
                self.td_missing[patch][bank] = False
                self.td_uncertain[patch][bank] = present == 2
            else:
                self.td_missing[patch][bank] = True
                self.td_uncertain[patch][bank] = False
        self.td_valid[patch] = True
        self.td_round[patch] = round_number
        self.counters["syndromes"].add(1)
        if syndrome.partial():
            self.counters["partial"].add(1)
        elif any(syndrome.either_self) or any(syndrome.either_prev):
            self.counters["partial"].add(0, 1)
        backlog = sum(1 for item in self.syndromes[-300:] if item.time > time - 150)
        syndrome.latest = time + 2 * backlog + 100
        syndrome.ready = ready
        syndrome.due = ready + 10
        self.syndromes.append(syndrome)
        self.log.append((time, f"release patch {patch} round {round_number}"))


def merge(scenarios):
    """Join the syndromes of several timing scenarios into one expectation.

    Returns a list of (syndrome, condition) where condition is 0 for any
    history, 1 when the patch's previous round was delivered and 2 when it
    was not; a syndrome found in only some scenarios becomes optional.
    """
    keyed = []
    for syndromes in scenarios:
        table = {}
        for syndrome in syndromes:
            table[syndrome.key()] = syndrome
        keyed.append(table)
    keys = []
    for table in keyed:
        for key in table:
            if key not in keys:
                keys.append(key)
    result = []
    for key in keys:
        versions = [table.get(key) for table in keyed]
        present = [version for version in versions if version is not None]
        contents = {version.content() for version in present}
        if len(contents) == 1:
            syndrome = copy.copy(present[0])
            syndrome.required = len(present) == len(versions) and all(v.required for v in present)
            syndrome.latest = max(v.latest for v in present)
            result.append((syndrome, 0))
            continue
        phase, patch, _ = key
        for condition in (1, 2):
            chosen = []
            for table, version in zip(keyed, versions):
                if version is None:
                    continue
                earlier = [s for s in table.values()
                           if s.phase == phase and s.patch == patch and s.seq == version.seq - 1]
                delivered = bool(earlier)
                if delivered == (condition == 1):
                    chosen.append(version)
            if not chosen:
                continue
            if len({version.content() for version in chosen}) != 1:
                raise ValueError(f"syndrome {key} differs beyond its previous round")
            syndrome = copy.copy(chosen[0])
            syndrome.required = False
            result.append((syndrome, condition))
    return result


def merge_ranges(ranges):
    return Range(min(r.lo for r in ranges), max(r.hi for r in ranges))
