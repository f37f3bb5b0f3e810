# ----------------------------------------------------------------------------
# lsu_model.py : bit-exact reference model of the partition datapath
# ----------------------------------------------------------------------------
from dataclasses import dataclass
from fractions import Fraction

ADDRESS_MASK = (1 << 48) - 1
SECTOR_MASK  = (1 << 43) - 1
SECTOR_BYTES = 32
LANES        = 8
HALF         = Fraction(1, 2)

# ----------------------------------------------------------------------------
# Format codes
# ----------------------------------------------------------------------------
# dfmt: element bytes, components, component bits
FORMATS = {
    1:  (1,  1, 8),
    2:  (2,  1, 16),
    3:  (2,  2, 8),
    4:  (4,  1, 32),
    5:  (4,  2, 16),
    6:  (4,  4, 8),
    7:  (8,  2, 32),
    8:  (8,  4, 16),
    9:  (12, 3, 32),
    10: (16, 4, 32),
}

NFMT_UNORM = 0
NFMT_SNORM = 1
NFMT_UINT  = 2
NFMT_SINT  = 3
NFMT_FLOAT = 4

SEL_ZERO = 0
SEL_ONE  = 1
SEL_X    = 4
SEL_Y    = 5
SEL_Z    = 6
SEL_W    = 7

FP32_ONE = 0x3F800000


def format_valid(dfmt):
    return dfmt in FORMATS


def element_bytes(dfmt):
    return FORMATS[dfmt][0] if dfmt in FORMATS else 0


def component_count(dfmt):
    return FORMATS[dfmt][1] if dfmt in FORMATS else 0


def component_bits(dfmt):
    return FORMATS[dfmt][2] if dfmt in FORMATS else 0


def number_format(nfmt):
    return nfmt if nfmt <= NFMT_FLOAT else NFMT_UINT


