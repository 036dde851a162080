# FMC frame decoder
"""Turns FMC frames back into the accumulated 16-bit sums.

* ``decode_payload(words, bits)`` gives a segment's zigzag values.
* ``decode_trace(segments, step)`` gives a trace's sums from its segments'
  (words, bits) pairs in order.
* ``decode_group_frames(frames, steps)`` does the same for partition frames.
* ``decode_frames(words, steps)`` splits an output word stream into frames,
  checks sync and CRC, and decodes every trace.

steps maps a settings tag to its LMS step, because the step is not carried
in the frame.
"""

import fmc_model as model


class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, words, bits):
        if bits > len(words) * model.WORD_BITS:
            raise DecodeError("bit length exceeds the payload words")
        if len(words) != -(-bits // model.WORD_BITS):
            raise DecodeError("payload word count does not match the bit length")
        self.value = 0
        for word in words:
            self.value = (self.value << model.WORD_BITS) | word
        self.total = len(words) * model.WORD_BITS
        self.bits = bits
        self.position = 0
        padding = self.total - bits
        if self.value & ((1 << padding) - 1):
            raise DecodeError("padding bits are not zero")

    def take(self, count):
        if self.position + count > self.bits:
            raise DecodeError("code runs past the payload length")
        shift = self.total - self.position - count
        self.position += count
        return (self.value >> shift) & ((1 << count) - 1)

    def done(self):
        return self.position == self.bits


def decode_payload(words, bits):
    """Zigzag values of one segment's payload, block by block."""
    reader = BitReader(words, bits)
    values = []
    while not reader.done():
        k = reader.take(model.RICE_K_BITS)
        for _ in range(model.BLOCK_SAMPLES):
            quotient = 0
            while quotient < model.ESCAPE_QUOTIENT and reader.take(1):
                quotient += 1
            if quotient == model.ESCAPE_QUOTIENT:
                values.append(reader.take(model.SUM_BITS))
            else:
                values.append((quotient << k) | reader.take(k))
    return values


def decode_trace(segments, step):
    """Sums of one trace from its segments' (words, bits) in order."""
    values = []
    for words, bits in segments:
        values.extend(decode_payload(words, bits))
    residuals = [model.unzigzag(value) for value in values]
    return model.predictor_restore(residuals, step)


def _collect(traces, key, segment, last, words, bits):
    entry = traces.setdefault(key, {"segments": [], "closed": False})
    if entry["closed"]:
        raise DecodeError(f"trace {key} continues after its last segment")
    if segment != len(entry["segments"]):
        raise DecodeError(f"trace {key} has segment {segment} out of order")
    entry["segments"].append((words, bits))
    entry["closed"] = last


def decode_group_frames(frames, steps):
    """Decode partition frames; returns {(transmit, sequence, channel): sums}."""
    traces = {}
    tags = {}
    for frame in frames:
        key = (frame.transmit, frame.sequence, frame.channel)
        tags[key] = frame.tag
        _collect(traces, key, frame.segment, frame.flags & model.FLAG_LAST_SEGMENT,
                 frame.words, frame.bits)
    return _finish(traces, tags, steps)


def split_frames(words):
    """Split an output word stream into (header, payload) after checking each trailer."""
    frames = []
    position = 0
    while position < len(words):
        header = words[position]
        fields = model.header_fields(header)
        if fields["sync"] != model.FRAME_SYNC:
            raise DecodeError(f"word {position} has no frame sync")
        count = -(-fields["bits"] // model.WORD_BITS)
        payload = words[position + 1:position + 1 + count]
        if position + count + 2 > len(words):
            raise DecodeError("stream ends inside a frame")
        trailer = words[position + 1 + count]
        if trailer != model.crc32_words([header] + payload):
            raise DecodeError(f"frame at word {position} fails its CRC")
        frames.append((header, payload))
        position += count + 2
    return frames


def decode_frames(words, steps):
    """Decode an output word stream; returns {(transmit, sequence, channel): sums}."""
    traces = {}
    tags = {}
    for header, payload in split_frames(words):
        fields = model.header_fields(header)
        key = (fields["transmit"], fields["sequence"], fields["channel"])
        tags[key] = fields["tag"]
        _collect(traces, key, fields["segment"], fields["flags"] & model.FLAG_LAST_SEGMENT,
                 payload, fields["bits"])
    return _finish(traces, tags, steps)


def _finish(traces, tags, steps):
    result = {}
    for key, entry in traces.items():
        if not entry["closed"]:
            raise DecodeError(f"trace {key} has no last segment")
        result[key] = decode_trace(entry["segments"], steps[tags[key]])
    return result


def self_test(trials=200, seed=1):
    """Round-trip random traces through frames, and check that damage is caught."""
    import random
    rng = random.Random(seed)
    for trial in range(trials):
        blocks = rng.randint(1, model.MAX_BLOCKS)
        length = blocks * model.BLOCK_SAMPLES
        scale = rng.choice((0, 3, 300, 32767))
        sums = [max(-32768, min(32767, rng.randint(-scale - 1, scale))) for _ in range(length)]
        step = rng.randint(0, 255)
        words = []
        for segment in model.compress_trace(sums, step, blocks):
            flags = model.FLAG_LAST_SEGMENT if segment.last else 0
            header = model.header_word(trial & 15, trial % 16, trial, 7, segment.segment, 1, flags, segment.bits)
            words += model.frame_words(header, segment.words)
        if decode_frames(words, {7: step})[(trial & 15, trial, trial % 16)] != sums:
            raise AssertionError(f"trial {trial}: decoded sums differ")
        damaged = list(words)
        damaged[1] ^= 1 << rng.randint(0, 63)
        try:
            decode_frames(damaged, {7: step})
        except DecodeError:
            continue
        raise AssertionError(f"trial {trial}: a damaged frame was accepted")
    print(f"decoder self-test: {trials} traces decoded, every damaged frame rejected")


if __name__ == "__main__":
    self_test()
