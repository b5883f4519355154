"""Reference model cases"""

import os
import re
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import txg_model as m
from txg_model import Descriptor as D


def engine(**options):
    return m.Engine(**options)


class Figures(unittest.TestCase):
    def test_sizes(self):
        sizes = m.Sizes()
        self.assertEqual((sizes.queues, sizes.ring, sizes.depth, sizes.max_descriptors),
                         (32, 32, 8, 9))
        sizes = m.Sizes(10)
        self.assertEqual((sizes.queues, sizes.ring, sizes.depth), (40, 25, 6))
        with self.assertRaises(ValueError):
            m.Sizes(12)

    def test_line_count(self):
        self.assertEqual(m.line_count(0x1000, 64), 1)
        self.assertEqual(m.line_count(0x1001, 64), 2)
        self.assertEqual(m.line_count(0x103F, 1), 1)
        self.assertEqual(m.line_count(0x103F, 2), 2)
        self.assertEqual(m.line_count(0x1000, 0), 0)
        self.assertEqual(m.line_count(0x1020, 1518), 25)
        self.assertEqual(m.line_addresses(0x1030, 100), [0x1000, 0x1040, 0x1080])

    def test_lines_per_packet(self):
        buffers = [D(0x1003, 100, 0, False), D(0x2030, 70, 0, False), D(0, 0, 0)]
        self.assertEqual(m.lines_per_packet(buffers), 4)

    def test_throughput(self):
        self.assertAlmostEqual(m.line_rate_gbps(960e6), 61.44)
        self.assertAlmostEqual(m.line_rate_gbps(1.0e9), 64.0)
        self.assertAlmostEqual(m.single_queue_fraction(32, 200), 0.16)
        self.assertAlmostEqual(m.single_queue_gbps(960e6, 32, 200), 9.8304)
        self.assertAlmostEqual(m.single_queue_fraction(32, 20), 1.0)
        self.assertAlmostEqual(m.one_line_buffer_gbps(960e6), 30.72)

    def test_descriptor_layout(self):
        descriptor = D(0x3FFF_FFFF_FFC0, 1500, 37, True, 9)
        word = descriptor.encode()
        self.assertEqual(word & ((1 << 46) - 1), 0x3FFF_FFFF_FFC0)
        self.assertEqual((word >> 48) & 0xFFFF, 1500)
        self.assertEqual((word >> 64) & 0x3F, 37)
        self.assertEqual((word >> 72) & 1, 1)
        self.assertEqual((word >> 76) & 0xF, 9)
        reserved = (1 << 46) | (1 << 73) | (1 << 80) | (1 << 127)
        self.assertEqual(D.decode(word | reserved), descriptor)

    def test_tag(self):
        self.assertEqual(m.tag_of(2, 5, 3), 0x800 | 0x100 | 35)
        self.assertEqual(m.tag_of(0, 31, 31), 0x300 | 255)


