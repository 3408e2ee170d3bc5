"""Ingress packets, upstream sender and rule check"""

from collections import Counter, deque
from dataclasses import dataclass, field

from .feeder import (Beat, ExpectIdle, Reset, Wait, FULL_KEEP, KIND_DATA, KIND_DESCRIPTOR, KIND_TABLE,
                     TARGET_HUFFMAN, TARGET_QUANT, IMAGE_LINES, QUANT_BEATS, SEGMENT_BYTES_MAX,
                     packets)

QUEUE_DEPTH = 24
TAGS = 32
DATA_BYTES_MAX = 64


# Beats and packets

def _beat(data, last):
    if len(data) > 16:
        raise ValueError("a beat holds 16 bytes")
    return Beat(int(last), (1 << len(data)) - 1, int.from_bytes(bytes(data), "little"))


def _header(fields, last):
    data = bytearray(16)
    for index, value in fields.items():
        data[index] = value
    return _beat(data, last)


def table_packet(target, slot, lines):
    """Table packet whose payload beats carry the given 128-bit lines."""
    beats = [_header({0: KIND_TABLE, 1: target, 2: slot}, last=not lines)]
    for index, line in enumerate(lines):
        beats.append(Beat(int(index == len(lines) - 1), FULL_KEEP, line))
    return beats


def huffman_packet(image):
    return table_packet(TARGET_HUFFMAN, 0, image)


def quant_lines(values):
    if len(values) != 64:
        raise ValueError("a quantization table holds 64 values")
    return [int.from_bytes(bytes(values[16 * w:16 * w + 16]), "little") for w in range(QUANT_BEATS)]


def quant_packet(slot, values):
    return table_packet(TARGET_QUANT, slot, quant_lines(values))


def descriptor_packet(tag, number, stream, length, mcus, luma_slot, chroma_slot, base):
    fields = {
        0: KIND_DESCRIPTOR,
        1: tag,
        2: number & 0xFF, 3: number >> 8,
        4: stream,
        5: length & 0xFF, 6: length >> 8,
        7: mcus & 0xFF, 8: mcus >> 8,
        9: luma_slot | chroma_slot << 4,
        10: base & 0xFF, 11: (base >> 8) & 0xFF, 12: (base >> 16) & 0x0F,
    }
    return [_header(fields, last=True)]


def data_packet(tag, chunk, last):
    beats = [_header({0: KIND_DATA, 1: tag, 2: int(last)}, last=not chunk)]
    pieces = [chunk[i:i + 16] for i in range(0, len(chunk), 16)]
    for index, piece in enumerate(pieces):
        beats.append(_beat(piece, index == len(pieces) - 1))
    return beats


def unknown_packet(kind, payload_beats):
    beats = [_header({0: kind}, last=not payload_beats)]
    for index in range(payload_beats):
        beats.append(Beat(int(index == payload_beats - 1), FULL_KEEP, 0))
    return beats


# Stream text

@dataclass
class Comment:
    text: str


@dataclass
class Stream:
    items: list = field(default_factory=list)
    starts: list = field(default_factory=list)

    def add(self, beats):
        self.starts.append(len(self.items))
        self.items.extend(beats)

    def text(self, header):
        lines = [header]
        for item in self.items:
            if isinstance(item, Beat):
                lines.append("%d %04x %032x" % (item.last, item.keep, item.data))
            elif isinstance(item, Reset):
                lines.append("reset %d" % item.width)
            elif isinstance(item, Wait):
                lines.append("wait %d" % item.cycles)
            elif isinstance(item, ExpectIdle):
                lines.append("expect_idle")
            else:
                lines.append("# " + item.text)
        return "\n".join(lines) + "\n"

    def beats(self):
        return sum(isinstance(item, Beat) for item in self.items)


# Segments as the upstream sends them

