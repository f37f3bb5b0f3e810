#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py : self-test of the reference model
# ----------------------------------------------------------------------------
import os
import random
import re
import struct
import unittest

import lsu_model as m

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES      = os.path.join(REPOSITORY, "tests", "cases")


# ----------------------------------------------------------------------------
# Independent conversions
# ----------------------------------------------------------------------------
def repeated_pattern_fp32(numerator, bits):
    """FP32 of numerator / (2^bits - 1) from its repeating binary expansion.

    Never a tie for 0 < numerator < 2^bits - 1, so the round bit alone decides.
    """
    expansion = format(numerator, "0%db" % bits) * (64 // bits + 2)
    lead = expansion.index("1")
    significand = int(expansion[lead:lead + 24], 2) + int(expansion[lead + 24])
    exponent = 127 - (lead + 1)
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    return exponent << 23 | (significand & 0x7FFFFF)


def struct_fp16_to_fp32(bits):
    value = struct.unpack("<e", struct.pack("<H", bits))[0]
    return struct.unpack("<I", struct.pack("<f", value))[0]


def struct_fp32_to_fp16(bits):
    value = struct.unpack("<f", struct.pack("<I", bits))[0]
    try:
        return struct.unpack("<H", struct.pack("<e", value))[0]
    except OverflowError:
        return 0xFC00 if bits >> 31 else 0x7C00


def is_nan32(bits):
    return (bits & 0x7F800000) == 0x7F800000 and bits & 0x7FFFFF


# ----------------------------------------------------------------------------
# Hand-computed conversions
# ----------------------------------------------------------------------------
class LoadConversion(unittest.TestCase):

    CASES = [
        # raw     bits  nfmt          expected
        (0xFF,    8,    m.NFMT_UNORM, 0x3F800000),
        (0x80,    8,    m.NFMT_UNORM, 0x3F008081),
        (0x01,    8,    m.NFMT_UNORM, 0x3B808081),
        (0x00,    8,    m.NFMT_UNORM, 0x00000000),
        (0xFFFF,  16,   m.NFMT_UNORM, 0x3F800000),
        (0x0001,  16,   m.NFMT_UNORM, 0x37800080),
        (0x7F,    8,    m.NFMT_SNORM, 0x3F800000),
        (0x81,    8,    m.NFMT_SNORM, 0xBF800000),
        (0x80,    8,    m.NFMT_SNORM, 0xBF800000),
        (0x01,    8,    m.NFMT_SNORM, 0x3C010204),
        (0x8000,  16,   m.NFMT_SNORM, 0xBF800000),
        (0x7FFF,  16,   m.NFMT_SNORM, 0x3F800000),
        (0x80,    8,    m.NFMT_UINT,  0x00000080),
        (0x80,    8,    m.NFMT_SINT,  0xFFFFFF80),
        (0x80,    8,    m.NFMT_FLOAT, 0x00000080),
        (0x80,    8,    7,            0x00000080),
        (0x8000,  16,   m.NFMT_SINT,  0xFFFF8000),
        (0x8000,  16,   m.NFMT_UINT,  0x00008000),
        (0x3C00,  16,   m.NFMT_FLOAT, 0x3F800000),
        (0xC000,  16,   m.NFMT_FLOAT, 0xC0000000),
        (0x7BFF,  16,   m.NFMT_FLOAT, 0x477FE000),
        (0x0001,  16,   m.NFMT_FLOAT, 0x33800000),
        (0x03FF,  16,   m.NFMT_FLOAT, 0x387FC000),
        (0x8000,  16,   m.NFMT_FLOAT, 0x80000000),
        (0x7C00,  16,   m.NFMT_FLOAT, 0x7F800000),
        (0xFC00,  16,   m.NFMT_FLOAT, 0xFF800000),
        (0x7C01,  16,   m.NFMT_FLOAT, 0x7FC02000),
        (0x7E00,  16,   m.NFMT_FLOAT, 0x7FC00000),
        (0xFE01,  16,   m.NFMT_FLOAT, 0xFFC02000),
        (0x7F800001, 32, m.NFMT_UNORM, 0x7F800001),
        (0xDEADBEEF, 32, m.NFMT_SNORM, 0xDEADBEEF),
    ]

    def test_hand_values(self):
        for raw, bits, nfmt, expected in self.CASES:
            with self.subTest(raw=hex(raw), bits=bits, nfmt=nfmt):
                self.assertEqual(m.unpack_component(raw, bits, nfmt), expected)

    def test_normalized_against_repeating_pattern(self):
        for bits in (8, 16):
            top = (1 << bits) - 1
            for raw in range(1, top):
                self.assertEqual(m.unpack_component(raw, bits, m.NFMT_UNORM),
                                 repeated_pattern_fp32(raw, bits), (bits, raw))
            half = (1 << (bits - 1)) - 1
            for magnitude in range(1, half):
                positive = repeated_pattern_fp32(magnitude, bits - 1)
                self.assertEqual(m.unpack_component(magnitude, bits, m.NFMT_SNORM), positive)
                self.assertEqual(m.unpack_component((1 << bits) - magnitude, bits, m.NFMT_SNORM),
                                 positive | 0x80000000)

    def test_fp16_against_struct(self):
        for bits in range(1 << 16):
            if (bits & 0x7C00) == 0x7C00 and bits & 0x3FF:
                continue
            self.assertEqual(m.fp16_to_fp32(bits), struct_fp16_to_fp32(bits), hex(bits))


class StoreConversion(unittest.TestCase):

    CASES = [
        # value       bits  nfmt          expected
        (0x3F000000,  8,    m.NFMT_UNORM, 0x80),
        (0x3EFFFFFF,  8,    m.NFMT_UNORM, 0x7F),
        (0x3F000001,  8,    m.NFMT_UNORM, 0x80),
        (0x3F800000,  8,    m.NFMT_UNORM, 0xFF),
        (0x3B808081,  8,    m.NFMT_UNORM, 0x01),
        (0xBF800000,  8,    m.NFMT_UNORM, 0x00),
        (0x80000000,  8,    m.NFMT_UNORM, 0x00),
        (0x7FC00000,  8,    m.NFMT_UNORM, 0x00),
        (0x7F800000,  8,    m.NFMT_UNORM, 0xFF),
        (0xFF800000,  8,    m.NFMT_UNORM, 0x00),
        (0x3F000000,  16,   m.NFMT_UNORM, 0x8000),
        (0x3F800000,  16,   m.NFMT_UNORM, 0xFFFF),
        (0x3F000000,  8,    m.NFMT_SNORM, 0x40),
        (0xBF000000,  8,    m.NFMT_SNORM, 0xC0),
        (0xBF800000,  8,    m.NFMT_SNORM, 0x81),
        (0xC0000000,  8,    m.NFMT_SNORM, 0x81),
        (0xFF800000,  8,    m.NFMT_SNORM, 0x81),
        (0x7F800000,  8,    m.NFMT_SNORM, 0x7F),
        (0xFFC00000,  8,    m.NFMT_SNORM, 0x00),
        (0x3F000000,  16,   m.NFMT_SNORM, 0x4000),
        (0xBF800000,  16,   m.NFMT_SNORM, 0x8001),
        (0x12345678,  8,    m.NFMT_UINT,  0x78),
        (0x12345678,  16,   m.NFMT_SINT,  0x5678),
        (0xFFFF8000,  16,   m.NFMT_SINT,  0x8000),
        (0x12345678,  16,   6,            0x5678),
        (0x3F800000,  8,    m.NFMT_FLOAT, 0x00),
        (0x3F800000,  16,   m.NFMT_FLOAT, 0x3C00),
        (0x477FE000,  16,   m.NFMT_FLOAT, 0x7BFF),
        (0x477FEFFF,  16,   m.NFMT_FLOAT, 0x7BFF),
        (0x477FF000,  16,   m.NFMT_FLOAT, 0x7C00),
        (0xC77FF000,  16,   m.NFMT_FLOAT, 0xFC00),
        (0x33800000,  16,   m.NFMT_FLOAT, 0x0001),
        (0x33000000,  16,   m.NFMT_FLOAT, 0x0000),
        (0x33C00000,  16,   m.NFMT_FLOAT, 0x0002),
        (0x3F801000,  16,   m.NFMT_FLOAT, 0x3C00),
        (0x3F803000,  16,   m.NFMT_FLOAT, 0x3C02),
        (0x3F801001,  16,   m.NFMT_FLOAT, 0x3C01),
        (0x80000000,  16,   m.NFMT_FLOAT, 0x8000),
        (0x80000001,  16,   m.NFMT_FLOAT, 0x8000),
        (0xFFC00001,  16,   m.NFMT_FLOAT, 0x7E00),
        (0x7F800001,  16,   m.NFMT_FLOAT, 0x7E00),
        (0x7FC00000,  32,   m.NFMT_UNORM, 0x7FC00000),
    ]

    def test_hand_values(self):
        for value, bits, nfmt, expected in self.CASES:
            with self.subTest(value=hex(value), bits=bits, nfmt=nfmt):
                self.assertEqual(m.pack_component(value, bits, nfmt), expected)

    def test_fp16_against_struct(self):
        rng = random.Random(7)
        values = [rng.getrandbits(32) for _ in range(20000)]
        values += [rng.getrandbits(1) << 31 | (rng.randrange(100, 145) << 23) | rng.getrandbits(23)
                   for _ in range(20000)]
        for bits in values:
            if is_nan32(bits):
                continue
            self.assertEqual(m.fp32_to_fp16(bits), struct_fp32_to_fp16(bits), hex(bits))

    def test_unorm8_round_trip(self):
        for raw in range(256):
            loaded = m.unpack_component(raw, 8, m.NFMT_UNORM)
            self.assertEqual(m.pack_component(loaded, 8, m.NFMT_UNORM), raw)

    def test_element_byte_placement(self):
        data = [0x3F800000, 0x00000000, 0x3F000000, 0x3F800000]
        self.assertEqual(m.store_element(6, m.NFMT_UNORM, data), 0xFF8000FF)
        self.assertEqual(m.store_element(8, m.NFMT_FLOAT, data), 0x3C0038000000_3C00)
        self.assertEqual(m.store_element(9, m.NFMT_UNORM, [1, 2, 3, 4]),
                         0x00000003_00000002_00000001)


# ----------------------------------------------------------------------------
# Swizzle and writeback
# ----------------------------------------------------------------------------
class Swizzle(unittest.TestCase):

    def test_selects(self):
        element = 0xFF00
        outputs = m.load_element(3, m.NFMT_UNORM, (m.SEL_Y, m.SEL_X, 0, 0), element)
        self.assertEqual(outputs, [0x3F800000, 0, 0, 0])
        outputs = m.load_element(6, m.NFMT_UINT, (m.SEL_ONE, 2, 3, m.SEL_W), 0x04030201)
        self.assertEqual(outputs, [1, 0, 0, 4])
        selects = (m.SEL_ONE, m.SEL_ZERO, m.SEL_Z, m.SEL_Z)
        outputs = m.load_element(6, m.NFMT_SNORM, selects, 0x00810000)
        self.assertEqual(outputs, [0x3F800000, 0, 0xBF800000, 0xBF800000])

    def test_one_by_number_format(self):
        for nfmt, one in ((0, 0x3F800000), (1, 0x3F800000), (2, 1), (3, 1), (4, 0x3F800000),
                          (5, 1), (6, 1), (7, 1)):
            self.assertEqual(m.load_element(4, nfmt, (m.SEL_ONE, 0, 0, 0), 0)[0], one)

    def test_missing_component_reads_zero(self):
        self.assertEqual(m.load_element(1, m.NFMT_UINT, (m.SEL_Y, 0, 0, 0), 0xAB), [0, 0, 0, 0])
        element = 0x333_00000222_00000111
        self.assertEqual(m.load_element(9, m.NFMT_UINT, (m.SEL_W, 4, 5, 6), element),
                         [0, 0x111, 0x222, 0])

    def test_beats_above_component_count(self):
        self.assertEqual(m.load_element(7, m.NFMT_UINT, (m.SEL_ONE,) * 4, 0), [1, 1, 0, 0])

    def test_out_of_bounds_zeroing(self):
        element = 0x44444444_33333333_22222222_11111111
        self.assertEqual(m.load_element(10, m.NFMT_UINT, (m.SEL_ONE, 4, 6, 7), element, oob=0xF),
                         [0, 0, 0, 0])
        self.assertEqual(m.load_element(10, m.NFMT_UINT, (m.SEL_ONE, 4, 6, 7), element, oob=0xC),
                         [1, 0x11111111, 0, 0])


# ----------------------------------------------------------------------------
# Addressing
# ----------------------------------------------------------------------------
class Addressing(unittest.TestCase):

    def test_addresses(self):
        self.assertEqual(m.element_address(0x1000, 16, 1, 4, 3), 0x1034)
        self.assertEqual(m.element_address(0x1000, 16, 0, 4, 3), 0x1007)
        self.assertEqual(m.element_address(0xFFFFFFFFFFF0, 0, 0, 0, 0x20), 0x10)
        self.assertEqual(m.element_address(0xFFFFFFFFFFFF, 0x3FFF, 1, 0xFFF, 0xFFFFFFFF),
                         (0xFFFFFFFFFFFF + 0xFFFFFFFF * 0x3FFF + 0xFFF) - (1 << 48))

    def test_record_index_bound(self):
        self.assertEqual(m.out_of_bounds(10, 1, 0xFFF, 1, 10, 9), 0)
        self.assertEqual(m.out_of_bounds(10, 1, 0, 1, 10, 10), 0xF)
        self.assertEqual(m.out_of_bounds(10, 1, 0, 1, 9, 10), 0x7)
        self.assertEqual(m.out_of_bounds(0, 1, 0, 1, 1, 0), 1)
        self.assertEqual(m.out_of_bounds(10, 1, 0, 0, 10, 10), 0)

    def test_byte_offset_bound(self):
        self.assertEqual(m.out_of_bounds(108, 0, 0, 1, 9, 100), 0x4)
        self.assertEqual(m.out_of_bounds(112, 0, 0, 1, 9, 100), 0x0)
        self.assertEqual(m.out_of_bounds(106, 0, 2, 1, 9, 100), 0x6)
        self.assertEqual(m.out_of_bounds(101, 0, 0, 1, 2, 100), 0x1)
        self.assertEqual(m.out_of_bounds(102, 0, 0, 1, 2, 100), 0x0)
        self.assertEqual(m.out_of_bounds(0xFFFFFFFF, 0, 0xFFF, 1, 1, 0xFFFFFFFF), 0x1)
        self.assertEqual(m.out_of_bounds(103, 0, 0, 0, 9, 100), 0x0)

    def test_invalid_format(self):
        for dfmt in (0, 11, 15):
            self.assertEqual(m.out_of_bounds(0xFFFFFFFF, 1, 0, 1, dfmt, 0), 1)
            self.assertEqual(m.out_of_bounds(0xFFFFFFFF, 0, 0, 0, dfmt, 0), 1)

    def test_split(self):
        split = m.split_dword(0x1C, 0, 4)
        self.assertEqual((split.sector, split.offset, split.straddle), (0, 28, False))
        split = m.split_dword(0x1D, 0, 4)
        self.assertEqual((split.sector, split.next_sector, split.straddle, split.first_size),
                         (0, 1, True, 3))
        self.assertTrue(m.split_dword(0x3F, 0, 2).straddle)
        self.assertFalse(m.split_dword(0x3F, 0, 1).straddle)
        element = m.split_element(8, 0x5E)
        self.assertEqual([(s.sector, s.offset, s.straddle) for s in element],
                         [(2, 30, True), (3, 2, False)])
        split = m.split_dword(0xFFFFFFFFFFFE, 0, 4)
        self.assertEqual((split.sector, split.next_sector, split.straddle),
                         ((1 << 43) - 1, 0, True))

    def test_descriptor_fields(self):
        descriptor = m.Descriptor(0x123456789ABC, 0x3FFF, 0x89ABCDEF, 8, 4, (4, 5, 1, 0))
        bits = m.encode_descriptor(descriptor)
        self.assertEqual(bits, 0x06c_48_89abcdef_3fff_123456789abc)
        self.assertEqual(m.decode_descriptor(bits), descriptor)


# ----------------------------------------------------------------------------
# Partition operations
# ----------------------------------------------------------------------------
def memory_of(seed):
    def read_sector(sector):
        return bytes(((sector * 37 + position * 11 + seed) & 0xFF) for position in range(32))
    return read_sector


class PartitionLoad(unittest.TestCase):

    def test_unit_stride_32_bit(self):
        descriptor = m.Descriptor(0x4000, 4, 1000, 4, m.NFMT_UINT)
        result = m.load_partition(descriptor, m.Command(1, 0, dst=0xFF), list(range(8)), 0xFF,
                                  memory_of(0))
        self.assertEqual(result.sectors, [0x200])
        self.assertEqual(len(result.beats), 1)
        read = memory_of(0)(0x200)
        self.assertEqual(result.beats[0][0], 0xFF)
        self.assertEqual(result.beats[0][2][3], int.from_bytes(read[12:16], "little"))

    def test_rgba8_gives_four_beats(self):
        descriptor = m.Descriptor(0x4000, 4, 1000, 6, m.NFMT_UNORM, (7, 6, 5, 4))
        result = m.load_partition(descriptor, m.Command(1, 0, dst=0xFE), list(range(8)), 0xFF,
                                  lambda sector: bytes([0x00, 0x80, 0xFF, 0x01] * 8))
        self.assertEqual([beat[0] for beat in result.beats], [0xFE, 0xFF, 0x00, 0x01])
        self.assertEqual([beat[2][5] for beat in result.beats],
                         [0x3B808081, 0x3F800000, 0x3F008081, 0])

    def test_mask_and_bounds(self):
        descriptor = m.Descriptor(0x4000, 16, 4, 10, m.NFMT_UINT, (m.SEL_ONE, 4, 5, 6))
        result = m.load_partition(descriptor, m.Command(1, 0), list(range(8)), 0x5F,
                                  memory_of(3))
        self.assertEqual(result.oob_dwords, 2 * 4)
        self.assertEqual(result.beats[0][1], 0x5F)
        self.assertEqual([result.beats[0][2][lane] for lane in range(8)], [1, 1, 1, 1, 0, 0, 0, 0])
        self.assertEqual(result.sectors, [0x200, 0x201])

    def test_straddle_reads_two_sectors(self):
        descriptor = m.Descriptor(0x401E, 0, 1000, 4, m.NFMT_UINT)
        result = m.load_partition(descriptor, m.Command(1, 0), [0] * 8, 0x01, memory_of(5))
        self.assertEqual(result.sectors, [0x200, 0x201])
        low, high = memory_of(5)(0x200), memory_of(5)(0x201)
        self.assertEqual(result.beats[0][2][0], int.from_bytes(low[30:32] + high[0:2], "little"))


class ReadRequests(unittest.TestCase):

    def wave(self, dfmt, stride, num_slots, base=0x4000):
        descriptor = m.Descriptor(base, stride, 1 << 20, dfmt, m.NFMT_UINT)
        count = 0
        for partition in range(4):
            lanes = [8 * partition + lane for lane in range(8)]
            count += len(m.read_requests(descriptor, m.Command(1, 0), lanes, 0xFF, num_slots))
        return count

    def test_aligned_waves(self):
        for num_slots in (2, 4):
            counts = [self.wave(dfmt, size, num_slots) for dfmt, size in ((4, 4), (7, 8), (10, 16))]
            self.assertEqual(counts, [4, 8, 16])

    def test_stride_32_128_bit(self):
        for num_slots in (2, 4):
            self.assertEqual(self.wave(10, 32, num_slots), 32)

    def test_straddle_allocation(self):
        descriptor = m.Descriptor(0x4000, 0, 1 << 20, 4, m.NFMT_UINT)
        command = m.Command(0, 0)
        self.assertEqual(m.read_requests(descriptor, command, [0, 30, 0, 0, 0, 0, 0, 0], 0x03),
                         [(0x200, 0), (0x201, 1)])
        self.assertEqual(m.read_requests(descriptor, command, [0, 32, 30, 0, 0, 0, 0, 0], 0x07),
                         [(0x200, 0), (0x201, 1), (0x200, 2), (0x201, 3)])
        self.assertEqual(m.read_requests(descriptor, command, [0, 64, 30, 0, 0, 0, 0, 0], 0x07, 4),
                         [(0x200, 0), (0x202, 1), (0x200, 2), (0x201, 3)])

    def test_masked_and_out_of_bounds_lanes_request_nothing(self):
        descriptor = m.Descriptor(0x4000, 64, 4, 4, m.NFMT_UINT)
        requests = m.read_requests(descriptor, m.Command(1, 0), list(range(8)), 0xFD)
        self.assertEqual([sector for sector, _ in requests], [0x200, 0x204, 0x206])


class PartitionStore(unittest.TestCase):

    def test_rgba8_stream_one_write(self):
        descriptor = m.Descriptor(0x4000, 4, 1000, 6, m.NFMT_UNORM)
        data = [[0x3F800000] * 8, [0] * 8, [0x3F000000] * 8, [0x3F800000] * 8]
        result = m.store_partition(descriptor, m.Command(1, 0), list(range(8)), 0xFF, data)
        self.assertEqual(len(result.writes), 1)
        write = result.writes[0]
        self.assertEqual((write.sector, write.mask, write.free_mask), (0x200, 0xFFFFFFFF, 0))
        self.assertEqual(write.data, int("ff8000ff" * 8, 16))

    def test_straddling_element_two_writes(self):
        descriptor = m.Descriptor(0x401E, 0, 1000, 4, m.NFMT_UINT)
        data = [[0x44332211] * 8] + [[0] * 8] * 3
        result = m.store_partition(descriptor, m.Command(1, 0), [0] * 8, 0x01, data)
        self.assertEqual([(w.sector, w.mask, w.data) for w in result.writes],
                         [(0x200, 0xC0000000, 0x2211 << 240), (0x201, 0x3, 0x4433)])

    def test_out_of_bounds_dword_dropped(self):
        descriptor = m.Descriptor(0x4000, 0, 0x10 + 6, 7, m.NFMT_UINT)
        data = [[0x11111111] * 8, [0x22222222] * 8, [0] * 8, [0] * 8]
        result = m.store_partition(descriptor, m.Command(0, 0x10), [0] * 8, 0x01, data)
        self.assertEqual(result.oob_dwords, 1)
        self.assertEqual([(w.sector, w.mask) for w in result.writes], [(0x200, 0x000F0000)])

    def test_same_byte_from_two_lanes(self):
        descriptor = m.Descriptor(0x4000, 0, 1000, 1, m.NFMT_UINT)
        data = [list(range(1, 9))] + [[0] * 8] * 3
        result = m.store_partition(descriptor, m.Command(1, 0), [0] * 8, 0x03, data)
        self.assertEqual([(w.mask, w.free_mask) for w in result.writes], [(0x1, 0x1)])


# ----------------------------------------------------------------------------
# Committed vector files
# ----------------------------------------------------------------------------
def case_lines(name):
    with open(os.path.join(CASES, name)) as handle:
        return [line.rstrip("\n") for line in handle]


class VectorFiles(unittest.TestCase):

    FIELDS = {
        "load_convert.txt":  [1, 1, 3, 32, 8, 8, 8, 8],
        "store_convert.txt": [1, 1, 8, 8, 8, 8, 32],
        "address.txt":       [12, 4, 8, 1, 3, 1, 1, 8, 12, 1],
    }

    def parsed(self, name):
        lines = case_lines(name)
        self.assertTrue(lines[0].startswith("# Generated by model/gen_vectors.py"), name)
        cases = []
        for number, line in enumerate(lines, 1):
            if line.startswith("#"):
                continue
            fields = line.split(" ")
            widths = [len(field) for field in fields]
            self.assertEqual(widths, self.FIELDS[name], "%s:%d" % (name, number))
            self.assertTrue(all(re.fullmatch("[0-9a-f]+", field) for field in fields),
                            "%s:%d" % (name, number))
            cases.append([int(field, 16) for field in fields])
        self.assertGreater(len(cases), 200, name)
        self.assertLess(len(cases), 5000, name)
        return cases

    def test_load_convert(self):
        cases = self.parsed("load_convert.txt")
        seen_codes = set()
        for dfmt, nfmt, dst_sel, element, *outputs in cases:
            selects = m.unpack_dst_sel(dst_sel)
            self.assertEqual(m.load_element(dfmt, nfmt, selects, element), outputs)
            self.assertEqual(element >> (8 * m.element_bytes(dfmt)), 0)
            for position in range(m.component_count(dfmt)):
                seen_codes.add((dfmt, position, selects[position]))
        self.assertEqual({(case[0], case[1]) for case in cases if m.format_valid(case[0])},
                         {(dfmt, nfmt) for dfmt in m.FORMATS for nfmt in range(8)})
        for dfmt in m.FORMATS:
            for position in range(m.component_count(dfmt)):
                for code in range(8):
                    self.assertIn((dfmt, position, code), seen_codes)

    def test_store_convert(self):
        cases = self.parsed("store_convert.txt")
        for dfmt, nfmt, *rest in cases:
            data, element = rest[:4], rest[4]
            self.assertEqual(m.store_element(dfmt, nfmt, data), element)
        self.assertEqual({(case[0], case[1]) for case in cases if m.format_valid(case[0])},
                         {(dfmt, nfmt) for dfmt in m.FORMATS for nfmt in range(8)})

    def test_address(self):
        cases = self.parsed("address.txt")
        for base, stride, records, idxen, offset, bound_en, dfmt, value, address, oob in cases:
            self.assertEqual(m.element_address(base, stride, idxen, offset, value), address)
            self.assertEqual(m.out_of_bounds(records, idxen, offset, bound_en, dfmt, value), oob)
        self.assertEqual({case[6] for case in cases}, set(range(16)))
        self.assertEqual({(case[3], case[5]) for case in cases}, {(0, 0), (0, 1), (1, 0), (1, 1)})


if __name__ == "__main__":
    unittest.main()
