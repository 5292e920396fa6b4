#!/usr/bin/env python3
# Reference model tests

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import caqueta_model as m  # noqa: E402
import gen_cases  # noqa: E402


def run_packets(block, packets):
    for ptype, address, payload in packets:
        block.west_word(1, m.header(block.chain_id, ptype, len(payload), address))
        for word in payload:
            block.west_word(0, word)


def direct_fir(samples, coefficients, n, scale):
    """Give output n of a 16-tap symmetric FIR straight from its formula."""
    total = sum(coefficients[k] * (samples[n - k] + samples[n - 15 + k]) for k in range(8))
    if scale:
        total = (total + (1 << (scale - 1))) // (1 << scale)
    return max(-32768, min(32767, total))


class Arithmetic(unittest.TestCase):
    def test_store_rounds_half_up(self):
        print("checking store rounding")
        self.assertEqual(m.store_round(3, 1), 2)
        self.assertEqual(m.store_round(-3, 1), -1)
        self.assertEqual(m.store_round(-5, 1), -2)
        self.assertEqual(m.store_round(5, 2), 1)
        self.assertEqual(m.store_round(6, 2), 2)
        self.assertEqual(m.store_round(-6, 2), -1)

    def test_store_saturates(self):
        print("checking store saturation")
        self.assertEqual(m.store_round(m.MAX40, 0), 32767)
        self.assertEqual(m.store_round(m.MIN40, 0), -32768)
        self.assertEqual(m.store_round(m.MAX40, 31), 256)
        self.assertEqual(m.store_round(m.MIN40, 31), -256)
        self.assertEqual(m.store_round(32767 * 2 + 1, 1), 32767)

    def test_units_wrap_and_saturate(self):
        print("checking unit arithmetic")
        self.assertEqual(m.alu(0, m.MAX40, 1), m.MIN40)
        self.assertEqual(m.alu(7, m.MAX40, 1), m.MAX40)
        self.assertEqual(m.alu(7, m.MIN40, -1), m.MIN40)
        self.assertEqual(m.alu(3, m.MIN40, 0), m.MIN40)
        self.assertEqual(m.alu(6, m.MIN40, 0), m.MIN40)
        self.assertEqual(m.alu(6, -5, 0), 5)
        self.assertEqual(m.alu(1, 3, 7), -4)
        self.assertEqual(m.shifter(2, 1, 39), m.MIN40)
        self.assertEqual(m.shifter(1, -1, 39), -1)
        self.assertEqual(m.shifter(3, -3, 1), -1)
        self.assertEqual(m.shifter(3, 5, 0), 5)
        self.assertEqual(m.multiply(-65536, -32768), 1 << 31)
        self.assertEqual(m.multiply(65534, -32768), -65534 * 32768)

    def test_fir_datapath_timing(self):
        print("checking the FIR pipeline against its formula")
        datapath = m.Datapath(gen_cases.fir_datapath(0, 0))
        rda = [10, 20, 30, 40, 50, 60, 70, 80]
        rdb = [1, 2, 3, 4, 5, 6, 7, 8]
        par = [3, -1, 4, -1, 5, -9, 2, 6]
        expected = sum(par[k] * (rda[k] + rdb[k]) for k in range(8))
        self.assertEqual(m.lane_output(datapath, 8, rda, rdb, par), expected)

    def test_gap_dependent_configuration_is_refused(self):
        print("checking that a gap-dependent configuration is refused")
        entry = gen_cases.fir_datapath(0, 0)
        early = (entry & ~(0xF << 46)) | (3 << 46)
        self.assertIsNone(m.lane_output(m.Datapath(early), 8, [1] * 8, [1] * 8, [1] * 8))
        late = (entry & ~(0xF << 50)) | (6 << 50)
        self.assertIsNone(m.lane_output(m.Datapath(late), 8, [1] * 8, [1] * 8, [1] * 8))

    def test_multiplier_on_its_own_output(self):
        print("checking the multiplier on its own output after a zero factor")
        operands = [3, -5, 7, 11, 13, -17, 19, 23]
        par = [0, 2, 3, 4, 5, 6, 7, 8]
        operand = gen_cases.OPERAND
        for mul in ((gen_cases.MUL, gen_cases.PAR), (gen_cases.PAR, gen_cases.MUL)):
            entries = [m.encode_defa(0, mul=mul, alu1=(operand, operand), store_src=0, store_delay=delay)
                       for delay in (1, 2, 3, 4)]
            values = [m.lane_output(m.Datapath(entry), 8, operands, operands, par) for entry in entries]
            self.assertEqual(values, [None, 0, None, 0])
            self.assertIsNone(m.lane_output(m.Datapath(entries[1]), 8, operands, operands, [1] + par[1:]))


