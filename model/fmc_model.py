# FMC reference model
"""Bit-exact model of the FMC data path, from lane words to output frames.

Main entry points:

* ``accumulate(sums, samples, count)`` and ``accumulate_firings(firings)``
  give a trace's 16-bit sums, firing count and saturation flag.
* ``compress_trace(sums, step, blocks)`` gives the trace's segments, each
  with its payload bit length and 64-bit payload words.
* ``header_word(...)`` packs the 64-bit frame header.
* ``crc32_words(words)`` is the trailer CRC over header and payload words.
* ``frame_words(...)`` gives a whole output frame (header, payload, trailer).
* ``decode_frames(...)`` in ``fmc_decode`` turns frames back into sums.

``Transmit`` and ``transmit_frames`` describe one transmit as seen by one
group and give the group's frames in the order they leave the partition.
"""

import dataclasses
import re
from pathlib import Path
import zlib

# Sizes
SAMPLE_BITS = 12
LANE_CHANNELS = 4
GROUPS = 4
CHANNELS = GROUPS * LANE_CHANNELS
SUM_BITS = 16
HALF_WORDS = 512
TRACE_SAMPLES = 1024
MAX_BLOCKS = 32
GATE_START_LIMIT = 4096

# Predictor
# Take the order and the update delay from the RTL package, so that the
# model and the design can never disagree on them.
def package_parameter(name):
    package = Path(__file__).resolve().parent.parent / "rtl" / "fmc_pkg.sv"
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", package.read_text())
    if match is None:
        raise RuntimeError(f"{name} not found in {package}")
    return int(match.group(1))


ORDER = package_parameter("ORDER")
UPDATE_DELAY = package_parameter("UPDATE_DELAY")
WEIGHT_FRACTION = 12
WEIGHT_ONE = 1 << WEIGHT_FRACTION

# Rice coder and frames
BLOCK_SAMPLES = 32
RICE_K_BITS = 4
RICE_K_MAX = 15
ESCAPE_QUOTIENT = 8
SEGMENT_BLOCKS = 8
WORD_BITS = 64
FRAME_SYNC = 0xA5
MAX_SEGMENT_BITS = SEGMENT_BLOCKS * (RICE_K_BITS + BLOCK_SAMPLES * 24)

# Flags
FLAG_LAST_SEGMENT = 1
FLAG_SATURATED = 2
FLAG_EARLY_CLOSE = 4

# Firing outcomes
COMPLETE = "complete"
ABANDON_BEFORE_WRITE = "abandon_before_write"
ABANDON_AFTER_WRITE = "abandon_after_write"
OUTCOMES = (COMPLETE, ABANDON_BEFORE_WRITE, ABANDON_AFTER_WRITE)

MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def wrap16(value):
    return signed(value, SUM_BITS)


def saturate16(value):
    return max(-32768, min(32767, value))


def sign(value):
    return (value > 0) - (value < 0)


# Lane words

def lane_word(samples):
    """Pack four signed 12-bit samples (channel j at bits 12j+11:12j)."""
    word = 0
    for j, sample in enumerate(samples):
        if not -2048 <= sample <= 2047:
            raise ValueError(f"sample {sample} is outside 12 bits")
        word |= (sample & 0xFFF) << (SAMPLE_BITS * j)
    return word


def lane_samples(word):
    """Unpack a 48-bit lane word into four signed samples."""
    return [signed(word >> (SAMPLE_BITS * j), SAMPLE_BITS) for j in range(LANE_CHANNELS)]


def gate_samples(scan_words, start, blocks, channel):
    """Samples of one channel inside the gate; scan_words[0] is the marker word."""
    length = blocks * BLOCK_SAMPLES
    if start + length > len(scan_words):
        raise ValueError("A-scan ends inside the gate")
    return [lane_samples(scan_words[start + s])[channel] for s in range(length)]


def keep_mask(transmit, group, keep_all=False):
    """Reciprocity keep mask: channel 4k+j is kept when 4k+j >= transmit.

    With keep_all (the committed FILTER.keep_all) every channel is kept.
    """
    mask = 0
    for j in range(LANE_CHANNELS):
        if keep_all or group * LANE_CHANNELS + j >= transmit:
            mask |= 1 << j
    return mask


# Accumulation

def accumulate(sums, samples, count):
    """Add one firing into a trace.

    With count 0 the samples are written sign-extended (sums may be None).
    Otherwise they are added with 16-bit saturation.  Returns the new sums
    and whether any sum saturated.
    """
    if count == 0:
        return [int(sample) for sample in samples], False
    result = []
    saturated = False
    for total, sample in zip(sums, samples):
        value = total + sample
        if value != saturate16(value):
            saturated = True
        result.append(saturate16(value))
    return result, saturated