class Packets(unittest.TestCase):
    def test_aligned_packet(self):
        e = engine()
        self.assertEqual(e.descriptor(D(0x4000, 128, 3, True, 7)), "packet")
        packet = e.packets[0]
        self.assertEqual(packet.reads, [0x4000, 0x4040])
        self.assertEqual(packet.tags, [m.tag_of(0, 3, 0), m.tag_of(0, 3, 1)])
        beats = m.frames(packet)
        self.assertEqual(len(beats), 2)
        self.assertEqual([b.keep for b in beats], [(1 << 64) - 1] * 2)
        self.assertEqual([b.last for b in beats], [False, True])
        self.assertEqual({b.dest for b in beats}, {7})
        self.assertEqual(beats[1].data[0], m.default_data(0x4040))
        self.assertEqual(e.counters["packets"].value, 1)

    def test_unaligned_buffers(self):
        e = engine()
        e.descriptors([D(0x1003, 100, 4, False, 2), D(0x2030, 70, 4, True, 5)])
        packet = e.packets[0]
        self.assertEqual(packet.reads, [0x1000, 0x1040, 0x2000, 0x2040])
        beats = m.frames(packet)
        self.assertEqual(len(beats), 3)
        self.assertEqual(beats[2].keep, (1 << 42) - 1)
        self.assertTrue(beats[2].last)
        self.assertEqual({b.dest for b in beats}, {2})
        payload = b"".join(b.data for b in beats)
        expected = bytes(m.default_data(0x1003 + i) for i in range(100))
        expected += bytes(m.default_data(0x2030 + i) for i in range(70))
        self.assertEqual(payload[:170], expected)
        self.assertEqual(payload[170:], bytes(192 - 170))

    def test_zero_length_end_after_full_ring(self):
        e = engine()
        e.descriptors([D(0x10000, 2048, 0, False), D(0x99999, 0, 0, True)])
        packet = e.packets[0]
        self.assertEqual(len(packet.reads), 32)
        beats = m.frames(packet)
        self.assertEqual(len(beats), 32)
        self.assertTrue(beats[31].last)
        self.assertFalse(any(b.last for b in beats[:31]))
        self.assertEqual(beats[31].keep, (1 << 64) - 1)
        self.assertEqual(e.counters["drop_empty"].value, 0)

    def test_queue_order(self):
        e = engine()
        e.descriptors([
            D(0x1000, 64, 0), D(0x2000, 64, 5), D(0x3000, 64, 0), D(0x4000, 64, 5, False),
            D(0x5000, 64, 0), D(0x6000, 64, 5),
        ])
        self.assertEqual([e.packets[i].reads[0] for i in e.order[0]], [0x1000, 0x3000, 0x5000])
        self.assertEqual([e.packets[i].reads for i in e.order[5]], [[0x2000], [0x4000, 0x6000]])
        self.assertEqual(e.lines_read, 6)

    def test_disabled_engine_stores_packets(self):
        e = engine(enable=False)
        e.descriptors([D(0x1000, 64, 1), D(0x2000, 64, 1)])
        self.assertEqual(e.packets, [])
        e.write(m.CTRL, 1)
        self.assertEqual([p.reads for p in e.packets], [[0x1000], [0x2000]])


class Drops(unittest.TestCase):
    def test_too_many_lines(self):
        e = engine()
        self.assertEqual(e.descriptor(D(0x1000, 2049, 2)), "drop_long")
        self.assertEqual(e.descriptors([D(0x1000, 1024, 2, False), D(0x2000, 1024, 2, False),
                                        D(0x3000, 64, 2, False), D(0x4000, 64, 2, True),
                                        D(0x5000, 64, 2, True)]),
                         ["stored", "stored", "drop_long", "discard", "packet"])
        self.assertEqual(e.counters["drop_long"].value, 2)
        self.assertEqual([p.reads for p in e.packets], [[0x5000]])

    def test_discard_counts_nothing_more(self):
        e = engine()
        self.assertEqual(e.descriptors([D(0x1000, 2049, 3, False), D(0x2000, 0, 3, False),
                                        D(0x3000, 64, 3, True)]),
                         ["drop_long", "discard", "discard"])
        self.assertEqual(e.counters["drop_long"].value, 1)
        self.assertEqual(e.counters["drop_empty"].value, 0)

    def test_ring_exactly_full(self):
        e = engine()
        self.assertEqual(e.descriptor(D(0x1010, 2048 - 16, 2)), "packet")
        self.assertEqual(len(e.packets[0].reads), 32)

    def test_too_many_descriptors(self):
        e = engine()
        nine = [D(0x1000 + 0x100 * i, 64, 6, i == 8) for i in range(9)]
        self.assertEqual(e.descriptors(nine)[-1], "packet")
        # the ninth descriptor without end of packet already drops it
        ten = [D(0x8000 + 0x100 * i, 64, 6, i == 9) for i in range(10)]
        self.assertEqual(e.descriptors(ten)[-2:], ["drop_long", "discard"])
        self.assertEqual(e.counters["drop_long"].value, 1)
        self.assertEqual(len(e.packets), 1)

    def test_zero_length_end_counts_as_descriptor(self):
        e = engine()
        eight = [D(0x1000 + 0x100 * i, 64, 6, False) for i in range(8)]
        self.assertEqual(e.descriptors(eight + [D(0, 0, 6, True)])[-1], "packet")
        nine = [D(0x2000 + 0x100 * i, 64, 6, False) for i in range(9)]
        self.assertEqual(e.descriptors(nine + [D(0, 0, 6, True)])[-2:], ["drop_long", "discard"])

    def test_zero_length_without_end(self):
        e = engine()
        results = e.descriptors([D(0x1000, 64, 1, False), D(0x7000, 0, 1, False),
                                 D(0x2000, 64, 1, True)])
        self.assertEqual(results, ["stored", "drop_empty", "packet"])
        self.assertEqual(e.packets[0].reads, [0x1000, 0x2000])
        self.assertEqual(e.counters["drop_empty"].value, 1)

    def test_empty_packet(self):
        e = engine()
        self.assertEqual(e.descriptor(D(0x1000, 0, 1, True)), "drop_empty")
        self.assertEqual(e.descriptors([D(0x1000, 0, 1, False), D(0x1000, 0, 1, True)]),
                         ["drop_empty", "drop_empty"])
        self.assertEqual(e.counters["drop_empty"].value, 3)
        self.assertEqual(e.packets, [])

    def test_unknown_queue(self):
        e = engine()
        self.assertEqual(e.descriptor(D(0x1000, 64, 32)), "drop_queue")
        self.assertEqual(e.descriptor(D(0x1000, 64, 63, False)), "drop_queue")
        self.assertEqual(e.counters["drop_queue"].value, 2)
        self.assertEqual(engine(sizes=m.Sizes(4)).descriptor(D(0, 64, 16)), "drop_queue")


