#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

SAMPLE_MIN = -32
SAMPLE_MAX = 31
LEVEL = 16
DEPTH = 32
TRACK_GAP = 4

# cycles from a unit's input to the output register that shows it
EQ_STAGES = 2
DETECTOR_STAGES = 3


def read_taps(package):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", package.read_text())
    if not match:
        sys.exit("TAPS not found in " + str(package))
    return int(match.group(1))


def six(value):
    return value & 0x3F


def clip(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


# lane input

def lane_input_vectors(rng):
    lines = []
    previous = (0, 0, 0)
    for cycle in range(400):
        reset = 1 if cycle < 3 or 200 <= cycle < 203 else 0
        valid = 1 if rng.random() < 0.8 else 0
        data = rng.randrange(1 << 12)
        lines.append([1 - reset, valid, data, *previous])
        previous = (0, 0, 0) if reset else (valid, data & 0x3F, data >> 6)
    return "lane_input", "%x %x %03x %x %02x %02x", lines


# equalizer

limits = {"high": 0, "low": 0}


def equalize(samples, index, coefficients, taps):
    cursor = (taps - 1) // 2
    total = 0
    for tap in range(taps):
        position = index + tap - cursor
        # samples before the first one after reset count as zero
        value = samples[position] if position >= 0 else 0
        total += coefficients[tap] * value
    rounded = (total + 32) >> 6
    if rounded > SAMPLE_MAX:
        limits["high"] += 1
    if rounded < SAMPLE_MIN:
        limits["low"] += 1
    return clip(rounded)


def equalizer_vectors(rng, taps):
    cursor = (taps - 1) // 2
    reach = (cursor + 1) // 2
    identity = [64 if tap == cursor else 0 for tap in range(taps)]
    sections = [
        ("identity", identity, identity, lambda: rng.randint(-32, 31), 300),
        ("shaping", [rng.randint(-24, 24) for _ in range(taps)], [rng.randint(-24, 24) for _ in range(taps)],
         lambda: rng.randint(-32, 31), 300),
        ("high", [127] * taps, [100] * taps, lambda: rng.choice([31, 30, 2, 1, 0]), 200),
        ("low", [127] * taps, [-128] * taps, lambda: rng.choice([31, -32, 1, -1]), 200),
        ("edges", [rng.choice([-128, 127, 64, -64, 1, -1]) for _ in range(taps)],
         [rng.choice([-128, 127, 32, -32]) for _ in range(taps)], lambda: rng.randint(-32, 31), 400),
        ("rounding", [1] * taps, [3] * taps, lambda: rng.randint(-32, 31), 400),
        ("restart", [rng.choice([-1, 1]) * rng.randint(80, 127) for _ in range(taps)],
         [rng.choice([-1, 1]) * rng.randint(80, 127) for _ in range(taps)], lambda: rng.randint(-6, 6), 200),
    ]
    lines = []
    history = []
    pending = []
    arrived = 0
    idle = 0

    def cycle(reset, valid, even, odd, coef_even, coef_odd):
        nonlocal history, arrived, idle
        due = [entry for entry in pending if entry[0] == len(lines)]
        for entry in due:
            pending.remove(entry)
        expect = (1, six(due[0][1]), six(due[0][2])) if due else (0, 0, 0)
        pack_even = sum((c & 0xFF) << (8 * t) for t, c in enumerate(coef_even))
        pack_odd = sum((c & 0xFF) << (8 * t) for t, c in enumerate(coef_odd))
        lines.append([1 - reset, valid, six(even), six(odd), pack_even, pack_odd, *expect])
        if reset:
            history = []
            arrived = 0
            idle = 0
            pending.clear()
            return
        idle = 0 if valid else idle + 1
        if idle == TRACK_GAP:
            # the track ends, and its last pairs are dropped unequalized
            history = []
            arrived = 0
        if valid:
            history += [even, odd]
            arrived += 1
            if arrived > reach:
                pair = arrived - 1 - reach
                even_out = equalize(history, 2 * pair, coef_even, taps)
                odd_out = equalize(history, 2 * pair + 1, coef_odd, taps)
                pending.append((len(lines) - 1 + EQ_STAGES, even_out, odd_out))

    for _ in range(3):
        cycle(1, 0, 0, 0, identity, identity)
    for name, coef_even, coef_odd, draw, count in sections:
        # coefficients change only after an idle stretch
        for _ in range(6):
            cycle(0, 0, 0, 0, coef_even, coef_odd)
        for index in range(count):
            gap = (index % 16 == 7) or rng.random() < 0.03
            if name == "identity" and index == 150:
                for _ in range(20):
                    cycle(0, 0, 0, 0, coef_even, coef_odd)
            # the longest gap that a track holds over, and the shortest that ends it
            if name == "shaping" and index in (120, 220):
                for _ in range(TRACK_GAP - 1 if index == 120 else TRACK_GAP):
                    cycle(0, 0, 0, 0, coef_even, coef_odd)
            if name in ("shaping", "restart") and index % 100 == 50:
                for _ in range(3):
                    cycle(1, 0, 0, 0, coef_even, coef_odd)
            cycle(0, 0 if gap else 1, draw(), draw(), coef_even, coef_odd)
    for _ in range(8):
        cycle(0, 0, 0, 0, identity, identity)
    if limits["high"] == 0 or limits["low"] == 0:
        sys.exit("equalizer saturation not reached at both limits")
    print("equalizer: %d sums above the range, %d below" % (limits["high"], limits["low"]))
    width = 2 * taps
    return "equalizer", "%x %x %02x %02x %0" + str(width) + "x %0" + str(width) + "x %x %02x %02x", lines


# detector

class Detector:
    def __init__(self):
        self.metric = [0, 0]
        self.survivor = [0, 0]
        self.valid = 0
        self.wraps = 0
        self.idle = 0

    def step(self, valid, sample):
        mask = (1 << DEPTH) - 1
        self.idle = 0 if valid else self.idle + 1
        if valid:
            new_metric = [0, 0]
            new_survivor = [0, 0]
            for state in (0, 1):
                sums = [(self.metric[previous] + abs(sample - LEVEL * (state - previous))) % 256
                        for previous in (0, 1)]
                take_one = ((sums[1] - sums[0]) % 256) >= 128
                previous = 1 if take_one else 0
                raw = self.metric[previous] + abs(sample - LEVEL * (state - previous))
                if raw >= 256:
                    self.wraps += 1
                new_metric[state] = sums[previous]
                new_survivor[state] = ((self.survivor[previous] << 1) | state) & mask
            self.metric = new_metric
            self.survivor = new_survivor
        elif self.idle == TRACK_GAP:
            # the track ends, and both states restart from the survivor that the decision picks
            best = self.survivor[1] if self.one_best() else self.survivor[0]
            self.metric = [0, 0]
            self.survivor = [(best << 1) & mask, ((best << 1) | 1) & mask]
        else:
            self.survivor = [(self.survivor[0] << 1) & mask, ((self.survivor[1] << 1) | 1) & mask]
        self.valid = ((self.valid << 1) | valid) & mask

    def one_best(self):
        return ((self.metric[1] - self.metric[0]) % 256) >= 128

    def decision(self):
        chosen = self.survivor[1] if self.one_best() else self.survivor[0]
        return (self.valid >> (DEPTH - 1)) & 1, (chosen >> (DEPTH - 1)) & 1


def detector_vectors(rng):
    sections = [
        ("clean", 0.0, 3000, False),
        ("clean_gaps", 0.0, 3000, True),
        ("ties", None, 1500, True),
        ("noisy", 4.0, 6000, True),
        ("heavy", 8.0, 6000, True),
        ("extremes", None, 600, True),
        ("drift", 1.5, 6000, True),
    ]
    lines = []
    resets = []
    outputs = []
    truths = []
    detector = Detector()
    wraps = 0
    previous_bit = 0
    next_gap = 0

    def cycle(reset, valid, sample, truth, clean):
        nonlocal detector, previous_bit, wraps
        lines.append([1 - reset, valid, six(sample)])
        resets.append(reset)
        if reset:
            wraps += detector.wraps
            detector = Detector()
            previous_bit = 0
            truths.clear()
            outputs.append((0, 0, 0, 0))
            return
        detector.step(valid, sample)
        if valid:
            truths.append((truth, clean))
        out_valid, out_bit = detector.decision()
        truth_bit, truth_clean = truths.pop(0) if out_valid else (0, False)
        outputs.append((out_valid, out_bit, truth_bit, int(truth_clean)))

    for _ in range(3):
        cycle(1, 0, 0, 0, False)
    for name, sigma, count, gaps in sections:
        for index in range(count):
            # at most one empty cycle in any 16
            if gaps and index >= next_gap:
                next_gap = index + rng.randint(16, 24)
                cycle(0, 0, rng.randint(-32, 31), 0, False)
                continue
            bit = rng.randrange(2)
            if name == "drift" and index % 500:
                # long runs leave both survivors apart while the metrics wrap
                bit = previous_bit
            ideal = LEVEL * (bit - previous_bit)
            if name == "ties":
                sample = ideal + rng.choice([-8, 0, 8, 24, -24])
            elif name == "extremes":
                sample = rng.choice([-32, 31, -32, 31, 0])
            elif sigma:
                sample = ideal + round(rng.gauss(0, sigma))
            else:
                sample = ideal
            cycle(0, 1, clip(sample), bit, sigma == 0.0)
            previous_bit = bit
        next_gap = 0
        # idle stretch between tracks, and one channel reset
        for _ in range(40):
            cycle(0, 0, 0, 0, False)
        if name == "ties":
            for _ in range(3):
                cycle(1, 0, 0, 0, False)
    for _ in range(DEPTH + DETECTOR_STAGES + 2):
        cycle(0, 0, 0, 0, False)
    wraps += detector.wraps
    if wraps < 10:
        sys.exit("detector metrics wrapped only %d times" % wraps)

    # the model's decision shows DETECTOR_STAGES cycles later, and a reset clears it from the next cycle
    errors_clean = 0
    checked_clean = 0
    for index, line in enumerate(lines):
        source = index - DETECTOR_STAGES
        cleared = source < 0 or any(resets[source:index])
        expect = (0, 0, 0, 0) if cleared else outputs[source]
        line.extend(expect)
        if expect[0] and expect[3]:
            checked_clean += 1
            errors_clean += expect[1] != expect[2]
    if errors_clean or checked_clean < 5000:
        sys.exit("clean detector model: %d errors in %d bits" % (errors_clean, checked_clean))
    print("pr4_detector: %d metric wraps, %d clean bits without error" % (wraps, checked_clean))
    return "pr4_detector", "%x %x %02x %x %x %x %x", lines


# 8b/10b

SIX_MINUS = [0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
             0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
             0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
             0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011]
FOUR_MINUS = [0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110]
ALTERNATE_MINUS = 0b0111
CONTROLS = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]


