"""Baseline entropy coder for restart segments"""

from dataclasses import dataclass, field

LUMA = 0
CB = 1
CR = 2

# Blocks of one 4:2:0 MCU and their Huffman tables (DC, AC)
MCU_COMPONENTS = (LUMA, LUMA, LUMA, LUMA, CB, CR)
TABLES_OF = {LUMA: (0, 1), CB: (2, 3), CR: (2, 3)}

EOB = 0x00
ZRL = 0xF0


def _zigzag():
    order = []
    for diagonal in range(15):
        cells = [(row, diagonal - row) for row in range(8) if 0 <= diagonal - row < 8]
        if diagonal % 2 == 0:
            cells.reverse()
        order.extend(row * 8 + column for row, column in cells)
    return tuple(order)


# Natural (row-major) index of each zigzag position
ZIGZAG = _zigzag()


def category(value):
    return abs(value).bit_length()


def magnitude_bits(value, size):
    return value if value >= 0 else value + (1 << size) - 1


def extend(bits, size):
    if size == 0:
        return 0
    if bits >> (size - 1):
        return bits
    return bits - (1 << size) + 1


@dataclass
class Block:
    component: int
    dc_diff: int
    ac: list = field(default_factory=lambda: [0] * 63)

    def symbols(self):
        """Return (table role, symbol, magnitude, size) in coding order."""
        result = []
        size = category(self.dc_diff)
        if size > 11:
            raise ValueError("DC difference out of range")
        result.append(("dc", size, magnitude_bits(self.dc_diff, size), size))
        run = 0
        last = max((k for k in range(63) if self.ac[k]), default=-1)
        for k in range(last + 1):
            value = self.ac[k]
            if value == 0:
                run += 1
                continue
            while run > 15:
                result.append(("ac", ZRL, 0, 0))
                run -= 16
            size = category(value)
            if size > 10:
                raise ValueError("AC value out of range")
            result.append(("ac", run << 4 | size, magnitude_bits(value, size), size))
            run = 0
        if last < 62:
            result.append(("ac", EOB, 0, 0))
        return result


@dataclass
class SymbolMark:
    table: int
    symbol: int
    start: int
    code_end: int
    end: int


@dataclass
class EncodedSegment:
    data: bytes
    plain: bytes
    marks: list
    block_ends: list
    stuffed_end: list

    def stuffed_length(self, plain_bytes):
        """Stuffed length of the first plain_bytes bytes."""
        return self.stuffed_end[plain_bytes - 1] if plain_bytes else 0


class SegmentEncoder:
    def __init__(self, tables):
        self.codes = [table.encoder() for table in tables]
        self.bits = bytearray()
        self.marks = []
        self.block_ends = []

    def put(self, value, length):
        for position in range(length - 1, -1, -1):
            self.bits.append((value >> position) & 1)

    def symbol(self, table, symbol, magnitude, size):
        if symbol not in self.codes[table]:
            raise KeyError("symbol 0x%02x is not in table %d" % (symbol, table))
        code, length = self.codes[table][symbol]
        start = len(self.bits)
        self.put(code, length)
        self.put(magnitude, size)
        self.marks.append(SymbolMark(table, symbol, start, start + length, len(self.bits)))

    def block(self, block):
        dc_table, ac_table = TABLES_OF[block.component]
        for role, symbol, magnitude, size in block.symbols():
            self.symbol(dc_table if role == "dc" else ac_table, symbol, magnitude, size)
        self.block_ends.append(len(self.bits))

    def raw(self, value, length):
        self.put(value, length)

    def finish(self):
        # Fill with ones to the byte boundary
        while len(self.bits) % 8:
            self.bits.append(1)
        plain = bytes(
            int("".join(str(bit) for bit in self.bits[i:i + 8]), 2) for i in range(0, len(self.bits), 8)
        )
        data = bytearray()
        stuffed_end = []
        for byte in plain:
            data.append(byte)
            if byte == 0xFF:
                data.append(0x00)
            stuffed_end.append(len(data))
        return EncodedSegment(bytes(data), plain, self.marks, self.block_ends, stuffed_end)


def encode_segment(tables, blocks):
    encoder = SegmentEncoder(tables)
    for block in blocks:
        encoder.block(block)
    return encoder.finish()


def block_coefficients(blocks):
    """Zigzag coefficients of each block after DC prediction, 16-bit wrap."""
    predictor = [0, 0, 0]
    result = []
    for block in blocks:
        value = predictor[block.component] + block.dc_diff
        value = ((value + 0x8000) & 0xFFFF) - 0x8000
        predictor[block.component] = value
        result.append([value] + list(block.ac))
    return result