class Block(unittest.TestCase):
    def test_sliding_fir_matches_formula(self):
        print("checking a sliding FIR of 40 outputs against the formula")
        rng = random.Random(7)
        groups = 10
        scale = 14
        samples = [[rng.randint(-32768, 32767) for _ in range(4 * (groups + 6))] for _ in range(4)]
        coefficients = [[rng.randint(-32768, 32767) for _ in range(8)] for _ in range(4)]
        block = m.Block(3)
        words = [m.lane_word([samples[lane][n] for lane in range(4)]) for n in range(4 * (groups + 6))]
        params = [m.lane_word([coefficients[lane][k] for lane in range(4)]) for k in range(8)]
        run_packets(block, [
            (m.CONFIG, 8, params),
            (m.MOP_LIST, 0, [gen_cases.fir_datapath(0, scale), gen_cases.fir_pointers(0, 0, 3),
                             m.encode_run(0, 4 * groups), m.MOP_END]),
            (m.XFER_LIST, 0, gen_cases.fir_transfers(groups, 0, 3, 0, 512, 0)),
            (m.SAMPLE, 0, words),
            (m.CONFIG, 0, [3]),
        ])
        block.settle()
        self.assertFalse(block.mop_busy or block.xfer_busy)

        packets = [block.own_words[i:i + 5] for i in range(0, len(block.own_words), 5)]
        self.assertEqual(len(packets), groups)
        for group, packet in enumerate(packets):
            self.assertEqual(packet[0][1], m.header(3, m.RESULT, 4, (group << 16) | (512 + 4 * group)))
            for i in range(4):
                n = 15 + 4 * group + i
                expected = [direct_fir(samples[lane], coefficients[lane], n, scale) for lane in range(4)]
                self.assertEqual(m.lane_values(packet[1 + i][1]), expected)
        self.assertEqual(block.results_written, 4 * groups)

    def test_router_forwards_drops_and_cuts(self):
        print("checking the packet router")
        block = m.Block(5)
        self.assertFalse(block.west_word(0, 1))
        self.assertTrue(block.west_word(1, m.header(6, m.SAMPLE, 3, 0)))
        self.assertTrue(block.west_word(0, 2))
        self.assertFalse(block.west_word(1, m.header(5, 9, 2, 0)))
        self.assertFalse(block.west_word(0, 3))
        self.assertFalse(block.west_word(0, 4))
        self.assertFalse(block.west_word(0, 5))
        self.assertTrue(block.west_word(1, m.header(5, m.RESULT, 0, 0)))
        self.assertFalse(block.west_word(1, m.header(5, m.SAMPLE, 4, 1022)))
        for value in range(4):
            self.assertFalse(block.west_word(0, 100 + value))
        self.assertEqual(block.bank[1022:] + block.bank[:2], [100, 101, 102, 103])
        self.assertEqual(block.forward_words, [(1, m.header(6, m.SAMPLE, 3, 0)), (0, 2),
                                               (1, m.header(5, m.RESULT, 0, 0))])
        self.assertEqual(block.samples_written, 4)

    def test_transfer_shapes(self):
        print("checking transfer shapes")
        first, second = m.encode_transfer(True, 0, 1020, stride=8, repeat=3, file=3, ring_first=1, ring_files=3)
        self.assertEqual(m.transfer_targets(first, second, 1), (list(range(8, 16)), list(range(4, 12))))
        first, second = m.encode_transfer(True, 1, 0, repeat=4, file=1, half=1, ring_first=0, ring_files=2)
        self.assertEqual(m.transfer_targets(first, second, 1)[0], [0, 1, 2, 3])
        first, second = m.encode_transfer(False, 2, 8, stride=4, repeat=3, entry=7)
        self.assertEqual(m.transfer_targets(first, second, 1), ([0, 8, 16, 24], [12, 13, 14, 15]))
        first, second = m.encode_transfer(False, 3, 0, stride=2, repeat=3, entry=2, pair=1)
        self.assertEqual(m.transfer_targets(first, second, 2), ([20, 28], [4, 5]))

    def test_race_is_refused(self):
        print("checking that a racing transfer list is refused")
        block = m.Block(0)
        run_packets(block, [
            (m.SAMPLE, 0, list(range(1, 9))),
            (m.XFER_LIST, 0, m.encode_transfer(True, 1, 0, file=0, ring_first=0, ring_files=4)
             + m.encode_transfer(False, 1, 100, file=0, ring_first=0, ring_files=4) + m.XFER_END),
            (m.CONFIG, 0, [2]),
        ])
        with self.assertRaises(m.ModelError):
            block.settle()

    def test_release_passes_several_half_files(self):
        print("checking the release of every half file that a restart step passes")
        block = m.Block(1)
        copy = gen_cases.find_delays(m.encode_defa(0, alu1=(4, 6), alu1_fn=2, store_src=2), 1)
        pointer = m.encode_pointer(0, 3, 21, 0, 11)
        run_packets(block, [
            (m.SAMPLE, 0, list(range(24))),
            (m.MOP_LIST, 0, [copy, m.encode_defb(0, pointer, pointer, result=(3, 1, 0, 1), inner=1, release="a"),
                             m.encode_run(0, 2), m.MOP_END]),
            (m.XFER_LIST, 0, m.encode_transfer(True, 0, 0, stride=8, repeat=3, file=0, ring_first=0, ring_files=3)
             + m.encode_swap(0x7F) + m.XFER_END),
            (m.CONFIG, 0, [3]),
        ])
        block.settle()
        # Position 21 passes half files 5, 0 and 1, then position 8 passes 2 and 3, and 4 and 6 stay
        self.assertEqual(block.status_word() >> 8 & 0xFF, 0x50)

    def test_negative_release_step_is_refused(self):
        print("checking that a release pointer with a negative restart step is refused")
        with self.assertRaises(m.ModelError):
            m.Pointers(m.encode_defb(0, m.encode_pointer(0, 2, 4, 1, -1), m.encode_pointer(0, 2, 0, 1, 1),
                                     release="a"))

    def test_credit_carries_over_a_start(self):
        print("checking that the sample credit is kept at a start and taken by each ARRIVE")
        block = m.Block(4)
        half = dict(ring_first=0, ring_files=4)
        xfer = m.encode_arrive(4) + m.encode_transfer(True, 1, 0, file=1, **half)
        xfer += m.encode_arrive(4) + m.encode_transfer(True, 1, 4, file=2, **half) + m.XFER_END
        run_packets(block, [(m.SAMPLE, 0, [10, 11, 12, 13]), (m.XFER_LIST, 0, xfer), (m.CONFIG, 0, [2])])
        block.run_queues()
        self.assertEqual(block.credit, 0)
        self.assertEqual(block.register_bank[8:12], [10, 11, 12, 13])
        for index, word in enumerate([20, 21, 22]):
            run_packets(block, [(m.SAMPLE, 4 + index, [word])])
            block.run_queues()
            self.assertTrue(block.xfer_busy)
        block.settle()
        self.assertEqual(block.status_word() & 0x7, 0x6)
        self.assertEqual(block.status_word() >> 48, 3)
        run_packets(block, [(m.SAMPLE, 7, [23])])
        block.run_queues()
        self.assertFalse(block.xfer_busy)
        self.assertEqual(block.register_bank[16:20], [20, 21, 22, 23])
        self.assertEqual(block.status_word() >> 48, 0)

    def test_clear_finishes_a_waiting_arrive(self):
        print("checking that CONTROL bit 2 clears the credit and finishes the ARRIVE that waits")
        block = m.Block(4)
        xfer = m.encode_arrive(8) + m.encode_transfer(True, 0, 0, file=1, ring_first=0, ring_files=4)
        xfer += m.encode_arrive(1) + m.XFER_END
        run_packets(block, [(m.SAMPLE, 0, list(range(10, 18))), (m.XFER_LIST, 0, xfer), (m.CONFIG, 0, [6]),
                            (m.SAMPLE, 0, [20, 21, 22])])
        block.settle()
        self.assertEqual(block.status_word() & 0x7, 0x6)
        self.assertEqual(block.status_word() >> 48, 3)
        run_packets(block, [(m.CONFIG, 0, [4])])
        block.settle()
        self.assertEqual(block.register_bank[8:16], [20, 21, 22, 13, 14, 15, 16, 17])
        self.assertEqual(block.status_word() & 0x7, 0x6)
        self.assertEqual(block.status_word() >> 48, 0)
        run_packets(block, [(m.SAMPLE, 100, [30])])
        block.settle()
        self.assertFalse(block.xfer_busy)

        # Refuse a clear while the queue may still be behind the model
        run_packets(block, [(m.CONFIG, 0, [2]), (m.SAMPLE, 100, [31])])
        with self.assertRaisesRegex(m.ModelError, "settled"):
            run_packets(block, [(m.CONFIG, 0, [4])])

    def test_streamed_fir_waits_for_its_samples(self):
        print("checking a FIR on streamed samples behind ARRIVE against the formula, and an ARRIVE one word short")
        rng = random.Random(11)
        groups = 6
        scale = 14
        count = 4 * (groups + 4)
        samples = [[rng.randint(-32768, 32767) for _ in range(count)] for _ in range(4)]
        coefficients = [[rng.randint(-32768, 32767) for _ in range(8)] for _ in range(4)]
        words = [m.lane_word([samples[lane][n] for lane in range(4)]) for n in range(count)]
        params = [m.lane_word([coefficients[lane][k] for lane in range(4)]) for k in range(8)]
        transfers = gen_cases.streamed_fir_transfers(groups, 0, 512, 0, lead=5)
        short = [entry - 1 if entry >> 28 == 6 else entry for entry in transfers]

        for xfer in (transfers, short):
            block = m.Block(3)
            run_packets(block, [
                (m.CONFIG, 8, params),
                (m.MOP_LIST, 0, [gen_cases.fir_datapath(0, scale), gen_cases.fir_pointers(0, 0, 3),
                                 m.encode_run(0, 4 * groups), m.encode_give(0xFF), m.MOP_END]),
                (m.XFER_LIST, 0, xfer),
                (m.CONFIG, 0, [3]),
            ])

            # Send one word a packet and let the queues run after each
            def stream():
                for n, word in enumerate(words):
                    run_packets(block, [(m.SAMPLE, n, [word])])
                    block.run_queues()

            if xfer is short:
                with self.assertRaisesRegex(m.ModelError, "never written"):
                    stream()
                continue
            stream()
            block.settle()
            self.assertFalse(block.mop_busy or block.xfer_busy)
            self.assertEqual(block.status_word() >> 8 & 0xFF, 0)

            packets = [block.own_words[i:i + 5] for i in range(0, len(block.own_words), 5)]
            self.assertEqual(len(packets), groups)
            for group, packet in enumerate(packets):
                self.assertEqual(packet[0][1], m.header(3, m.RESULT, 4, (group << 16) | (512 + 4 * group)))
                for i in range(4):
                    n = 15 + 4 * group + i
                    expected = [direct_fir(samples[lane], coefficients[lane], n, scale) for lane in range(4)]
                    self.assertEqual(m.lane_values(packet[1 + i][1]), expected)

    def test_credit_saturates(self):
        print("checking that the sample credit stops at 65535")
        block = m.Block(4)
        run_packets(block, [(m.XFER_LIST, 0, m.encode_arrive(0xFFFF) + m.encode_arrive(1) + m.XFER_END),
                            (m.CONFIG, 0, [2])])
        block.west_word(1, m.header(4, m.SAMPLE, 0xFFFF, 0))
        for _ in range(0xFFFE):
            block.west_word(0, 1)
        block.run_queues()
        self.assertEqual(block.credit, 0xFFFE)
        self.assertTrue(block.xfer_busy)
        run_packets(block, [(m.SAMPLE, 0, [2, 3, 4])])
        self.assertEqual(block.credit, 0xFFFF)
        block.run_queues()
        self.assertEqual(block.credit, 0)
        self.assertTrue(block.xfer_busy)
        self.assertEqual(block.samples_written, 0xFFFE + 3)

    def test_arrive_zero_and_restart(self):
        print("checking ARRIVE 0 and the credit left over for a new start")
        block = m.Block(4)
        run_packets(block, [
            (m.XFER_LIST, 0, m.encode_arrive(0) + m.encode_arrive(2) + m.XFER_END),
            (m.CONFIG, 0, [2]),
            (m.SAMPLE, 0, [1, 2, 3]),
        ])
        block.settle()
        self.assertFalse(block.xfer_busy)
        self.assertEqual(block.credit, 1)
        run_packets(block, [(m.CONFIG, 0, [2])])
        block.settle()
        self.assertEqual(block.status_word() & 0x7, 0x6)
        run_packets(block, [(m.SAMPLE, 0, [4])])
        block.settle()
        self.assertFalse(block.xfer_busy)
        self.assertEqual(block.credit, 0)

    def test_sample_after_load_is_refused(self):
        print("checking that a sample word after a load of its bank word is refused")
        block = m.Block(4)
        run_packets(block, [
            (m.SAMPLE, 0, [10, 11, 12, 13]),
            (m.XFER_LIST, 0, m.encode_transfer(True, 1, 0, file=1, ring_first=0, ring_files=4) + m.XFER_END),
            (m.CONFIG, 0, [2]),
        ])
        block.run_queues()
        with self.assertRaises(m.ModelError):
            run_packets(block, [(m.SAMPLE, 2, [30])])

    def test_swap_fences_store(self):
        print("checking that a SWAP after a store of its half file is accepted")
        block = m.Block(4)
        run_packets(block, [
            (m.SAMPLE, 0, [1, 2, 3, 4]),
            (m.XFER_LIST, 0, m.encode_transfer(True, 1, 0, file=3, ring_first=0, ring_files=4) + m.encode_wait(0)
             + m.encode_transfer(False, 1, 64, file=3, ring_first=0, ring_files=4) + m.encode_swap(0x40)
             + m.XFER_END),
            (m.CONFIG, 0, [2]),
        ])
        block.settle()
        self.assertEqual(block.bank[64:68], [1, 2, 3, 4])
        self.assertEqual(block.status_word() >> 8 & 0xFF, 0x40)

    def test_store_then_load_needs_a_fence(self):
        print("checking that a load after a store of its bank words needs a fence")
        for fenced in (False, True):
            block = m.Block(4)
            xfer = m.encode_transfer(True, 1, 0, file=3, ring_first=0, ring_files=4) + m.encode_wait(0)
            xfer += m.encode_transfer(False, 1, 64, file=3, ring_first=0, ring_files=4)
            xfer += m.encode_wait(0) if fenced else []
            xfer += m.encode_transfer(True, 1, 64, file=2, half=1, ring_first=0, ring_files=4) + m.XFER_END
            run_packets(block, [(m.SAMPLE, 0, [1, 2, 3, 4]), (m.SAMPLE, 64, [5, 6, 7, 8]),
                                (m.XFER_LIST, 0, xfer), (m.CONFIG, 0, [2])])
            if fenced:
                block.settle()
                self.assertEqual(block.register_bank[20:24], [1, 2, 3, 4])
            else:
                with self.assertRaises(m.ModelError):
                    block.settle()

    def test_status_reply(self):
        print("checking the status reply")
        block = m.Block(2)
        run_packets(block, [(m.SAMPLE, 0, [1, 2, 3]), (m.XFER_LIST, 0, m.encode_swap(0x81) + m.XFER_END),
                            (m.CONFIG, 0, [2]), (m.STATUS_REQUEST, 0, [])])
        self.assertEqual(block.own_words, [(1, m.header(2, m.STATUS_REPLY, 1, 0)),
                                           (0, (3 << 48) | (3 << 32) | (0x81 << 8))])


if __name__ == "__main__":
    unittest.main(verbosity=2)