class Registers(unittest.TestCase):
    def test_counter_saturates(self):
        counter = m.Counter()
        counter.add(70000)
        self.assertEqual(counter.value, 0xFFFF)
        counter.add()
        self.assertEqual(counter.value, 0xFFFF)

    def test_counter_clear(self):
        e = engine()
        e.descriptors([D(0, 64, 40)] * 3)
        self.assertEqual(e.read(m.DROP_QUEUE), (3, False))
        self.assertFalse(e.write(m.DROP_QUEUE, 0x1234))
        self.assertEqual(e.read(m.DROP_QUEUE), (0, False))
        counter = m.Counter()
        counter.add(5)
        counter.cycle(events=1, clear=True)
        self.assertEqual(counter.value, 0)

    def test_access_errors(self):
        e = engine()
        self.assertEqual(e.read(0x02C), (0, True))
        self.assertTrue(e.write(0x02C, 1))
        self.assertTrue(e.write(m.STATUS, 1))
        self.assertTrue(e.write(m.ID, 1))
        self.assertEqual(e.read(m.ID), (8 | 32 << 8 | 8 << 16, False))

    def test_reset_values(self):
        e = engine(engine=2, enable=True)
        e.descriptor(D(0, 64, 50))
        e.credit_return(5)
        e.reset()
        for address in (m.CTRL, m.ENGINE) + tuple(m.COUNTERS):
            self.assertEqual(e.read(address), (0, False))
        self.assertEqual(e.read(m.STATUS), (1, False))


class Link(unittest.TestCase):
    def test_credits(self):
        e = engine()
        self.assertFalse(e.send())
        e.credit_return(2)
        self.assertEqual(e.read(m.STATUS)[0] >> 16, 2)
        self.assertTrue(e.send())
        self.assertTrue(e.send())
        self.assertFalse(e.send())

    def test_responses(self):
        e = engine(engine=1)
        e.descriptor(D(0x1000, 128, 9))
        packet = e.packets[0]
        e.issue(packet)
        tag = packet.tags[0]
        self.assertEqual(e.response(tag ^ 0xC00), "drop_engine")
        self.assertEqual(e.response(tag, retry=True), "reissue")
        self.assertEqual(e.response(tag), "data")
        self.assertEqual(e.response(tag), "drop_stray")
        self.assertEqual(e.counters["drop_engine"].value, 1)
        self.assertEqual(e.counters["retries"].value, 1)
        self.assertEqual(e.counters["drop_stray"].value, 1)


def build_sizes():
    """The sizing localparams of the RTL package, evaluated in order"""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "txg_pkg.sv")
    values = {}
    with open(path) as package:
        for line in package:
            match = re.match(r"\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", line)
            if match:
                expression = match.group(2).replace("/", "//")
                values[match.group(1)] = eval(expression, {}, dict(values))
    return values


