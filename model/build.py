import os
import random

from . import channel
from . import lane as lane_model
from . import top

LANE_BASE = 0x100
COEF_EVEN_LO = 0x00
COEF_EVEN_HI = 0x04
COEF_ODD_LO = 0x08
COEF_ODD_HI = 0x0C
THRESHOLD = 0x10
DISTANCE = 0x14

# framer time of a block's first bit, counted from the pair after it
START_LAG = lane_model.DEPTH - 1 + lane_model.FRAMER_PIPE

# margins of the robustness runs, in cycles
AGE_MARGIN = 72
LANE_JITTER = 24


class BlockPlan:
    def __init__(self, block_id, payload, on_tape=True, copy="normal", values=None, raw=None,
                 flips=None, age=None, write_cycle=None, dropouts=(), noise=None, lead=(),
                 overwrite=None, controls=None):
        self.id = block_id
        self.payload = payload
        self.on_tape = on_tape
        self.copy = copy
        self.values = values or {}
        self.raw = raw or {}
        self.flips = flips or ()
        self.age = age
        self.write_cycle = write_cycle
        self.dropouts = list(dropouts)
        self.noise = noise
        self.lead = list(lead)
        self.overwrite = dict(overwrite or {})
        self.controls = dict(controls or {})
        self.tape = None
        self.start_cycle = None
        self.last_pair_cycle = None

    def words(self, tape_id=None):
        data = [0xBC, self.id & 0xFF, self.id >> 8] + list(self.payload)
        if tape_id is not None:
            data[1] = tape_id & 0xFF
            data[2] = tape_id >> 8
        return [sum(data[8 * w + i] << (8 * i) for i in range(8)) for w in range(16)]


class TrackPlan:
    def __init__(self, start, blocks, gap_phase=None, gaps_after=(), sigma=0.0, dead=False,
                 preamble=5, postamble=1, seed=0):
        self.start = start
        self.blocks = blocks
        self.gap_phase = gap_phase
        self.gaps_after = set(gaps_after)
        self.sigma = sigma
        self.dead = dead
        self.preamble = preamble
        self.postamble = postamble
        self.seed = seed
        self.cycles = None


class LanePlan:
    def __init__(self, number):
        self.number = number
        self.distance = 40
        self.threshold = 0x0408
        self.isi = channel.default_isi()
        self.coefficients = None
        self.tracks = []

    def blocks(self):
        for track in self.tracks:
            for block in track.blocks:
                yield block


class Case:
    def __init__(self, name, seed, rules=top.OLD):
        self.name = name
        self.seed = seed
        self.rules = rules
        self.random = random.Random(seed)
        self.lanes = [LanePlan(n) for n in range(top.LANES)]
        self.window = None
        self.junk = []
        self.checks = []
        self.prepare = []
        self.allowed_hazards = set()
        self.old_checks = []
        self.result = None
        self.old_result = None

    def payload(self, fill=None):
        if fill is not None:
            return [fill] * 125
        return [self.random.randrange(256) for _ in range(125)]

    def default_age(self, lane):
        distance = self.lanes[lane].distance
        return (max(distance - 10, 0) + 3) * top.TICK_CYCLES


def coefficient_words(taps):
    values = [tap & 0xFF for tap in taps] + [0] * (8 - len(taps))
    low = values[0] | values[1] << 8 | values[2] << 16 | values[3] << 24
    high = values[4] | values[5] << 8 | values[6] << 16
    return low, high


