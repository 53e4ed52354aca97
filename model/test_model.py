#!/usr/bin/env python3
import filecmp
import math
import os
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import csirx_model as model
import gen_cases
import gen_twiddle

ROOT = os.path.dirname(HERE)

# Largest error per component against DFT/16 for full-scale random chirps.
# Four roundings of up to half an LSB each and the 2^-14 twiddle steps stay
# near 2.2 LSB over the seeds used here.
DFT_TOLERANCE = 3.0
DFT_RMS_TOLERANCE = 1.0
DFT_TRIALS = 40


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(model.crc16(b"123456789"), 0x6F91)

    def test_residue_of_packet(self):
        payload = bytes(range(256)) * 3
        packet = model.long_packet(0, model.DT_RAW12, payload)
        self.assertEqual(model.crc16(packet[4:]), 0)


class EccTest(unittest.TestCase):
    HEADERS = [
        model.header_word(0, model.DT_RAW12, model.CHIRP_WORD_COUNT),
        model.header_word(1, model.DT_FRAME_START, 0),
        model.header_word(3, 0x12, 3),
        model.header_word(2, model.DT_FRAME_END, 0xFFFF),
        model.header_word(0, 0, 0),
    ]

    def test_clean_headers(self):
        for header in self.HEADERS:
            for spare in range(4):
                outcome, corrected = model.ecc_check(header | spare << 30)
                self.assertEqual(outcome, model.ECC_NONE)
                self.assertEqual(corrected, header)

    def test_columns_distinct(self):
        columns = [model.ecc_data_column(bit) for bit in range(24)] + [1 << bit for bit in range(6)]
        self.assertEqual(len(set(columns)), 30)
        self.assertNotIn(0, columns)

    def test_single_errors_corrected(self):
        for header in self.HEADERS:
            for bit in range(30):
                outcome, corrected = model.ecc_check(header ^ 1 << bit)
                self.assertEqual(outcome, model.ECC_CORRECTED, "bit %d" % bit)
                self.assertEqual(corrected, header, "bit %d" % bit)

    def test_double_errors_flagged(self):
        for header in self.HEADERS:
            for first in range(30):
                for second in range(first + 1, 30):
                    outcome, _ = model.ecc_check(header ^ 1 << first ^ 1 << second)
                    self.assertEqual(outcome, model.ECC_UNCORRECTABLE, "bits %d %d" % (first, second))

    def test_header_layout(self):
        word = model.header_word(2, model.DT_RAW12, 0x1234)
        self.assertEqual(word & 0xFF, 0x80 | model.DT_RAW12)
        self.assertEqual(word >> 8 & 0xFFFF, 0x1234)
        self.assertEqual(word >> 30, 0)
        self.assertEqual(model.header_bytes(2, model.DT_RAW12, 0x1234)[0], 0xAC)


class SampleTest(unittest.TestCase):
    def test_byte_layout(self):
        self.assertEqual(model.pack_sample(0x123, 0x4BC), bytes((0x12, 0x4B, 0xC3)))
        self.assertEqual(model.unpack_sample(0x12, 0x4B, 0xC3), (0x123, 0x4BC))
        self.assertEqual(model.pack_sample(-1, -2048), bytes((0xFF, 0x80, 0x0F)))

    def test_round_trip(self):
        for value in range(-2048, 2048):
            other = -1 - value
            packed = model.pack_sample(value, other)
            self.assertEqual(model.unpack_sample(*packed), (value, other))

    def test_chirp_round_trip(self):
        samples = gen_cases.random_chirp(7, -2048, 2047)
        payload = model.pack_chirp(samples)
        self.assertEqual(len(payload), 768)
        self.assertEqual(model.unpack_chirp(payload), samples)