def accumulate_firings(firings, outcomes=None):
    """Accumulate a list of firings (sample lists) into one trace.

    outcomes gives each firing's outcome (COMPLETE, ABANDON_BEFORE_WRITE or
    ABANDON_AFTER_WRITE); the default is every firing complete.  A firing
    abandoned after its first SRAM write sets the count to zero, so the next
    firing writes over the old sums.  The saturation flag covers the firings
    summed since the count last started from zero.  Returns (sums, count,
    saturated); sums is None when the count is zero.
    """
    if outcomes is None:
        outcomes = [COMPLETE] * len(firings)
    sums = None
    count = 0
    saturated = False
    for samples, outcome in zip(firings, outcomes):
        if outcome == COMPLETE:
            sums, firing_saturated = accumulate(sums, samples, count)
            saturated = firing_saturated if count == 0 else saturated or firing_saturated
            count += 1
        elif outcome == ABANDON_AFTER_WRITE:
            count = 0
            saturated = False
        elif outcome != ABANDON_BEFORE_WRITE:
            raise ValueError(f"unknown outcome {outcome}")
    if count == 0:
        sums = None
    return sums, count, saturated


# Predictor and zigzag

def predictor_residuals(sums, step):
    """Sign-sign LMS residuals of one trace (16-bit wrapped)."""
    weights = [WEIGHT_ONE] + [0] * (ORDER - 1)
    residuals = []

    def past(m):
        return sums[m] if m >= 0 else 0

    for n, value in enumerate(sums):
        total = sum(weights[i - 1] * past(n - i) for i in range(1, ORDER + 1))
        prediction = total >> WEIGHT_FRACTION
        residuals.append(wrap16(value - prediction))
        if n >= UPDATE_DELAY:
            error_sign = sign(residuals[n - UPDATE_DELAY])
            for i in range(1, ORDER + 1):
                change = step * error_sign * sign(past(n - UPDATE_DELAY - i))
                weights[i - 1] = saturate16(weights[i - 1] + change)
    return residuals


def predictor_restore(residuals, step):
    """Inverse of predictor_residuals: residuals back to 16-bit sums."""
    weights = [WEIGHT_ONE] + [0] * (ORDER - 1)
    sums = []

    def past(m):
        return sums[m] if m >= 0 else 0

    for n, residual in enumerate(residuals):
        total = sum(weights[i - 1] * past(n - i) for i in range(1, ORDER + 1))
        prediction = total >> WEIGHT_FRACTION
        sums.append(wrap16(residual + prediction))
        if n >= UPDATE_DELAY:
            error_sign = sign(residuals[n - UPDATE_DELAY])
            for i in range(1, ORDER + 1):
                change = step * error_sign * sign(past(n - UPDATE_DELAY - i))
                weights[i - 1] = saturate16(weights[i - 1] + change)
    return sums


def zigzag(residual):
    return 2 * residual if residual >= 0 else -2 * residual - 1


def unzigzag(value):
    return value >> 1 if value % 2 == 0 else -(value >> 1) - 1


# Rice coding

def rice_parameter(values):
    """k = min(15, bitlength(S >> 5)) for one block of zigzag values."""
    return min(RICE_K_MAX, (sum(values) >> 5).bit_length())


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, bits):
        self.value = (self.value << bits) | (value & ((1 << bits) - 1))
        self.length += bits

    def words(self):
        padded = (-self.length) % WORD_BITS
        total = self.value << padded
        count = (self.length + padded) // WORD_BITS
        return [(total >> (WORD_BITS * (count - 1 - i))) & MASK64 for i in range(count)]


def encode_block(writer, values):
    """Append one block (k, then one code per sample) to a BitWriter."""
    k = rice_parameter(values)
    writer.put(k, RICE_K_BITS)
    for value in values:
        quotient = value >> k
        if quotient < ESCAPE_QUOTIENT:
            writer.put((1 << quotient) - 1, quotient)
            writer.put(0, 1)
            writer.put(value, k)
        else:
            writer.put((1 << ESCAPE_QUOTIENT) - 1, ESCAPE_QUOTIENT)
            writer.put(value, SUM_BITS)
    return k


@dataclasses.dataclass
class Segment:
    segment: int
    last: bool
    bits: int
    words: list