def build_lane(case, plan, cycles_total):
    adc = [(0, 0)] * cycles_total
    for number, track in enumerate(plan.tracks):
        on_tape = [block for block in track.blocks if block.on_tape]
        if not on_tape:
            track.cycles = []
            continue
        for block in on_tape:
            block.tape = channel.Block(block.id, block.payload, block.values, block.raw, block.flips,
                                       block.lead, block.overwrite, block.controls)
        bits = channel.track_bits([block.tape for block in on_tape], track.preamble, track.postamble)
        ideal = channel.ideal_samples(channel.precode(bits))
        dropouts = []
        noise_ranges = []
        if track.dead:
            dropouts.append((0, len(bits) - 1))
        for block in on_tape:
            first = block.tape.first_bit
            for first_byte, last_byte in block.dropouts:
                dropouts.append((first + 10 * first_byte, first + 10 * (last_byte + 1) - 1))
            if block.noise is not None:
                noise_ranges.append((first, first + channel.BLOCK_BITS - 1, block.noise))
        seed = case.seed * 1000 + plan.number * 100 + number
        samples = channel.read_samples(ideal, plan.isi, track.sigma, seed, dropouts, noise_ranges)
        gaps_after = set()
        for index in track.gaps_after:
            block = on_tape[index]
            gaps_after.add((block.tape.first_bit + channel.BLOCK_BITS - 1) // 2)
        pairs = len(samples) // 2
        cycles = channel.schedule_pairs(pairs, track.start, track.gap_phase, gaps_after)
        track.cycles = cycles
        for n, cycle in enumerate(cycles):
            assert adc[cycle][0] == 0, "tracks overlap"
            adc[cycle] = (1, channel.pack_pair(samples[2 * n], samples[2 * n + 1]))
        for block in on_tape:
            first_pair = block.tape.first_bit // 2
            last_pair = (block.tape.first_bit + channel.BLOCK_BITS - 1) // 2
            block.start_cycle = cycles[first_pair + 1] + START_LAG
            block.last_pair_cycle = cycles[last_pair]
    return adc


def check_gap_rule(adc_lane):
    valid_cycles = [cycle for cycle, (valid, _) in enumerate(adc_lane) if valid]
    previous = None
    last_gap = None
    for cycle in valid_cycles:
        if previous is not None and cycle - previous > 1:
            gap = cycle - previous - 1
            if gap == 1:
                assert last_gap is None or previous + 1 - last_gap >= channel.GAP_SPACING, \
                    "adc_valid gaps too dense"
                last_gap = previous + 1
            else:
                assert gap >= 16, "gap between tracks under 16 cycles"
                last_gap = None
        previous = cycle


def formatter_beats(case):
    copies = []
    for plan in case.lanes:
        for order, block in enumerate(plan.blocks()):
            if block.copy is None:
                continue
            if block.write_cycle is not None:
                target = block.write_cycle
            else:
                age = block.age if block.age is not None else case.default_age(plan.number)
                target = block.start_cycle - age
            copies.append((target, plan.number, order, block))
    for target, lane, beats in case.junk:
        copies.append((target, lane, -1, beats))
    copies.sort(key=lambda item: (item[0], item[1], item[2]))
    beats = []
    free = 0
    previous = {}
    for target, lane, order, block in copies:
        if order >= 0:
            assert previous.get(lane, -1) < order, "copies of lane %d out of order" % lane
            previous[lane] = order
            block_beats = copy_beats(block, lane)
        else:
            block_beats = block
        first = max(target - top.DELIVER - (len(block_beats) - 1), free)
        assert first >= 0, "copy written before cycle 0"
        for index, (block_id, head, last, data) in enumerate(block_beats):
            beats.append((first + index, block_id, head, last, data))
        free = first + len(block_beats)
    return beats


def copy_beats(block, lane):
    words = block.words()
    beats = [(block.id, lane, int(index == 15), word) for index, word in enumerate(words)]
    if block.copy == "drop_early":
        beats = beats[:9]
        beats[-1] = (block.id, lane, 1, beats[-1][3])
    elif block.copy == "drop_late":
        beats[15] = (block.id, lane, 0, beats[15][3])
        beats.append((block.id, lane, 0, words[0]))
        beats.append((block.id, lane, 1, words[1]))
    elif block.copy == "drop_id":
        wrong = block.words(block.id ^ 0x0101)
        beats[0] = (block.id, lane, 0, wrong[0])
    return beats


def robustness_timings():
    timings = [top.Timing()]
    for shift in (-AGE_MARGIN, AGE_MARGIN):
        timings.append(top.Timing(deliver=top.DELIVER + shift))
        timings.append(top.Timing(deliver=top.DELIVER + shift, tick_offset=top.TICK_OFFSET + 32))
    j = LANE_JITTER
    for pattern in ((j, -j, j, -j), (-j, j, -j, j), (j, j, -j, -j), (-j, -j, j, j)):
        timings.append(top.Timing(framer_shift=pattern, free_delay=3))
    timings.append(top.Timing(forward=33, tick_offset=2042))
    timings.append(top.Timing(forward=100, tick_offset=2046, deliver=8))
    return timings


VARIANTS = (
    lane_model.Variant(first_output=True),
    lane_model.Variant(comma7=True),
    lane_model.Variant(flush=True),
)


def event_signature(events):
    signature = []
    for cycle, kind, block in events:
        content = tuple(block.bytes)
        if block.early and len(block.bytes) < 3:
            content = "stub"
        signature.append((kind, block.comma, block.id, block.early, content, block.last_source))
    return signature


def verdict_signature(result):
    lanes = []
    for lane in result["lanes"]:
        lanes.append(([verdict.key() for verdict in lane.verdicts], lane.unmatched))
    return lanes, top.counters(result)


def run_case(case, log=print):
    lane_cycles = 0
    for plan in case.lanes:
        for track in plan.tracks:
            lane_cycles = max(lane_cycles, track.start + 700 * (len(track.blocks) + 2))
    horizon = lane_cycles + 20000
    adcs = [build_lane(case, plan, horizon) for plan in case.lanes]
    for adc in adcs:
        check_gap_rule(adc)
    last_sample = max(max((c for c, (v, _) in enumerate(adc) if v), default=0) for adc in adcs)
    for step in case.prepare:
        step(case)
    beats = formatter_beats(case)
    for plan in case.lanes:
        if plan.coefficients is None:
            plan.coefficients = channel.equalizer_for(plan.isi)

    events = []
    for plan, adc in zip(case.lanes, adcs):
        adc = adc[:last_sample + 200]
        lane_events, hazards = lane_model.run_front_end(adc, plan.coefficients)
        hazards = [h for h in hazards if h[0] not in case.allowed_hazards]
        assert not hazards, "%s lane %d: %s" % (case.name, plan.number, hazards)
        events.append(lane_events)
        baseline = event_signature(lane_events)
        for variant in VARIANTS:
            other, other_hazards = lane_model.run_front_end(adc, plan.coefficients, variant)
            other_hazards = [h for h in other_hazards if h[0] not in case.allowed_hazards]
            assert not other_hazards and event_signature(other) == baseline, \
                "%s lane %d depends on %r" % (case.name, plan.number, variant)

    thresholds = [plan.threshold for plan in case.lanes]
    distances = [plan.distance for plan in case.lanes]
    first = top.simulate(beats, events, thresholds, distances, horizon - top.DRAIN_CYCLES,
                         case.window, rules=case.rules)
    last = max([cycle for cycle, _ in first["sent"]] + [last_sample, beats[-1][0]])
    # data beats can trail the last header by far when rw_ready held many headers back
    run = (max(last + 400, first["last_beat"] + 100) + 99) // 100 * 100
    results = []
    for timing in robustness_timings():
        result = top.simulate(beats, events, thresholds, distances, run, case.window, timing, case.rules)
        hazards = [h for h in result["hazards"] if h[0] not in case.allowed_hazards]
        assert not hazards, "%s: hazards %s under %s" % (case.name, hazards, vars(timing))
        results.append(result)
    reference = verdict_signature(results[0])
    for timing, result in zip(robustness_timings(), results):
        assert verdict_signature(result) == reference, \
            "%s: outcome depends on timing %s" % (case.name, vars(timing))
    case.result = results[0]
    case.events = events
    case.run = run
    case.adcs = [adc[:run] for adc in adcs]
    case.beats = beats
    for check in case.checks:
        check(case)
    if case.old_checks:
        case.old_result = top.simulate(beats, events, thresholds, distances, run, case.window, rules=top.OLD)
        for check in case.old_checks:
            check(case)
    prefix = "" if case.rules == top.OLD else case.rules + "/"
    log("%s%s: %d cycles, %d headers, %d formatter beats" % (
        prefix, case.name, run, len(case.result["sent"]), len(beats)))
    return case


def latency_lines(case):
    lines = []
    window = case.window
    for cycle, verdict in case.result["sent"]:
        if verdict.retired or verdict.block is None or verdict.block.early:
            continue
        # a block whose lane waited for a data area after its byte 2 is outside the bound
        if verdict.waited or verdict.area_wait:
            continue
        source = verdict.block.last_source
        if window is not None and not (source + 100 < window[0] or verdict.cycle > window[1] + 300):
            continue
        if cycle - verdict.cycle > 4:
            continue
        lines.append((verdict.lane, verdict.copy.id, source))
    return lines


def write_case(case, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    regs = []
    for plan in case.lanes:
        base = LANE_BASE * (plan.number + 1)
        even_low, even_high = coefficient_words(plan.coefficients[0])
        odd_low, odd_high = coefficient_words(plan.coefficients[1])
        regs.append((base + COEF_EVEN_LO, even_low))
        regs.append((base + COEF_EVEN_HI, even_high))
        regs.append((base + COEF_ODD_LO, odd_low))
        regs.append((base + COEF_ODD_HI, odd_high))
        regs.append((base + THRESHOLD, plan.threshold))
        regs.append((base + DISTANCE, plan.distance))
    headers = []
    data = []
    for cycle, verdict in case.result["sent"]:
        flags = int(verdict.no_data) << 2 | int(verdict.retired) << 1 | int(verdict.missed)
        value = verdict.lane << 60 | flags << 56 | verdict.copy.id << 40
        value |= verdict.burst << 8 | verdict.errored
        headers.append(value)
        if not verdict.no_data:
            data.extend(verdict.copy.words)
    latency = latency_lines(case)
    window = case.window
    params = [
        case.run,
        0xFFFFFFFF if window is None else window[0],
        0 if window is None else window[1],
        len(case.beats),
        len(headers),
        len(latency),
        len(regs),
    ]
    write_lines(folder, "params.hex", ["%08x" % value for value in params])
    write_lines(folder, "regs.hex", ["%03x%08x" % (address, value) for address, value in regs])
    adc_lines = []
    for cycle in range(case.run):
        value = 0
        for number, adc in enumerate(case.adcs):
            valid, sample = adc[cycle]
            value |= ((valid << 12) | sample) << (13 * number)
        adc_lines.append("%013x" % value)
    write_lines(folder, "adc.hex", adc_lines)
    fmt_lines = []
    for earliest, block_id, head, last, word in case.beats:
        fmt_lines.append("%08x%04x%01x%01x00%016x" % (earliest, block_id, head, last, word))
    write_lines(folder, "fmt.hex", fmt_lines)
    write_lines(folder, "expect_header.hex", ["%016x" % value for value in headers])
    write_lines(folder, "expect_data.hex", ["%016x" % value for value in data])
    write_lines(folder, "expect_latency.hex",
                ["%01x0%04x00%08x" % (lane, block_id, cycle) for lane, block_id, cycle in latency])
    write_lines(folder, "expect_counters.hex",
                ["%08x" % (value & 0xFFFFFFFF) for value in top.counters(case.result)])


def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        for line in lines:
            handle.write(line + "\n")