@dataclass(eq=False)
class SegmentPlan:
    number: int
    stream: int
    mcus: int
    luma_slot: int
    chroma_slot: int
    base: int
    data: bytes
    length: int = None
    chunk: int = 64
    breaks: tuple = ()
    empty_last: bool = False
    tag: int = None
    blocks: list = None
    encoded: object = None
    cursor: int = 0
    pieces: list = None
    edits: dict = None

    def __post_init__(self):
        if self.length is None:
            self.length = len(self.data)

    def descriptor(self):
        return descriptor_packet(self.tag, self.number, self.stream, self.length, self.mcus,
                                 self.luma_slot, self.chroma_slot, self.base)

    def chunks(self):
        """Payloads of the data packets, each but the last in whole lines."""
        if self.pieces is None:
            if self.chunk % 16 or not 16 <= self.chunk <= DATA_BYTES_MAX:
                raise ValueError("packet size must be 16, 32, 48 or 64 bytes")
            stops = sorted(set(self.breaks) | set(range(self.chunk, len(self.data), self.chunk)))
            pieces = []
            start = 0
            for stop in stops:
                if start < stop < len(self.data):
                    pieces.append(self.data[start:stop])
                    start = stop
            pieces.append(self.data[start:])
            if self.empty_last and pieces[-1]:
                pieces.append(b"")
            for piece in pieces[:-1]:
                if len(piece) % 16 or not piece or len(piece) > DATA_BYTES_MAX:
                    raise ValueError("segment %d has a bad packet split" % self.number)
            self.pieces = pieces
        return self.pieces


class Upstream:
    """Builds an ingress stream, keeping the four upstream rules unless told."""

    def __init__(self, decoders=8):
        self.decoders = decoders
        self.stream = Stream()
        self.live = {}
        self.unopened = deque()
        self.open = []

    def comment(self, text):
        self.stream.items.append(Comment(text))

    def beats(self, beats):
        self.stream.add(beats)

    def table(self, beats, deliberate=False):
        if self.live and not deliberate:
            raise ValueError("table packet while a tag is live")
        self.stream.add(beats)

    def huffman(self, image):
        self.table(huffman_packet(image))

    def quant(self, slot, values, deliberate=False):
        self.table(quant_packet(slot, values), deliberate)

    def free_tag(self):
        for tag in range(TAGS):
            if tag not in self.live:
                return tag
        raise ValueError("no free tag")

    def describe(self, plan, deliberate=False, payload=0):
        """Send a descriptor, with as many zero payload beats as asked."""
        if plan.tag is None:
            plan.tag = self.free_tag()
        if plan.tag in self.live:
            if not deliberate:
                raise ValueError("tag %d is live" % plan.tag)
            self.forget(self.live[plan.tag])
        if len(self.unopened) >= QUEUE_DEPTH:
            raise ValueError("more than %d described segments would be unopened" % QUEUE_DEPTH)
        beats = plan.descriptor()
        if payload:
            beats[0].last = 0
            beats.extend(Beat(int(index == payload - 1), FULL_KEEP, 0) for index in range(payload))
        self.stream.add(beats)
        self.live[plan.tag] = plan
        self.unopened.append(plan)

    def forget(self, plan):
        """Drop a segment that a reused tag ended."""
        if plan in self.unopened:
            self.unopened.remove(plan)
        if plan in self.open:
            self.open.remove(plan)
        del self.live[plan.tag]

    def packet(self, plan):
        if plan in self.unopened:
            if self.unopened[0] is not plan:
                raise ValueError("segment %d would open out of order" % plan.number)
            if len(self.open) >= self.decoders:
                raise ValueError("more than %d segments would be open" % self.decoders)
            self.unopened.popleft()
            self.open.append(plan)
        pieces = plan.chunks()
        piece = pieces[plan.cursor]
        beats = data_packet(plan.tag, piece, plan.cursor == len(pieces) - 1)

        # Apply the plan's own change to this packet's beats, if any
        edit = (plan.edits or {}).get(plan.cursor)
        if edit:
            edit(beats)
        plan.cursor += 1
        last = plan.cursor == len(pieces)
        self.stream.add(beats)
        if last:
            self.open.remove(plan)
            del self.live[plan.tag]

    def send(self, plans=(), ahead=8, max_open=None):
        """Describe plans and send every described segment, one packet per open segment a round."""
        max_open = max_open or self.decoders
        pending = deque(plans)
        while True:
            while pending and len(self.unopened) < ahead:
                self.describe(pending.popleft())
            if not self.open and not self.unopened:
                break
            for plan in list(self.open):
                self.packet(plan)
                if self.unopened and len(self.open) < max_open:
                    self.packet(self.unopened[0])
            while self.unopened and len(self.open) < max_open:
                self.packet(self.unopened[0])

    def reset(self, width):
        self.stream.items.append(Reset(width))
        self.live.clear()
        self.unopened.clear()
        self.open.clear()

    def wait(self, cycles):
        self.stream.items.append(Wait(cycles))

    def expect_idle(self, completions):
        self.comment("expect_idle after %d completions" % completions)
        self.stream.items.append(ExpectIdle())