def ones(value):
    return bin(value).count("1")


def after_block(bits, width, disparity):
    half = width // 2
    if ones(bits) > half:
        return 1
    if ones(bits) < half:
        return 0
    if width == 6 and bits == 0b000111 or width == 4 and bits == 0b0011:
        return 1
    if width == 6 and bits == 0b111000 or width == 4 and bits == 0b1100:
        return 0
    return disparity


def encode(byte, control, disparity):
    low = byte & 0x1F
    high = byte >> 5
    block = 0b001111 if control and low == 28 else SIX_MINUS[low]
    if disparity and (ones(block) != 3 or block == 0b111000):
        block ^= 0x3F
    middle = after_block(block, 6, disparity)
    if high == 7:
        if control:
            use_alternate = True
        elif middle == 0:
            use_alternate = low in (17, 18, 20)
        else:
            use_alternate = low in (11, 13, 14)
        nibble = ALTERNATE_MINUS if use_alternate else FOUR_MINUS[7]
    else:
        nibble = FOUR_MINUS[high]
    if control and low == 28 and high in (1, 2, 5, 6) and middle == 0:
        # after 110000 the k28 groups invert the balanced data nibble
        nibble ^= 0xF
    if middle and (ones(nibble) != 2 or nibble in (0b1100, 0b0011)):
        nibble ^= 0xF
    return (block << 4) | nibble