def dword_sizes(dfmt):
    size = element_bytes(dfmt)
    return [min(4, size - 4 * dword) for dword in range((size + 3) // 4)]


def component_dword(dfmt, component):
    return component * component_bits(dfmt) // 32


# ----------------------------------------------------------------------------
# Exact binary floating point
# ----------------------------------------------------------------------------
def power_of_two(exponent):
    return Fraction(1 << exponent) if exponent >= 0 else Fraction(1, 1 << -exponent)


def round_half_even(value):
    whole = value.numerator // value.denominator
    rest = value - whole
    if rest > HALF or (rest == HALF and whole & 1):
        whole += 1
    return whole


def decode_float(bits, exponent_bits, mantissa_bits):
    """Return (sign, kind, magnitude) with kind 'finite', 'inf' or 'nan'."""
    sign = (bits >> (exponent_bits + mantissa_bits)) & 1
    exponent = (bits >> mantissa_bits) & ((1 << exponent_bits) - 1)
    mantissa = bits & ((1 << mantissa_bits) - 1)
    bias = (1 << (exponent_bits - 1)) - 1

    if exponent == (1 << exponent_bits) - 1:
        return sign, ("nan" if mantissa else "inf"), None
    if exponent == 0:
        return sign, "finite", mantissa * power_of_two(1 - bias - mantissa_bits)
    significand = (1 << mantissa_bits) | mantissa
    return sign, "finite", significand * power_of_two(exponent - bias - mantissa_bits)


def encode_float(sign, magnitude, exponent_bits, mantissa_bits):
    """Round an exact magnitude to nearest even; overflow gives infinity."""
    bias = (1 << (exponent_bits - 1)) - 1
    exponent_all_ones = (1 << exponent_bits) - 1
    sign_bit = sign << (exponent_bits + mantissa_bits)
    if magnitude == 0:
        return sign_bit

    # floor(log2(magnitude)), held at the denormal exponent
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if power_of_two(exponent) > magnitude:
        exponent -= 1
    exponent = max(exponent, 1 - bias)

    significand = round_half_even(magnitude / power_of_two(exponent - mantissa_bits))
    if significand == 2 << mantissa_bits:
        significand >>= 1
        exponent += 1

    if significand >> mantissa_bits:
        biased = exponent + bias
    else:
        biased = 0
    if biased >= exponent_all_ones:
        return sign_bit | (exponent_all_ones << mantissa_bits)
    return sign_bit | (biased << mantissa_bits) | (significand & ((1 << mantissa_bits) - 1))


def fraction_to_fp32(value):
    return encode_float(1 if value < 0 else 0, abs(value), 8, 23)


def fp32_to_fraction(bits):
    sign, kind, magnitude = decode_float(bits, 8, 23)
    if kind != "finite":
        raise ValueError("not a finite FP32 value: %08x" % bits)
    return -magnitude if sign else magnitude


def fp16_to_fp32(bits):
    sign, kind, magnitude = decode_float(bits, 5, 10)
    if kind == "nan":
        return (sign << 31) | 0x7FC00000 | ((bits & 0x3FF) << 13)
    if kind == "inf":
        return (sign << 31) | 0x7F800000
    return encode_float(sign, magnitude, 8, 23)


def fp32_to_fp16(bits):
    sign, kind, magnitude = decode_float(bits, 8, 23)
    if kind == "nan":
        return 0x7E00
    if kind == "inf":
        return (sign << 15) | 0x7C00
    return encode_float(sign, magnitude, 5, 10)


def to_signed(raw, bits):
    return raw - (1 << bits) if raw >> (bits - 1) else raw


# ----------------------------------------------------------------------------
# Load conversion
# ----------------------------------------------------------------------------
def unpack_component(raw, bits, nfmt):
    """Convert one source component to its 32-bit lane value."""
    nfmt = number_format(nfmt)
    if bits == 32:
        return raw

    if nfmt == NFMT_UNORM:
        return fraction_to_fp32(Fraction(raw, (1 << bits) - 1))
    if nfmt == NFMT_SNORM:
        value = Fraction(to_signed(raw, bits), (1 << (bits - 1)) - 1)
        return fraction_to_fp32(max(value, Fraction(-1)))
    if nfmt == NFMT_SINT:
        return to_signed(raw, bits) & 0xFFFFFFFF
    if nfmt == NFMT_FLOAT and bits == 16:
        return fp16_to_fp32(raw)
    return raw


def one_value(nfmt):
    if number_format(nfmt) in (NFMT_UNORM, NFMT_SNORM, NFMT_FLOAT):
        return FP32_ONE
    return 1


def source_components(dfmt, nfmt, element):
    """Converted components X, Y, Z, W of a little-endian element; 0 where absent."""
    bits = component_bits(dfmt)
    values = [0, 0, 0, 0]
    for component in range(component_count(dfmt)):
        raw = (element >> (component * bits)) & ((1 << bits) - 1)
        values[component] = unpack_component(raw, bits, nfmt)
    return values


def swizzle(code, components, nfmt):
    if code == SEL_ONE:
        return one_value(nfmt)
    if code >= SEL_X:
        return components[code - SEL_X]
    return 0


def load_element(dfmt, nfmt, dst_sel, element, oob=0):
    # A lane whose first dword is out of bounds writes 0 in every component,
    # ONE included. Only the later dwords of a lane that ends past the record
    # can be out of bounds alone, and those keep ONE.
    ncomp = component_count(dfmt)
    if oob & 1 or ncomp == 0:
        return [0, 0, 0, 0]

    components = source_components(dfmt, nfmt, element)
    for component in range(ncomp):
        if (oob >> component_dword(dfmt, component)) & 1:
            components[component] = 0

    outputs = [0, 0, 0, 0]
    for beat in range(ncomp):
        outputs[beat] = swizzle(dst_sel[beat], components, nfmt)
    return outputs


# ----------------------------------------------------------------------------
# Store conversion
# ----------------------------------------------------------------------------
def pack_component(value, bits, nfmt):
    """Convert one 32-bit store data component to its stored field."""
    nfmt = number_format(nfmt)
    field_mask = (1 << bits) - 1
    if bits == 32:
        return value

    if nfmt in (NFMT_UNORM, NFMT_SNORM):
        sign, kind, magnitude = decode_float(value, 8, 23)
        if kind == "nan":
            return 0
        if kind == "inf":
            magnitude = Fraction(1)
        real = -magnitude if sign else magnitude
        if nfmt == NFMT_UNORM:
            scaled = min(max(real, Fraction(0)), Fraction(1)) * ((1 << bits) - 1)
        else:
            scaled = min(max(real, Fraction(-1)), Fraction(1)) * ((1 << (bits - 1)) - 1)
        return round_half_even(scaled) & field_mask

    if nfmt == NFMT_FLOAT and bits == 16:
        return fp32_to_fp16(value)
    return value & field_mask


def store_element(dfmt, nfmt, data):
    """Little-endian element from store data components; component c to field c."""
    bits = component_bits(dfmt)
    element = 0
    for component in range(component_count(dfmt)):
        element |= pack_component(data[component], bits, nfmt) << (component * bits)
    return element


# ----------------------------------------------------------------------------
# Address generation and bound check
# ----------------------------------------------------------------------------
def element_address(base, stride, idxen, offset, value):
    if idxen:
        return (base + value * stride + offset) & ADDRESS_MASK
    return (base + value + offset) & ADDRESS_MASK


def out_of_bounds(num_records, idxen, offset, bound_en, dfmt, value):
    """One bit per element dword, set when that dword is out of bounds.

    An invalid format is taken as an element of one dword that is always
    out of bounds, whatever BOUND_EN, so each active lane counts once.
    """
    if not format_valid(dfmt):
        return 1
    sizes = dword_sizes(dfmt)
    if not bound_en:
        return 0

    if idxen:
        return (1 << len(sizes)) - 1 if value >= num_records else 0
    oob = 0
    for dword, size in enumerate(sizes):
        if value + offset + 4 * dword + size > num_records:
            oob |= 1 << dword
    return oob


@dataclass(frozen=True)
class DwordSplit:
    sector: int
    offset: int
    size: int
    straddle: bool
    next_sector: int
    first_size: int


def split_dword(address, dword, size):
    """Sector, offset and straddle decision of one element dword."""
    start = (address + 4 * dword) & ADDRESS_MASK
    sector = start >> 5
    offset = start & (SECTOR_BYTES - 1)
    straddle = offset + size > SECTOR_BYTES
    return DwordSplit(
        sector=sector,
        offset=offset,
        size=size,
        straddle=straddle,
        next_sector=(sector + 1) & SECTOR_MASK,
        first_size=SECTOR_BYTES - offset if straddle else size,
    )


def split_element(dfmt, address):
    return [split_dword(address, dword, size) for dword, size in enumerate(dword_sizes(dfmt))]


# ----------------------------------------------------------------------------
# Descriptor and command
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Descriptor:
    base: int
    stride: int
    num_records: int
    dfmt: int
    nfmt: int
    dst_sel: tuple = (SEL_X, SEL_Y, SEL_Z, SEL_W)


@dataclass(frozen=True)
class Command:
    idxen: int
    offset: int
    dst: int = 0
    bound_en: int = 1


def pack_dst_sel(dst_sel):
    return dst_sel[0] | dst_sel[1] << 3 | dst_sel[2] << 6 | dst_sel[3] << 9


def unpack_dst_sel(field):
    return tuple((field >> (3 * position)) & 7 for position in range(4))


def decode_descriptor(bits):
    return Descriptor(
        base=bits & ADDRESS_MASK,
        stride=(bits >> 48) & 0x3FFF,
        num_records=(bits >> 64) & 0xFFFFFFFF,
        dfmt=(bits >> 96) & 0xF,
        nfmt=(bits >> 100) & 0x7,
        dst_sel=unpack_dst_sel((bits >> 104) & 0xFFF),
    )


def encode_descriptor(descriptor):
    return (descriptor.base & ADDRESS_MASK
            | (descriptor.stride & 0x3FFF) << 48
            | (descriptor.num_records & 0xFFFFFFFF) << 64
            | (descriptor.dfmt & 0xF) << 96
            | (descriptor.nfmt & 0x7) << 100
            | pack_dst_sel(descriptor.dst_sel) << 104)


# ----------------------------------------------------------------------------
# Partition operations
# ----------------------------------------------------------------------------
def walk_order(dfmt, num_slots=2):
    """(lane, dword) pairs in the order the address slots move them."""
    order = []
    dwords = max(1, len(dword_sizes(dfmt)))
    for group in range(0, LANES, num_slots):
        lanes = range(group, min(group + num_slots, LANES))
        for dword in range(dwords):
            order.extend((lane, dword) for lane in lanes)
    return order


def lane_addresses(descriptor, command, lane_values, lane_mask):
    """Element address and out-of-bounds bits of every active lane, and their total."""
    lane_address = [0] * LANES
    lane_oob = [0] * LANES
    oob_dwords = 0
    for lane in range(LANES):
        if not (lane_mask >> lane) & 1:
            continue
        lane_address[lane] = element_address(descriptor.base, descriptor.stride, command.idxen,
                                             command.offset, lane_values[lane])
        lane_oob[lane] = out_of_bounds(descriptor.num_records, command.idxen, command.offset,
                                       command.bound_en, descriptor.dfmt, lane_values[lane])
        oob_dwords += bin(lane_oob[lane]).count("1")
    return lane_address, lane_oob, oob_dwords


def read_requests(descriptor, command, lane_values, lane_mask, num_slots=2):
    """Sector read requests of one partition's load, in order, under the merge rule.

    A dword merges into an entry of an earlier slot in its row, its own
    slot's last sector in the lane group, or the previous row's last sector.
    A straddling dword needs entries A and A+1, so it takes a new pair unless
    its first sector's entry is followed by its second sector's entry, or is
    the newest entry, in which case only the second sector is requested.
    Returns (sector, entry) pairs with entries counted from 0 without wrap.
    """
    dfmt = descriptor.dfmt
    sizes = dword_sizes(dfmt)
    lane_address, lane_oob, _ = lane_addresses(descriptor, command, lane_values, lane_mask)
    requests = []
    previous_row_last = None

    for group in range(0, LANES, num_slots):
        slot_last = {}
        for dword in range(len(sizes)):
            row_parts = []
            row_last = None
            for slot, lane in enumerate(range(group, min(group + num_slots, LANES))):
                if not (lane_mask >> lane) & 1 or (lane_oob[lane] >> dword) & 1:
                    continue

                # merge candidates
                known = {}
                for part in [previous_row_last, slot_last.get(slot)] + row_parts:
                    if part is not None:
                        known.setdefault(part[0], set()).add(part[1])

                split = split_dword(lane_address[lane], dword, sizes[dword])
                first = known.get(split.sector, set())
                second = known.get(split.next_sector, set())
                newest = len(requests) - 1
                if not split.straddle:
                    if first:
                        entry = max(first)
                    else:
                        entry = newest + 1
                        requests.append((split.sector, entry))
                    parts = [(split.sector, entry)]
                else:
                    adjacent = [entry for entry in first if entry + 1 in second]
                    if adjacent:
                        entry = max(adjacent)
                    elif newest in first:
                        entry = newest
                        requests.append((split.next_sector, entry + 1))
                    else:
                        entry = newest + 1
                        requests.append((split.sector, entry))
                        requests.append((split.next_sector, entry + 1))
                    parts = [(split.sector, entry), (split.next_sector, entry + 1)]

                row_parts.extend(parts)
                slot_last[slot] = parts[-1]
                row_last = parts[-1]
            if row_last is not None:
                previous_row_last = row_last
    return requests


@dataclass
class LoadResult:
    beats: list
    oob_dwords: int
    sectors: list


def load_partition(descriptor, command, lane_values, lane_mask, read_sector, num_slots=2):
    """Writeback beats of one partition's load.

    read_sector(sector) returns the 32 bytes of a sector. beats holds
    (wb_reg, wb_mask, eight lane values) for each component, and sectors
    lists every sector read, in walk order of first use.
    """
    dfmt = descriptor.dfmt
    esize = element_bytes(dfmt)
    lane_address, lane_oob, oob_dwords = lane_addresses(descriptor, command, lane_values, lane_mask)

    # sectors in walk order
    sectors = []
    for lane, dword in walk_order(dfmt, num_slots):
        if not (lane_mask >> lane) & 1 or (lane_oob[lane] >> dword) & 1:
            continue
        split = split_dword(lane_address[lane], dword, dword_sizes(dfmt)[dword])
        for sector in ([split.sector, split.next_sector] if split.straddle else [split.sector]):
            if sector not in sectors:
                sectors.append(sector)

    # element bytes and conversion
    lane_outputs = []
    for lane in range(LANES):
        if not (lane_mask >> lane) & 1:
            lane_outputs.append([0, 0, 0, 0])
            continue
        element = 0
        for position in range(esize):
            if (lane_oob[lane] >> (position // 4)) & 1:
                continue
            byte_address = (lane_address[lane] + position) & ADDRESS_MASK
            byte = read_sector(byte_address >> 5)[byte_address & (SECTOR_BYTES - 1)]
            element |= byte << (8 * position)
        lane_outputs.append(load_element(dfmt, descriptor.nfmt, descriptor.dst_sel, element,
                                         lane_oob[lane]))

    beats = []
    for beat in range(component_count(dfmt)):
        beats.append(((command.dst + beat) & 0xFF, lane_mask & 0xFF,
                      [lane_outputs[lane][beat] for lane in range(LANES)]))
    return LoadResult(beats=beats, oob_dwords=oob_dwords, sectors=sectors)


@dataclass
class SectorWrite:
    sector: int
    data: int
    mask: int
    free_mask: int


@dataclass
class StoreResult:
    writes: list
    oob_dwords: int


def store_partition(descriptor, command, lane_values, lane_mask, data, num_slots=2):
    """Sector writes of one partition's store, one for each sector touched.

    data[c][lane] is store data component c of a lane. free_mask marks the
    bytes that two lanes write with different values, where either lane's
    byte is a correct result.
    """
    dfmt = descriptor.dfmt
    sizes = dword_sizes(dfmt)
    lane_address, lane_oob, oob_dwords = lane_addresses(descriptor, command, lane_values, lane_mask)
    lane_element = []
    for lane in range(LANES):
        components = [data[component][lane] for component in range(4)]
        lane_element.append(store_element(dfmt, descriptor.nfmt, components))

    # byte placement and gathering
    writes = {}
    for lane, dword in walk_order(dfmt, num_slots):
        if not (lane_mask >> lane) & 1 or (lane_oob[lane] >> dword) & 1:
            continue
        for position in range(4 * dword, 4 * dword + sizes[dword]):
            byte_address = (lane_address[lane] + position) & ADDRESS_MASK
            sector = byte_address >> 5
            lane_byte = byte_address & (SECTOR_BYTES - 1)
            value = (lane_element[lane] >> (8 * position)) & 0xFF
            write = writes.setdefault(sector, SectorWrite(sector, 0, 0, 0))
            if (write.mask >> lane_byte) & 1:
                if (write.data >> (8 * lane_byte)) & 0xFF != value:
                    write.free_mask |= 1 << lane_byte
                write.data &= ~(0xFF << (8 * lane_byte))
            write.data |= value << (8 * lane_byte)
            write.mask |= 1 << lane_byte
    return StoreResult(writes=list(writes.values()), oob_dwords=oob_dwords)
