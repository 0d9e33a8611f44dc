"""Reference model of the SPLIT_PART tokenizer lane and array, at the ports."""

from dataclasses import dataclass, field

BEAT_BYTES = 32
LANE_COUNT = 8


@dataclass(frozen=True)
class Record:
    data: bytes = b""
    null: bool = False


@dataclass(frozen=True)
class Config:
    delim_lo: int = 0
    delim_hi: int = 0
    delim_len: int = 0
    part: int = 0
    enable: int = 0

    @classmethod
    def make(cls, delimiter, part, enable=1):
        padded = bytes(delimiter) + bytes(4 - len(delimiter))
        return cls(padded[0] | padded[1] << 8, padded[2] | padded[3] << 8, len(delimiter), part, enable)

    @property
    def length(self):
        return self.delim_len & 7

    @property
    def valid(self):
        return bool(self.enable & 1) and 1 <= self.length <= 4 and self.part != 0

    @property
    def delimiter(self):
        raw = bytes([self.delim_lo & 0xFF, self.delim_lo >> 8, self.delim_hi & 0xFF, self.delim_hi >> 8])
        return raw[:self.length]

    def registers(self):
        return [self.delim_lo, self.delim_hi, self.delim_len, self.part, self.enable]


@dataclass
class Beat:
    data: bytes
    term: int
    null: int = 0
    last: bool = False

    @property
    def tuser(self):
        return self.term | self.null << 32


@dataclass(frozen=True)
class Offset:
    value: int
    null: bool
    batch_end: bool


@dataclass
class LaneResult:
    values: bytearray = field(default_factory=bytearray)
    offsets: list = field(default_factory=list)


def fields_of(data, delimiter):
    fields = []
    start = 0
    position = 0
    width = len(delimiter)
    while position + width <= len(data):
        if data[position:position + width] == delimiter:
            fields.append(data[start:position])
            position += width
            start = position
        else:
            position += 1
    fields.append(data[start:])
    return fields


def split_part(record, config):
    """Result of one record: None for NULL, else the bytes of field n."""
    if record.null:
        return None
    fields = fields_of(record.data, config.delimiter)
    if config.part <= len(fields):
        return fields[config.part - 1]
    return b""


def batch_results(records, config):
    """Value bytes and end offsets of one batch."""
    values = bytearray()
    offsets = []
    for index, record in enumerate(records):
        kept = split_part(record, config)
        if kept:
            values += kept
        offsets.append(Offset(len(values), kept is None, index == len(records) - 1))
    return bytes(values), offsets


# Stream encoding

def encode_batch(records, rng=None, terminator=0x00, padding=b""):
    """Beats of one batch. With rng, terminators, unread NULL bits and padding are random.

    padding, if given, follows the last terminator and must end within its beat.
    """
    stream = bytearray()
    terms = []
    nulls = []
    for record in records:
        if record.null and record.data:
            raise ValueError("a NULL record carries no string bytes")
        stream += record.data
        terms += [0] * len(record.data)
        nulls += [rng.getrandbits(1) if rng else 0 for _ in record.data]
        stream.append(rng.getrandbits(8) if rng else terminator)
        terms.append(1)
        nulls.append(1 if record.null else 0)

    if padding:
        last_beat_end = (len(stream) + BEAT_BYTES - 1) // BEAT_BYTES * BEAT_BYTES
        if len(stream) + len(padding) > last_beat_end:
            raise ValueError("padding runs past the beat of the last terminator")
        stream += padding
        terms += [0] * len(padding)
        nulls += [rng.getrandbits(1) if rng else 0 for _ in padding]

    while len(stream) % BEAT_BYTES:
        stream.append(rng.getrandbits(8) if rng else 0)
        terms.append(0)
        nulls.append(rng.getrandbits(1) if rng else 0)

    beats = []
    for start in range(0, len(stream), BEAT_BYTES):
        term = sum(bit << index for index, bit in enumerate(terms[start:start + BEAT_BYTES]))
        null = sum(bit << index for index, bit in enumerate(nulls[start:start + BEAT_BYTES]))
        beats.append(Beat(bytes(stream[start:start + BEAT_BYTES]), term, null, False))
    beats[-1].last = True
    return beats


def decode_stream(beats):
    """Batches of records from a beat stream; the bytes of a tlast beat after its last terminator are padding."""
    batches = []
    records = []
    text = bytearray()
    for beat in beats:
        last_term = beat.term.bit_length() - 1
        # A tlast beat without a terminator is all padding. Alone it is a batch of no records; after
        # string bytes or records of its batch, the results of that batch are not specified.
        if beat.last and last_term < 0:
            if records or text:
                raise ValueError("tlast beat without a terminator: the results of its batch are not specified")
            batches.append([])
            continue
        for index in range(BEAT_BYTES):
            if beat.last and index > last_term:
                break
            if beat.term >> index & 1:
                null = bool(beat.null >> index & 1)
                records.append(Record(b"" if null else bytes(text), null))
                text = bytearray()
            else:
                text.append(beat.data[index])
        if beat.last:
            batches.append(records)
            records = []
            text = bytearray()
    return batches


def padding_beat(data):
    """A tlast beat that holds no terminator, so all of its bytes are padding."""
    if len(data) != BEAT_BYTES:
        raise ValueError("a beat holds 32 bytes")
    return Beat(bytes(data), 0, 0, True)


def record_beats(records):
    """Index, within its batch, of the beat that holds each record's terminator."""
    position = 0
    indexes = []
    for record in records:
        position += len(record.data) + 1
        indexes.append((position - 1) // BEAT_BYTES)
    return indexes


# Lane and array

def lane_model(beats, config):
    """All results of one lane for a beat stream under one configuration."""
    result = LaneResult()
    if not config.valid:
        return result
    for records in decode_stream(beats):
        values, offsets = batch_results(records, config)
        result.values += values
        result.offsets += offsets
    return result


def array_model(streams, configs):
    """Per-lane results of the array; the merge may interleave the lanes in any order."""
    return {lane: lane_model(streams[lane], configs[lane]) for lane in streams}


def split_merged(value_beats, offset_beats):
    """Per-lane streams from merged output beats.

    value_beats holds (tid, data, keep) and offset_beats holds (tid, offsets, keep, user), in the
    order seen at the ports, with keep as a byte mask (values) or a 4-bit-per-offset mask (offsets).
    """
    lanes = {}
    for tid, data, keep in value_beats:
        count = bin(keep).count("1")
        if keep != (1 << count) - 1 or count == 0:
            raise ValueError(f"value beat of lane {tid} has a bad keep {keep:#x}")
        lanes.setdefault(tid, LaneResult()).values += data[:count]
    for tid, words, keep, user in offset_beats:
        count = bin(keep).count("1") // 4
        if keep != (1 << 4 * count) - 1 or count == 0:
            raise ValueError(f"offset beat of lane {tid} has a bad keep {keep:#x}")
        lane = lanes.setdefault(tid, LaneResult())
        for index in range(count):
            lane.offsets.append(Offset(words[index], bool(user >> index & 1), bool(user >> (8 + index) & 1)))
    return lanes