class PacketTest(unittest.TestCase):
    def test_chirp_packet_and_lanes(self):
        samples = gen_cases.random_chirp(11, -2048, 2047)
        packet = model.chirp_packet(1, samples)
        self.assertEqual(len(packet), 774)
        self.assertEqual(packet[:4], model.header_bytes(1, model.DT_RAW12, 768))
        crc = model.crc16(packet[4:772])
        self.assertEqual(packet[772], crc & 0xFF)
        self.assertEqual(packet[773], crc >> 8)

        lanes = model.lane_split(packet)
        self.assertEqual([len(lane) for lane in lanes], [195, 195, 194, 194])
        for lane, data in enumerate(lanes):
            self.assertEqual(data[0], model.SYNC_BYTE)
            self.assertEqual(data[1:], packet[lane::4])


class TwiddleTest(unittest.TestCase):
    def test_values(self):
        table = model.twiddle_table()
        self.assertEqual(len(table), 256)
        self.assertEqual(table[0], (16384, 0))
        self.assertEqual(table[32], (11585, -11585))
        self.assertEqual(table[64], (0, -16384))
        self.assertEqual(table[128], (-16384, 0))
        self.assertEqual(table[192], (0, 16384))
        for k, (c, d) in enumerate(table):
            self.assertTrue(model.fits(c, 16) and model.fits(d, 16))
            self.assertLessEqual(abs(math.hypot(c, d) - 16384), 1.0)
            self.assertEqual(c, table[-k % 256][0])
            self.assertEqual(d, -table[-k % 256][1])
            self.assertEqual(d, -table[(64 - k) % 256][0])
            self.assertEqual(c, -table[(64 - k) % 256][1])

    def test_rounding_is_not_marginal(self):
        for k in range(256):
            angle = 2 * math.pi * k / 256
            for value in (model.TWIDDLE_ONE * math.cos(angle), -model.TWIDDLE_ONE * math.sin(angle)):
                fraction = value - math.floor(value)
                self.assertGreater(abs(fraction - 0.5), 1e-6)

    def test_rom_matches_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            fresh = os.path.join(folder, "csirx_twiddle_rom.sv")
            gen_twiddle.main(fresh)
            committed = os.path.join(ROOT, "rtl", "csirx_twiddle_rom.sv")
            self.assertTrue(filecmp.cmp(fresh, committed, shallow=False))


class FftTest(unittest.TestCase):
    def test_against_dft(self):
        worst = 0.0
        for trial in range(DFT_TRIALS):
            samples = gen_cases.random_chirp(0xD1F70000 + trial, -2048, 2047)
            stats = model.FftStats()
            bins = model.fft_bins(samples, stats)
            self.assertEqual(stats.total_saturations() + stats.total_wraps(), 0)
            reference = model.dft_reference(samples)
            square = 0.0
            for got, want in zip(bins, reference):
                for part in range(2):
                    error = abs(got[part] - want[part])
                    worst = max(worst, error)
                    square += error * error
            self.assertLessEqual(math.sqrt(square / 512), DFT_RMS_TOLERANCE, "trial %d" % trial)
        self.assertLessEqual(worst, DFT_TOLERANCE)

    def test_impulse_is_flat(self):
        bins = model.fft_bins(gen_cases.impulse(0, 2047, -2048))
        self.assertEqual(set(bins), {(128, -128)})

    def test_stream_order(self):
        samples = gen_cases.tone([5], 2047)
        stream = model.fft_stream(samples)
        bins = model.fft_bins(samples)
        for position in range(256):
            self.assertEqual(stream[position], bins[model.bitrev8(position)])
        peak = max(range(256), key=lambda k: abs(complex(*bins[k])))
        self.assertEqual(peak, 5)

    def test_widths_hold(self):
        for samples in (gen_cases.constant(-2048, -2048), gen_cases.random_extremes(3)):
            steps = model.fft_stages(samples)
            for step, values in steps.items():
                bits = {"tw1": 14, "tw2": 16, "tw3": 16}.get(step) or model.STAGE_WIDTHS[int(step[1:])]
                for re, im in values:
                    self.assertTrue(model.fits(re, bits) and model.fits(im, bits), step)

    def test_crafted_limits_reached(self):
        chirps = gen_cases.chirp_set()
        seen = model.FftStats()
        for _, samples in chirps:
            stats = model.FftStats()
            model.fft_stages(samples, stats)
            for key in seen.saturations:
                seen.saturations[key] += stats.saturations[key]
            for key in seen.wraps:
                seen.wraps[key] += stats.wraps[key]
        self.assertTrue(all(seen.saturations.values()), seen.saturations)
        self.assertTrue(all(seen.wraps.values()), seen.wraps)