def code_tables():
    columns = [{}, {}]
    for disparity in (0, 1):
        for byte in range(256):
            columns[disparity][encode(byte, False, disparity)] = (byte, 0)
        for byte in CONTROLS:
            code = encode(byte, True, disparity)
            if code in columns[disparity]:
                sys.exit("control code collides with data: %03x" % code)
            columns[disparity][code] = (byte, 1)
    known = {
        (0xBC, 0): 0b0011111010, (0xBC, 1): 0b1100000101,
        (0x3C, 0): 0b0011111001, (0x3C, 1): 0b1100000110,
        (0xFC, 0): 0b0011111000, (0xFC, 1): 0b1100000111,
        (0xF7, 0): 0b1110101000, (0xF7, 1): 0b0001010111,
        (0x00, 0): 0b1001110100, (0x00, 1): 0b0110001011,
        (0xF1, 0): 0b1000110111, (0xF1, 1): 0b1000110001,
        (0xEB, 0): 0b1101001110, (0xEB, 1): 0b1101001000,
        (0xB5, 0): 0b1010101010, (0x07, 1): 0b0001110100,
    }
    for (byte, disparity), code in known.items():
        if columns[disparity].get(code, (None,))[0] != byte:
            sys.exit("8b/10b table wrong at %02x" % byte)
    if len(columns[0]) != 268 or len(columns[1]) != 268:
        sys.exit("8b/10b tables incomplete")
    return columns


