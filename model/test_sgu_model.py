"""Hand-worked checks of the reference model."""

import binascii
import unittest

import sgu_model as model
from sgu_model import Gatherer, Record


def full_round(gatherer, time, tag, patch, outcomes, skip=()):
    for bank in range(12):
        if bank in skip:
            continue
        record = Record(tag, patch, bank // 6, bank % 6, outcomes[bank], 0x800 | bank)
        gatherer.record(time, record)


class CrcTest(unittest.TestCase):
    def test_known_value(self):
        # Check the lane CRC against the byte-wise CRC-16/CCITT of "12345678"
        beats = [0x3132, 0x3334, 0x3536, 0x3738]
        self.assertEqual(model.crc16(beats), binascii.crc_hqx(b"12345678", 0xFFFF))
        self.assertEqual(model.crc16(beats), 0xA12B)

    def test_frame_layout(self):
        record = Record(0x15, 9, 1, 2, 0xABC, 0x123)
        self.assertEqual(record.bank, 8)
        self.assertEqual(record.beats(), [0x154D, 0x0000, 0x0012, 0x3ABC])
        beats = model.frame_beats([record])
        self.assertEqual(len(beats), 6)
        self.assertEqual([bit for bit, _ in beats], [1, 1, 1, 1, 0, 0])
        self.assertEqual(beats[4][1], model.crc16(record.beats()))


class DeframerTest(unittest.TestCase):
    def frames(self, beats):
        return model.deframe(0, [(0.0, beats)])

    def test_good_and_bad(self):
        records = [Record(1, 2, 0, 3, 0x111, 0x222)]
        self.assertEqual(self.frames(model.frame_beats(records))[0].status, "ok")
        self.assertEqual(self.frames(model.frame_beats(records, crc_xor=1))[0].status, "crc")
        records[0].block = 6
        self.assertEqual(self.frames(model.frame_beats(records))[0].status, "format")

    def test_length(self):
        odd = [(1, 0)] * 5 + [(0, 0)] * 3
        self.assertEqual(self.frames(odd)[0].status, "format")
        long = [(1, 0)] * 40 + [(0, 0)] * 2
        self.assertEqual([frame.status for frame in self.frames(long)], ["format"])

    def test_one_beat_frames(self):
        # A lane at 1 on rising edges and 0 on falling edges fails the length check every cycle
        lane = [(1, 0x1234), (0, 0x5678)] * 10
        self.assertEqual([frame.status for frame in self.frames(lane)], ["format"] * 10)

    def test_error_frames_in_overflow(self):
        # A frame short of space is counted as a drop, whatever its other checks would say
        lane = [(1, 0), (0, 0)] * 4 + model.frame_beats([Record(1, 2, 0, 3, 0x111, 0x222)])
        frames = model.apply_port_windows(self.frames(lane), [], [(0.5, 3.5)])
        self.assertEqual([frame.uncertain for frame in frames], [False, True, True, True, False])
        counts = model.port_counters(frames, 100, [], {})
        self.assertEqual((counts["format_errors"].lo, counts["format_errors"].hi), (1, 4))
        self.assertEqual((counts["overflow_drops"].lo, counts["overflow_drops"].hi), (0, 3))
        self.assertEqual((counts["frames_ok"].lo, counts["frames_ok"].hi), (1, 1))


class GathererTest(unittest.TestCase):
    def test_interface_example(self):
        # Patch 5 times out in round 20 with bank 3 missing
        gatherer = Gatherer()
        gatherer.write(0, model.ADDR_TIMEOUT, 100)
        gatherer.write(1, model.ADDR_ROUND_NEXT, 20)
        outcomes = {20: [0x100 + bank for bank in range(12)],
                    21: [0x300 + 7 * bank for bank in range(12)],
                    22: [0x0F0 ^ bank for bank in range(12)]}
        for round_number, time in ((20, 10), (21, 200), (22, 400)):
            gatherer.strobe(time)
            full_round(gatherer, time + 20, round_number, 5, outcomes[round_number],
                       skip=(3,) if round_number == 20 else ())
        gatherer.finish(1000)
        sent = {s.round: s for s in gatherer.syndromes if s.patch == 5}
        self.assertTrue(sent[20].npr)
        self.assertTrue(sent[20].erased[3])
        self.assertFalse(sent[21].npr)
        self.assertTrue(sent[21].erased[3])
        self.assertEqual(sent[21].events[4], outcomes[21][4] ^ outcomes[20][4])
        self.assertFalse(sent[22].erased[3])
        self.assertEqual(sent[22].events[3], outcomes[22][3] ^ outcomes[21][3])
        self.assertEqual(gatherer.counters["partial"].lo, 2 + 2 * 31 + 31)

    def test_lost_on_reuse(self):
        gatherer = Gatherer()
        gatherer.write(0, model.ADDR_TIMEOUT, 4000)
        for index in range(9):
            gatherer.strobe(10 + 100 * index)
        self.assertEqual(gatherer.counters["lost"].lo, 32)
        self.assertFalse(any(gatherer.td_valid))

    def test_stale_and_duplicate(self):
        gatherer = Gatherer()
        gatherer.strobe(10)
        record = Record(0, 1, 0, 0, 5, 5)
        self.assertEqual(gatherer.record(20, record), "accepted")
        self.assertEqual(gatherer.record(30, record), "duplicate")
        self.assertEqual(gatherer.record(40, Record(1, 1, 0, 0, 5, 5)), "stale")
        self.assertEqual(gatherer.record(50, Record(0x80, 1, 0, 1, 5, 5)), "stale")

    def test_shard_table(self):
        self.assertTrue(model.table_valid(model.RESET_SHARD_TABLE))
        self.assertFalse(model.table_valid(0))
        gatherer = Gatherer()
        gatherer.write(0, model.ADDR_SHARD_TABLE, 0)
        self.assertEqual(gatherer.status, 1)
        self.assertEqual(gatherer.shard_table, model.RESET_SHARD_TABLE)


class CounterTest(unittest.TestCase):
    def test_lost_saturates_by_32(self):
        # Reuse each slot at every strobe, so that each strobe loses 32 patches
        gatherer = Gatherer()
        gatherer.write(0, model.ADDR_TIMEOUT, 0xFFF)
        time = 10
        for _ in range(8 + 2047):
            gatherer.strobe(time)
            time += 2
        self.assertEqual(gatherer.read(time, model.ADDR_LOST).lo, 0xFFE0)
        gatherer.strobe(time)
        self.assertEqual(gatherer.read(time + 1, model.ADDR_LOST).lo, 0xFFFF)
        self.assertEqual(gatherer.counters["lost"].lo, 0x10000)
        gatherer.strobe(time + 2)
        self.assertEqual(gatherer.read(time + 3, model.ADDR_LOST).lo, 0xFFFF)

        # Clear at 0xFFFF, then count again
        gatherer.write(time + 4, model.ADDR_LOST, 0xFFFFFFFF)
        self.assertEqual(gatherer.read(time + 5, model.ADDR_LOST).lo, 0)
        gatherer.strobe(time + 6)
        self.assertEqual(gatherer.read(time + 7, model.ADDR_LOST).lo, 32)

    def test_releases(self):
        # Start both counters 16 short of the wrap, then time out a round with no blocks
        gatherer = Gatherer()
        gatherer.write(0, model.ADDR_TIMEOUT, 20)
        gatherer.counters["partial"] = model.Range(0xFFF0)
        gatherer.counters["syndromes"] = model.Range(0xFFF0)
        gatherer.strobe(10)
        gatherer.finish(200)
        self.assertEqual(len(gatherer.syndromes), 32)
        self.assertEqual(gatherer.read(200, model.ADDR_PARTIAL).lo, 0xFFFF)
        self.assertEqual(gatherer.read(200, model.ADDR_SYNDROMES).lo, 0x10)

    def test_records_saturate(self):
        # Add four stale and four duplicate records from 0xFFFD
        gatherer = Gatherer()
        gatherer.strobe(10)
        gatherer.counters["stale"] = model.Range(0xFFFD)
        gatherer.counters["duplicate"] = model.Range(0xFFFD)
        for port in range(4):
            gatherer.record(20, Record(0, 8 * port, 0, port, 1, 1))
        for port in range(4):
            self.assertEqual(gatherer.record(30, Record(1, 8 * port, 0, port, 1, 1)), "stale")
            self.assertEqual(gatherer.record(30, Record(0, 8 * port, 0, port, 1, 1)), "duplicate")
        self.assertEqual(gatherer.read(40, model.ADDR_STALE).lo, 0xFFFF)
        self.assertEqual(gatherer.read(40, model.ADDR_DUPLICATE).lo, 0xFFFF)
        gatherer.write(50, model.ADDR_STALE, 0)
        self.assertEqual(gatherer.read(60, model.ADDR_STALE).lo, 0)
        self.assertEqual(gatherer.read(60, model.ADDR_DUPLICATE).lo, 0xFFFF)

    def test_port_counters(self):
        frames = [model.Frame(0, 10 + 3 * index, 12 + 3 * index, [], "crc") for index in range(0x10004)]
        frames += [model.Frame(0, 0x40000 + 3 * index, 0x40002 + 3 * index, [Record(0, 0, 0, 0, 0, 0)], "ok")
                   for index in range(0x10004)]
        counts = model.port_counters(frames, 0x80000, [], {})
        self.assertEqual(counts["crc_errors"].lo, 0x10004)
        self.assertEqual(model.counter_value("crc_errors", counts["crc_errors"]).lo, 0xFFFF)
        self.assertEqual(model.counter_value("frames_ok", counts["frames_ok"]).lo, 4)

    def test_ranges(self):
        value = model.counter_value("overflow_drops", model.Range(0xFFFE, 0x10003))
        self.assertEqual((value.lo, value.hi), (0xFFFE, 0xFFFF))
        value = model.counter_value("frames_ok", model.Range(0x1FFFE, 0x20001))
        self.assertEqual((value.lo, value.hi), (0, 0xFFFF))
        value = model.counter_value("syndromes", model.Range(0x10002, 0x10005))
        self.assertEqual((value.lo, value.hi), (2, 5))


if __name__ == "__main__":
    unittest.main()
