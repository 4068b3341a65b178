import pathlib
import re

from . import code8b10b as code

# the equalizer size is the package's
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "reschen_pkg.sv"
TAPS = int(re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", PACKAGE.read_text()).group(1))
CURSOR = (TAPS - 1) // 2
# pairs of look-ahead: the output for pair n is formed when pair n + REACH arrives
REACH = (CURSOR + 1) // 2
DEPTH = 32
MASK = (1 << DEPTH) - 1
TRACK_END_CYCLES = 4

# nominal cycles from the decided bit to the framer, used only for event times
FRAMER_PIPE = 6

COMMA_SEQUENCES = (0b0011111, 0b1100000)


class Variant:
    """Readings of the contract that the cases must not depend on.

    first_output: the equalizer emits an output for a pair before the first one of a track.
    comma7: the comma search matches the 7-bit comma sequence, not the whole K28.5 group.
    flush: the equalizer emits its held pairs at a track end, with zero look-ahead.
    """

    def __init__(self, first_output=False, comma7=False, flush=False):
        self.first_output = first_output
        self.comma7 = comma7
        self.flush = flush

    def __repr__(self):
        names = [name for name, value in vars(self).items() if value]
        return "Variant(" + ",".join(names) + ")"


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


class Equalizer:
    def __init__(self, coefficients):
        self.coefficients = coefficients
        self.samples = []

    def sample(self, index):
        if index < 0 or index >= len(self.samples):
            return 0
        return self.samples[index]

    def output(self, index):
        taps = self.coefficients[index % 2]
        total = 0
        for j in range(TAPS):
            total += taps[j] * self.sample(index + j - CURSOR)
        value = (total + 32) >> 6
        return min(max(value, -32), 31)


class Detector:
    def __init__(self):
        self.metric = [0, 0]
        self.survivor = [0, 0]
        self.valid = 0
        self.previous = 0
        self.idle = 0

    def step(self, valid, z):
        restart = not valid and self.idle == TRACK_END_CYCLES - 1
        self.idle = 0 if valid else min(self.idle + 1, TRACK_END_CYCLES)
        if restart:
            # a track is written from state 0: restart the metrics, and keep the best survivor's bits
            best = self.survivor[self.best_state()]
            self.metric = [0, 0]
            self.survivor = [(best << 1) & MASK, ((best << 1) | 1) & MASK]
            self.valid = (self.valid << 1) & MASK
        elif valid:
            m0, m1 = self.metric
            s0, s1 = self.survivor
            stay0 = (m0 + abs(z)) & 0xFF
            cross0 = (m1 + abs(z + 16)) & 0xFF
            cross1 = (m0 + abs(z - 16)) & 0xFF
            stay1 = (m1 + abs(z)) & 0xFF
            if (cross0 - stay0) & 0x80:
                self.metric[0] = cross0
                new0 = s1 << 1
            else:
                self.metric[0] = stay0
                new0 = s0 << 1
            if (stay1 - cross1) & 0x80:
                self.metric[1] = stay1
                new1 = (s1 << 1) | 1
            else:
                self.metric[1] = cross1
                new1 = (s0 << 1) | 1
            self.survivor = [new0 & MASK, new1 & MASK]
            self.valid = ((self.valid << 1) | 1) & MASK
        else:
            self.survivor = [(self.survivor[0] << 1) & MASK, ((self.survivor[1] << 1) | 1) & MASK]
            self.valid = (self.valid << 1) & MASK

    def best_state(self):
        m0, m1 = self.metric
        return 1 if (m1 - m0) & 0x80 else 0

    def decision(self):
        """Coded bit and its valid, from the register state after this cycle's update."""
        bit = (self.survivor[self.best_state()] >> (DEPTH - 1)) & 1
        if not (self.valid >> (DEPTH - 1)) & 1:
            return None
        coded = bit ^ self.previous
        self.previous = bit
        return coded


class FramedBlock:
    def __init__(self, serial, cycle, comma):
        self.serial = serial
        self.start_cycle = cycle
        self.comma = comma
        self.by_flywheel = not comma
        self.bytes = []
        self.id = None
        self.byte2_cycle = None
        self.end_cycle = None
        self.early = False
        self.last_source = None
        self.bit_count = 0

    def errored(self, copy_bytes):
        flags = []
        for index in range(128):
            if index >= len(self.bytes):
                flags.append(True)
                continue
            status, value, control = self.bytes[index]
            good = status == code.VALID and value == copy_bytes[index] and control == (index == 0)
            flags.append(not good)
        return flags


class Framer:
    def __init__(self, variant, events, hazards):
        self.variant = variant
        self.events = events
        self.hazards = hazards
        self.window = 0
        self.track_bits = 0
        self.block = None
        self.running = False
        self.pending_start = False
        self.rd = code.MINUS
        self.group = 0
        self.group_count = 0
        self.serial = 0

    def is_comma(self):
        # every bit of the window must come from this track
        if self.track_bits < 10:
            return False
        if self.variant.comma7:
            return (self.window >> 3) in COMMA_SEQUENCES
        return self.window in (code.COMMA_MINUS, code.COMMA_PLUS)

    def new_block(self, cycle, comma):
        block = FramedBlock(self.serial, cycle, comma)
        self.serial += 1
        self.block = block
        self.events.append((cycle, "start", block))
        return block

    def end_block(self, cycle, early):
        block = self.block
        block.end_cycle = cycle
        block.early = early
        self.events.append((cycle, "end", block))
        self.block = None

    def push(self, bit, source, cycle):
        if self.pending_start:
            self.pending_start = False
            self.new_block(cycle, False)
            self.group = 0
            self.group_count = 0
        self.window = ((self.window << 1) | bit) & 0x3FF
        self.track_bits += 1
        block = self.block
        if block is not None:
            block.bit_count += 1
            self.group = ((self.group << 1) | bit) & 0x3FF
            self.group_count += 1
        if self.is_comma():
            if block is not None and block.by_flywheel and block.bit_count == 10:
                block.comma = True
                self.take_comma(block)
                return
            if block is not None:
                self.hazards.append(("comma elsewhere", cycle))
                self.end_block(cycle, True)
            block = self.new_block(cycle, True)
            block.bit_count = 10
            self.running = True
            self.take_comma(block)
            return
        if block is not None and self.group_count == 10:
            self.decode_group(block, source, cycle)

    def take_comma(self, block):
        if self.variant.comma7:
            rd = code.MINUS if (self.window >> 3) == COMMA_SEQUENCES[0] else code.PLUS
        else:
            rd = code.MINUS if self.window == code.COMMA_MINUS else code.PLUS
        status, value, control, self.rd = code.decode(self.window, rd)
        block.bytes.append((status, value, control))
        self.group = 0
        self.group_count = 0

    def decode_group(self, block, source, cycle):
        status, value, control, self.rd = code.decode(self.group, self.rd)
        block.bytes.append((status, value, control))
        self.group = 0
        self.group_count = 0
        index = len(block.bytes) - 1
        if index == 2:
            block.byte2_cycle = cycle
            first = block.bytes[1]
            second = block.bytes[2]
            if first[0] == code.VALID and second[0] == code.VALID and not first[2] and not second[2]:
                block.id = first[1] | (second[1] << 8)
            self.events.append((cycle, "byte2", block))
        if index == 127:
            block.last_source = source
            self.end_block(cycle, False)
            self.pending_start = self.running

    def track_end(self, cycle):
        if self.block is not None:
            self.end_block(cycle, True)
        self.running = False
        self.pending_start = False
        self.window = 0
        self.track_bits = 0


def run_front_end(adc, coefficients, variant=None):
    """Equalizer, detectors and framer of one lane, cycle by cycle.

    adc is a list of (valid, data) per cycle. Returns the framer events
    (cycle, kind, block) in order and a list of hazards.
    """
    variant = variant or Variant()
    equalizer = Equalizer(coefficients)
    detectors = (Detector(), Detector())
    events = []
    hazards = []
    framer = Framer(variant, events, hazards)
    sources = [None] * DEPTH
    held = []
    idle_in = 0
    idle_out = 0
    first = True
    for cycle, (valid, data) in enumerate(adc):
        feed = None
        if valid:
            idle_in = 0
            even = data & 0x3F
            odd = (data >> 6) & 0x3F
            equalizer.samples.append(even - 64 if even & 0x20 else even)
            equalizer.samples.append(odd - 64 if odd & 0x20 else odd)
            pair = len(equalizer.samples) // 2 - 1
            if len(held) == REACH:
                feed = held.pop(0)
            elif first and variant.first_output:
                feed = (equalizer, -1, None)
            held.append((equalizer, pair, cycle))
            first = False
        else:
            idle_in += 1
            if idle_in >= TRACK_END_CYCLES and variant.flush and held:
                feed = held.pop(0)
            elif idle_in >= TRACK_END_CYCLES and equalizer.samples:
                # the delay line starts each track from zero, and the pairs still held are postamble
                equalizer = Equalizer(coefficients)
                held = []
                first = True
        source = None
        if feed is not None:
            track, pair, source = feed
            zs = (track.output(2 * pair), track.output(2 * pair + 1))
            for detector, z in zip(detectors, zs):
                detector.step(True, z)
        else:
            for detector in detectors:
                detector.step(False, 0)

        # the bit leaving the survivors entered DEPTH - 1 cycles ago
        sources[cycle % DEPTH] = source
        out_source = sources[(cycle - (DEPTH - 1)) % DEPTH]
        bits = [detector.decision() for detector in detectors]
        framer_cycle = cycle + FRAMER_PIPE
        if bits[0] is None:
            idle_out += 1
            if idle_out == TRACK_END_CYCLES:
                framer.track_end(framer_cycle)
                for detector in detectors:
                    detector.previous = 0
            continue
        idle_out = 0
        for bit in bits:
            framer.push(bit, out_source, framer_cycle)
    return events, hazards
