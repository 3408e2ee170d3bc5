"""Feeder reference model"""

import struct
from dataclasses import dataclass, field

from .huffman import IMAGE_LINES, ImageLookup
from .jpeg import MCU_COMPONENTS, TABLES_OF, ZIGZAG, EOB, ZRL, extend

OK = 0
BAD_CODE = 1
BAD_MARKER = 2
SHORT = 3
REJECTED = 4
ABORTED = 5
NO_SEGMENT = 6

STATUS_NAMES = ("OK", "BAD_CODE", "BAD_MARKER", "SHORT", "REJECTED", "ABORTED", "NO_SEGMENT")

KIND_TABLE = 1
KIND_DESCRIPTOR = 2
KIND_DATA = 3

TARGET_HUFFMAN = 0
TARGET_QUANT = 1

SEGMENT_BYTES_MAX = 8192
FULL_KEEP = 0xFFFF
QUANT_SLOTS = 8
QUANT_BEATS = 4
LINE_BYTES = 16
ADDRESS_MASK = 0xFFFFF


class ModelError(Exception):
    """Input that the interface leaves unspecified, or a malformed file."""


# Ingress file

@dataclass
class Beat:
    last: int
    keep: int
    data: int

    def header(self):
        return [(self.data >> (8 * lane)) & 0xFF for lane in range(16)]


@dataclass
class Reset:
    width: int


@dataclass
class Wait:
    cycles: int


@dataclass
class ExpectIdle:
    pass


def parse_ingress(text):
    events = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        try:
            if words[0] == "reset" and len(words) == 2:
                width = int(words[1])
                if width < 1:
                    raise ValueError
                events.append(Reset(width))
            elif words[0] == "wait" and len(words) == 2:
                events.append(Wait(int(words[1])))
            elif words == ["expect_idle"]:
                events.append(ExpectIdle())
            elif len(words) == 3 and words[0] in ("0", "1") and len(words[1]) == 4 and len(words[2]) == 32:
                events.append(Beat(int(words[0]), int(words[1], 16), int(words[2], 16)))
            else:
                raise ValueError
        except ValueError:
            raise ModelError("ingress line %d cannot be read: %r" % (number, line)) from None
    return events


@dataclass
class Packet:
    beats: list

    @property
    def header(self):
        return self.beats[0].header()

    @property
    def kind(self):
        return self.header[0]

    @property
    def payload(self):
        return self.beats[1:]

    def payload_bytes(self):
        # Take the last beat's keep bits as a count from lane 0, and every other beat whole
        result = bytearray()
        for index, beat in enumerate(self.payload):
            count = bin(beat.keep).count("1") if index == len(self.payload) - 1 else LINE_BYTES
            result.extend(beat.data.to_bytes(LINE_BYTES, "little")[:count])
        return bytes(result)


def packets(events, marks=False):
    """Group beats into whole packets; yield Packet or Reset, dropping cut packets.

    With marks, ExpectIdle events are passed on in their place as well.
    """
    current = []
    for event in events:
        if isinstance(event, Reset):
            current = []
            yield event
        elif isinstance(event, ExpectIdle):
            if marks:
                yield event
        elif isinstance(event, Beat):
            current.append(event)
            if event.last:
                yield Packet(current)
                current = []
    if current:
        raise ModelError("the ingress ends inside a packet")


# Numbers

def bf16(value):
    """Round an integer to BF16, nearest with ties to even."""
    if value == 0:
        return 0
    if abs(value) >= 1 << 24:
        raise ModelError("product out of the exact float32 range")
    single = struct.unpack(">I", struct.pack(">f", float(value)))[0]
    single += 0x7FFF + ((single >> 16) & 1)
    return (single >> 16) & 0xFFFF


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


# Segment decode

class _OutOfData(Exception):
    pass


class _BadCode(Exception):
    pass


def unstuff(data):
    """Return the data bytes before any marker and whether a marker ended them."""
    plain = bytearray()
    index = 0
    while index < len(data):
        byte = data[index]
        if byte != 0xFF:
            plain.append(byte)
            index += 1
        elif index + 1 < len(data) and data[index + 1] == 0x00:
            plain.append(0xFF)
            index += 2
        else:
            return bytes(plain), True
    return bytes(plain), False


@dataclass
class DecodeResult:
    status: int
    blocks: list
    symbols: int = 0
    bits: int = 0
    long_codes: int = 0
    code_lengths: dict = field(default_factory=dict)


