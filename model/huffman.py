"""Huffman tables and the lookup image"""

import heapq
from dataclasses import dataclass

IMAGE_LINES = 512
FIRST_LEVEL_LINES = 256
END_LINE = 256
OFFSET_LINE = 260
STORE_LINE = 264
STORE_BYTES = (IMAGE_LINES - STORE_LINE) * 16

ENTRY_HIT = 1 << 31
ENTRY_LONG = 1 << 30

TABLE_NAMES = ("luma DC", "luma AC", "chroma DC", "chroma AC")


class TableError(ValueError):
    pass


@dataclass(frozen=True)
class HuffmanTable:
    bits: tuple
    values: tuple

    def __post_init__(self):
        if len(self.bits) != 16:
            raise TableError("BITS must hold 16 counts")
        if sum(self.bits) != len(self.values):
            raise TableError("BITS and HUFFVAL disagree")
        if len(set(self.values)) != len(self.values):
            raise TableError("HUFFVAL repeats a symbol")
        self.codes()

    def codes(self):
        """Return (symbol, code, length) in HUFFVAL order."""
        result = []
        code = 0
        index = 0
        for length in range(1, 17):
            for _ in range(self.bits[length - 1]):
                if code >= (1 << length) - 1:
                    raise TableError("code space overflows or uses the all-ones code")
                result.append((self.values[index], code, length))
                code += 1
                index += 1
            code <<= 1
        return result

    def encoder(self):
        return {symbol: (code, length) for symbol, code, length in self.codes()}

    @property
    def max_length(self):
        return max(length for _, _, length in self.codes())

    def first_codes(self):
        """Return first[l] and end[l] for l = 1 to 16, index 0 unused."""
        first = [0] * 18
        end = [0] * 17
        for length in range(1, 17):
            end[length] = first[length] + self.bits[length - 1]
            first[length + 1] = end[length] << 1
        return first[:17], end


def _range(start, stop):
    return tuple(range(start, stop))


# Standard tables of JPEG Annex K.3 to K.6
ANNEX_K_LUMA_DC = HuffmanTable(
    bits=(0, 1, 5, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0),
    values=_range(0, 12),
)

ANNEX_K_CHROMA_DC = HuffmanTable(
    bits=(0, 3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0),
    values=_range(0, 12),
)

ANNEX_K_LUMA_AC = HuffmanTable(
    bits=(0, 2, 1, 3, 3, 2, 4, 3, 5, 5, 4, 4, 0, 0, 1, 0x7D),
    values=(
        0x01, 0x02, 0x03, 0x00, 0x04, 0x11, 0x05, 0x12,
        0x21, 0x31, 0x41, 0x06, 0x13, 0x51, 0x61, 0x07,
        0x22, 0x71, 0x14, 0x32, 0x81, 0x91, 0xA1, 0x08,
        0x23, 0x42, 0xB1, 0xC1, 0x15, 0x52, 0xD1, 0xF0,
        0x24, 0x33, 0x62, 0x72, 0x82, 0x09, 0x0A, 0x16,
        0x17, 0x18, 0x19, 0x1A, 0x25, 0x26, 0x27, 0x28,
        0x29, 0x2A, 0x34, 0x35, 0x36, 0x37, 0x38, 0x39,
        0x3A, 0x43, 0x44, 0x45, 0x46, 0x47, 0x48, 0x49,
        0x4A, 0x53, 0x54, 0x55, 0x56, 0x57, 0x58, 0x59,
        0x5A, 0x63, 0x64, 0x65, 0x66, 0x67, 0x68, 0x69,
        0x6A, 0x73, 0x74, 0x75, 0x76, 0x77, 0x78, 0x79,
        0x7A, 0x83, 0x84, 0x85, 0x86, 0x87, 0x88, 0x89,
        0x8A, 0x92, 0x93, 0x94, 0x95, 0x96, 0x97, 0x98,
        0x99, 0x9A, 0xA2, 0xA3, 0xA4, 0xA5, 0xA6, 0xA7,
        0xA8, 0xA9, 0xAA, 0xB2, 0xB3, 0xB4, 0xB5, 0xB6,
        0xB7, 0xB8, 0xB9, 0xBA, 0xC2, 0xC3, 0xC4, 0xC5,
        0xC6, 0xC7, 0xC8, 0xC9, 0xCA, 0xD2, 0xD3, 0xD4,
        0xD5, 0xD6, 0xD7, 0xD8, 0xD9, 0xDA, 0xE1, 0xE2,
        0xE3, 0xE4, 0xE5, 0xE6, 0xE7, 0xE8, 0xE9, 0xEA,
        0xF1, 0xF2, 0xF3, 0xF4, 0xF5, 0xF6, 0xF7, 0xF8,
        0xF9, 0xFA,
    ),
)

