"""Model self-test"""

import random

from .cases import LongCodeProfile, MEDIUM, SPARSE, WORKLOAD, random_quant, tables_for
from .feeder import OK, SHORT, ImageLookup, ModelError, bf16, decode_segment, tensor_lines
from .huffman import (ANNEX_K_CHROMA_AC, ANNEX_K_CHROMA_DC, ANNEX_K_LUMA_AC, ANNEX_K_LUMA_DC,
                      ANNEX_K_TABLES, STORE_LINE, TABLE_NAMES, build_table, compile_image)
from .jpeg import MCU_COMPONENTS, ZIGZAG, SegmentEncoder, block_coefficients


class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            if self.failures <= 10:
                print("selftest: FAIL " + message, flush=True)


def break_image(lines):
    """Corrupt one long-code symbol and one first-level length."""
    lines = list(lines)
    lines[STORE_LINE] ^= 0x5A
    lines[0x40] ^= 1 << (32 * 1 + 24)
    return lines


def bf16_reference(value):
    # Round with integers only, to check the float path
    if value == 0:
        return 0
    sign = 0x8000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.bit_length() - 1
    shift = exponent - 7
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 256:
            kept = 128
            exponent += 1
    else:
        kept = magnitude << -shift
    return sign | (exponent + 127) << 7 | (kept & 0x7F)


def check_annex_k(checker):
    print("selftest: Annex K tables", flush=True)
    pairs = {run << 4 | size for run in range(16) for size in range(1, 11)} | {0x00, 0xF0}
    for table in (ANNEX_K_LUMA_AC, ANNEX_K_CHROMA_AC):
        checker.expect(set(table.values) == pairs, "AC table does not hold every run/size pair")
    for table in (ANNEX_K_LUMA_DC, ANNEX_K_CHROMA_DC):
        checker.expect(set(table.values) == set(range(12)), "DC table does not hold sizes 0 to 11")
    known = [
        (ANNEX_K_LUMA_DC, 0x00, "00"),
        (ANNEX_K_LUMA_DC, 0x0B, "111111110"),
        (ANNEX_K_CHROMA_DC, 0x0B, "11111111110"),
        (ANNEX_K_LUMA_AC, 0x00, "1010"),
        (ANNEX_K_LUMA_AC, 0xF0, "11111111001"),
        (ANNEX_K_LUMA_AC, 0x01, "00"),
        (ANNEX_K_CHROMA_AC, 0x00, "00"),
        (ANNEX_K_CHROMA_AC, 0xF0, "1111111010"),
    ]
    for table, symbol, text in known:
        code, length = table.encoder()[symbol]
        checker.expect(format(code, "0%db" % length) == text, "code of 0x%02x is not %s" % (symbol, text))


def check_image(checker, tables, label, broken, rng):
    image = compile_image(tables)
    if broken:
        image = break_image(image)
    lookup = ImageLookup(image)
    codes = 0
    long_codes = 0
    for index, table in enumerate(tables):
        for symbol, code, length in table.codes():
            fills = (0, (1 << (16 - length)) - 1, rng.getrandbits(16 - length))
            for fill in fills:
                window = code << (16 - length) | fill
                found = lookup.lookup(index, window)
                checker.expect(found == (length, symbol), "%s %s: code %s gives %s, expected %s" % (
                    label, TABLE_NAMES[index], format(code, "0%db" % length), found, (length, symbol)))
            codes += 1
            long_codes += length > 8
    print("selftest: image of %s, %d codes, %d of 9 to 16 bits" % (label, codes, long_codes), flush=True)


def check_round_trip(checker, trials, broken, rng):
    profiles = (MEDIUM, SPARSE, WORKLOAD)
    symbols = 0
    for trial in range(trials):
        profile = profiles[trial % 3]
        blocks = [profile.block(rng, component) for _ in range(rng.randint(1, 5)) for component in MCU_COMPONENTS]
        if trial % 4 == 0:
            tables = ANNEX_K_TABLES
            blocks = [LongCodeProfile(tables).block(rng, block.component) if rng.random() < 0.3 else block
                      for block in blocks]
        else:
            tables = tables_for(blocks, max_length=(8, 10, 12, 16)[trial % 4])
        encoder = SegmentEncoder(tables)
        for block in blocks:
            encoder.block(block)
        encoded = encoder.finish()
        image = compile_image(tables)
        if broken:
            image = break_image(image)
        lookup = ImageLookup(image)
        mcus = len(blocks) // 6
        try:
            result = decode_segment(encoded.data, lookup, mcus)
        except ModelError as error:
            checker.expect(False, "trial %d: %s" % (trial, error))
            continue
        wanted = block_coefficients(blocks)
        checker.expect(result.status == OK and result.blocks == wanted,
                       "trial %d decodes %d of %d blocks with status %d" % (
                           trial, sum(a == b for a, b in zip(result.blocks, wanted)), len(wanted), result.status))
        checker.expect(result.symbols == len(encoded.marks), "trial %d counts %d symbols, expected %d" % (
            trial, result.symbols, len(encoded.marks)))
        symbols += result.symbols

        # Cut the last two bytes, which must end the segment SHORT
        if len(encoded.plain) > 2 and encoded.plain[-2] != 0xFF:
            cut = encoded.data[:encoded.stuffed_length(len(encoded.plain) - 2)]
            try:
                status = decode_segment(cut, lookup, mcus).status
            except ModelError:
                status = None
            checker.expect(status == SHORT or broken, "trial %d: truncated segment ends %s" % (trial, status))
        if trial % 50 == 49:
            print("selftest: %d random segments, %d symbols" % (trial + 1, symbols), flush=True)


def check_bf16(checker, rng):
    values = list(range(-70000, 70000, 7)) + [rng.randint(-(1 << 23), 1 << 23) for _ in range(20000)]
    values += [257, 259, 32767 * 255, -32768 * 255]
    for value in values:
        checker.expect(bf16(value) == bf16_reference(value), "BF16 of %d" % value)
    checker.expect(bf16(257) == 0x4380 and bf16(259) == 0x4382 and bf16(-1) == 0xBF80, "BF16 examples")
    print("selftest: BF16 rounding, %d values" % len(values), flush=True)


def check_lines(checker, rng):
    quant = random_quant(rng)
    coefficients = [rng.randint(-1023, 1023) for _ in range(64)]
    lines = tensor_lines(coefficients, quant)
    for k in range(64):
        natural = ZIGZAG[k]
        field = (lines[natural // 32] >> (16 * (natural % 32))) & 0xFFFF
        checker.expect(field == bf16(coefficients[k] * quant[k]), "tensor line field of zigzag %d" % k)
    print("selftest: de-zigzag into tensor lines", flush=True)


def run(trials=200, broken=False, seed=1):
    rng = random.Random(seed)
    checker = Checker()
    if broken:
        print("selftest: the lookup image is corrupted on purpose", flush=True)
    check_annex_k(checker)
    check_image(checker, ANNEX_K_TABLES, "Annex K", broken, rng)
    for max_length in (8, 12, 16):
        counts = {symbol: rng.randint(1, 1000) ** 2 for symbol in rng.sample(range(256), 160)}
        table = build_table(counts, max_length)
        checker.expect(table.max_length <= max_length, "built table exceeds %d bits" % max_length)
        check_image(checker, (table, table, table, table), "a built %d-bit table" % max_length, broken, rng)
    check_round_trip(checker, trials, broken, rng)
    check_bf16(checker, rng)
    check_lines(checker, rng)
    print("selftest: %d checks, %d failed" % (checker.checks, checker.failures), flush=True)
    return checker.failures == 0