def compress_trace(sums, step, blocks):
    """Compress one trace of blocks x 32 signed 16-bit sums into segments."""
    if len(sums) != blocks * BLOCK_SAMPLES:
        raise ValueError("trace length does not match the block count")
    values = [zigzag(r) for r in predictor_residuals(sums, step)]
    segments = []
    count = -(-blocks // SEGMENT_BLOCKS)
    for s in range(count):
        writer = BitWriter()
        first = s * SEGMENT_BLOCKS
        for block in range(first, min(blocks, first + SEGMENT_BLOCKS)):
            encode_block(writer, values[block * BLOCK_SAMPLES:(block + 1) * BLOCK_SAMPLES])
        segments.append(Segment(s, s == count - 1, writer.length, writer.words()))
    return segments


# Header, CRC and frames

def header_word(transmit, channel, sequence, tag, segment, firings, flags, bits):
    """64-bit frame header from its fields (channel 0 to 15)."""
    word = FRAME_SYNC << 56
    word |= (transmit & 0xF) << 52
    word |= (channel & 0xF) << 48
    word |= (sequence & 0xFFFF) << 32
    word |= (tag & 0xFF) << 24
    word |= (segment & 0x3) << 22
    word |= (firings & 0x1F) << 17
    word |= (flags & 0xF) << 13
    word |= bits & 0x1FFF
    return word


def header_fields(word):
    return {
        "sync": (word >> 56) & 0xFF,
        "transmit": (word >> 52) & 0xF,
        "channel": (word >> 48) & 0xF,
        "sequence": (word >> 32) & 0xFFFF,
        "tag": (word >> 24) & 0xFF,
        "segment": (word >> 22) & 0x3,
        "firings": (word >> 17) & 0x1F,
        "flags": (word >> 13) & 0xF,
        "bits": word & 0x1FFF,
    }


def crc32_words(words):
    """IEEE 802.3 CRC-32 over 64-bit words, most significant byte first."""
    data = b"".join((word & MASK64).to_bytes(8, "big") for word in words)
    return zlib.crc32(data) & 0xFFFFFFFF


def frame_words(header, payload):
    """Whole frame: header word, payload words and the CRC trailer."""
    words = [header] + list(payload)
    return words + [crc32_words(words)]


# Group frames

@dataclasses.dataclass
class GroupFrame:
    """One frame as it leaves a partition (grp_* side-band and payload)."""
    channel: int
    segment: int
    bits: int
    firings: int
    flags: int
    transmit: int
    sequence: int
    tag: int
    words: list

    def header(self, group):
        return header_word(self.transmit, group * LANE_CHANNELS + self.channel,
                           self.sequence, self.tag, self.segment, self.firings,
                           self.flags, self.bits)

    def frame(self, group):
        return frame_words(self.header(group), self.words)


@dataclasses.dataclass
class Record:
    """Settings record taken at a transmit's first fire."""
    transmit: int
    sequence: int
    tag: int
    keep: int
    start: int
    blocks: int
    step: int


@dataclasses.dataclass
class Transmit:
    """One transmit as seen by one group.

    firings holds each firing's A-scan (lane words from the marker on) and
    outcomes each firing's outcome.  programmed is the number of firings
    programmed; a transmit closed by its last fire has programmed equal to
    its fires, and one closed by another transmit's first fire has more.
    """
    record: Record
    firings: list
    outcomes: list
    programmed: int


def trace_sums(transmit, channel):
    record = transmit.record
    samples = [gate_samples(words, record.start, record.blocks, channel)
               for words in transmit.firings]
    return accumulate_firings(samples, transmit.outcomes)


def transmit_frames(transmit):
    """Frames of one transmit in one group, in the order they leave it.

    Returns an empty list when the half is freed without compression
    (no firing summed or keep mask zero).
    """
    record = transmit.record
    frames = []
    if record.keep == 0:
        return frames
    for channel in range(LANE_CHANNELS):
        if not record.keep >> channel & 1:
            continue
        sums, count, saturated = trace_sums(transmit, channel)
        if count == 0:
            return []
        flags = 0
        if saturated:
            flags |= FLAG_SATURATED
        if count < transmit.programmed:
            flags |= FLAG_EARLY_CLOSE
        for segment in compress_trace(sums, record.step, record.blocks):
            frame_flags = flags | (FLAG_LAST_SEGMENT if segment.last else 0)
            frames.append(GroupFrame(channel, segment.segment, segment.bits, count,
                                     frame_flags, record.transmit, record.sequence,
                                     record.tag, segment.words))
    return frames


def transmit_is_empty(transmit):
    """True when the transmit's half closes with no firing summed."""
    outcomes = transmit.outcomes
    count = 0
    for outcome in outcomes:
        if outcome == COMPLETE:
            count += 1
        elif outcome == ABANDON_AFTER_WRITE:
            count = 0
    return count == 0