ANNEX_K_CHROMA_AC = HuffmanTable(
    bits=(0, 2, 1, 2, 4, 4, 3, 4, 7, 5, 4, 4, 0, 1, 2, 0x77),
    values=(
        0x00, 0x01, 0x02, 0x03, 0x11, 0x04, 0x05, 0x21,
        0x31, 0x06, 0x12, 0x41, 0x51, 0x07, 0x61, 0x71,
        0x13, 0x22, 0x32, 0x81, 0x08, 0x14, 0x42, 0x91,
        0xA1, 0xB1, 0xC1, 0x09, 0x23, 0x33, 0x52, 0xF0,
        0x15, 0x62, 0x72, 0xD1, 0x0A, 0x16, 0x24, 0x34,
        0xE1, 0x25, 0xF1, 0x17, 0x18, 0x19, 0x1A, 0x26,
        0x27, 0x28, 0x29, 0x2A, 0x35, 0x36, 0x37, 0x38,
        0x39, 0x3A, 0x43, 0x44, 0x45, 0x46, 0x47, 0x48,
        0x49, 0x4A, 0x53, 0x54, 0x55, 0x56, 0x57, 0x58,
        0x59, 0x5A, 0x63, 0x64, 0x65, 0x66, 0x67, 0x68,
        0x69, 0x6A, 0x73, 0x74, 0x75, 0x76, 0x77, 0x78,
        0x79, 0x7A, 0x82, 0x83, 0x84, 0x85, 0x86, 0x87,
        0x88, 0x89, 0x8A, 0x92, 0x93, 0x94, 0x95, 0x96,
        0x97, 0x98, 0x99, 0x9A, 0xA2, 0xA3, 0xA4, 0xA5,
        0xA6, 0xA7, 0xA8, 0xA9, 0xAA, 0xB2, 0xB3, 0xB4,
        0xB5, 0xB6, 0xB7, 0xB8, 0xB9, 0xBA, 0xC2, 0xC3,
        0xC4, 0xC5, 0xC6, 0xC7, 0xC8, 0xC9, 0xCA, 0xD2,
        0xD3, 0xD4, 0xD5, 0xD6, 0xD7, 0xD8, 0xD9, 0xDA,
        0xE2, 0xE3, 0xE4, 0xE5, 0xE6, 0xE7, 0xE8, 0xE9,
        0xEA, 0xF2, 0xF3, 0xF4, 0xF5, 0xF6, 0xF7, 0xF8,
        0xF9, 0xFA,
    ),
)

ANNEX_K_TABLES = (ANNEX_K_LUMA_DC, ANNEX_K_LUMA_AC, ANNEX_K_CHROMA_DC, ANNEX_K_CHROMA_AC)


def build_table(frequencies, max_length=16):
    """Build a length-limited table from symbol counts, as JPEG Annex K.2 does."""
    symbols = sorted(symbol for symbol, count in frequencies.items() if count > 0)
    if not symbols:
        raise TableError("no symbols")
    if len(symbols) + 1 > 1 << max_length:
        raise TableError("too many symbols for the length limit")

    # Size codes with one reserved symbol, which takes the all-ones code
    reserved = -1
    heap = [(frequencies[symbol], index, [symbol]) for index, symbol in enumerate(symbols)]
    heap.append((0, len(symbols), [reserved]))
    heapq.heapify(heap)
    sizes = {symbol: 0 for symbol in symbols}
    sizes[reserved] = 0
    order = len(heap)
    while len(heap) > 1:
        count_a, _, group_a = heapq.heappop(heap)
        count_b, _, group_b = heapq.heappop(heap)
        for symbol in group_a + group_b:
            sizes[symbol] += 1
        heapq.heappush(heap, (count_a + count_b, order, group_a + group_b))
        order += 1

    # Limit the lengths
    counts = [0] * 65
    for size in sizes.values():
        counts[size] += 1
    for length in range(64, max_length, -1):
        while counts[length] > 0:
            shorter = length - 2
            while counts[shorter] == 0:
                shorter -= 1
            counts[length] -= 2
            counts[length - 1] += 1
            counts[shorter + 1] += 2
            counts[shorter] -= 1

    # Drop the reserved code from the longest length
    longest = max_length
    while counts[longest] == 0:
        longest -= 1
    counts[longest] -= 1

    # Give the shortest codes to the most frequent symbols
    ranked = sorted(symbols, key=lambda symbol: (sizes[symbol], -frequencies[symbol], symbol))
    return HuffmanTable(bits=tuple(counts[1:17]), values=tuple(ranked))


