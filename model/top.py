from collections import deque

LANES = 4
COPY_SLOTS = 64
DATA_SLOTS = 44
DATA_AREAS = 48
VERDICT_QUEUE = 2
EXPIRY_CAP = 4094
HEADER_CAPACITY = 264
TICK_CYCLES = 64
TICK_OFFSET = 2044
DRAIN_CYCLES = 2000

# rule sets: release 1.0 and 1.1, and the repaired releases
OLD = "old"
REPAIRED = "repaired"
RULES = (OLD, REPAIRED)

# nominal delays, only for event times
DELIVER = 3
FORWARD = 34
VERDICT_PIPE = 3


def tick(cycle, offset=TICK_OFFSET):
    return ((cycle + offset) // TICK_CYCLES) & 0xFFF


class Timing:
    """Event-time assumptions of one run of the top model."""

    def __init__(self, framer_shift=(0, 0, 0, 0), deliver=DELIVER, forward=FORWARD,
                 tick_offset=TICK_OFFSET, free_delay=0):
        self.framer_shift = framer_shift
        self.deliver = deliver
        self.forward = forward
        self.tick_offset = tick_offset
        self.free_delay = free_delay


class Copy:
    def __init__(self, lane, block_id, words, cycle, write_tick, serial):
        self.lane = lane
        self.id = block_id
        self.words = words
        self.bytes = [(words[i // 8] >> (8 * (i % 8))) & 0xFF for i in range(128)]
        self.cycle = cycle
        self.tick = write_tick
        self.serial = serial
        self.block = None


class Verdict:
    def __init__(self, lane, copy, cycle, errored=0, burst=0, missed=False, retired=False,
                 flagged=True, block=None):
        self.lane = lane
        self.copy = copy
        self.cycle = cycle
        self.errored = errored
        self.burst = burst
        self.missed = missed
        self.retired = retired
        self.flagged = flagged
        self.block = block
        self.no_data = False
        self.waited = False
        self.area_wait = False

    def key(self):
        return (self.lane, self.copy.id, self.copy.serial, self.errored, self.burst,
                self.missed, self.retired, self.flagged, self.no_data)


class LaneCopies:
    """Copy store, assignment, time-out and retirement rules of one lane."""

    def __init__(self, lane, threshold, distance, timing, hazards, rules=OLD):
        self.lane = lane
        self.repaired = rules == REPAIRED
        self.errored_limit = threshold & 0xFF
        self.burst_limit = (threshold >> 8) & 0xFF
        self.distance = distance & 0xFFF
        self.timing = timing
        self.hazards = hazards
        self.store = deque()
        self.jobs = deque()
        self.job = None
        self.retiring = 0
        self.unmatched = 0
        self.verdicts = []
        self.current = None
        # repaired rules: blocks ended before their copy was forwarded, and the lane's data area
        self.waiting = deque()
        self.area = True
        self.area_waits = 0

    def held(self):
        return len(self.store) + self.retiring + len(self.waiting)

    def expiry(self):
        if self.repaired:
            return min(self.distance + 21, EXPIRY_CAP)
        return self.distance + 21

    def age(self, copy, cycle):
        return (tick(cycle, self.timing.tick_offset) - copy.tick) & 0xFFF

    def due(self, copy, cycle):
        return self.age(copy, cycle) >= max(self.distance - 10, 0)

    def add(self, copy):
        self.store.append(copy)

    def retire(self, copy):
        self.retiring += 1
        self.jobs.append(("retire", copy))

    def start(self, block, cycle):
        if self.repaired:
            self.start_repaired(block, cycle)
            return
        if self.jobs or (self.job is not None and self.job[0] == "retire"):
            self.hazards.append(("block start during retirement", self.lane, cycle))
        self.current = block
        block.copy = None
        block.matched = False
        if self.store and self.due(self.store[0], cycle):
            head = self.store[0]
            head.block = block
            block.copy = head
            self.jobs.append(("block", head))

    def byte2(self, block, cycle):
        if block is not self.current:
            return
        if self.repaired:
            self.byte2_repaired(block, cycle)
            return
        if block.id is None:
            if block.copy is None:
                self.hazards.append(("unassigned block without a valid ID", self.lane, cycle))
                self.unmatched += 1
            return
        candidates = list(self.store)[:3]
        match = None
        for index, copy in enumerate(candidates):
            if copy.id == block.id:
                match = index
                break
        if match is None:
            if block.copy is None:
                self.unmatched += 1
            return
        if match == 0:
            if block.copy is None:
                head = self.store[0]
                head.block = block
                block.copy = head
                self.jobs.append(("block", head))
            block.matched = True
            return
        if block.copy is not None:
            self.convert_to_retire(block.copy)
            block.copy.block = None
            self.store.popleft()
            match -= 1
        for _ in range(match):
            self.retire(self.store.popleft())
        target = self.store[0]
        target.block = block
        block.copy = target
        block.matched = True
        self.jobs.append(("block", target))

    def convert_to_retire(self, copy):
        if self.job is not None and self.job[1] is copy:
            kind, _, started, done = self.job
            self.job = ("retire", copy, started, done)
            self.retiring += 1
            return
        for index, job in enumerate(self.jobs):
            if job[1] is copy:
                self.jobs[index] = ("retire", copy)
                self.retiring += 1
                return

    def end(self, block, cycle):
        if block is not self.current:
            return
        self.current = None
        copy = block.copy
        if copy is None:
            return
        if self.repaired:
            self.end_repaired(block, copy, cycle)
            return
        if block.early:
            self.hazards.append(("assigned block ended early", self.lane, cycle, copy.id))
        assert self.store and self.store[0] is copy
        missed, errored, burst, flagged = self.judge(block, copy)
        if self.job is None or self.job[1] is not copy:
            self.hazards.append(("verdict before forwarding", self.lane, cycle))
            self.jobs = deque(job for job in self.jobs if job[1] is not copy)
            when = cycle
        else:
            when = max(cycle, self.job[3])
            if self.job[3] > cycle:
                self.hazards.append(("verdict waits for forwarding", self.lane, cycle))
            self.job = None
        self.store.popleft()
        self.verdicts.append(Verdict(self.lane, copy, when + VERDICT_PIPE, errored, burst, missed,
                                     False, flagged, block))

    def judge(self, block, copy):
        missed = not (block.comma or block.matched)
        if missed:
            errored = burst = 0
        else:
            flags = block.errored(copy.bytes)
            errored = sum(flags)
            burst = run = 0
            for flag in flags:
                run = run + 1 if flag else 0
                burst = max(burst, run)
        flagged = missed or errored > self.errored_limit or burst > self.burst_limit
        # repaired rules: a block whose ID could not be read at byte 2 never passes its copy
        if self.repaired and block.id is None:
            flagged = True
        return missed, errored, burst, flagged

    # repaired rules

    def retiring_now(self):
        if self.job is not None and self.job[0] == "retire":
            return True
        return any(job[0] == "retire" for job in self.jobs)

    def assign(self, block, copy):
        copy.block = block
        block.copy = copy

    def start_repaired(self, block, cycle):
        if self.retiring_now():
            self.hazards.append(("block start during retirement", self.lane, cycle))
        self.current = block
        block.copy = None
        block.matched = False
        block.area_waits = None
        if not (self.store and self.due(self.store[0], cycle)):
            return
        # two verdicts waiting for forwarding leave no room for a third
        if len(self.waiting) >= VERDICT_QUEUE:
            self.hazards.append(("block start while two verdicts wait", self.lane, cycle))
            return
        self.assign(block, self.store[0])

    def byte2_repaired(self, block, cycle):
        block.area_waits = self.area_waits
        if block.id is None:
            if block.copy is None:
                self.unmatched += 1
            else:
                self.jobs.append(("block", block.copy))
            return
        match = None
        for index, copy in enumerate(list(self.store)[:3]):
            if copy.id == block.id:
                match = index
                break
        if match is not None and block.copy is None and len(self.waiting) >= VERDICT_QUEUE:
            self.hazards.append(("ID match refused while two verdicts wait", self.lane, cycle))
            match = None
        if match is None:
            # the head copy stays the head copy for a later block
            if block.copy is not None:
                block.copy.block = None
                block.copy = None
            self.unmatched += 1
            return
        if block.copy is not None:
            block.copy.block = None
            block.copy = None
        for _ in range(match):
            self.retire(self.store.popleft())
        self.assign(block, self.store[0])
        block.matched = True
        self.jobs.append(("block", block.copy))

    def end_repaired(self, block, copy, cycle):
        # a block that ends before byte 2 is dropped, and its copy stays the head copy
        if block.byte2_cycle is None:
            copy.block = None
            block.copy = None
            return
        assert self.store and self.store[0] is copy
        missed, errored, burst, flagged = self.judge(block, copy)
        self.store.popleft()
        verdict = Verdict(self.lane, copy, cycle, errored, burst, missed, False, flagged, block)
        self.waiting.append(verdict)

    def emit(self, verdict, cycle):
        verdict.waited = cycle > verdict.cycle
        if verdict.block is not None:
            verdict.area_wait = verdict.block.area_waits != self.area_waits
        verdict.cycle = cycle + VERDICT_PIPE
        self.verdicts.append(verdict)
        # a flagged verdict commits the lane's data area
        if verdict.flagged:
            self.area = False

    def clock_repaired(self, cycle):
        job = self.job
        if job is not None and cycle >= job[3]:
            kind, copy = job[0], job[1]
            if kind == "retire":
                self.retiring -= 1
                self.emit(Verdict(self.lane, copy, cycle, missed=True, retired=True), cycle)
                self.job = None
            elif self.waiting and self.waiting[0].copy is copy:
                verdict = self.waiting.popleft()
                if verdict.cycle < cycle and verdict.block.area_waits == self.area_waits:
                    self.hazards.append(("verdict waits for forwarding", self.lane, cycle))
                self.emit(verdict, cycle)
                self.job = None
        if self.job is None and self.jobs:
            if self.area:
                kind, copy = self.jobs.popleft()
                self.job = (kind, copy, cycle, cycle + self.timing.forward)
            else:
                self.area_waits += 1
                head = self.store[0] if self.store else None
                if head is not None and head.block is None and self.age(head, cycle) > self.expiry():
                    self.hazards.append(("time-out while the lane waits for an area", self.lane, cycle))
        if self.job is None and not self.jobs and self.store:
            head = self.store[0]
            if head.block is None and self.age(head, cycle) > self.expiry():
                self.store.popleft()
                self.retire(head)

    def clock(self, cycle):
        if self.repaired:
            self.clock_repaired(cycle)
            return
        if self.job is not None and self.job[0] == "retire" and cycle >= self.job[3]:
            copy = self.job[1]
            self.retiring -= 1
            self.verdicts.append(Verdict(self.lane, copy, cycle + VERDICT_PIPE, missed=True,
                                         retired=True))
            self.job = None
        if self.job is None and self.jobs:
            kind, copy = self.jobs.popleft()
            self.job = (kind, copy, cycle, cycle + self.timing.forward)
        if self.job is None and not self.jobs and self.store:
            head = self.store[0]
            limit = self.distance + 21
            if head.block is None and self.age(head, cycle) > limit:
                self.store.popleft()
                self.retire(head)


class Formatter:
    def __init__(self, beats, timing):
        self.beats = beats
        self.timing = timing
        self.next = 0
        self.count = 0
        self.flushing = False
        self.bad_id = False
        self.block_id = 0
        self.head = 0
        self.words = []
        self.dropped = 0
        self.arrivals = []

    def ready(self, lanes, headers_waiting):
        if self.count == 0 or self.flushing:
            return True
        lane = lanes[self.head]
        if lane.held() >= COPY_SLOTS:
            return False
        if sum(other.held() for other in lanes) + headers_waiting >= HEADER_CAPACITY:
            return False
        return True

    def clock(self, cycle, lanes, headers_waiting):
        if self.next >= len(self.beats):
            return
        earliest, block_id, head, last, data = self.beats[self.next]
        if cycle < earliest or not self.ready(lanes, headers_waiting):
            return
        self.next += 1
        if self.flushing:
            if last:
                self.flushing = False
            return
        if self.count == 0:
            self.block_id = block_id
            self.head = head
            self.bad_id = ((data >> 8) & 0xFFFF) != block_id
            self.words = []
        self.count += 1
        self.words.append(data)
        if last and self.count < 16:
            self.dropped += 1
            self.count = 0
            return
        if self.count == 16:
            self.count = 0
            if not last:
                self.dropped += 1
                self.flushing = True
                return
            if self.bad_id:
                self.dropped += 1
                return
            self.arrivals.append((cycle + self.timing.deliver, self.head, self.block_id,
                                  list(self.words)))


class Rewrite:
    def __init__(self, timing, rules=OLD):
        self.timing = timing
        self.repaired = rules == REPAIRED
        self.free_areas = DATA_AREAS - LANES
        self.headers = deque()
        self.data = deque()
        self.sending = None
        self.committed = 0
        self.overflow = 0
        self.sent = []
        self.frees = deque()
        self.max_headers = 0
        self.last_beat = 0

    def verdict(self, verdict):
        if not verdict.flagged:
            return
        if self.repaired or self.committed < DATA_SLOTS:
            self.committed += 1
        else:
            verdict.no_data = True
            self.overflow += 1
        self.headers.append(verdict)
        self.max_headers = max(self.max_headers, len(self.headers))

    def clock(self, cycle, ready):
        while self.frees and self.frees[0] <= cycle:
            self.frees.popleft()
            self.committed -= 1
            self.free_areas += 1
        if not ready:
            return
        if self.headers:
            verdict = self.headers.popleft()
            self.sent.append((cycle, verdict))
            if not verdict.no_data:
                self.data.append([verdict, 0])
            return
        if self.data:
            self.last_beat = cycle
            entry = self.data[0]
            entry[1] += 1
            if entry[1] == 16:
                self.data.popleft()
                self.frees.append(cycle + 1 + self.timing.free_delay)


def simulate(beats, lane_events, thresholds, distances, run_cycles, window, timing=None, rules=OLD):
    """Formatter, copy stores, verdicts and rewrite buffer over the whole run.

    lane_events[n] is the framer event list of lane n, window is the rw_ready-low
    cycle range or None, rules is OLD or REPAIRED.
    """
    assert rules in RULES
    timing = timing or Timing()
    hazards = []
    lanes = [LaneCopies(n, thresholds[n], distances[n], timing, hazards, rules) for n in range(LANES)]
    formatter = Formatter(beats, timing)
    rewrite = Rewrite(timing, rules)
    max_held = 0
    queues = []
    for n in range(LANES):
        shifted = [(cycle + timing.framer_shift[n], kind, block) for cycle, kind, block in lane_events[n]]
        queues.append(deque(shifted))
    arrivals = deque()
    serial = 0
    verdict_index = [0] * LANES
    pending = []
    end = run_cycles + DRAIN_CYCLES
    last_activity = 0
    for cycle in range(end):
        formatter.clock(cycle, lanes, len(rewrite.headers))
        while formatter.arrivals:
            arrivals.append(formatter.arrivals.pop(0))
        while arrivals and arrivals[0][0] <= cycle:
            when, head, block_id, words = arrivals.popleft()
            lanes[head].add(Copy(head, block_id, words, when, tick(when, timing.tick_offset), serial))
            serial += 1
            last_activity = cycle
        if rules == REPAIRED:
            # one area a cycle, to the lowest lane without one
            for lane in lanes:
                if not lane.area and rewrite.free_areas > 0:
                    lane.area = True
                    rewrite.free_areas -= 1
                    break
            held_areas = DATA_AREAS - rewrite.free_areas - sum(lane.area for lane in lanes)
            max_held = max(max_held, held_areas)
        for n, lane in enumerate(lanes):
            queue = queues[n]
            while queue and queue[0][0] <= cycle:
                _, kind, block = queue.popleft()
                if kind == "start":
                    lane.start(block, cycle)
                elif kind == "byte2":
                    lane.byte2(block, cycle)
                else:
                    lane.end(block, cycle)
            lane.clock(cycle)
            while verdict_index[n] < len(lane.verdicts):
                pending.append(lane.verdicts[verdict_index[n]])
                verdict_index[n] += 1
        due_now = sorted((v for v in pending if v.cycle <= cycle), key=lambda v: (v.cycle, v.lane))
        if due_now:
            pending = [v for v in pending if v.cycle > cycle]
            for verdict in due_now:
                rewrite.verdict(verdict)
                last_activity = cycle
        ready = window is None or not (window[0] <= cycle <= window[1])
        rewrite.clock(cycle, ready)
        if rewrite.headers or rewrite.data:
            last_activity = cycle
    for lane in lanes:
        if lane.store or lane.jobs or lane.job is not None or lane.waiting:
            hazards.append(("copies left at the end", lane.lane, len(lane.store)))
    if formatter.next != len(beats):
        hazards.append(("formatter beats not taken", len(beats) - formatter.next))
    if pending or rewrite.headers or rewrite.data:
        hazards.append(("rewrite stream not drained",))
    if last_activity > run_cycles:
        hazards.append(("activity after the run length", last_activity))
    return {
        "lanes": lanes,
        "sent": rewrite.sent,
        "overflow": rewrite.overflow,
        "dropped": formatter.dropped,
        "hazards": hazards,
        "max_headers": rewrite.max_headers,
        "max_held": max_held,
        "last_beat": rewrite.last_beat,
    }


def counters(result):
    values = []
    for lane in result["lanes"]:
        verdicts = lane.verdicts
        values.append(len(verdicts))
        values.append(sum(1 for v in verdicts if v.flagged))
        values.append(sum(1 for v in verdicts if v.missed))
        values.append(sum(v.errored for v in verdicts))
        values.append(max([v.burst for v in verdicts] + [0]))
        values.append(lane.unmatched & 0xFFFF)
    values.append(result["overflow"])
    values.append(result["dropped"])
    return values