class Decoder:
    def __init__(self, columns):
        self.columns = columns
        self.disparity = 0

    def step(self, align, code):
        own = self.columns[self.disparity].get(code)
        other = self.columns[1 - self.disparity].get(code)
        invalid = own is None and other is None
        disparity_error = own is None and other is not None
        entry = own or other or (0, 0)
        before = self.disparity
        if align and disparity_error:
            before = 1 - self.disparity
            disparity_error = False
        middle = after_block(code >> 4, 6, before)
        self.disparity = after_block(code & 0xF, 4, middle)
        return entry[0], entry[1], int(invalid), int(disparity_error)


def decoder_vectors(rng):
    columns = code_tables()
    comma = [encode(0xBC, True, 0), encode(0xBC, True, 1)]
    lines = []
    decoder = Decoder(columns)
    pending = None

    def cycle(reset, valid, align, code):
        nonlocal decoder, pending
        if pending is None:
            expect = [0, 0, 0, 0, 0, 0]
        else:
            expect = [1, *pending, 0 if pending[2] else 1]
        pending = None
        lines.append([1 - reset, valid, align, code, *expect])
        if reset:
            decoder = Decoder(columns)
        elif valid:
            pending = decoder.step(align, code)

    def set_disparity(disparity):
        # an aligning comma of the other column leaves this disparity
        cycle(0, 1, 1, comma[1 - disparity])

    for _ in range(3):
        cycle(1, 0, 0, 0)
    # D.0.0 of the negative column shows the disparity left by the group ahead of it
    probe = encode(0x00, False, 0)
    for disparity in (0, 1):
        for byte in range(256):
            set_disparity(disparity)
            cycle(0, 1, 0, encode(byte, False, disparity))
            cycle(0, 1, 0, probe)
        for byte in CONTROLS:
            set_disparity(disparity)
            cycle(0, 1, 0, encode(byte, True, disparity))
            cycle(0, 1, 0, probe)
    for disparity in (0, 1):
        for code in range(1024):
            set_disparity(disparity)
            cycle(0, 1, 0, code)
            cycle(0, 1, 0, probe)
    # a stream with errors, gaps and realigning commas
    disparity = 0
    for index in range(3000):
        if rng.random() < 0.06:
            cycle(0, 0, 0, rng.randrange(1024))
            continue
        if index % 128 == 0:
            align = rng.random() < 0.7
            code = comma[rng.randrange(2)] if align else comma[disparity]
            cycle(0, 1, 1 if align else 0, code)
            disparity = decoder.disparity
            continue
        byte = rng.randrange(256)
        code = encode(byte, False, disparity)
        if rng.random() < 0.05:
            code ^= 1 << rng.randrange(10)
        cycle(0, 1, 0, code)
        disparity = decoder.disparity
        if index == 1500:
            for _ in range(3):
                cycle(1, 0, 0, 0)
            disparity = 0
    for _ in range(3):
        cycle(0, 0, 0, 0)
    return "decoder_8b10b", "%x %x %x %03x %x %02x %x %x %x %x", lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--package", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", help="unit whose first checked expectation is altered")
    args = parser.parse_args()

    taps = read_taps(args.package)
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    for unit, form, lines in (lane_input_vectors(rng), equalizer_vectors(rng, taps),
                              detector_vectors(rng), decoder_vectors(rng)):
        if args.corrupt == unit:
            valid_column, altered_column = {"lane_input": (3, 4), "equalizer": (6, 7),
                                            "pr4_detector": (3, 4), "decoder_8b10b": (4, 7)}[unit]
            target = next(line for line in lines[len(lines) // 2:] if line[valid_column])
            target[altered_column] ^= 1
        text = "".join((form % tuple(line)) + "\n" for line in lines)
        (args.out / (unit + ".hex")).write_text(text)
        print("%s: %d cycles" % (unit, len(lines)))


if __name__ == "__main__":
    main()
