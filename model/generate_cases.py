import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import build  # noqa: E402
from model import code8b10b as code  # noqa: E402
from model import top  # noqa: E402
from model.build import BlockPlan, Case, TrackPlan  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

INTERTRACK = 370


def track_pairs(blocks, preamble=5, postamble=1):
    return (10 * (preamble + postamble) + 1280 * blocks) // 2


def track_cycles(blocks, gaps=False):
    pairs = track_pairs(blocks)
    return pairs + (pairs // 15 + 1 if gaps else 0)


class Ids:
    def __init__(self, base):
        self.next = base

    def take(self):
        value = self.next & 0xFFFF
        self.next += 1
        return value


def error_at(case, block, count=1, spacing=None):
    positions = []
    if spacing is None:
        positions = case.random.sample(range(3, 128), count)
    else:
        first = case.random.randrange(3, 128 - spacing * (count - 1))
        positions = [first + spacing * i for i in range(count)]
    for position in positions:
        block.values[position] = block.payload[position - 3] ^ (1 << case.random.randrange(8))
    return block


def blocks_for(case, ids, count, **options):
    return [BlockPlan(ids.take(), case.payload(), **options) for _ in range(count)]


def verdicts_of(case, lane):
    return case.result["lanes"][lane].verdicts


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# workload

def workload(rules=top.OLD):
    case = Case("workload", 11, rules)
    isis = [
        [{0: 64, -1: 9, 1: 5}, {0: 64, -1: 7, 1: 6}],
        [{0: 64, -1: 10, 1: 4, -2: 2}, {0: 64, -1: 9, 1: 5, -2: 2}],
        [{0: 64, -1: 8, 1: 6}, {0: 64, -1: 8, 1: 6}],
        [{0: 64, -1: 11, 1: 3}, {0: 64, -1: 9, 1: 4}],
    ]
    offsets = [0, 0, 200, 400]
    tracks = 4
    blocks = 16
    for plan in case.lanes:
        n = plan.number
        plan.threshold = 0x0000
        plan.distance = 40
        plan.isi = isis[n]
        ids = Ids(0x1000 * (n + 1))
        start = 2100 + offsets[n]
        for t in range(tracks):
            track_blocks = blocks_for(case, ids, blocks)
            for block in track_blocks:
                error_at(case, block)
            plan.tracks.append(TrackPlan(start, track_blocks, sigma=2.5))
            start += track_cycles(blocks) + INTERTRACK

    def check(case):
        for n in range(4):
            verdicts = verdicts_of(case, n)
            expect(len(verdicts) == tracks * blocks, "workload lane %d verdict count" % n)
            expect(all(v.flagged and not v.missed and v.errored >= 1 for v in verdicts),
                   "workload lane %d: every block flagged" % n)
            expect(case.result["lanes"][n].unmatched == 0, "workload unmatched")
        expect(case.result["overflow"] == 0, "workload overflow")

    case.checks.append(check)
    return case


# gaps

def gaps(rules=top.OLD):
    case = Case("gaps", 12, rules)
    isi = [{0: 64, -1: 8, 1: 6}, {0: 64, -1: 7, 1: 5}]
    blocks = 5
    for plan in case.lanes:
        n = plan.number
        plan.threshold = 0x0000
        plan.isi = isi
        ids = Ids(0x2000 + 0x100 * n)
        start = 2100 + 150 * n
        phases = [3 + 4 * n, 11 - 2 * n]
        for t in range(2):
            track_blocks = blocks_for(case, ids, blocks)
            for index in (1, 3, blocks - 1):
                error_at(case, track_blocks[index])
            plan.tracks.append(TrackPlan(start, track_blocks, gap_phase=phases[t],
                                         gaps_after=(1, blocks - 1), sigma=1.0))
            start += track_cycles(blocks, gaps=True) + INTERTRACK
    # the last track of every lane ends in the same cycle
    start = max(plan.tracks[-1].start + track_cycles(blocks, gaps=True) for plan in case.lanes)
    start += INTERTRACK
    for plan in case.lanes:
        ids = Ids(0x2000 + 0x100 * plan.number + 0x80)
        track_blocks = blocks_for(case, ids, blocks)
        for index in (0, 2, blocks - 1):
            error_at(case, track_blocks[index])
        plan.tracks.append(TrackPlan(start, track_blocks, gap_phase=7, gaps_after=(0, blocks - 1),
                                     sigma=1.0))

    def check(case):
        ends = set()
        for plan in case.lanes:
            verdicts = verdicts_of(case, plan.number)
            expect(len(verdicts) == 3 * blocks, "gaps lane %d verdict count" % plan.number)
            for track in plan.tracks:
                last = track.blocks[-1]
                verdict = [v for v in verdicts if v.copy.id == last.id][0]
                expect(verdict.flagged and not verdict.missed, "gaps: last block of a track flagged")
            ends.add(plan.tracks[-1].cycles[-1])
        expect(len(ends) == 1, "gaps: four-lane track end in one cycle")

    case.checks.append(check)
    return case


# missed, retired, unmatched and dropped blocks

INVALID = [0b0100100100, 0b1011011011, 0b0010100100, 0b1101011011]
D21_5 = 0b1010101010


def missed(rules=top.OLD):
    case = Case("missed", 13, rules)
    lanes = case.lanes
    start = 2100

    # lane 0: one missed block and a two-block dropout
    ids = Ids(0x3000)
    first = blocks_for(case, ids, 10)
    first[3].raw = {0: D21_5, 1: INVALID[0], 2: INVALID[1]}
    first[6].dropouts = [(0, 127)]
    first[7].dropouts = [(0, 124)]
    lanes[0].tracks.append(TrackPlan(start, first, sigma=1.0))

    # lane 1: a dead head for a whole track, then a late first block read with dense gaps
    ids = Ids(0x3100)
    dead = blocks_for(case, ids, 6)
    lanes[1].tracks.append(TrackPlan(start + 60, dead, dead=True, sigma=1.0))
    late = blocks_for(case, ids, 4, age=(lanes[1].distance + 15) * 64 + 16)
    lanes[1].tracks.append(TrackPlan(8330, late, gap_phase=5, gaps_after=(0,), sigma=1.0))

    # lane 2: sync first found at the third block, then a copy with no block that times out
    ids = Ids(0x3200)
    lost = blocks_for(case, ids, 7)
    lost[0].dropouts = [(0, 127)]
    lost[1].dropouts = [(0, 124)]
    lanes[2].tracks.append(TrackPlan(start + 230, lost, preamble=8, sigma=1.0))
    orphan = BlockPlan(ids.take(), case.payload(), on_tape=False)
    lost_track = lanes[2].tracks[0]
    lost_track.blocks.append(orphan)

    # lane 3: corrupted IDs, a block whose copy the formatter dropped, and malformed blocks
    lanes[3].threshold = 0x0000
    ids = Ids(0x3300)
    corrupt = blocks_for(case, ids, 8)
    corrupt[2].raw = {1: INVALID[2]}
    corrupt[5].values = {2: corrupt[5].id >> 8 ^ 0x40}
    lanes[3].tracks.append(TrackPlan(start + 330, corrupt, sigma=1.0))
    second = blocks_for(case, ids, 6)
    second[2].copy = "drop_early"
    lanes[3].tracks.append(TrackPlan(start + 330 + track_cycles(8) + INTERTRACK, second, sigma=1.0))
    junk_late = BlockPlan(ids.take(), case.payload(), on_tape=False, copy="drop_late")
    junk_id = BlockPlan(ids.take(), case.payload(), on_tape=False, copy="drop_id")
    second.extend([junk_late, junk_id])

    # every lane: a copy whose block never reached the tape, retired by a second-copy match
    absent = []
    after = [lanes[0].tracks[-1], lanes[1].tracks[-1], None, lanes[3].tracks[-1]]
    for plan in lanes:
        n = plan.number
        ids = Ids(0x3380 + 0x100 * n)
        blocks = blocks_for(case, ids, 4)
        blocks[1].on_tape = False
        tail_error(blocks[3])
        # lane 2 waits until its orphan copy has timed out, so that no block can retire it by an ID match
        if after[n] is None:
            start = 11000
        else:
            start = track_end_cycle(after[n]) + INTERTRACK
        plan.tracks.append(TrackPlan(start, blocks, sigma=1.0))
        absent.append(blocks)

    def place(case):
        for n, blocks in enumerate(absent):
            blocks[1].write_cycle = blocks[2].start_cycle - case.default_age(n) - 320
        track = lost_track
        last = [block for block in track.blocks if block.on_tape][-1]
        phantom = last.start_cycle + 640
        orphan.write_cycle = phantom - (lanes[2].distance - 13) * 64
        tail = [block for block in second if block.on_tape][-1]
        junk_late.write_cycle = tail.start_cycle - 500
        junk_id.write_cycle = tail.start_cycle - 400

    case.prepare.append(place)

    def check(case):
        v0 = {v.copy.id: v for v in verdicts_of(case, 0)[:10]}
        expect(len(v0) == 10, "missed: lane 0 verdicts")
        for index in (3, 6, 7):
            v = v0[first[index].id]
            expect(v.missed and not v.retired and v.flagged, "missed: lane 0 block %d missed" % index)
        for index in (0, 1, 2, 4, 5, 8, 9):
            expect(not v0[first[index].id].flagged, "missed: lane 0 block %d clean" % index)
        v1 = verdicts_of(case, 1)[:10]
        expect([v.copy.id for v in v1] == [b.id for b in dead + late], "missed: lane 1 order")
        expect(all(v.retired for v in v1[:6]), "missed: dead head copies time out")
        expect(all(not v.flagged for v in v1[6:]), "missed: late block read healthy")
        v2 = verdicts_of(case, 2)[:len(lost)]
        expect([v.copy.id for v in v2] == [b.id for b in lost], "missed: lane 2 order")
        expect(v2[0].retired and v2[1].retired, "missed: lost copies retired by the ID match")
        expect(all(not v.flagged for v in v2[2:7]), "missed: lane 2 blocks clean")
        expect(v2[7].retired and v2[7].missed, "missed: orphan copy times out")
        v3 = {v.copy.id: v for v in verdicts_of(case, 3)}
        expect(v3[corrupt[2].id].flagged and not v3[corrupt[2].id].missed, "missed: invalid ID byte")
        expect(second[2].id not in v3, "missed: dropped copy has no verdict")
        if case.rules == top.OLD:
            expect(v3[corrupt[5].id].errored == 1, "missed: wrong ID value")
            expect(case.result["lanes"][3].unmatched == 1, "missed: one unmatched block")
        else:
            # the block with the wrong ID is left unassigned, and the next block's ID match retires its copy
            wrong = v3[corrupt[5].id]
            expect(wrong.missed and wrong.retired, "missed: wrong ID value leaves the copy to be retired")
            expect(case.result["lanes"][3].unmatched == 2, "missed: two unmatched blocks")
        expect(case.result["dropped"] == 3, "missed: three formatter blocks dropped")
        for n, blocks in enumerate(absent):
            verdicts = {v.copy.id: v for v in verdicts_of(case, n)}
            gone = verdicts[blocks[1].id]
            expect(gone.retired and gone.missed, "missed: lane %d absent block retired" % n)
            expect(not verdicts[blocks[2].id].flagged, "missed: lane %d second-copy match" % n)
            tail = verdicts[blocks[3].id]
            expect((tail.errored, tail.burst) == (1, 1), "missed: lane %d last-byte error" % n)

    case.checks.append(check)
    return case


# noise, code errors and thresholds

def burst_at(case, block, length, first=None):
    if first is None:
        first = case.random.randrange(3, 128 - length)
    for position in range(first, first + length):
        block.values[position] = block.payload[position - 3] ^ 0x10
    return block


CONTROL_GROUPS = {20: 0x1C, 40: 0x5C, 60: 0xF7, 80: 0xFB, 100: 0xFD, 110: 0xFE, 120: 0xDC}


def tail_error(block):
    block.values[127] = block.payload[124] ^ 0x01
    return block


def track_end_cycle(track):
    gaps = track.gap_phase is not None
    return track.start + track_cycles(len(track.blocks), gaps) + 10 * (track.preamble - 5)


def noise(rules=top.OLD):
    case = Case("noise", 14, rules)
    lanes = case.lanes
    start = 2100

    # lane 0: D21.5 payloads through noise
    ids = Ids(0x4000)
    plain = [BlockPlan(ids.take(), case.payload(0xB5)) for _ in range(8)]
    for index, sigma in ((2, 3.2), (5, 3.6), (6, 3.6)):
        plain[index].noise = sigma
    lanes[0].tracks.append(TrackPlan(start, plain, sigma=2.5))

    # lane 1: invalid code groups and disparity errors, every errored block flagged
    lanes[1].threshold = 0x0000
    ids = Ids(0x4100)
    coded = blocks_for(case, ids, 8)
    coded[1].raw = {40: INVALID[0]}
    coded[2].raw = {70: INVALID[1], 71: INVALID[3]}
    coded[3].flips = {20}
    coded[4].flips = {30, 64, 100}
    coded[5].raw = {127: INVALID[2]}
    coded[6].flips = {1}
    coded[7].raw = {90: INVALID[0]}
    coded[7].flips = {110}
    for block in coded:
        for position in block.flips:
            if position >= 3:
                block.payload[position - 3] = 0x00
    lanes[1].tracks.append(TrackPlan(start + 170, coded, sigma=1.0))

    # lane 2: default thresholds, errored bytes 8 and burst 4
    ids = Ids(0x4200)
    near = blocks_for(case, ids, 7)
    burst_at(case, near[0], 4)
    burst_at(case, near[1], 5)
    error_at(case, near[2], 8, spacing=3)
    error_at(case, near[3], 9, spacing=3)
    burst_at(case, near[4], 4, 10)
    burst_at(case, near[4], 4, 60)
    burst_at(case, near[5], 4, 20)
    burst_at(case, near[5], 4, 30)
    error_at(case, near[5], 1)
    lanes[2].tracks.append(TrackPlan(start + 340, near, sigma=0.8))

    # lane 3: errored bytes 20 and burst 10, and a block wrong in every payload byte
    lanes[3].threshold = 0x0A14
    ids = Ids(0x4300)
    wide = blocks_for(case, ids, 7)
    error_at(case, wide[0], 20, spacing=4)
    error_at(case, wide[1], 21, spacing=4)
    burst_at(case, wide[2], 10)
    burst_at(case, wide[3], 11)
    burst_at(case, wide[4], 125, 3)
    lanes[3].tracks.append(TrackPlan(start + 510, wide, sigma=0.8))

    # every lane: disparity errors in either column, control groups in data bytes and in the ID,
    # an error in the last byte only, and ID bytes that name the next copy behind a code error
    coded_tracks = []
    # the ID high bytes have an unbalanced 6b sub-block, so that their other column is a different group
    flip_high = [0x40, 0x41, 0x42, 0x44]
    for plan in lanes:
        n = plan.number
        ids = Ids(flip_high[n] << 8 | 0x80 | 0x10 * n)
        blocks = blocks_for(case, ids, 4)
        ids = Ids(0x1C80 | 0x10 * n)
        blocks += blocks_for(case, ids, 4)
        blocks[1].flips = set(case.random.sample(range(3, 128), 6))
        blocks[1].values = {position: 0x00 for position in sorted(blocks[1].flips)[:3]}
        blocks[2].values = {1: blocks[3].id & 0xFF}
        blocks[2].flips = {2}
        tail_error(blocks[4])
        blocks[5].raw = {position: code.CONTROL[value] for position, value in CONTROL_GROUPS.items()}
        blocks[6].values = {1: blocks[7].id & 0xFF}
        blocks[6].raw = {2: code.CONTROL[0x1C]}
        previous = plan.tracks[-1]
        track = TrackPlan(track_end_cycle(previous) + INTERTRACK, blocks, sigma=0.8)
        plan.tracks.append(track)
        coded_tracks.append(blocks)

    def check(case):
        v1 = verdicts_of(case, 1)
        expect(all(v.flagged and v.errored >= 1 for v in v1[1:8]), "noise: code errors flagged")
        expect(not v1[0].flagged, "noise: clean block")
        v2 = [(v.errored, v.burst, v.flagged) for v in verdicts_of(case, 2)]
        expect(v2[:6] == [(4, 4, False), (5, 5, True), (8, 1, False), (9, 1, True),
                          (8, 4, False), (9, 4, True)], "noise: lane 2 thresholds %s" % v2)
        v3 = [(v.errored, v.burst, v.flagged) for v in verdicts_of(case, 3)]
        expect(v3[:5] == [(20, 1, False), (21, 1, True), (10, 10, False), (11, 11, True),
                          (125, 125, True)], "noise: lane 3 thresholds %s" % v3)
        for n, blocks in enumerate(coded_tracks):
            verdicts = {v.copy.id: v for v in verdicts_of(case, n)}
            expect(len(verdicts) == len(verdicts_of(case, n)), "noise: lane %d copy IDs" % n)
            expect(all(block.id in verdicts and not verdicts[block.id].retired for block in blocks),
                   "noise: lane %d coded track verified in place" % n)
            expect(verdicts[blocks[1].id].errored >= 3, "noise: lane %d disparity errors" % n)
            expect(verdicts[blocks[2].id].errored >= 2 and verdicts[blocks[6].id].errored >= 2,
                   "noise: lane %d code errors in the ID stay with the head copy" % n)
            expect((verdicts[blocks[4].id].errored, verdicts[blocks[4].id].burst) == (1, 1),
                   "noise: lane %d last-byte error" % n)
            expect(verdicts[blocks[5].id].errored >= len(CONTROL_GROUPS), "noise: lane %d control groups" % n)

    case.checks.append(check)
    return case


# rewrite buffer overflow and a full copy store

def overflow(rules=top.OLD):
    case = Case("overflow", 15, rules)
    lanes = case.lanes

    # lane 2 holds 64 copies with a dead head, so fmt_ready falls until they time out
    lanes[2].distance = 0
    ids = Ids(0x5200)
    hoard = []
    for index in range(66):
        block = BlockPlan(ids.take(), case.payload(), on_tape=False, write_cycle=40 + 16 * index)
        hoard.append(block)
    lanes[2].tracks.append(TrackPlan(0, hoard, dead=True))

    blocks = 20
    start = 9400
    for plan in lanes:
        n = plan.number
        plan.threshold = 0x0000
        ids = Ids(0x5000 + 0x100 * n + 0x80)
        track_blocks = blocks_for(case, ids, blocks)
        for block in track_blocks:
            error_at(case, block)
        plan.tracks.append(TrackPlan(start + 160 * n, track_blocks, sigma=1.0))

    def place(case):
        ends = sorted(block.last_pair_cycle + 42 for plan in lanes
                      for block in plan.tracks[-1].blocks)
        if case.rules == top.OLD:
            case.window = (ends[9] + 80, ends[9 + 60] + 20)
        else:
            # rw_ready rises while every lane holds one verdict back for a data area. Held longer, lanes
            # refuse blocks while two verdicts wait, and whether they do depends on when they get their
            # areas back.
            case.window = (ends[9] + 80, ends[9 + 51] + 80)

    case.prepare.append(place)

    def check(case):
        result = case.result
        retired = verdicts_of(case, 2)[:66]
        expect([v.copy.id for v in retired] == [b.id for b in hoard], "overflow: hoard order")
        expect(all(v.retired for v in retired), "overflow: hoard timed out")
        no_data = [v for _, v in result["sent"] if v.no_data]
        if case.rules == top.OLD:
            expect(result["overflow"] == 16, "overflow: %d no-data headers" % result["overflow"])
            expect(result["max_headers"] >= 60, "overflow: header ring")
            expect(len(no_data) == 16, "overflow: no-data headers")
            return
        expect(result["overflow"] == 0 and not no_data, "overflow: every header with data")
        expect(result["max_held"] == top.DATA_AREAS, "overflow: all areas in use")
        held_back = set(v.lane for lane in result["lanes"] for v in lane.verdicts if v.waited)
        expect(held_back == set(range(4)), "overflow: every lane held back, %s" % sorted(held_back))
        for plan in lanes:
            verdicts = verdicts_of(case, plan.number)[-blocks:]
            expect([v.copy.id for v in verdicts] == [b.id for b in plan.tracks[-1].blocks]
                   and all(v.flagged and not v.missed for v in verdicts),
                   "overflow: lane %d blocks verified in place" % plan.number)

    case.checks.append(check)
    return case


# the repaired releases: a bit slip, a false comma, a block lost before the tape, a held-back rewrite stream

# Every copy leads its comma at the pins by 16 ticks, so the next block's copy is already due when a
# block starts.
COPY_LEAD = 16 * top.TICK_CYCLES
SLIP = [1, 0, 1, 1, 0, 1]
FALSE_COMMA_BIT = 483
HOLD_END = 3600


def five_blocks(case, ids):
    first = BlockPlan(ids.take(), case.payload())
    payload = case.payload()
    return [first] + [BlockPlan(ids.take(), list(payload)) for _ in range(4)]


def xor_bytes(block, first=10, last=59, mask=0x55):
    for position in range(first, last + 1):
        block.values[position] = block.payload[position - 3] ^ mask


def copies_ahead(track):
    def place(case):
        for block in track.blocks:
            block.write_cycle = track.cycles[block.tape.first_bit // 2] - COPY_LEAD
    return place


def framed(case, lane):
    return [block for _, kind, block in case.events[lane] if kind == "start"]


def slip(rules=top.REPAIRED):
    case = Case("slip", 16, rules)
    plan = case.lanes[0]
    plan.distance = 12
    blocks = five_blocks(case, Ids(0x6000))
    blocks[1].lead = SLIP
    xor_bytes(blocks[2])
    track = TrackPlan(2100, blocks, sigma=1.0)
    plan.tracks.append(track)
    case.prepare.append(copies_ahead(track))
    case.allowed_hazards.add("comma elsewhere")

    def check(case):
        verdicts = verdicts_of(case, 0)
        got = [(v.copy.id, v.flagged, v.missed, v.retired) for v in verdicts]
        expect(got == [(b.id, index == 2, False, False) for index, b in enumerate(blocks)],
               "slip: verdicts %s" % got)
        expect(verdicts[2].errored >= 50, "slip: block C errored bytes")
        expect(case.result["lanes"][0].unmatched == 0, "slip: no unmatched block")
        starts = framed(case, 0)
        second = [block.id for block in starts].index(blocks[1].id)
        cut = starts[second - 1]
        expect(cut.by_flywheel and cut.early and len(cut.bytes) == 1,
               "slip: predicted block cut after byte 0")
        expect([v.copy.id for _, v in case.result["sent"]] == [blocks[2].id], "slip: headers")

    def old_check(case):
        sent = [v.copy.id for _, v in case.old_result["sent"]]
        expect(blocks[2].id not in sent, "slip: copy C returned under the old rules")

    case.checks.append(check)
    case.old_checks.append(old_check)
    return case


def falsecomma(rules=top.REPAIRED):
    case = Case("falsecomma", 17, rules)
    plan = case.lanes[0]
    plan.distance = 12
    blocks = five_blocks(case, Ids(0x6100))
    blocks[0].overwrite = {FALSE_COMMA_BIT: code.COMMA_MINUS}
    xor_bytes(blocks[2])
    track = TrackPlan(2100, blocks, sigma=1.0)
    plan.tracks.append(track)
    case.prepare.append(copies_ahead(track))
    case.allowed_hazards.add("comma elsewhere")

    def check(case):
        verdicts = verdicts_of(case, 0)
        got = [(v.copy.id, v.flagged, v.missed, v.retired) for v in verdicts]
        expect(got == [(b.id, index < 3, False, False) for index, b in enumerate(blocks)],
               "falsecomma: verdicts %s" % got)
        expect(case.result["lanes"][0].unmatched == 1, "falsecomma: real block B unmatched")
        starts = framed(case, 0)
        expect(len(starts) == 7 and starts[1].comma and starts[1].id is None and starts[1].early,
               "falsecomma: false block with an invalid ID")
        expect(starts[2].id == blocks[1].id and starts[2].copy is None,
               "falsecomma: real block B unassigned")
        expect([v.copy.id for _, v in case.result["sent"]] == [b.id for b in blocks[:3]],
               "falsecomma: headers")

    def old_check(case):
        verdict = [v for v in case.old_result["lanes"][0].verdicts if v.copy.id == blocks[2].id][0]
        expect(not verdict.flagged, "falsecomma: copy C flagged under the old rules")

    case.checks.append(check)
    case.old_checks.append(old_check)
    return case


def lostblock(rules=top.REPAIRED):
    case = Case("lostblock", 18, rules)
    plan = case.lanes[0]
    ids = Ids(0x6200)
    payload = case.payload()
    blocks = [BlockPlan(ids.take(), list(payload)) for _ in range(4)]
    blocks[0].on_tape = False
    blocks[1].values = {2: (blocks[1].id >> 8) ^ 0x40}
    plan.tracks.append(TrackPlan(2100, blocks, sigma=1.0))

    def place(case):
        blocks[0].write_cycle = blocks[1].start_cycle - case.default_age(0) - 320

    case.prepare.append(place)

    def check(case):
        verdicts = verdicts_of(case, 0)
        got = [(v.copy.id, v.flagged, v.missed, v.retired) for v in verdicts]
        expect(got == [(b.id, index < 2, index < 2, index < 2) for index, b in enumerate(blocks)],
               "lostblock: verdicts %s" % got)
        expect(case.result["lanes"][0].unmatched == 1, "lostblock: block B unmatched")
        expect([v.copy.id for _, v in case.result["sent"]] == [b.id for b in blocks[:2]],
               "lostblock: headers")

    def old_check(case):
        verdict = case.old_result["lanes"][0].verdicts[0]
        expect(verdict.copy.id == blocks[0].id and not verdict.flagged,
               "lostblock: copy A not verified under the old rules")

    case.checks.append(check)
    case.old_checks.append(old_check)
    return case


def holdback(rules=top.REPAIRED):
    case = Case("holdback", 19, rules)
    ids = Ids(0x6300)
    copies = [[] for _ in case.lanes]
    for index in range(48):
        block = BlockPlan(ids.take(), case.payload(), on_tape=False, write_cycle=40 + 16 * index)
        copies[index % 4].append(block)
    for plan in case.lanes:
        plan.distance = 0
        plan.tracks.append(TrackPlan(0, copies[plan.number], dead=True))
    case.window = (0, HOLD_END)

    def check(case):
        result = case.result
        for plan in case.lanes:
            verdicts = verdicts_of(case, plan.number)
            expect([v.copy.id for v in verdicts] == [b.id for b in copies[plan.number]]
                   and all(v.retired and v.missed for v in verdicts),
                   "holdback: lane %d time-outs" % plan.number)
        expect(len(result["sent"]) == 48 and not any(v.no_data for _, v in result["sent"]),
               "holdback: headers")
        expect(result["overflow"] == 0, "holdback: overflow")
        # A lane can take an area after its last copy and keep it unused, so the last copy of a later
        # lane can wait for rw_ready.
        for lane in result["lanes"]:
            early = [v.cycle for v in lane.verdicts[:-1]]
            expect(max(early) + 400 < HOLD_END,
                   "holdback: lane %d time-outs before rw_ready rises" % lane.lane)
        expect(result["sent"][0][0] == HOLD_END + 1, "holdback: first header")

    def old_check(case):
        no_data = [v.copy.id for _, v in case.old_result["sent"] if v.no_data]
        expect(len(no_data) == 4, "holdback: old no-data headers %s" % no_data)

    case.checks.append(check)
    case.old_checks.append(old_check)
    return case


def unreadid(rules=top.REPAIRED):
    case = Case("unreadid", 20, rules)
    plan = case.lanes[0]
    plan.distance = 12
    ids = Ids(0x6400)
    payload = case.payload()
    blocks = [BlockPlan(ids.take(), list(payload)) for _ in range(4)]
    blocks[0].on_tape = False
    # byte 1 of block B written as the control group K23.7, so its ID cannot be read
    blocks[1].controls = {1: 0xF7}
    track = TrackPlan(2100, blocks, preamble=4)
    plan.tracks.append(track)

    def place(case):
        for block in blocks[1:]:
            block.write_cycle = track.cycles[block.tape.first_bit // 2] - COPY_LEAD
        blocks[0].write_cycle = blocks[1].write_cycle - 40

    case.prepare.append(place)

    def check(case):
        verdicts = verdicts_of(case, 0)
        got = [(v.copy.id, v.flagged, v.missed, v.retired) for v in verdicts]
        want = [(blocks[0].id, True, False, False), (blocks[1].id, True, True, True),
                (blocks[2].id, False, False, False), (blocks[3].id, False, False, False)]
        expect(got == want, "unreadid: verdicts %s" % got)
        expect(verdicts[0].errored == 1, "unreadid: copy A judged with one errored byte")
        starts = framed(case, 0)
        expect(starts[0].id is None and starts[0].copy.id == blocks[0].id,
               "unreadid: block B with an invalid ID keeps copy A")
        expect([v.copy.id for _, v in case.result["sent"]] == [b.id for b in blocks[:2]],
               "unreadid: headers")

    def old_check(case):
        verdict = case.old_result["lanes"][0].verdicts[0]
        expect(verdict.copy.id == blocks[0].id and not verdict.flagged,
               "unreadid: copy A not verified under the old rules")

    case.checks.append(check)
    case.old_checks.append(old_check)
    return case


CASES = [workload, gaps, missed, noise, overflow]
REPAIRED_CASES = [slip, falsecomma, lostblock, holdback, unreadid]


def main(names):
    for rules in top.RULES:
        factories = CASES
        root = ROOT
        if rules != top.OLD:
            factories = CASES + REPAIRED_CASES
            root = os.path.join(ROOT, rules)
        os.makedirs(root, exist_ok=True)
        for factory in factories:
            if names and factory.__name__ not in names:
                continue
            case = factory(rules)
            build.run_case(case)
            build.write_case(case, root)


if __name__ == "__main__":
    main(sys.argv[1:])