# Rule check

def check_upstream(events, decoders=8):
    """Count the places where a stream breaks the upstream rules or packet formats."""
    found = Counter()
    live = {}
    unopened = deque()
    open_tags = set()

    def end(tag):
        if tag in unopened:
            unopened.remove(tag)
        open_tags.discard(tag)
        live.pop(tag, None)

    for item in packets(events):
        if isinstance(item, Reset):
            live.clear()
            unopened.clear()
            open_tags.clear()
            continue
        header = item.header
        kind = header[0]
        if item.beats[0].keep != FULL_KEEP:
            found["header_keep"] += 1

        if kind == KIND_TABLE:
            if live:
                found["table_while_live"] += 1
            target = header[1]
            if target not in (TARGET_HUFFMAN, TARGET_QUANT):
                found["table_target"] += 1
            else:
                expected = IMAGE_LINES if target == TARGET_HUFFMAN else QUANT_BEATS
                if len(item.payload) != expected:
                    found["table_length"] += 1
            if any(beat.keep != FULL_KEEP for beat in item.payload):
                found["table_keep"] += 1

        elif kind == KIND_DESCRIPTOR:
            tag = header[1] & 0x1F
            length = header[5] | header[6] << 8
            mcus = header[7] | header[8] << 8
            if len(item.beats) != 1:
                found["descriptor_payload"] += 1
            if length == 0 or length > SEGMENT_BYTES_MAX or mcus == 0:
                found["descriptor_fields"] += 1
            if tag in live:
                found["tag_reuse"] += 1
                end(tag)
            live[tag] = {"length": length, "bytes": 0, "past": False}
            unopened.append(tag)
            if len(unopened) > QUEUE_DEPTH:
                found["unopened_limit"] += 1

        elif kind == KIND_DATA:
            tag = header[1] & 0x1F
            last = header[2] & 1
            payload = item.payload
            size = len(item.payload_bytes())
            for index, beat in enumerate(payload):
                final = index == len(payload) - 1
                keep = beat.keep
                if not final and keep != FULL_KEEP:
                    found["data_keep"] += 1
                if final and (keep == 0 or keep & (keep + 1)):
                    found["data_keep"] += 1
            if len(payload) > 4 or size > DATA_BYTES_MAX:
                found["data_size"] += 1
            if not last and (size % 16 or size == 0):
                found["data_split"] += 1
            if tag not in live:
                found["undescribed_data"] += 1
                continue
            if tag in unopened:
                if unopened[0] != tag:
                    found["open_order"] += 1
                unopened.remove(tag)
                open_tags.add(tag)
                if len(open_tags) > decoders:
                    found["open_limit"] += 1
            live[tag]["bytes"] += size
            if live[tag]["bytes"] > live[tag]["length"] and not live[tag]["past"]:
                found["past_length"] += 1
                live[tag]["past"] = True
            if last:
                end(tag)

        else:
            found["unknown_kind"] += 1
    return found