class BuildSize(unittest.TestCase):
    # The cases above run at the model's default of eight queues a slice;
    # these run at the value that the RTL is built with.
    def setUp(self):
        self.rtl = build_sizes()
        self.sizes = m.Sizes(self.rtl["QUEUES_PER_SLICE"])

    def test_sizes_match_rtl(self):
        self.assertEqual(self.rtl["SLICES"], m.SLICES)
        self.assertEqual((self.sizes.queues, self.sizes.ring, self.sizes.depth,
                          self.sizes.max_descriptors),
                         (self.rtl["QUEUES"], self.rtl["RING"], self.rtl["FIFO_DEPTH"],
                          self.rtl["MAX_DESCRIPTORS"]))
        e = engine(sizes=self.sizes)
        self.assertEqual(e.read(m.ID), (self.rtl["QUEUES_PER_SLICE"] | self.rtl["RING"] << 8
                                        | self.rtl["FIFO_DEPTH"] << 16, False))

    def test_ring_limits_packet(self):
        ring = self.sizes.ring
        e = engine(sizes=self.sizes)
        self.assertEqual(e.descriptor(D(0x10000, 64 * ring, 1)), "packet")
        self.assertEqual(len(e.packets[0].reads), ring)
        self.assertEqual(e.descriptor(D(0x10000, 64 * ring + 1, 1)), "drop_long")

    def test_descriptor_limit(self):
        most = self.sizes.max_descriptors
        e = engine(sizes=self.sizes)
        fit = [D(0x1000 + 0x100 * i, 64, 2, i == most - 1) for i in range(most)]
        self.assertEqual(e.descriptors(fit)[-1], "packet")
        over = [D(0x8000 + 0x100 * i, 64, 2, i == most) for i in range(most + 1)]
        self.assertEqual(e.descriptors(over)[-2:], ["drop_long", "discard"])

    def test_queue_range(self):
        queues = self.sizes.queues
        e = engine(sizes=self.sizes)
        self.assertEqual(e.descriptor(D(0x1000, 64, queues - 1)), "packet")
        self.assertEqual(e.descriptor(D(0x1000, 64, queues)), "drop_queue")

    def test_tags_wrap_a_ring(self):
        # each slot of a queue's ring is used once before the first again
        ring = self.sizes.ring
        e = engine(sizes=self.sizes)
        queue = self.sizes.queues - 1
        e.descriptor(D(0x10000, 64 * ring, queue))
        e.descriptor(D(0x20000, 64, queue))
        tags = e.packets[0].tags
        self.assertEqual(len(set(tags)), ring)
        self.assertEqual(e.packets[1].tags, [tags[0]])
        self.assertTrue(all(tag & 0xFF < 256 for tag in tags))
        self.assertEqual({tag >> 8 & 3 for tag in tags}, {queue % m.SLICES})


class Counterexamples(unittest.TestCase):
    # link model: engine number written with reads outstanding
    def test_engine_write_only_disabled_and_idle(self):
        e = engine(enable=True)
        self.assertTrue(e.write(m.ENGINE, 1))
        self.assertEqual(e.read(m.ENGINE), (0, False))
        e.write(m.CTRL, 0)
        e.descriptor(D(0x1000, 64, 0))
        e.write(m.CTRL, 1)
        e.issue(e.packets[0])
        e.write(m.CTRL, 0)
        self.assertTrue(e.write(m.ENGINE, 1))
        self.assertEqual(e.read(m.STATUS)[0] & 1, 0)
        self.assertEqual(e.response(e.packets[0].tags[0]), "data")
        self.assertFalse(e.write(m.ENGINE, 1))
        self.assertEqual(e.read(m.ENGINE), (1, False))

    # link model: core reset without the link's reset rule
    def test_reset_drops_outstanding_reads_and_credits(self):
        e = engine()
        e.credit_return(3)
        e.descriptor(D(0x1000, 64, 0))
        e.issue(e.packets[0])
        stale = e.packets[0].tags[0]
        e.reset()
        e.enable = True
        self.assertFalse(e.send())
        self.assertEqual(e.response(stale), "drop_stray")
        e.descriptor(D(0x8000, 64, 0))
        self.assertEqual(e.packets[0].tags[0], stale)

    # link model: ring slot released on the data response
    def test_tag_reused_only_a_ring_later(self):
        e = engine()
        e.descriptors([D(0x1000 + 0x800 * i, 0x500, 7) for i in range(4)])
        tags = [t for p in e.packets for t in p.tags]
        self.assertEqual(len(tags), 80)
        for i in range(len(tags)):
            window = tags[i:i + 32]
            self.assertEqual(len(set(window)), len(window))
        self.assertEqual(tags[0], tags[32])

    # pipeline model: scheduler looking at the head of the packet being framed
    def test_open_packet_never_starts(self):
        e = engine()
        e.descriptors([D(0x1000, 64, 0), D(0x2000, 64, 0, False)])
        self.assertEqual([p.reads for p in e.packets], [[0x1000]])
        e.descriptor(D(0x3000, 0, 0, True))
        self.assertEqual([p.reads for p in e.packets], [[0x1000], [0x2000]])
        self.assertTrue(m.frames(e.packets[1])[0].last)


if __name__ == "__main__":
    unittest.main()