def frame_start(vc=0):
    return ("frame_start", vc)


def chirp(vc, status="good"):
    return ("chirp", vc, status)


def positions(records):
    return [(r["channel"], r["number"], r["slot"], r["reason"]) for r in records if r["kind"] == "position"]


def frame_slots(records):
    return [r["slot"] for r in records if r["kind"] == "frame_start"]


class NumberingTest(unittest.TestCase):
    def test_alternating_channels(self):
        records = model.chirp_positions([frame_start(), chirp(0), chirp(1), chirp(0), chirp(1), ("frame_end", 0)])
        self.assertEqual(frame_slots(records), [0])
        self.assertEqual(positions(records), [(0, 0, 0, None), (1, 0, 0, None), (0, 1, 1, None), (1, 1, 1, None)])

    def test_frame_base(self):
        bursts = [frame_start(), chirp(0), chirp(1), chirp(0), chirp(1),
                  frame_start(), chirp(0), chirp(1), chirp(0), chirp(1), chirp(0),
                  frame_start(),
                  frame_start(), chirp(0)]
        records = model.chirp_positions(bursts)
        self.assertEqual(frame_slots(records), [0, 2, 2, 2])
        slots = [p[2] for p in positions(records)]
        self.assertEqual(slots, [0, 0, 1, 1, 2, 2, 3, 3, 0, 2])

    def test_sequence_skip_and_losses(self):
        bursts = [frame_start(), chirp(1), ("unreadable",), chirp(0, "crc_error"),
                  ("short", 0, 0x05), ("long", 0, 0x12), frame_start(1), chirp(1, "overrun"), chirp(0)]
        records = model.chirp_positions(bursts)
        self.assertEqual(positions(records), [
            (0, 0, 0, "sequence"), (1, 0, 0, None), (0, 1, 1, "unreadable"),
            (1, 1, 1, "sequence"), (0, 2, 2, "crc_error"), (1, 2, 2, "overrun"), (0, 3, 3, None)])

    def test_other_vc_and_config(self):
        records = model.chirp_positions([frame_start(2), chirp(3), chirp(2), chirp(0)], vc0=2, vc1=0)
        self.assertEqual(frame_slots(records), [0])
        self.assertEqual(positions(records), [(0, 0, 0, None), (1, 0, 0, None)])


class GeneratedFilesTest(unittest.TestCase):
    def test_cases_are_current(self):
        committed = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.main(folder)
            names = sorted(os.listdir(folder))
            # Subfolders hold the cases of other checks.
            files = [name for name in os.listdir(committed) if os.path.isfile(os.path.join(committed, name))]
            self.assertEqual(names, sorted(files))
            for name in names:
                self.assertTrue(filecmp.cmp(os.path.join(folder, name), os.path.join(committed, name), shallow=False),
                                name)

    def test_generator_is_deterministic(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            gen_cases.main(first)
            gen_cases.main(second)
            for name in sorted(os.listdir(first)):
                self.assertTrue(filecmp.cmp(os.path.join(first, name), os.path.join(second, name), shallow=False),
                                name)

    def test_bins_file_matches_model(self):
        chirps = gen_cases.chirp_set()
        with open(os.path.join(ROOT, "tests", "cases", "bins.hex")) as handle:
            words = [int(line, 16) for line in handle if not line.startswith("//")]
        self.assertEqual(len(words), 32 * 256)
        for number, (_, samples) in enumerate(chirps):
            bins = model.fft_bins(samples)
            self.assertEqual(words[256 * number:256 * (number + 1)], [model.bin_word(*b) for b in bins])


if __name__ == "__main__":
    unittest.main()
