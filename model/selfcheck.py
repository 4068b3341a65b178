import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import build, channel, code8b10b as code, lane  # noqa: E402
from model.build import BlockPlan, Case, TrackPlan  # noqa: E402

failures = []


def check(name, got, expected):
    status = "pass" if got == expected else "FAIL"
    print("%s: %s (got %r, expected %r)" % (status, name, got, expected))
    if got != expected:
        failures.append(name)


def code_tables():
    # IEEE 802.3 clause 36 code groups, abcdeifghj
    known = [
        ("D0.0 RD-", code.encode_data(0x00, code.MINUS)[0], 0b1001110100),
        ("D0.0 RD+", code.encode_data(0x00, code.PLUS)[0], 0b0110001011),
        ("D7.0 RD-", code.encode_data(0x07, code.MINUS)[0], 0b1110001011),
        ("D17.7 RD-", code.encode_data(0xF1, code.MINUS)[0], 0b1000110111),
        ("D11.7 RD+", code.encode_data(0xEB, code.PLUS)[0], 0b1101001000),
        ("D21.5", code.encode_data(0xB5, code.MINUS)[0], 0b1010101010),
        ("K28.5 RD-", code.encode_control(0xBC, code.MINUS)[0], 0b0011111010),
        ("K28.5 RD+", code.encode_control(0xBC, code.PLUS)[0], 0b1100000101),
    ]
    for name, got, expected in known:
        check(name, format(got, "010b"), format(expected, "010b"))
    check("code groups in each column", (len(code.COLUMNS[code.MINUS]), len(code.COLUMNS[code.PLUS])),
          (268, 268))
    status = code.decode(code.encode_data(0x00, code.PLUS)[0], code.MINUS)[0]
    check("RD+ group received at RD-", status, code.DISPARITY)
    check("0100100100 received", code.decode(0b0100100100, code.MINUS)[0], code.INVALID)


def detector_delay():
    bits = [1, 0, 1, 1, 0, 0, 1, 0] * 8
    samples = channel.ideal_samples(channel.precode(bits))
    adc = []
    for n in range(len(samples) // 2):
        adc.append((1, channel.pack_pair(samples[2 * n], samples[2 * n + 1])))
        if n == 5:
            adc.append((0, 0))
    adc.extend([(0, 0)] * 60)
    identity = [64 if j == lane.CURSOR else 0 for j in range(lane.TAPS)]
    equalizer = lane.Equalizer([identity, identity])
    detectors = (lane.Detector(), lane.Detector())
    held = None
    out = []
    first_cycle = None
    for cycle, (valid, data) in enumerate(adc):
        feed = None
        if valid:
            for sample in (data & 0x3F, data >> 6):
                equalizer.samples.append(sample - 64 if sample & 0x20 else sample)
            feed = held
            held = len(equalizer.samples) // 2 - 1
        for phase, detector in enumerate(detectors):
            z = equalizer.output(2 * feed + phase) if feed is not None else 0
            detector.step(feed is not None, z)
        decided = [detector.decision() for detector in detectors]
        if decided[0] is not None:
            if first_cycle is None:
                first_cycle = cycle
            out.extend(decided)
    # pair 0 reaches the detectors with pair 1 in cycle 1, and leaves 31 cycles later
    check("first decision cycle", first_cycle, 32)
    check("ideal samples decode to the coded bits", out, bits[:len(out)])


def one_lane(name, plans):
    case = Case(name, 99)
    plan = case.lanes[0]
    plan.threshold = 0x0000
    plan.tracks.append(TrackPlan(2100, plans))
    build.run_case(case, log=lambda text: None)
    return case.result["lanes"][0]


def ideal_block():
    payload = [(7 * i + 3) & 0xFF for i in range(125)]
    lane0 = one_lane("ideal", [BlockPlan(0x1234, payload)])
    verdict = lane0.verdicts[0]
    check("ideal block verdicts", len(lane0.verdicts), 1)
    check("ideal block errored bytes", (verdict.errored, verdict.burst, verdict.missed), (0, 0, False))


def code_group_error(expected_errored):
    payload = [0xB5] * 125
    block = BlockPlan(0x2345, payload)
    tape = channel.Block(block.id, payload)
    groups, _ = channel.block_groups(tape, code.MINUS)
    rd = code.MINUS
    for group in groups[:50]:
        rd = code.next_disparity(group, rd)
    raw = 0b0100100100 if rd == code.MINUS else 0b1011011011
    check("invalid group keeps the running disparity", code.next_disparity(raw, rd), rd)
    block.raw = {50: raw}
    lane0 = one_lane("invalid", [block])
    verdict = lane0.verdicts[0]
    check("one invalid code group", (verdict.errored, verdict.burst, verdict.flagged),
          (expected_errored, expected_errored, True))


def missed_block():
    payloads = [[(i * 11 + k) & 0xFF for i in range(125)] for k in range(3)]
    blocks = [BlockPlan(0x3400 + k, payloads[k]) for k in range(3)]
    blocks[1].raw = {0: 0b1010101010, 1: 0b0100100100, 2: 0b1011011011}
    lane0 = one_lane("missed", blocks)
    got = [(v.copy.id, v.missed, v.retired, v.errored) for v in lane0.verdicts]
    check("missed block verdicts", got, [(0x3400, False, False, 0), (0x3401, True, False, 0),
                                         (0x3402, False, False, 0)])


def main():
    wrong = "--wrong" in sys.argv[1:]
    code_tables()
    detector_delay()
    ideal_block()
    code_group_error(2 if wrong else 1)
    missed_block()
    if failures:
        print("selfcheck failed: %s" % ", ".join(failures))
        return 1
    print("selfcheck passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