def compile_image(tables):
    """Turn four DHT tables into the 512 lines of the lookup image."""
    if len(tables) != 4:
        raise TableError("the image holds exactly four tables")
    lines = [0] * IMAGE_LINES
    store = []

    for index, table in enumerate(tables):
        shift = 32 * index
        entries = [0] * FIRST_LEVEL_LINES

        # Fill the first level
        for symbol, code, length in table.codes():
            if length <= 8:
                entry = ENTRY_HIT | length << 24 | symbol << 16
                for address in range(code << (8 - length), (code + 1) << (8 - length)):
                    if entries[address]:
                        raise TableError("codes are not prefix-free")
                    entries[address] = entry
            else:
                address = code >> (length - 8)
                if entries[address] & ENTRY_HIT:
                    raise TableError("codes are not prefix-free")
                entries[address] = ENTRY_LONG
        for address, entry in enumerate(entries):
            lines[address] |= entry << shift

        # Fill the second level and the symbol store
        first, end = table.first_codes()
        by_length = {length: [] for length in range(9, 17)}
        for symbol, _, length in table.codes():
            if length > 8:
                by_length[length].append(symbol)
        position = len(store)
        for length in range(9, 17):
            if end[length] > 0xFFFF:
                raise TableError("end of length %d does not fit in 16 bits" % length)
            field = 16 * (length - 9)
            lines[END_LINE + index] |= end[length] << field
            lines[OFFSET_LINE + index] |= ((position - first[length]) & 0xFFFF) << field
            store.extend(by_length[length])
            position += len(by_length[length])

    if len(store) > STORE_BYTES:
        raise TableError("symbol store overflows")
    for index, symbol in enumerate(store):
        lines[STORE_LINE + index // 16] |= symbol << (8 * (index % 16))
    return lines


class ImageLookup:
    """Decode codes through a lookup image, as a decoder does."""

    def __init__(self, lines):
        if len(lines) != IMAGE_LINES:
            raise TableError("an image has %d lines" % IMAGE_LINES)
        self.first_level = [
            [(lines[address] >> (32 * index)) & 0xFFFFFFFF for address in range(FIRST_LEVEL_LINES)]
            for index in range(4)
        ]
        self.end = [[(lines[END_LINE + index] >> (16 * (length - 9))) & 0xFFFF for length in range(9, 17)]
                    for index in range(4)]
        self.offset = [[(lines[OFFSET_LINE + index] >> (16 * (length - 9))) & 0xFFFF for length in range(9, 17)]
                       for index in range(4)]
        self.store = bytes((lines[STORE_LINE + i // 16] >> (8 * (i % 16))) & 0xFF for i in range(STORE_BYTES))

    def lookup(self, index, window):
        """Return (length, symbol) for a 16-bit window.

        With no entry the symbol is None and the length is the number of
        window bits that decided it.
        """
        entry = self.first_level[index][window >> 8]
        if entry & ENTRY_HIT:
            return (entry >> 24) & 0xF, (entry >> 16) & 0xFF
        if not entry & ENTRY_LONG:
            return 8, None
        for length in range(9, 17):
            code = window >> (16 - length)
            if code < self.end[index][length - 9]:
                position = (code + self.offset[index][length - 9]) & 0xFFFF
                if position >= STORE_BYTES:
                    return length, None
                return length, self.store[position]
        return 16, None
