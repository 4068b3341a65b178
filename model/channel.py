import random

from . import code8b10b as code

BLOCK_BYTES = 128
BLOCK_BITS = 1280
LEVEL = 16
SAMPLE_MIN = -32
SAMPLE_MAX = 31
GAP_SPACING = 16
PREAMBLE_BYTE = 0xB5
POSTAMBLE_BYTE = 0xB5


class Block:
    """One sync block as written, with the defects that the tape adds."""

    def __init__(self, block_id, payload, values=None, raw=None, flips=None, lead=(), overwrite=None,
                 controls=None):
        self.id = block_id
        self.bytes = [code.K28_5, block_id & 0xFF, block_id >> 8] + list(payload)
        assert len(self.bytes) == BLOCK_BYTES
        self.values = dict(values or {})
        self.raw = dict(raw or {})
        self.flips = set(flips or ())
        # channel bits written ahead of the comma (a bit slip), and 10-bit groups written over the block
        # at bit offsets from its first bit
        self.lead = list(lead)
        self.overwrite = dict(overwrite or {})
        # bytes written as a control group of the given value
        self.controls = dict(controls or {})
        self.first_bit = None


def block_groups(block, rd):
    groups = []
    for index, value in enumerate(block.bytes):
        control = index == 0
        if index in block.values:
            value = block.values[index]
            control = False
        if index in block.controls:
            value = block.controls[index]
            control = True
        written, next_rd = code.encode(value, control, rd)
        if index in block.raw:
            written = block.raw[index]
        elif index in block.flips:
            written, _ = code.encode(value, control, -rd)
        groups.append(written)
        rd = next_rd
    return groups, rd


def track_bits(blocks, preamble_groups, postamble_groups):
    rd = code.MINUS
    bits = []
    for _ in range(preamble_groups):
        written, rd = code.encode_data(PREAMBLE_BYTE, rd)
        bits.extend(code.code_bits(written))
    for block in blocks:
        bits.extend(block.lead)
        block.first_bit = len(bits)
        written, rd = block_groups(block, rd)
        for group in written:
            bits.extend(code.code_bits(group))
        for offset, group in block.overwrite.items():
            first = block.first_bit + offset
            bits[first:first + 10] = code.code_bits(group)
    for _ in range(postamble_groups):
        written, rd = code.encode_data(POSTAMBLE_BYTE, rd)
        bits.extend(code.code_bits(written))
    return bits


def precode(bits):
    written = []
    for k, bit in enumerate(bits):
        older = written[k - 2] if k >= 2 else 0
        written.append(bit ^ older)
    return written


def ideal_samples(written):
    samples = []
    for k, level in enumerate(written):
        older = written[k - 2] if k >= 2 else 0
        samples.append(LEVEL * (level - older))
    return samples


class Noise:
    """Sum of twelve 12-bit uniform variates, a close Gaussian with integer arithmetic only."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def draw(self, sigma64):
        if sigma64 == 0:
            return 0
        word = self.random.getrandbits(144)
        total = 0
        for _ in range(12):
            total += word & 0xFFF
            word >>= 12
        return ((total - 24570) * sigma64) >> 12


def read_samples(ideal, isi, sigma, seed, dropouts=(), noise_ranges=()):
    """Tape samples from the ideal ones.

    isi is one dict per sample phase of {offset: weight in 1/64}, offset +1 the next sample.
    dropouts are (first, last) bit ranges with no signal, noise_ranges (first, last, sigma).
    """
    noise = Noise(seed)
    count = len(ideal)
    gain = [1] * count
    for first, last in dropouts:
        for k in range(max(first, 0), min(last + 1, count)):
            gain[k] = 0
    sigmas = [round(sigma * 64)] * count
    for first, last, local in noise_ranges:
        for k in range(max(first, 0), min(last + 1, count)):
            sigmas[k] = round(local * 64)
    samples = []
    for k in range(count):
        taps = isi[k % 2]
        total = 0
        for offset, weight in taps.items():
            j = k + offset
            if 0 <= j < count:
                total += weight * ideal[j] * gain[j]
        total += noise.draw(sigmas[k])
        value = (total + 32) >> 6
        samples.append(min(max(value, SAMPLE_MIN), SAMPLE_MAX))
    return samples


def schedule_pairs(pairs, start, gap_phase=None, gaps_after=()):
    """Cycle of every pair of a track.

    With gap_phase set, adc_valid is low once every 16 cycles, the first time gap_phase
    cycles after start. A pair listed in gaps_after is followed by a low cycle.
    """
    forced = sorted(set(gaps_after))
    cycles = []
    cycle = start
    last_gap = None if gap_phase is None else start + gap_phase - GAP_SPACING
    pending = 0
    for n in range(pairs):
        if n > 0 and (n - 1) in gaps_after:
            assert last_gap is None or cycle - last_gap >= GAP_SPACING, "forced gap too close"
            last_gap = cycle
            cycle += 1
        elif gap_phase is not None and cycle - last_gap >= GAP_SPACING:
            while pending < len(forced) and forced[pending] + 1 < n:
                pending += 1
            near = pending < len(forced) and forced[pending] + 1 - n < GAP_SPACING - 1
            if not near:
                last_gap = cycle
                cycle += 1
        cycles.append(cycle)
        cycle += 1
    return cycles


def pack_pair(even, odd):
    return ((odd & 0x3F) << 6) | (even & 0x3F)


def default_isi():
    return [{0: 64}, {0: 64}]


def equalizer_for(isi, taps=None):
    """Least-squares inverse of the per-phase ISI on the given taps, in 1/64, cursor at the centre."""
    import numpy

    if taps is None:
        from .lane import TAPS as taps
    centre = (taps - 1) // 2
    result = []
    for phase in (0, 1):
        span = range(-8, 9)
        matrix = numpy.zeros((len(span), taps))
        for j in range(taps):
            shift = j - centre
            channel = isi[(phase + shift) % 2]
            for offset, weight in channel.items():
                m = shift + offset
                if -8 <= m <= 8:
                    matrix[m + 8, j] += weight / 64.0
        target = numpy.zeros(len(span))
        target[8] = 64.0
        solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
        result.append([int(min(max(round(float(c)), -128), 127)) for c in solution])
    return result
