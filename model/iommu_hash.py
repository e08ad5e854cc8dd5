"""Keyed index hash of the TLB ways, as rtl/iommu_hash.sv computes it."""

SBOX = (0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD, 0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2)

# Hex digits of pi, 13 a way
WAY_CONSTANTS = (0x243F6A8885A30, 0x8D313198A2E03, 0x707344A409382, 0x2299F31D0082E)


def index(context, vpn, key, way):
    """Return (bank, row) of (context, vpn) in TLB way `way` under the 64-bit `key`."""
    mask52 = (1 << 52) - 1
    whitened = ((context << 36) | vpn) ^ (key & mask52) ^ WAY_CONSTANTS[way]

    first = 0
    for n in range(13):
        first |= SBOX[(whitened >> (4 * n)) & 0xF] << (4 * n)

    permuted = 0
    for i in range(52):
        permuted |= ((first >> i) & 1) << (13 * (i % 4) + i // 4)

    high_key = key >> 52
    second = 0
    for n in range(13):
        nibble = ((permuted >> (4 * n)) & 0xF) ^ ((high_key >> (4 * (n % 3))) & 0xF)
        second |= SBOX[nibble] << (4 * n)

    folded = 0
    for j in range(52):
        folded ^= ((second >> j) & 1) << (j % 9)

    return folded >> 8, folded & 0xFF