def decode_segment(data, image, mcus, closed=True):
    """Decode segment bytes through a lookup image.

    Returns the zigzag coefficients (after DC prediction) of every block
    completed. An open segment stops without error where its data ends.
    """
    plain, marker = unstuff(data)
    total = 8 * len(plain)
    value = int.from_bytes(plain, "big") if plain else 0
    position = 0
    result = DecodeResult(OK, [])

    def window():
        # Read 16 bits, ones beyond the data
        available = total - position
        if available >= 16:
            return (value >> (available - 16)) & 0xFFFF
        bits = value & ((1 << available) - 1) if available > 0 else 0
        return ((bits << (16 - available)) | ((1 << (16 - available)) - 1)) & 0xFFFF

    def take(count):
        nonlocal position
        if position + count > total:
            raise _OutOfData
        bits = (value >> (total - position - count)) & ((1 << count) - 1) if count else 0
        position += count
        return bits

    def symbol(index):
        length, found = image.lookup(index, window())
        if found is None:
            # Report a miss decided by fill bits as data that ran out, because no
            # JPEG table has an all-ones code.
            if position + length > total:
                raise _OutOfData
            raise _BadCode
        take(length)
        return length, found

    def count(length, size):
        result.symbols += 1
        result.bits += length + size
        if length > 8:
            result.long_codes += 1
        result.code_lengths[length] = result.code_lengths.get(length, 0) + 1

    predictor = [0, 0, 0]
    try:
        for _ in range(mcus):
            for component in MCU_COMPONENTS:
                dc_table, ac_table = TABLES_OF[component]
                coefficients = [0] * 64

                length, size = symbol(dc_table)
                if size > 11:
                    raise _BadCode
                difference = extend(take(size), size)
                count(length, size)
                predictor[component] = wrap16(predictor[component] + difference)
                coefficients[0] = predictor[component]

                k = 1
                while k < 64:
                    length, found = symbol(ac_table)
                    run, size = found >> 4, found & 0xF
                    if found == ZRL:
                        count(length, 0)
                        k += 16
                        if k > 64:
                            raise _BadCode
                        continue
                    if size == 0:
                        # Any other symbol of size 0 ends the block as EOB does
                        count(length, 0)
                        break
                    if size > 11:
                        raise _BadCode
                    k += run
                    if k > 63:
                        raise _BadCode
                    coefficients[k] = extend(take(size), size)
                    count(length, size)
                    k += 1
                result.blocks.append(coefficients)
    except _OutOfData:
        if closed:
            result.status = BAD_MARKER if marker else SHORT
    except _BadCode:
        result.status = BAD_CODE
    if not closed and result.status != OK:
        raise ModelError("an open segment meets an error before it is ended")
    return result


def tensor_lines(coefficients, quant):
    """Two 512-bit lines of one block from zigzag coefficients."""
    natural = [0] * 64
    for k in range(64):
        natural[ZIGZAG[k]] = bf16(coefficients[k] * quant[k])
    lines = []
    for half in range(2):
        line = 0
        for c in range(32):
            line |= natural[32 * half + c] << (16 * c)
        lines.append(line)
    return lines


# Feeder

@dataclass
class Segment:
    number: int
    stream: int
    tag: int
    length: int
    mcus: int
    luma_slot: int
    chroma_slot: int
    base: int
    image: object = None
    quant: tuple = None
    data: bytearray = field(default_factory=bytearray)
    closed: bool = False
    aborted: bool = False
    status: int = OK


@dataclass
class Completion:
    number: int
    stream: int
    status: int
    first_line: int
    lines: int
    prefix: bool = False

    def text(self):
        return "%04x %02x %x %05x %04x" % (self.number, self.stream, self.status, self.first_line, self.lines)


@dataclass
class Write:
    address: int
    number: int
    line: int

    def text(self):
        return "%05x %04x %0128x" % (self.address, self.number, self.line)


@dataclass
class Outcome:
    writes: list
    completions: list
    stats: dict
    decoded: dict


