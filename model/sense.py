# =============================================================================
# sense.py : sense slice patterns from 32-bit descriptors
# =============================================================================
#
# A descriptor holds a seed in bits 31..8 and a density code in bits 7..0.
# The testbench expands descriptors with the same hash, so both sides agree
# on every failing bit without storing slices.

MASK32 = 0xFFFFFFFF
SLICE_BITS = 512
SLICES_PER_PAGE = 256
SECTORS = 16

LAST_SECTOR = 253
DENSE_RANDOM = 254
ALL_ONES = 255
MAX_POSITIONS = 200


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


def descriptor(seed, density):
    if not (density <= MAX_POSITIONS or density in (LAST_SECTOR, DENSE_RANDOM, ALL_ONES)):
        raise ValueError(f"density code {density} is not defined")
    return (seed & 0xFFFFFF) << 8 | density


def slice_bits(desc, index):
    """Failing bits of slice `index` as a 512-bit integer."""
    seed = desc >> 8
    density = desc & 0xFF
    if density == ALL_ONES:
        return (1 << SLICE_BITS) - 1
    if density == LAST_SECTOR:
        return (1 << SLICE_BITS) - 1 if index >= SLICES_PER_PAGE - SLICES_PER_PAGE // SECTORS else 0
    if density == DENSE_RANDOM:
        value = 0
        for word in range(16):
            value |= mix32(seed ^ mix32(0x10000 | index << 4 | word)) << (32 * word)
        return value
    value = 0
    for j in range(density):
        value |= 1 << (mix32(seed ^ mix32(index << 8 | j)) & (SLICE_BITS - 1))
    return value


def sector_totals(desc, constant=False):
    """Sector totals of one page; a constant array repeats slice 0."""
    totals = [0] * SECTORS
    for index in range(SLICES_PER_PAGE):
        bits = slice_bits(desc, 0 if constant else index)
        totals[index // 16] += bin(bits).count("1")
    return totals