class FeederModel:
    def __init__(self, decoders=8):
        self.decoders = decoders
        self.clear()

    def clear(self):
        self.image = None
        self.huffman_valid = False
        self.quant = [None] * QUANT_SLOTS
        self.quant_valid = [False] * QUANT_SLOTS
        self.tags = {}
        self.events = []
        self.most_live = 0
        self.measured = None

    def run(self, events, allow_open=False):
        for item in packets(events, marks=True):
            if isinstance(item, Reset):
                self.clear()
            elif isinstance(item, ExpectIdle):
                # The measured phase ends at the first expect_idle after the last reset
                if self.measured is None:
                    self.measured = len(self.events)
            else:
                self.packet(item)
        for state in self.tags.values():
            if isinstance(state, Segment) and not allow_open:
                raise ModelError("segment %d is still open at the end" % state.number)
        return self.outcome()

    # Packet handling

    def packet(self, packet):
        kind = packet.kind
        if kind == KIND_TABLE:
            self.table(packet)
        elif kind == KIND_DESCRIPTOR:
            # Payload beats after a descriptor are dropped without a completion
            self.descriptor(packet.header)
        elif kind == KIND_DATA:
            self.data(packet)
        else:
            self.events.append(("notice", Completion(0, 0, NO_SEGMENT, 0, 0)))

    def live(self):
        # Count a rejected tag as live until its last data packet
        return bool(self.tags)

    def table(self, packet):
        header = packet.header
        target = header[1]
        slot = header[2] & 7
        legal = not self.live() and target in (TARGET_HUFFMAN, TARGET_QUANT)

        # Clear the target's flag at the header, legal or not
        if target == TARGET_HUFFMAN:
            self.huffman_valid = False
        elif target == TARGET_QUANT:
            self.quant_valid[slot] = False

        # A payload beat that is not fully kept makes the packet the wrong length
        beats = len(packet.payload)
        if any(beat.keep != FULL_KEEP for beat in packet.payload):
            legal = False
        if legal and target == TARGET_HUFFMAN and beats == IMAGE_LINES:
            self.image = ImageLookup([beat.data for beat in packet.payload])
            self.huffman_valid = True
        elif legal and target == TARGET_QUANT and beats == QUANT_BEATS:
            payload = b"".join(beat.data.to_bytes(16, "little") for beat in packet.payload)
            self.quant[slot] = tuple(payload)
            self.quant_valid[slot] = True
        else:
            self.events.append(("notice", Completion(0, 0, NO_SEGMENT, 0, 0)))

    def descriptor(self, header):
        tag = header[1] & 0x1F
        segment = Segment(
            number=header[2] | header[3] << 8,
            stream=header[4] & 0x3F,
            tag=tag,
            length=header[5] | header[6] << 8,
            mcus=header[7] | header[8] << 8,
            luma_slot=header[9] & 7,
            chroma_slot=(header[9] >> 4) & 7,
            base=(header[10] | header[11] << 8 | header[12] << 16) & ADDRESS_MASK,
        )
        state = self.tags.get(tag)
        bad_size = segment.length == 0 or segment.length > SEGMENT_BYTES_MAX or segment.mcus == 0
        tables_valid = (self.huffman_valid and self.quant_valid[segment.luma_slot]
                        and self.quant_valid[segment.chroma_slot])

        if state == "rejected":
            segment.status = REJECTED
        elif isinstance(state, Segment):
            state.aborted = True
            segment.status = REJECTED
            self.tags[tag] = "rejected"
        elif bad_size or not tables_valid:
            segment.status = REJECTED
            self.tags[tag] = "rejected"
        else:
            segment.image = self.image
            segment.quant = (self.quant[segment.luma_slot], self.quant[segment.chroma_slot])
            self.tags[tag] = segment
            live = sum(isinstance(state, Segment) for state in self.tags.values())
            self.most_live = max(self.most_live, live)
        self.events.append(("segment", segment))

    def data(self, packet):
        header = packet.header
        tag = header[1] & 0x1F
        last = header[2] & 1
        payload = packet.payload_bytes()
        state = self.tags.get(tag)

        if state is None:
            self.events.append(("notice", Completion(0, 0, NO_SEGMENT, 0, 0)))
            return
        if state == "rejected":
            if last:
                del self.tags[tag]
            return

        # Keep bytes up to the descriptor's length
        room = state.length - len(state.data)
        state.data.extend(payload[:max(room, 0)])
        if not last and len(payload) % LINE_BYTES and room > 0:
            raise ModelError("a data packet of segment %d ends inside a line before its last packet" % state.number)
        if last:
            state.closed = True
            del self.tags[tag]

    # Results

    def outcome(self):
        writes = []
        completions = []
        decoded = {}
        stats = {"symbols": 0, "bits": 0, "long_codes": 0, "segments": 0, "blocks": 0}
        lengths = {}
        measured = len(self.events) if self.measured is None else self.measured

        def close_measured_phase():
            stats["measured_symbols"] = stats["symbols"]
            stats["measured_bits"] = stats["bits"]
            stats["measured_completions"] = len(completions)

        for position, (kind, item) in enumerate(self.events):
            if position == measured:
                close_measured_phase()
            if kind == "notice":
                completions.append(item)
                continue
            segment = item
            if segment.status == REJECTED:
                completions.append(Completion(segment.number, segment.stream, REJECTED, segment.base, 0))
                continue
            if not segment.closed and not segment.aborted:
                continue

            closed = segment.closed and not segment.aborted
            result = decode_segment(bytes(segment.data), segment.image, segment.mcus, closed=closed)
            status = ABORTED if segment.aborted else result.status
            decoded[segment.number] = result
            luma, chroma = segment.quant
            for j, coefficients in enumerate(result.blocks):
                quant = luma if MCU_COMPONENTS[j % 6] == 0 else chroma
                for half, line in enumerate(tensor_lines(coefficients, quant)):
                    address = (segment.base + 2 * j + half) & ADDRESS_MASK
                    writes.append(Write(address, segment.number, line))
            completions.append(Completion(segment.number, segment.stream, status, segment.base,
                                          2 * len(result.blocks), prefix=segment.aborted and bool(result.blocks)))
            if segment.aborted:
                continue
            stats["segments"] += 1
            stats["blocks"] += len(result.blocks)
            stats["symbols"] += result.symbols
            stats["bits"] += result.bits
            stats["long_codes"] += result.long_codes
            for length, number in result.code_lengths.items():
                lengths[length] = lengths.get(length, 0) + number

        if measured == len(self.events):
            close_measured_phase()
        stats["decoders_used"] = min(self.decoders, self.most_live)
        stats["lines"] = len(writes)
        stats["completions"] = len(completions)
        stats["longest_code"] = max(lengths, default=0)
        return Outcome(writes, completions, stats, decoded)
