"""Writes the testbench cases tests/cases/NAME.stim and NAME.exp from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from collections import deque
from dataclasses import replace

from cce_model import (ALL_FLOWS, BARRIER, DECREASE, DEFAULT_SLICES, FIRST, GUARD, HALF_TIME, HOLD, INCREASE,
                       LOCAL_FLOWS, OP_DRAIN, OP_END, OP_HOLD, OP_READ, OP_REPLY, OP_RESET, OP_SEND, OP_WRITE,
                       RESET_BUS, RESET_CORE, RESET_CSR, TIME_MASK, WINDOW_MASK, ClassEntry, Record, Stim,
                       decrease_factor, gradient, leading_one, process_reply, reciprocal, reply_word, run_case,
                       send_word, write_exp, write_stim)

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# Traffic starts after the first credits of every slice are certainly back at the top
FIRST_CYCLE = 32

# Cycles between the end of a drain and the next item
DRAIN_MARGIN = 40

# Register map
ID, CONFIG, STATUS = 0x000, 0x001, 0x002


def class_address(class_index, word):
    return 0x040 + 4 * class_index + word


def slice_counter_address(slice_index, counter):
    return 0x100 + 8 * slice_index + counter


def stream_counter_address(stream, kind):
    return 0x180 + 2 * stream + kind


def flow_of(slice_index, local, num_slices=DEFAULT_SLICES):
    assert 0 <= slice_index < num_slices and 0 <= local < LOCAL_FLOWS
    return slice_index + num_slices * local


class Case:
    """Stimulus under construction, with the flows' sequence numbers and the send times of their probes."""

    def __init__(self, name, seed=1, num_slices=DEFAULT_SLICES, clock_origin=0x200000, timed=False):
        self.name = name
        self.timed = timed
        self.num_slices = num_slices
        self.flows = LOCAL_FLOWS * num_slices
        self.random = random.Random(seed)
        self.clock_origin = clock_origin
        self.items = []
        self.next_seq = {}
        self.send_times = {}
        self.exact_replies = set()
        self.result = None

    def timestamp(self, cycle):
        return (self.clock_origin + cycle) & TIME_MASK

    def _add(self, item):
        self.items.append(item)
        return len(self.items) - 1

    def send(self, cycle, flow, stream=0, seq=None, time=None):
        if seq is None:
            seq = self.next_seq.get(flow, 0)
        self.next_seq[flow] = (seq + 1) & 0x1FFF
        time = self.timestamp(cycle) if time is None else time
        self.send_times[(flow, seq & 0x1FFF)] = time
        self._add(Stim(cycle, OP_SEND, stream, 0, send_word(flow, seq, time)))
        return seq

    def reply(self, cycle, flow, seq, delay=1500, stream=0, class_index=0, dwell=0x100, rx=None, exact=False):
        if rx is None:
            rx = self.send_times.get((flow, seq & 0x1FFF), self.timestamp(cycle)) + delay + dwell
        index = self._add(Stim(cycle, OP_REPLY, stream, 0, reply_word(flow, class_index, seq, rx, dwell)))
        if exact:
            self.exact_replies.add(index)
        return index

    def write(self, cycle, address, value):
        return self._add(Stim(cycle, OP_WRITE, 0, address, value))

    def write_class(self, cycle, class_index, entry, spacing=200):
        for word in range(4):
            self.write(cycle + spacing * word, class_address(class_index, word), entry.word(word))
        return cycle + spacing * 4

    def read(self, cycle, address):
        return self._add(Stim(cycle, OP_READ, 0, address, 0))

    def hold(self, cycle, stream, length):
        return self._add(Stim(cycle, OP_HOLD, stream, length, 0))

    def reset(self, cycle, domain, length=8):
        return self._add(Stim(cycle, OP_RESET, domain, length, 0))

    def drain(self, cycle):
        return self._add(Stim(cycle, OP_DRAIN))

    def simulate(self, eco=False):
        return run_case(self.items + [Stim(0, OP_END)], self.num_slices, eco)

    def finish(self, eco=False, abandoned=0):
        """Runs the model, fills in the expected read data and checks that the case has one outcome."""
        self._add(Stim(0, OP_END))
        self.result = run_case(self.items, self.num_slices, eco)
        for position, value in self.result.reads.items():
            self.items[position].data = value

        # An item held back by an op, a reply near a class commit or a counter that moves during its read
        # would make the outcome depend on the testbench's own timing
        assert not self.result.late, f"{self.name}: items presented late {self.result.late}"
        conflicts = [conflict for engine in self.result.engines for conflict in engine.class_conflicts]
        assert not conflicts, f"{self.name}: replies near a class commit {conflicts}"
        notes = [problem for problem in self.result.problems if "abandoned" not in problem]
        assert not notes and len(self.result.problems) == abandoned, f"{self.name}: {self.result.problems}"

        # The testbench ends a drain only after the block has been quiet for a while, so the next items
        # must come well after the model's drain has ended
        for position, drained in self.result.drained.items():
            following = [item.cycle for item in self.items[position + 1:] if item.op in (OP_SEND, OP_REPLY)]
            assert not following or following[0] >= drained + DRAIN_MARGIN, f"{self.name}: drain at word {position}"
        return self.result

    def exact(self, update):
        return self.timed or update.origin.index in self.exact_replies

    def write_files(self, directory=CASE_DIRECTORY):
        os.makedirs(directory, exist_ok=True)
        write_stim(os.path.join(directory, self.name + ".stim"), self.items)
        write_exp(os.path.join(directory, self.name + ".exp"), self.result.updates, self.exact)


def sorted_by_cycle(events):
    """Stable order by cycle, so that each stream's items stay in file order."""
    return [item for _, _, item in sorted((cycle, order, item) for order, (cycle, item) in enumerate(events))]


def read_all_counters(case, cycle=0):
    """Every counter of every slice, then the transfer and drop counters of every stream."""
    addresses = [slice_counter_address(slice_index, counter)
                 for slice_index in range(case.num_slices) for counter in range(7)]
    addresses += [stream_counter_address(stream, kind) for stream in range(6) for kind in (0, 1)]
    for position, address in enumerate(addresses):
        case.read(cycle if position == 0 else 0, address)


def check_counters_moved(case, engine):
    """Every counter of every slice and every stream counter that can move has moved."""
    for index, slice_ in enumerate(engine.slices):
        assert all(slice_.counters), f"{case.name}: slice {index} counters {slice_.counters}"
    assert all(all(counts) for counts in engine.stream_counts[:4]), f"{case.name}: {engine.stream_counts}"
    assert all(counts[0] for counts in engine.stream_counts[4:]), f"{case.name}: {engine.stream_counts}"


# Planned walks
# A walk is a list of replies of one flow whose records and windows are worked out beforehand with the
# model's arithmetic, each with the outcome it must have. The cases then check that the model, and so
# the block, gives exactly those windows.

# A receive time this far after the last decrease clears the guard for any smoothed delay
GUARD_CLEAR = 0x800000

DWELL = 0x40


class Walk:
    """With noise (a random generator) every reply gets a random dwell and a receive time up to 2^22 later
    than the guard needs, so that the bits of the delay arithmetic vary from reply to reply."""

    def __init__(self, flow, classes, noise=None):
        self.flow = flow
        self.classes = classes
        self.noise = noise
        self.record = Record()
        self.replies = []
        self.windows = []

    def add(self, class_index, delay, outcome, rx=None):
        dwell = self.noise.randrange(0x1000) if self.noise else DWELL
        if rx is None:
            rx = self.record.tdec + GUARD_CLEAR + (self.noise.randrange(1 << 22) if self.noise else 0)
        rx &= TIME_MASK
        record, result = process_reply(self.record, self.classes[class_index], delay, rx)
        assert result == outcome, (self.flow, class_index, delay, result, outcome)
        self.record = record
        self.replies.append((class_index, delay, rx, dwell))
        self.windows.append(record.win)
        return record

    def miss(self, class_index=0):
        self.replies.append((class_index, None, 0, DWELL))


def emit_reply(case, events, walk, position, cycle, stream, lead=80):
    """The probe of one planned reply lead cycles ahead of it, or for a planned miss a reply whose probe
    was never sent."""
    class_index, delay, rx, dwell = walk.replies[position]
    seq = case.next_seq.get(walk.flow, 0)
    if delay is None:
        events.append((cycle, Stim(cycle, OP_REPLY, stream, 0,
                                   reply_word(walk.flow, class_index, seq + 16, case.timestamp(cycle), dwell))))
        return
    case.next_seq[walk.flow] = (seq + 1) & 0x1FFF
    send_time = (rx - delay - dwell) & TIME_MASK
    events.append((cycle - lead, Stim(cycle - lead, OP_SEND, stream, 0, send_word(walk.flow, seq, send_time))))
    events.append((cycle, Stim(cycle, OP_REPLY, stream, 0, reply_word(walk.flow, class_index, seq, rx, dwell))))


def emit_walk(case, events, walk, cycles, stream):
    for position, cycle in enumerate(cycles):
        emit_reply(case, events, walk, position, cycle, stream)


def schedule_walks(case, events, walks, start, spacing=30, active_limit=8):
    """Replies of many walks, one a cycle, the slices in turn, and each walk's replies at least spacing
    cycles apart so that a probe's slot is not reused before its reply. Returns the cycle after the last."""
    waiting = {index: deque(walk for walk in walks if walk.flow % case.num_slices == index)
               for index in range(case.num_slices)}
    active = {index: deque() for index in range(case.num_slices)}
    progress = {id(walk): 0 for walk in walks}
    allowed = {id(walk): start for walk in walks}
    cycle = start
    while any(waiting.values()) or any(active.values()):
        index = cycle % case.num_slices
        while waiting[index] and len(active[index]) < active_limit:
            active[index].append(waiting[index].popleft())
        for _ in range(len(active[index])):
            walk = active[index][0]
            active[index].rotate(-1)
            if allowed[id(walk)] <= cycle:
                emit_reply(case, events, walk, progress[id(walk)], cycle, (cycle // case.num_slices) & 1)
                progress[id(walk)] += 1
                allowed[id(walk)] = cycle + spacing
                if progress[id(walk)] == len(walk.replies):
                    active[index].remove(walk)
                break
        cycle += 1
    return cycle


def check_walks(case, walks):
    """The model gives every walk exactly its planned windows."""
    seen = {}
    for update in case.result.updates:
        if update is not BARRIER:
            seen.setdefault(update.flow, []).append(update.window)
    for walk in walks:
        assert seen.get(walk.flow, []) == walk.windows, (case.name, walk.flow)


def event_walk(flow, misses):
    """A first sample, a decrease, a guard hold, an increase and some misses in the default class, which
    move every counter of the flow's slice."""
    walk = Walk(flow, {0: ClassEntry()})
    walk.add(0, 1500, FIRST)
    walk.add(0, 4000, DECREASE)
    walk.add(0, 4200, GUARD, rx=(walk.record.tdec + 100) & TIME_MASK)
    walk.add(0, 1000, INCREASE)
    for _ in range(misses):
        walk.miss()
    return walk


# Classes of the datapath walks. A lift reply is an increase that restores the window to 2^20 and sets
# the smoothed delay to its own delay. A cut decreases by a factor below its cap, which the window
# shows exactly. An edge reply has its gradient sum at the threshold or one below it, so a gradient
# that is off by one either way changes a decrease into a hold or back. A floor decrease ends below
# the window minimum.
LIFT = ClassEntry(target=HALF_TIME - 1, gain=0, a=0, beta=0, fmax=0, wmin=0x100000, gth=-1024, wmax=WINDOW_MASK)
CUT = ClassEntry(target=0, gain=0, a=0, beta=0xFF, fmax=0xFF, wmin=1, gth=-1024, wmax=WINDOW_MASK)
EDGE_ZERO = ClassEntry(target=0, gain=0, a=0, beta=0xFF, fmax=4, wmin=1, gth=0, wmax=WINDOW_MASK)
EDGE_HIGH = replace(EDGE_ZERO, gth=1000)
EDGE_LOW = replace(EDGE_ZERO, gth=-1000)
FLOOR = ClassEntry(target=0, gain=0, a=0, beta=0x80, fmax=0xFF, wmin=0xC0000, gth=-1024, wmax=WINDOW_MASK)
HALVE = ClassEntry(target=0, gain=0, a=0, beta=0xFF, fmax=0x80, wmin=1, gth=-1024, wmax=WINDOW_MASK)

# A cut with a target and beta of mixed bits, whose cap of 224 and those of the two trims give 256 - fmax
# every Booth digit pattern of the full decrease that a cap can
CUT_TARGET = ClassEntry(target=0x1B5A5, gain=0, a=0, beta=0x9B, fmax=224, wmin=1, gth=-1024, wmax=WINDOW_MASK)
TRIMS = (replace(HALVE, fmax=254), replace(HALVE, fmax=248))


def cut_edges(count):
    """Smoothed delays and excesses of CUT_TARGET whose product excess * R(srtt) * beta lies less than beta
    below a step of the factor, or less than beta above one, below the cap. The excess comes from solving
    the congruence for each residue in the window, and count of each side are taken, each at another
    mantissa of srtt."""
    found = {"below": [], "above": []}
    mantissas = set()
    for position in range(8, 23):
        for mantissa in range(128):
            srtt = (128 + mantissa) << (position - 7)
            modulus = 1 << (position + 15)
            step = reciprocal(srtt) * CUT_TARGET.beta
            shift = min((step & -step).bit_length() - 1, position + 15)
            inverse = pow(step >> shift, -1, modulus >> shift)
            windows = {"below": range(modulus - CUT_TARGET.beta, modulus), "above": range(0, CUT_TARGET.beta)}
            for side, residues in windows.items():
                if len(found[side]) >= count or mantissa in mantissas:
                    continue
                for residue in residues:
                    if residue % (1 << shift):
                        continue
                    excess = (residue >> shift) * inverse % (modulus >> shift)
                    if modulus <= excess * step < (CUT_TARGET.fmax - 1) * modulus:
                        found[side].append((srtt, excess))
                        mantissas.add(mantissa)
                        break
    assert all(len(pairs) == count for pairs in found.values()), found
    return sorted(found["below"] + found["above"])


CUT_EDGES = cut_edges(3)

# Increase steps a and windows W at which the product a * R(W) ends within four units of a step of the
# increment (a * R(W)) >> (p_W + 15), on one side or the other. A product that is off by a little then
# changes the window. The six pairs were picked from all such pairs below 256 by how many single-bit
# faults of the Booth rows and the Wallace tree of the increase multiplier they show.
INCREASE_EDGES = ((15241, 3), (63534, 33), (61359, 9), (41159, 31), (44027, 23), (1143, 3))


def first_reaching(function, value, low, high):
    """The first x in low to high at which a non-decreasing function reaches value, or high + 1."""
    high += 1
    while low < high:
        middle = (low + high) // 2
        if function(middle) >= value:
            high = middle
        else:
            low = middle + 1
    return low


def gradient_delay(record, value, highest=False):
    """The smallest (or largest) delay, not below the base delay, whose gradient on this record is value."""
    def slope(delay):
        return gradient(delay, record.prev, record.base)

    low, high = record.base, HALF_TIME - 1
    delay = first_reaching(slope, value, low, high)
    if delay > high or slope(delay) != value:
        return None
    return first_reaching(slope, value + 1, low, high) - 1 if highest else delay


def add_edge(walk, lift, edge, setter, value, highest=False):
    """A lift that leaves the gradient at setter, then an edge reply with gradient value. The lift takes
    the delay nearest the previous one, which keeps later delays clear of the base delay."""
    delay = gradient_delay(walk.record, setter, highest=setter < 0)
    if delay is None:
        return False
    walk.add(lift, delay, INCREASE)
    delay = gradient_delay(walk.record, value, highest)
    if delay is None:
        return False
    threshold = walk.classes[edge].gth
    walk.add(edge, delay, HOLD if setter + value < threshold else DECREASE)
    return True


def add_cut(walk, lift, cut, srtt, highest=False, factor=200):
    """A lift to the smoothed delay srtt, then a cut whose factor is factor or the nearest below it, at
    the smallest (or largest) delay that gives that factor."""
    walk.add(lift, srtt, FIRST if walk.record.base == 0xFFFFFF else INCREASE)
    entry = walk.classes[cut]

    def scaled(delay):
        return decrease_factor(delay - entry.target, entry.beta, srtt, entry.fmax)

    low, high = entry.target + 1, HALF_TIME - 1
    delay = first_reaching(scaled, factor, low, high)
    if delay > high or (scaled(delay) > factor and delay > low):
        delay -= 1
    value = scaled(delay)
    delay = first_reaching(scaled, value, low, high)
    if highest:
        delay = first_reaching(scaled, value + 1, low, high) - 1
    settle(walk, lift, cut, delay)
    walk.add(cut, delay, DECREASE)


def settle(walk, lift, cut, delay):
    """A second lift at the same delay when the gradients would hold the cut, since it leaves the
    previous gradient at 0."""
    _, outcome = process_reply(walk.record, walk.classes[cut], delay, (walk.record.tdec + GUARD_CLEAR) & TIME_MASK)
    if outcome == HOLD:
        walk.add(lift, walk.record.prev, INCREASE)


# Workload

def workload_case(num_slices=DEFAULT_SLICES, pattern="both", cycles=2000, seed=11, lag=96, name="workload"):
    """Two sends and two replies every cycle, each reply lag cycles after its probe's send."""
    case = Case(name, seed, num_slices, timed=True)
    flows = case.flows
    patterns = ("even", "random") if pattern == "both" else (pattern,)
    rtt = [case.random.randrange(1200, 2600) for _ in range(flows)]
    last_send = {}
    events = []
    cycle = FIRST_CYCLE
    for phase in patterns:
        for _ in range(cycles):
            swap = phase == "random" and case.random.randrange(2)
            for stream in (0, 1):
                if phase == "even":
                    flow = (2 * (cycle - FIRST_CYCLE) + stream) % flows
                else:
                    # A flow gets a new probe only when its previous one is long answered, so no ring slot
                    # is reused while a reply for it may still be on the way
                    while True:
                        flow = case.random.randrange(flows)
                        if last_send.get(flow, -10**6) < cycle - lag - 64:
                            break
                last_send[flow] = cycle
                seq = case.next_seq.get(flow, case.random.randrange(0x2000))
                case.next_seq[flow] = (seq + 1) & 0x1FFF
                time = case.timestamp(cycle)
                events.append((cycle, Stim(cycle, OP_SEND, stream, 0, send_word(flow, seq, time))))
                delay = rtt[flow] + case.random.randrange(0, 900)
                dwell = case.random.randrange(0x1000)
                reply_stream = stream ^ swap
                class_index = case.random.randrange(4)
                events.append((cycle + lag, Stim(cycle + lag, OP_REPLY, reply_stream, 0,
                                                 reply_word(flow, class_index, seq, time + delay + dwell, dwell))))
            cycle += 1
    case.items = sorted_by_cycle(events)
    return case


def workload_items(num_slices=DEFAULT_SLICES, pattern="even", cycles=2000):
    return workload_case(num_slices, pattern, cycles).items


def build_workload():
    # The throughput goal is stated for flows spread evenly, so the run's figures come from even flows
    # alone. Random flows at full rate fall short at six slices (see the verification plan) and are
    # covered by the model tests.
    case = workload_case(pattern="even", cycles=4000)
    case.finish()
    return case


# Idle latency

def build_latency():
    """Isolated replies to every slice on both streams, then pairs that leave on both wup ports together."""
    case = Case("latency", seed=2, timed=True)
    flows = [flow_of(slice_index, (37 * slice_index + 101 * stream) % 256)
             for slice_index in range(case.num_slices) for stream in (0, 1)]
    for position, flow in enumerate(flows):
        case.send(FIRST_CYCLE + position, flow, stream=position & 1)
        case.send(FIRST_CYCLE + 20 + position, flow, stream=position & 1)

    cycle = 200
    for position, flow in enumerate(flows):
        case.reply(cycle, flow, 0, delay=1500 + 37 * position, stream=position & 1, exact=True)
        cycle += 40
    for position, flow in enumerate(flows[::2]):
        partner = flows[(2 * position + 5) % len(flows)]
        case.reply(cycle, flow, 1, delay=1900, stream=0, exact=True)
        case.reply(cycle, partner, 1, delay=1700, stream=1, exact=True)
        cycle += 40
    case.finish()

    for update in case.result.updates:
        assert update.valid - update.origin.accepted == 16, update
    return case


# Same flow

def build_same_flow():
    """Replies of one flow at spacings of 7 down to 0 cycles, on one stream and across both."""
    case = Case("same_flow", seed=3, timed=True)
    flow = flow_of(3, 45)
    groups = [
        [(0, 0), (5, 0), (10, 0), (15, 0)],
        [(0, 0), (4, 0), (7, 0), (9, 0)],
        [(0, 1), (1, 0), (2, 1), (3, 0)],
        [(0, 0), (0, 1), (6, 0), (13, 1)],
        [(0, 1), (5, 0), (5, 1), (10, 0)],
    ]
    cycle = FIRST_CYCLE
    expected = []
    last_issue = -100
    for number, group in enumerate(groups):
        seqs = [case.send(cycle + position, flow) for position in range(len(group))]
        cycle += 100
        for position, ((offset, stream), seq) in enumerate(zip(group, seqs)):
            # One reply of the third group has a wrong tag, so it issues and misses
            missing = number == 2 and position == 1
            delay = 1400 + 150 * ((number + position) % 5)
            case.reply(cycle + offset, flow, seq ^ (0x10 if missing else 0), delay=delay, stream=stream, exact=True)
            # A stream 1 reply taken in the same cycle as a stream 0 reply of the flow moves on one cycle
            # later, which the five-cycle spacing hides
            accepted = cycle + offset
            issue = max(accepted + 6, last_issue + 5)
            last_issue = issue
            if not missing:
                expected.append(issue + 10)
        cycle += 120

    # In every slice a walk of lift and edge pairs five cycles apart, so that each edge reply takes its
    # record, and the gradient that decides it, from the forwarding register
    lift, edge = 1, 2
    case.write_class(cycle, lift, LIFT, spacing=110)
    cycle = case.write_class(cycle + 440, edge, EDGE_ZERO, spacing=110) + 200
    walks = []
    for slice_index in range(case.num_slices):
        walk = Walk(flow_of(slice_index, 90), {lift: LIFT, edge: EDGE_ZERO})
        walk.add(lift, 3000, FIRST)
        for setter, value in ZERO_EDGES:
            assert add_edge(walk, lift, edge, setter, value, highest=value < 0)
        walks.append(walk)
    events = []
    position = 0
    for size in (1, 4, 4, 2):
        for slice_index, walk in enumerate(walks):
            for step in range(size):
                emit_reply(case, events, walk, position + step, cycle + slice_index // 2 + 5 * step, slice_index & 1,
                           lead=100)
        position += size
        cycle += 150
    case.items.extend(sorted_by_cycle(events))
    case.finish()

    seen = [update.valid for update in case.result.updates if update.flow == flow]
    assert seen == expected, (seen, expected)
    check_walks(case, walks)
    for slice_ in case.result.engines[0].slices:
        forwarded = [local for _, local, forward in slice_.issue_log if forward and local == 90]
        assert len(forwarded) == 7, len(forwarded)
    return case


# Backlog

def build_backlog():
    """One slice fed faster than it can issue, starting from every phase of the previous issue."""
    case = Case("backlog", seed=4, timed=True)
    slice_index = 5
    locals_used = iter(range(3, 256, 2))

    def fresh_flow():
        return flow_of(slice_index, next(locals_used))

    scenarios = []
    cycle = FIRST_CYCLE
    for phase in (1, 2, 3, 4, 5, 6, 7):
        pilot = fresh_flow()
        burst = [fresh_flow() for _ in range(14)]
        scenarios.append(("phase", phase, pilot, burst))
    triple = [fresh_flow() for _ in range(3)]
    tail = [fresh_flow() for _ in range(10)]
    scenarios.append(("forward", 0, triple, tail))

    for kind, phase, first, rest in scenarios:
        probes = first if kind == "forward" else [first]
        for position, flow in enumerate(probes + rest):
            case.send(cycle + position // 2, flow, stream=position & 1)
        if kind == "forward":
            case.send(cycle + 20, first[1], stream=0)
            case.send(cycle + 21, first[1], stream=0)
        cycle += 100

        if kind == "phase":
            # The pilot issues 6 cycles after its transfer, and the burst's first reply may issue phase
            # cycles after the pilot. Phase 3 is the case that the last issue rule is there for.
            case.reply(cycle, first, 0, delay=1600, stream=0)
            for position, flow in enumerate(rest):
                case.reply(cycle + phase + position // 2, flow, 0, delay=1500 + 20 * position, stream=position & 1)
        else:
            # Issues at 0, 2 and 4, the second flow again forwarded at 7, then the tail at 11, 13, 15 and so on
            first_flow, second_flow, third_flow = first
            case.reply(cycle - 6, first_flow, 0, delay=1500, stream=0)
            case.reply(cycle - 4, second_flow, 0, delay=1600, stream=1)
            case.reply(cycle - 2, third_flow, 0, delay=1700, stream=0)
            case.reply(cycle - 1, second_flow, 1, delay=1800, stream=1)
            case.reply(cycle, second_flow, 2, delay=1900, stream=0)
            for position, flow in enumerate(tail):
                case.reply(cycle + 1 + position, flow, 0, delay=1500 + 30 * position, stream=1)
        cycle += 150
        case.drain(cycle)
        cycle += 50

    # Seven sends to slice 4 leave it one credit, and then both streams send to it in every cycle, so
    # stream 0's send must go alone while no credit is on its way back
    burst = [flow_of(4, 100 + position) for position in range(31)]
    for position, flow in enumerate(burst):
        case.send(cycle + (position // 2 if position < 7 else 4 + (position - 7) // 2), flow,
                  stream=position & 1 if position < 7 else (position - 7) & 1)
    cycle += 120
    for position, flow in enumerate(burst):
        case.reply(cycle + 2 * position, flow, 0, delay=1500 + 10 * position, stream=position & 1)
    cycle += 200

    # Replies to distinct flows of one slice on random streams, faster than the slice issues, so that
    # the head of either reply queue is sometimes the older one
    for mixed_slice in (0, 3):
        flows = [flow_of(mixed_slice, 150 + position) for position in range(40)]
        for position, flow in enumerate(flows):
            case.send(cycle + position // 2, flow, stream=position & 1)
        cycle += 100
        for position, flow in enumerate(flows):
            case.reply(cycle, flow, 0, delay=1400 + 20 * position, stream=case.random.randrange(2))
            cycle += case.random.choice((0, 1, 1, 2))
        cycle += 150
    case.finish()

    single = [pair for pair in case.result.engines[0].single_credit_pairs if pair[1] == 4 and pair[2]]
    assert single, "no pair of sends met a single credit"
    log = case.result.engines[0].slices[slice_index].issue_log
    for (earlier, _, _), (later, _, forward) in zip(log, log[1:]):
        assert later - earlier != 3 or forward, (earlier, later)
    return case


# Ring

def build_ring():
    """Misses, overwritten probes, tag aliasing, and sends next to reads and clears of their word."""
    case = Case("ring", seed=5, timed=True)
    slice_index = 2

    def flow(local):
        return flow_of(slice_index, local)

    never, overwritten, duplicate = flow(10), flow(12), flow(14)
    cycle = FIRST_CYCLE

    # Probe never sent, probe overwritten by the next probe of its slot, and a second reply to one probe
    for seq in range(5):
        case.send(cycle + seq, overwritten)
    case.send(cycle + 6, duplicate)
    cycle += 100
    case.reply(cycle, never, 9, delay=1500)
    case.reply(cycle + 10, overwritten, 0, delay=1500)
    case.reply(cycle + 20, overwritten, 4, delay=1500)
    case.reply(cycle + 30, duplicate, 0, delay=1500)
    case.reply(cycle + 40, duplicate, 0, delay=1500)
    cycle += 100

    # A reply and a send of the next probe of its slot, one cycle before, in the same cycle and one after
    for offset, local in ((-1, 20), (0, 22), (1, 24)):
        case.send(cycle, flow(local))
        case.reply(cycle + 100, flow(local), 0, delay=1400, stream=0)
        for seq in (1, 2, 3):
            case.send(cycle + 10 + seq, flow(local), stream=1)
        case.send(cycle + 100 + offset, flow(local), stream=1, seq=4)
        case.reply(cycle + 200, flow(local), 4, delay=1450, stream=0)
        cycle += 250

    # Paired flows share a ring word. The second reply reads the word right after the first one's clear,
    # which is masked to the first flow's half, and the first flow's next probe of the cleared slot must
    # land after the clear.
    for gap in (1, 2, 3):
        even, odd = flow(40 + 4 * gap), flow(41 + 4 * gap)
        case.send(cycle, even, stream=0, seq=1)
        case.send(cycle, odd, stream=1, seq=1)
        case.reply(cycle + 100, even, 1, delay=1500, stream=0)
        case.reply(cycle + 100 + gap, odd, 1, delay=1600, stream=1)
        case.send(cycle + 101, even, stream=0, seq=5)
        case.reply(cycle + 200, even, 5, delay=1700, stream=0)
        cycle += 250

    # Tag aliasing: 512 later probes reuse the slot with the same sequence bits 8 to 0
    aliased = flow(60)
    case.send(cycle, aliased, seq=0x100)
    for seq in range(0x101, 0x301):
        case.send(cycle + 2 + (seq - 0x101), aliased, stream=seq & 1, time=case.timestamp(cycle) + 3 * (seq - 0x100))
    cycle += 2 + 512 + 100
    case.reply(cycle, aliased, 0x100, delay=2400)
    case.reply(cycle + 20, aliased, 0x300, delay=2200)
    case.reply(cycle + 40, aliased, 0x2FF, delay=2300)
    case.finish()
    return case


# Order

STALL_SLICE = 4


def stall_flows(count, num_slices=DEFAULT_SLICES):
    return [flow_of(STALL_SLICE, (5 * position + 3) % LOCAL_FLOWS, num_slices) for position in range(count)]


def stalled_replies(case, start, flows, seq, hold=342):
    """Probes of the flows in one ring slot, two a cycle from start on, and their replies two a cycle from
    start + 123 while both wup ports are held from start + 111. The probes fill the send queue of slice 4
    and are then taken one a cycle. The replies fill the update path and both reply queues of the slice,
    16 replies each, and then back up into the input stage. Returns the indices of the replies."""
    for position, flow in enumerate(flows):
        case.send(start + position // 2, flow, stream=position & 1, seq=seq)
    case.hold(start + 111, 0, hold)
    case.hold(start + 111, 1, hold)
    return [case.reply(start + 123 + position // 2, flow, seq, delay=0x700, dwell=0, stream=position & 1)
            for position, flow in enumerate(flows)]


def send_after_stalled_reply(case, start, count, position, late, seq):
    """Stalled replies of count flows, a send of the flow at position in the same ring slot late cycles after
    start, while its flow's reply is still stalled, and the reply to that send once the stall is over.
    Returns the indices of the stalled replies, of the send and of its reply."""
    flows = stall_flows(count, case.num_slices)
    replies = stalled_replies(case, start, flows, seq)
    case.send(start + late, flows[position], seq=seq + 4)
    send = len(case.items) - 1
    return replies, send, case.reply(start + 650, flows[position], seq + 4, delay=0x700, dwell=0)


def sends_behind_held_send(case, start, seq):
    """Stalled replies of 17 flows, so that the last one waits in a reply queue, and a send of its flow
    that waits in the send queue for it. Seven sends to slice 4 queue behind that send, and one more send
    to slice 4 and a send to slice 1 behind it wait in the input stage for a credit. Their replies are
    taken 74 cycles after them, during the stall. Returns the indices of the stalled replies, of the seven
    sends queued behind, of their replies, of the replies of the two waiting sends and of the reply to the
    held send."""
    flows = stall_flows(17, case.num_slices)
    stalled = stalled_replies(case, start, flows, seq)
    case.send(start + 150, flows[-1], seq=seq + 4)
    queued_flows = [flow_of(STALL_SLICE, 240 + position, case.num_slices) for position in range(7)]
    waiting_flows = [flow_of(STALL_SLICE, 247, case.num_slices), flow_of(1, 247, case.num_slices)]
    queued = []
    for position, flow in enumerate(queued_flows):
        case.send(start + 151 + position // 2, flow, stream=position & 1)
        queued.append(len(case.items) - 1)
    for position, flow in enumerate(waiting_flows):
        case.send(start + 156 + position, flow)
    queued_replies = [case.reply(case.items[send].cycle + 74, flow, 0, delay=1500, stream=position & 1)
                      for position, (send, flow) in enumerate(zip(queued, queued_flows))]
    waiting_replies = [case.reply(start + 230 + position, flow, 0, delay=1500, stream=1 - position)
                       for position, flow in enumerate(waiting_flows)]
    late = case.reply(start + 700, flows[-1], seq + 4, delay=1500)
    return stalled, queued, queued_replies, waiting_replies, late


# Cycles between the chained replies of one slice
CHAIN_SPACING = 8


def chained_replies(case, start):
    """In every slice, chains of a reply and the next probe of its ring slot taken in one cycle. Both enter
    the slice together, the send has not recorded the reply, so the reply waits at the head of its reply
    queue until the send is written and then misses. A slice runs 64 of them on each reply queue, eight
    on each of eight flows. The probe that starts a flow moves the send queue on by one slot more than the
    reply queue, so the 64 meet every pair of reply-queue and send-queue slots. Returns the indices of the
    chained replies and of the replies to the last probe of every flow."""
    events = []
    for slice_index in range(case.num_slices):
        for queue in (0, 1):
            for chain in range(8):
                flow = flow_of(slice_index, 64 + 8 * queue + chain)
                first = start + slice_index + CHAIN_SPACING * (64 * queue + 8 * chain)
                seq = case.next_seq.get(flow, 0)
                events.append((first - 4, ("probe", flow, seq, 1)))
                for link in range(8):
                    cycle = first + CHAIN_SPACING * link
                    events.append((cycle, ("probe", flow, seq + 4, 0)))
                    events.append((cycle, ("chained", flow, seq, queue)))
                    seq += 4

                # Reply to the last probe, which must match
                cycle = start + CHAIN_SPACING * 128 + 50 + slice_index + CHAIN_SPACING * (8 * queue + chain)
                events.append((cycle, ("answer", flow, seq, chain & 1)))

    indices = {"chained": [], "answer": []}
    for cycle, (kind, flow, seq, stream) in sorted(events, key=lambda event: event[0]):
        if kind == "probe":
            case.send(cycle, flow, stream=stream, seq=seq)
        else:
            indices[kind].append(case.reply(cycle, flow, seq, delay=1500 if kind == "chained" else 1700,
                                            stream=stream))
    return indices["chained"], indices["answer"]


def build_order():
    """Per-flow order across the two reply streams with one stream stalled, and inside one slice, then the
    order of sends and replies of one flow while replies are stalled and when both arrive in one cycle."""
    case = Case("order", seed=6, timed=True)
    cycle = FIRST_CYCLE
    full_slice = 4
    a_flow = flow_of(full_slice, 30)
    b_flow, c_flow, d_flow = flow_of(0, 50), flow_of(0, 51), flow_of(0, 52)
    clog_flows = [flow_of(full_slice, 100 + position) for position in range(40)]

    # Warm the flows up so that every later reply changes the window
    for flow in (a_flow, b_flow, c_flow, d_flow):
        case.send(cycle, flow)
        case.send(cycle + 1, flow, stream=1)
        cycle += 2
    for position, flow in enumerate(clog_flows):
        case.send(cycle + position // 2, flow, stream=position & 1)
    a_seqs = [case.send(cycle + 25 + position, a_flow) for position in range(3)]
    cycle += 100
    for flow in (a_flow, b_flow, c_flow, d_flow):
        case.reply(cycle, flow, 0, delay=1200)
        case.reply(cycle + 10, flow, 1, delay=1300, stream=1)
        cycle += 20
    cycle += 100

    # With both wup ports held, slice 4 fills its update path and then reply queue 0, and stream 0 stops.
    # A1 is placed where stream 0 stops, so it waits in the input stage for a slice 4 credit, and A2 and
    # A3 on stream 1 find reply queue 1 of slice 4 free and must still wait for A1.
    hold = cycle
    case.hold(hold, 0, 200)
    case.hold(hold, 1, 200)
    trial = Case("order", seed=6)
    trial.items = list(case.items)
    for position, flow in enumerate(clog_flows):
        trial.reply(hold + position, flow, 0, delay=1500)
    accepted = trial.simulate().accepted
    clog_accepted = [accepted.get(position, 10**9) for position in range(len(case.items), len(trial.items))]
    clogs = sum(cycle < hold + 150 for cycle in clog_accepted) - 2
    for position in range(clogs):
        case.reply(hold + position, clog_flows[position], 0, delay=1500)
    a1 = case.reply(hold + clogs, a_flow, a_seqs[0], delay=3000, stream=0)
    case.reply(clog_accepted[clogs] + 30, a_flow, a_seqs[1], delay=1100, stream=1)
    case.reply(clog_accepted[clogs] + 31, a_flow, a_seqs[2], delay=2900, stream=1)
    cycle = hold + 350
    case.drain(cycle)
    cycle += 50

    # C and B share slice 0. B0 issues, reply queue 0 holds B1 and then C1, and C2 arrives on stream 1
    # after C1 was accepted. C1 must issue before C2.
    b_seqs = [case.send(cycle, b_flow), case.send(cycle + 1, b_flow)]
    c_seqs = [case.send(cycle + 2, c_flow), case.send(cycle + 3, c_flow)]
    cycle += 100
    case.reply(cycle, b_flow, b_seqs[0], delay=1000, stream=0)
    case.reply(cycle + 1, b_flow, b_seqs[1], delay=1250, stream=0)
    case.reply(cycle + 2, c_flow, c_seqs[0], delay=2900, stream=0)
    case.reply(cycle + 3, c_flow, c_seqs[1], delay=1000, stream=1)
    cycle += 100

    # Same-cycle replies of one flow on both streams: stream 0 goes first
    d_seqs = [case.send(cycle + position, d_flow, stream=position & 1) for position in range(4)]
    cycle += 100
    case.reply(cycle, d_flow, d_seqs[0], delay=2600, stream=1)
    case.reply(cycle, d_flow, d_seqs[1], delay=1100, stream=0)
    case.reply(cycle + 1, d_flow, d_seqs[2], delay=2800, stream=1)
    case.reply(cycle + 1, d_flow, d_seqs[3], delay=900, stream=0)
    cycle += 100

    # rpl1 backs up behind replies to slice 2, which issues one every two cycles, while rpl0 carries
    # replies of other flows in other slices that must pass its older entries
    backed = [flow_of(2, 120 + position) for position in range(30)]
    passing = [flow_of(1 + 2 * (position % 2), 120 + position) for position in range(30)]
    for position in range(30):
        case.send(cycle + position, backed[position], stream=1)
        case.send(cycle + position, passing[position], stream=0)
    cycle += 100
    passing_replies = []
    backed_cycle = cycle
    for position in range(30):
        last_backed = case.reply(cycle + position, backed[position], 0, delay=1500, stream=1)
        passing_replies.append(case.reply(cycle + position, passing[position], 0, delay=1600, stream=0))
    cycle += 200

    # In every slice, triples of one flow on streams 0, 1 and 0. The first reply issues, the second waits
    # in reply queue 1 for five cycles, and the third enters reply queue 0 behind it and must wait for it.
    # A triple moves queue 0 on by two slots and queue 1 by one, and a reply of another flow on stream 0
    # after every eight triples moves queue 0 on by one more, so the 64 triples of a slice pair every
    # slot of queue 0 with every slot of queue 1.
    events = []

    def probed_reply(reply_cycle, flow, stream, delay):
        seq = case.next_seq.get(flow, 0)
        case.next_seq[flow] = seq + 1
        send_cycle = reply_cycle - 100
        send_time = case.timestamp(send_cycle)
        events.append((send_cycle, Stim(send_cycle, OP_SEND, stream, 0, send_word(flow, seq, send_time))))
        rx = send_time + delay + 0x100
        events.append((reply_cycle, Stim(reply_cycle, OP_REPLY, stream, 0, reply_word(flow, 0, seq, rx, 0x100))))

    triple_spacing = 18
    for slice_index in range(case.num_slices):
        for round_ in range(8):
            round_start = cycle + 3 * slice_index + 8 * triple_spacing * round_
            if round_:
                probed_reply(round_start - 2, flow_of(slice_index, 230 + round_), 0, 1800)
            for position in range(8):
                flow = flow_of(slice_index, 160 + 8 * round_ + position)
                triple_start = round_start + triple_spacing * position
                probed_reply(triple_start, flow, 0, 1500)
                probed_reply(triple_start + 1, flow, 1, 2600 + 8 * position)
                probed_reply(triple_start + 2, flow, 0, 1100)
    case.items += sorted_by_cycle(events)
    cycle = max(event_cycle for event_cycle, _ in events) + 150
    case.drain(cycle)
    cycle += 50

    # Replies of 40 flows of slice 4 stall behind the held wup ports. The reply of flow 922 waits in a
    # reply queue of the slice when a send of its flow in the same slot is taken 100 cycles later, and
    # that send must wait in the send queue until the reply has issued.
    queued_stall = send_after_stalled_reply(case, cycle, 40, 30, 254, 8)
    cycle += 750
    case.drain(cycle)
    cycle += 50

    # The same with 48 flows, where the last reply that is taken during the stall waits in the input stage
    # for a reply queue credit, and the later send of its flow must wait there too
    skid_stall = send_after_stalled_reply(case, cycle, 48, 34, 271, 16)
    cycle += 750
    case.drain(cycle)
    cycle += 50

    # Sends queued behind a held send, and replies that wait in the input stage for a send of their flow
    held_stall = sends_behind_held_send(case, cycle, 24)
    cycle += 800
    case.drain(cycle)

    # Matches and misses of slice 4
    case.read(cycle + 50, slice_counter_address(STALL_SLICE, 1))
    case.read(0, slice_counter_address(STALL_SLICE, 2))

    # Replies that wait at the head of a reply queue for a send of their flow taken in the same cycle,
    # after both counter reads are done
    cycle += 400
    case.drain(cycle)
    cycle += 50
    chained, answers = chained_replies(case, cycle)
    case.finish()

    for slice_index, slice_ in enumerate(case.result.engines[0].slices):
        missing = {(slot0, slot1) for slot0 in range(8) for slot1 in range(8)} - slice_.crossed_slots
        assert not missing, f"slice {slice_index} never pairs reply queue slots {sorted(missing)}"

    accepted = case.result.accepted
    assert accepted[last_backed] > backed_cycle + 40, "rpl1 must back up"
    assert [accepted[index] for index in passing_replies] == list(range(backed_cycle, backed_cycle + 30)), \
        "rpl0 must not wait"
    assert accepted[a1] < hold + 150 and accepted[a1] < accepted[a1 + 1], "A1 must wait inside the input stage"
    for flow in (a_flow, c_flow, d_flow):
        origins = [update.origin.index for update in case.result.updates if update.flow == flow]
        assert origins == sorted(origins, key=lambda index: (accepted[index], case.items[index].stream)), flow

    # Every stalled reply finds its probe, and so does the reply to every probe sent after one
    origins = {update.origin.index for update in case.result.updates}
    stalled, queued, queued_replies, waiting_replies, late = held_stall
    answered = queued_stall[0] + skid_stall[0] + stalled + queued_replies + waiting_replies
    answered += [queued_stall[2], skid_stall[2], late]
    assert all(index in origins for index in answered), "a reply missed its probe"
    check_stalled_send(case, *queued_stall[:2], 30, in_slice=True)
    check_stalled_send(case, *skid_stall[:2], 34, in_slice=False)
    check_held_send(case, held_stall)
    check_chained_replies(case, chained, answers)
    return case


def check_chained_replies(case, chained, answers):
    """In every slice a chained reply waited for its send in each pair of reply-queue and send-queue slots.
    Every chained reply missed, and every reply to a last probe matched."""
    every_pair = {(queue, reply_slot, send_slot) for queue in (0, 1) for reply_slot in range(8)
                  for send_slot in range(8)}
    for slice_index, slice_ in enumerate(case.result.engines[0].slices):
        missing = every_pair - slice_.ahead_slots
        assert not missing, f"slice {slice_index} never holds a reply for a send at {sorted(missing)}"
    origins = {update.origin.index for update in case.result.updates}
    assert not origins & set(chained), "a chained reply found the probe that its send replaces"
    assert set(answers) <= origins, "a reply to a last probe missed"


def check_stalled_send(case, replies, send, position, in_slice):
    """The send came 100 cycles after its flow's stalled reply and waited for it, in the slice's send queue
    until the reply had issued, or else in the input stage."""
    accepted = case.result.accepted
    engine = case.result.engines[0]
    reply = replies[position]
    assert accepted[send] >= accepted[reply] + 100, "the send must follow its flow's reply by 100 cycles"
    flow = case.items[send].data >> 37
    local = flow // case.num_slices
    slice_ = engine.slices[flow % case.num_slices]
    issue = next(cycle for cycle, issued, _ in slice_.issue_log if issued == local and cycle > accepted[reply])
    written = next(cycle for cycle, written, seq in slice_.write_log
                   if written == local and seq == (case.items[send].data >> 24) & 0x1FF)
    assert issue < written, "the send must be written after the reply has issued"
    waited = any(stream < 2 and waiting == flow and accepted[send] < cycle < written
                 for cycle, stream, waiting in engine.kind_waits)
    assert waited != in_slice, "the send waited in the wrong place"
    assert not in_slice or accepted[send] < issue, "the reply must still wait in the slice"


def check_held_send(case, scenario):
    """The sends behind the held send were written after it and before their replies issued, and the two
    replies behind sends in the input stage waited there."""
    stalled, queued, queued_replies, waiting_replies, late = scenario
    accepted = case.result.accepted
    engine = case.result.engines[0]
    slice_ = engine.slices[STALL_SLICE]
    held_local = (case.items[late].data >> 53) // case.num_slices
    held_write = max(cycle for cycle, local, _ in slice_.write_log if local == held_local)
    for send, reply in zip(queued, queued_replies):
        local = (case.items[send].data >> 37) // case.num_slices
        written = next(cycle for cycle, written, _ in slice_.write_log if written == local)
        issue = next(cycle for cycle, issued, _ in slice_.issue_log if issued == local)
        assert accepted[reply] >= accepted[send] + 64 and held_write < written < issue, local
    for reply in waiting_replies:
        flow = case.items[reply].data >> 53
        assert any(stream >= 2 and waiting == flow for _, stream, waiting in engine.kind_waits), flow


# Delay and window cases

# Gradient sums of the lift and edge pairs in the zero-threshold class: each bit of the gradient set
# and clear at both sides of the threshold, and each bit of the previous gradient as well
ZERO_EDGES = ((1, -1), (0, 0), (-1, 0), (0, -1), (-1, 1))


def grow_class(step):
    return ClassEntry(target=HALF_TIME - 1, gain=0, a=step, beta=0, fmax=0, wmin=1, gth=-1024, wmax=WINDOW_MASK)


DATAPATH_CLASSES = (LIFT, CUT, EDGE_ZERO, EDGE_HIGH, EDGE_LOW, FLOOR, HALVE, CUT_TARGET) + TRIMS


def datapath_walks(case, classes, grows, first_local):
    """Walks in every slice through the reciprocals, the gradient, the delay arithmetic, the multipliers
    and the clamps. classes names the class index of each of DATAPATH_CLASSES, and grows those of the
    increase steps of INCREASE_EDGES."""
    lift, cut, edge_zero, edge_high, edge_low, floor, halve, cut_target, trim_high, trim_low = classes
    entries = dict(zip(classes, DATAPATH_CLASSES))
    entries.update((index, grow_class(step)) for index, (step, _) in zip(grows, INCREASE_EDGES))
    walks = []
    for slice_index in range(case.num_slices):
        locals_used = iter(range(first_local, LOCAL_FLOWS))

        def new_walk():
            walk = Walk(flow_of(slice_index, next(locals_used), case.num_slices), entries, case.random)
            walks.append(walk)
            return walk

        # Smoothed delays of every value below 128 and of every mantissa at the leading-one positions 7
        # to 22, rising within each walk, each at a random factor. Above 127 a second cut takes the other
        # end of the factor's step.
        values = list(range(1, 128)) + sorted((128 + mantissa) << (mantissa % 16) for mantissa in range(128))
        for chunk in range(0, len(values), 16):
            walk = new_walk()
            for value in values[chunk:chunk + 16]:
                factor = case.random.randrange(1, 255)
                add_cut(walk, lift, cut, value, factor=factor)
                if value >= 128:
                    add_cut(walk, lift, cut, value, highest=True, factor=factor)

        # Base delays of every mantissa at the leading-one positions 8 to 18, with gradients of about
        # +1000 and -1000 at both sides of the threshold
        for mantissa in range(128):
            walk = new_walk()
            walk.add(lift, (128 + mantissa) << (1 + mantissa % 11), FIRST)
            add_edge(walk, lift, edge_high, 0, 1000)
            add_edge(walk, lift, edge_high, 0, 999, highest=True)
            if mantissa % 4 == 0:
                add_edge(walk, lift, edge_low, 0, -1000)
                add_edge(walk, lift, edge_low, 0, -1001, highest=True)

        # A base delay of 1, where a gradient step is 255 units
        walk = new_walk()
        walk.add(lift, 1, FIRST)
        for setter, value in ((255, -255), (1023, -1024), (0, 0), (-255, 255)):
            add_edge(walk, lift, edge_zero, setter, value, highest=value < 0)

        # Base delays at every leading-one position from 1 to 19, with the small gradients of the
        # zero-threshold class and the large ones where the delay range allows them
        for position in range(1, 20):
            walk = new_walk()
            walk.add(lift, (1 << position) | case.random.randrange(1 << position), FIRST)
            for setter, value in ZERO_EDGES:
                add_edge(walk, lift, edge_zero, setter, value, highest=value < 0)
            add_edge(walk, lift, edge_high, 0, 1000)
            add_edge(walk, lift, edge_low, 0, -1000)
            add_edge(walk, lift, edge_high, 0, 999, highest=True)
            add_edge(walk, lift, edge_low, 0, -1001, highest=True)

        # Decreases that end below the window minimum, at a factor below the cap and at the cap, then
        # one that stays above it
        walk = new_walk()
        walk.add(lift, 5000, FIRST)
        for delay in (5000, 20000):
            record = walk.add(floor, delay, DECREASE)
            assert record.win == FLOOR.wmin
            walk.add(lift, delay, INCREASE)
        record = walk.add(floor, 2500, DECREASE)
        assert record.win > FLOOR.wmin

        # A cut to 4096 W and twelve halvings give the small window W exactly. A guard hold there must
        # keep it, and the increase of the pair's class must give the planned step.
        for index, (step, window) in zip(grows, INCREASE_EDGES):
            modulus = 1 << (15 + leading_one(window))
            assert min(step * reciprocal(window) % modulus, -step * reciprocal(window) % modulus) <= 4
            walk = new_walk()
            add_cut(walk, lift, cut, 100000, factor=256 - window)
            assert walk.record.win == 4096 * window
            for _ in range(12):
                walk.add(halve, 100000, DECREASE)
            assert walk.record.win == window
            walk.add(halve, 100000, GUARD, rx=(walk.record.tdec + 1) & TIME_MASK)
            walk.add(index, 100000, INCREASE)

        # Cuts above a target, with smoothed delays at random leading-one positions from 8 to 20
        for _ in range(3):
            walk = new_walk()
            for _ in range(16):
                position = case.random.randrange(8, 21)
                add_cut(walk, lift, cut_target, (1 << position) | case.random.randrange(1 << position),
                        highest=case.random.randrange(2), factor=case.random.randrange(1, 224))

        # Cuts above the target whose product excess * R(srtt) * beta ends just below or just above a
        # step of the factor, so that an excess product that is off by one unit moves the factor
        walk = new_walk()
        for srtt, excess in CUT_EDGES:
            walk.add(lift, srtt, FIRST if walk.record.base == 0xFFFFFF else INCREASE)
            settle(walk, lift, cut_target, CUT_TARGET.target + excess)
            walk.add(cut_target, CUT_TARGET.target + excess, DECREASE)

        # Decreases at the caps of 254, 248 and 224
        walk = new_walk()
        for trim in (trim_high, trim_low, cut_target):
            walk.add(lift, 50000, FIRST if walk.record.base == 0xFFFFFF else INCREASE)
            record = walk.add(trim, walk.classes[trim].target + 150000, DECREASE)
            assert record.win == LIFT.wmin - (LIFT.wmin * walk.classes[trim].fmax >> 8)
    return walks


# Previous delay of the range walks, high enough for the edge classes of either revision
RANGE_PREVIOUS = 0x700000


def range_walks(case, classes, first_local):
    """Walks in every slice that go past the datapath walks: gradients of base delays up to the top of the
    delay range, gradient holds that show which product bits the gradient takes, and decreases that end
    just below the window minimum. classes are those of datapath_walks."""
    lift, edge_zero, edge_high, edge_low, floor = classes[0], classes[2], classes[3], classes[4], classes[5]
    entries = dict(zip(classes, DATAPATH_CLASSES))
    walks = []
    for slice_index in range(case.num_slices):
        locals_used = iter(range(first_local, LOCAL_FLOWS))

        def new_walk():
            walk = Walk(flow_of(slice_index, next(locals_used), case.num_slices), entries, case.random)
            walks.append(walk)
            return walk

        # Base delays at the leading-one positions 8 to 22 under a high previous delay. Each hold sits one
        # below the zero threshold with an edge gradient of 1 at its largest delay, where the product bits
        # below the selected ones are set, or of 1020, where the bits from 2 to 9 are set. A bit taken from
        # the wrong place then turns the hold into a decrease. The large pair fits the delay range of the
        # edge classes up to position 16.
        for position in range(8, 23):
            walk = new_walk()
            walk.add(lift, (1 << position) | case.random.randrange(1 << position), FIRST)
            walk.add(lift, RANGE_PREVIOUS, INCREASE)
            for setter, value in ZERO_EDGES:
                assert add_edge(walk, lift, edge_zero, setter, value, highest=value < 0)
            assert add_edge(walk, lift, edge_zero, -2, 1, highest=True)
            if position <= 16:
                assert add_edge(walk, lift, edge_zero, -1021, 1020)
            add_edge(walk, lift, edge_high, 0, 1000)
            add_edge(walk, lift, edge_low, 0, -1000)
            add_edge(walk, lift, edge_high, 0, 999, highest=True)
            add_edge(walk, lift, edge_low, 0, -1001, highest=True)

        # Decreases from 2^20 by factors of 68 and 76, which end less than 2^17 below the floor's minimum
        walk = new_walk()
        for factor in (68, 76):
            add_cut(walk, lift, floor, 5000, factor=factor)
            assert walk.record.win == FLOOR.wmin
    return walks


def build_delay():
    """Delays at and around zero across the timestamp wrap, a zero window minimum, every window case, and
    the counters after more than 2048 replies in each slice."""
    case = Case("delay", seed=7, timed=True)
    events = []

    # Class 5 with a window minimum written as 0 and an aggressive decrease; class 6 with a gradient
    # threshold of 0, so any falling delay holds the window
    steep = ClassEntry(target=0x600, gain=2, a=0x0800, beta=0xFF, fmax=0xF0, wmin=0, gth=-1024, wmax=0x3000)
    flat = ClassEntry(target=0x700, gain=1, a=0x2000, beta=0x40, fmax=0x80, wmin=16, gth=0, wmax=0x1FFFFF)
    case.write_class(FIRST_CYCLE, 5, steep, spacing=150)
    case.write_class(FIRST_CYCLE + 600, 6, flat, spacing=150)
    case.read(FIRST_CYCLE + 1200, class_address(5, 2))
    case.read(0, class_address(6, 2))

    def sequence(flow, start, pairs, class_index=0, spacing=20, gap=70):
        """Probe and reply pairs of one flow, at most four probes outstanding."""
        for position, (send_time, delay, dwell, rx) in enumerate(pairs):
            cycle = start + spacing * position
            seq = case.next_seq.get(flow, 0)
            case.next_seq[flow] = (seq + 1) & 0x1FFF
            if rx is None:
                rx = send_time + delay + dwell
            events.append((cycle, Stim(cycle, OP_SEND, 0, 0, send_word(flow, seq, send_time))))
            events.append((cycle + gap, Stim(cycle + gap, OP_REPLY, 0, 0,
                                             reply_word(flow, class_index, seq, rx & TIME_MASK, dwell))))

    # Across the wrap: negative, zero, the smallest non-positive, an ordinary positive and the largest
    # positive delay
    sequence(flow_of(0, 3), FIRST_CYCLE, [
        (0xFFFF00, 0, 0x130, 0x000020),
        (0xFFFF00, 0, 0x130, 0x000030),
        (0xFFFFF0, 0, 0x010, 0xFFFFF0 + 0x010 + 0x800000),
        (0xFFFF00, 0, 0x130, 0x000800),
    ])
    sequence(flow_of(1, 3), FIRST_CYCLE + 5, [
        (0xFFFFF0, 0, 0x000, 0xFFFFF0),
        (0xFFFFF0, 0, 0x010, 0xFFFFF0 + 0x010 + 0x7FFFFF),
        (0xFFFFF0, 0, 0x000, 0xFFFFF1),
    ])

    # Default class: first sample, increases, a decrease, a guard hold, steep falls to a gradient hold,
    # and a decrease again once a round trip has passed. Send times are free, the block never compares
    # them with its own clock.
    pairs = []
    time = 0x400000
    for delay, advance in ((1000, 0), (1200, 3000), (1500, 3000), (3000, 3000), (3200, 200), (9000, 3000),
                           (5000, 3000), (3000, 200), (4000, 6000), (1900, 200), (2600, 200), (2600, 5000)):
        time += advance
        pairs.append((time, delay, 0x100, None))
    sequence(flow_of(2, 7), FIRST_CYCLE + 10, pairs)

    # The same kind of walk on the steep and the flat class, starting just before the wrap
    for class_index, local, start in ((5, 11, FIRST_CYCLE + 600), (6, 13, FIRST_CYCLE + 1200)):
        pairs = []
        time = 0xFFF000
        for delay, advance in ((2000, 0), (1000, 4000), (4000, 4000), (4200, 100), (6000, 5000), (2100, 300),
                               (2300, 7000), (8000, 9000), (1500, 9000)):
            time = (time + advance) & TIME_MASK
            pairs.append((time, delay, 0x0C0, None))
        sequence(flow_of(3, local), start, pairs, class_index=class_index)

    # Datapath walks in every slice, once their classes are written. Classes 0, 5 and 6 are written
    # again, since their walks above are over by then.
    classes = (7, 8, 9, 10, 11, 12, 15, 0, 5, 6)
    grows = (1, 2, 3, 4, 13, 14)
    cycle = FIRST_CYCLE + 1500
    for class_index, entry in zip(classes, DATAPATH_CLASSES):
        cycle = case.write_class(cycle, class_index, entry, spacing=110)
    for class_index, (step, _) in zip(grows, INCREASE_EDGES):
        cycle = case.write_class(cycle, class_index, grow_class(step), spacing=110)
    walks = datapath_walks(case, classes, grows, 20)
    walks += range_walks(case, classes, 20 + len(walks) // case.num_slices)
    cycle = schedule_walks(case, events, walks, cycle + 200)

    registers = case.items
    case.items = sorted_by_cycle(events) + registers

    # Counters after the walks
    read_all_counters(case, cycle + 300)
    case.finish()
    check_walks(case, walks)

    outcomes = {update.outcome for update in case.result.updates}
    assert outcomes == {"first", "increase", "hold", "guard", "decrease"}, outcomes

    # Every slice's reads show bits 10 and 11 of the counter read data set
    for slice_ in case.result.engines[0].slices:
        assert any(count >> 10 & 1 for count in slice_.counters), slice_.counters
        assert any(count >> 11 & 1 for count in slice_.counters), slice_.counters
    return case


# Class table and registers

def build_classes():
    """Class writes under traffic, and reads and writes of every kind of register."""
    case = Case("classes", seed=8)
    new = ClassEntry(target=0x500, gain=2, a=0x3000, beta=0xC0, fmax=0x90, wmin=8, gth=-300, wmax=0x8000)

    for address in (ID, CONFIG, STATUS):
        case.read(FIRST_CYCLE, address)

    # Words 0 to 2 go to the staging register, so replies of class 1 and reads keep seeing the old entry
    # until word 3 is written. Class 1 traffic pauses around word 3 and resumes with the new entry.
    writes = [500, 650, 800, 1150]
    for word in range(3):
        case.write(writes[word], class_address(1, word), new.word(word))
    case.read(950, class_address(1, 1))
    case.write(writes[3], class_address(1, 3), new.word(3))
    for word in range(4):
        case.read(0, class_address(1, word))
    quiet = (writes[3] - 20, writes[3] + 250)

    events = []
    traffic_end = 1600
    for slice_index in range(case.num_slices):
        flow = flow_of(slice_index, 20 + slice_index)
        seq = case.random.randrange(0x2000)
        cycle = FIRST_CYCLE + 4 * slice_index
        while cycle + 80 <= traffic_end:
            reply_cycle = cycle + 80
            class_index = 1 if slice_index % 2 == 0 and not quiet[0] <= reply_cycle <= quiet[1] else 0
            time = case.timestamp(cycle)
            delay = 1300 + 97 * ((cycle // 40 + slice_index) % 9)
            events.append((cycle, Stim(cycle, OP_SEND, slice_index & 1, 0, send_word(flow, seq, time))))
            events.append((reply_cycle, Stim(reply_cycle, OP_REPLY, slice_index & 1, 0,
                                             reply_word(flow, class_index, seq, time + delay + 0x80, 0x80))))
            seq = (seq + 1) & 0x1FFF
            cycle += 41
    out_of_range_traffic(case, events, 300, traffic_end - 200)

    # Every event of every slice, with a different number of misses in each, so that no two slices
    # have the same counts
    walks = [event_walk(flow_of(slice_index, 60 + slice_index), slice_index + 1)
             for slice_index in range(case.num_slices)]
    for slice_index, walk in enumerate(walks):
        start = 200 + 7 * slice_index
        emit_walk(case, events, walk, range(start, start + 30 * len(walk.replies), 30), slice_index & 1)
    case.items = sorted_by_cycle(events) + case.items

    # Every counter of every slice and stream, and word 3 of every class, of which only class 1 has
    # changed. Writes to read-only and unused addresses in between must change nothing.
    case.write(traffic_end + 300, slice_counter_address(3, 3), 0x1234)
    case.write(0, stream_counter_address(2, 0), 0x55)
    read_all_counters(case)
    case.read(0, slice_counter_address(2, 7))
    for class_index in range(16):
        case.read(0, class_address(class_index, 3))
    for address, value in ((ID, 0xFFFFFFFF), (STATUS, 0), (0x003, 0xABCD), (0x0C0, 0x1), (0x3FF, 0xFFFFFFFF)):
        case.write(0, address, value)
    for address in (ID, STATUS, 0x003, 0x0C0, 0x3FF, 0x1C0):
        case.read(0, address)
    case.finish()
    check_walks(case, walks)
    check_counters_moved(case, case.result.engines[0])
    return case


def out_of_range_traffic(case, events, start, end):
    """Sends and replies of flows above the last slice's range on both streams, which the block takes and
    drops, and the last flow in range beside them, which is answered."""
    if case.flows >= ALL_FLOWS:
        return
    busy = {(item.op, item.stream, cycle) for cycle, item in events}

    def free_cycle(cycle, streams):
        while any((op, stream, cycle) in busy for op in (OP_SEND, OP_REPLY) for stream in streams):
            cycle += 1
        for op in (OP_SEND, OP_REPLY):
            for stream in streams:
                busy.add((op, stream, cycle))
        return cycle

    span = ALL_FLOWS - case.flows
    dropped = [case.flows, ALL_FLOWS - 1] + [case.flows + (131 * k) % span for k in range(1, 10)]
    step = (end - start) // len(dropped)
    for position, flow in enumerate(dropped):
        stream = position & 1
        cycle = free_cycle(start + step * position, (stream,))
        time = case.timestamp(cycle)
        events.append((cycle, Stim(cycle, OP_SEND, stream, 0, send_word(flow, position, time))))
        events.append((cycle, Stim(cycle, OP_REPLY, stream, 0,
                                   reply_word(flow, position & 15, position, time + 1500, 0x40))))

    # One dropped flow on both streams of each kind in one cycle, which the order rule must not hold
    cycle = free_cycle(start + step // 2, (0, 1))
    flow = ALL_FLOWS - 2
    for stream in (0, 1):
        events.append((cycle, Stim(cycle, OP_SEND, stream, 0, send_word(flow, stream, 0))))
        events.append((cycle, Stim(cycle, OP_REPLY, stream, 0, reply_word(flow, 0, stream, 0x1000, 0))))

    # The last flow in range is taken and answered
    last = case.flows - 1
    cycle = free_cycle(start + step, (0,))
    events.append((cycle, Stim(cycle, OP_SEND, 0, 0, send_word(last, 7, case.timestamp(cycle)))))
    reply_cycle = free_cycle(cycle + 90, (1,))
    events.append((reply_cycle, Stim(reply_cycle, OP_REPLY, 1, 0,
                                     reply_word(last, 0, 7, case.timestamp(cycle) + 1700, 0x40))))


# Window-update backpressure

def backpressure_traffic(case, events, flows, start, cycles, probes):
    """Two replies a cycle to random flows; a flow keeps to one stream so that its order is fixed."""
    for cycle in range(start, start + cycles):
        for stream in (0, 1):
            while True:
                flow = case.random.choice(flows)
                if (flow ^ (flow >> 3)) & 1 == stream and probes[flow]:
                    break
            seq, time = probes[flow].pop(0)
            delay = 1200 + case.random.randrange(2000)
            events.append((cycle, Stim(cycle, OP_REPLY, stream, 0,
                                       reply_word(flow, flow & 3, seq, time + delay + 0x40, 0x40))))


def build_backpressure():
    """Both wup ports held low for long stretches, then toggled, then one port held while the other runs."""
    case = Case("backpressure", seed=9, timed=True)
    flows = case.random.sample(range(case.flows), 320)
    probes = {}
    events = []
    cycle = FIRST_CYCLE
    for flow in flows:
        probes[flow] = []
    for round_number in range(4):
        for position, flow in enumerate(flows):
            seq = case.next_seq.get(flow, case.random.randrange(0x2000))
            case.next_seq[flow] = (seq + 1) & 0x1FFF
            send_cycle = cycle + round_number * len(flows) // 2 + position // 2
            time = case.timestamp(send_cycle)
            probes[flow].append((seq, time))
            events.append((send_cycle, Stim(send_cycle, OP_SEND, position & 1, 0, send_word(flow, seq, time))))
    case.items = sorted_by_cycle(events)
    events = []
    cycle = 720

    # Long stretch: everything backs up from the wup ports to the reply ports
    case.hold(cycle, 0, 300)
    case.hold(cycle, 1, 300)
    backpressure_traffic(case, events, flows, cycle, 200, probes)
    case.items.extend(sorted_by_cycle(events))
    events = []

    # Toggling while the backlog drains
    for step in range(30):
        case.hold(cycle + 200 + 7 * step, step & 1, 3 + step % 4)
    case.drain(cycle + 200)
    cycle = 1700

    # wup1 held, so every update leaves on wup0, with a slice's update stuck in wup1 early on
    case.hold(cycle, 1, 250)
    backpressure_traffic(case, events, flows, cycle + 1, 100, probes)
    case.items.extend(sorted_by_cycle(events))
    events = []

    # Probes of other flows for the rounds below
    cycle = 1960
    others = case.random.sample([flow for flow in range(case.flows) if flow not in probes], 360)
    for flow in others:
        probes[flow] = []
    for round_number in range(4):
        for position, flow in enumerate(others):
            seq = case.random.randrange(0x2000) if round_number == 0 else case.next_seq[flow]
            case.next_seq[flow] = (seq + 1) & 0x1FFF
            send_cycle = cycle + round_number * len(others) // 2 + position // 2
            time = case.timestamp(send_cycle)
            probes[flow].append((seq, time))
            events.append((send_cycle, Stim(send_cycle, OP_SEND, position & 1, 0, send_word(flow, seq, time))))
    case.items.extend(sorted_by_cycle(events))
    events = []
    cycle += 2 * len(others) + 100

    # Rounds that fill the update queues while both ports are held, each with a different number of
    # replies, so that the queues fill up from different slots. Between the rounds the ports are
    # dropped for one to three cycles at random while every slice has updates waiting.
    for round_number in range(12):
        length = 40 + case.random.randrange(16)
        case.hold(cycle, 0, length + 30)
        case.hold(cycle, 1, length + 30)
        backpressure_traffic(case, events, others, cycle, length, probes)
        case.items.extend(sorted_by_cycle(events))
        events = []
        cycle += length + 30
        for step in range(40):
            case.hold(cycle + 3 * step, case.random.randrange(2), 1 + case.random.randrange(3))
        cycle += 160
    case.finish()
    return case


# Resets

def mixed_traffic(case, events, flows, start, cycles, gap=80, class_index=0):
    """One reply a cycle alternating between the streams; each flow keeps to one stream."""
    for cycle in range(start, start + cycles):
        flow = flows[(cycle - start) % len(flows)]
        stream = (flow ^ (flow >> 3)) & 1
        seq = case.next_seq.get(flow, 0)
        case.next_seq[flow] = (seq + 1) & 0x1FFF
        time = case.timestamp(cycle)
        delay = 1300 + (cycle * 37 + flow) % 1200
        events.append((cycle, Stim(cycle, OP_SEND, stream, 0, send_word(flow, seq, time))))
        events.append((cycle + gap, Stim(cycle + gap, OP_REPLY, stream, 0,
                                         reply_word(flow, class_index, seq, time + delay + 0x20, 0x20))))


def build_reset_core():
    """Core reset in mid-traffic, replies and register reads right after it, then traffic from a clean state."""
    case = Case("reset_core", seed=10)
    marked = ClassEntry(target=0x400, gain=1, a=0x0400, beta=0x20, fmax=0x20, wmin=4, gth=-512, wmax=0x10000)
    case.write_class(FIRST_CYCLE, 2, marked, spacing=150)
    case.read(700, class_address(2, 0))

    # Every counter moves before the reset: event walks in every slice and dropped flows on every stream
    walks = [event_walk(flow_of(slice_index, 200 + slice_index), 1) for slice_index in range(case.num_slices)]
    stale = [flow_of(slice_index, 210 + slot) for slice_index in range(case.num_slices) for slot in range(4)]
    reserved = {walk.flow for walk in walks} | set(stale)
    flows = case.random.sample([flow for flow in range(case.flows) if flow not in reserved], 97)
    events = []
    mixed_traffic(case, events, flows, 700, 400, class_index=2)
    for slice_index, walk in enumerate(walks):
        start = 720 + 5 * slice_index
        emit_walk(case, events, walk, range(start, start + 30 * len(walk.replies), 30), slice_index & 1)
    out_of_range_traffic(case, events, 700, 1050)

    # Probes of every ring slot in every slice that are answered only after the reset
    for position, flow in enumerate(stale):
        cycle = 900 + 3 * position
        events.append((cycle, Stim(cycle, OP_SEND, position & 1, 0,
                                   send_word(flow, position % 4, case.timestamp(cycle)))))
    case.items.extend(sorted_by_cycle(events))
    case.reset(1100 + 80, RESET_CORE, 8)

    # Right after the reset the answers to those probes, which the ring clear has removed, the marked
    # class and STATUS, and then every counter, which must read 0 apart from the answers' misses
    events = []
    for position, flow in enumerate(stale):
        cycle = position // 2
        events.append((cycle, Stim(cycle, OP_REPLY, position & 1, 0,
                                   reply_word(flow, 0, position % 4, case.timestamp(900 + 1500), 0x40))))
    case.items.extend(sorted_by_cycle(events))
    case.read(0, class_address(2, 0))
    case.read(0, STATUS)
    read_all_counters(case)

    # Traffic from a clean state once the reads are done
    events = []
    traffic_start = 6000
    mixed_traffic(case, events, flows, traffic_start, 300, class_index=2)
    case.items.extend(sorted_by_cycle(events))
    case.read(traffic_start + 600, stream_counter_address(2, 0))
    case.read(0, stream_counter_address(3, 0))
    case.read(0, slice_counter_address(0, 0))
    case.read(0, slice_counter_address(0, 6))
    case.finish()

    before, after = case.result.engines
    check_counters_moved(case, before)
    assert not any(update is not BARRIER and update.flow in stale for update in case.result.updates)
    return case


def build_reset_bus():
    """Bus reset in mid-traffic; streams and registers carry on."""
    case = Case("reset_bus", seed=12)
    marked = ClassEntry(target=0x480, gain=2, a=0x0C00, beta=0x60, fmax=0x30, wmin=2, gth=-700, wmax=0x40000)
    case.write_class(FIRST_CYCLE, 3, marked, spacing=150)
    flows = case.random.sample(range(case.flows), 89)
    events = []
    mixed_traffic(case, events, flows, 700, 300, class_index=3)
    case.items.extend(sorted_by_cycle(events))
    case.reset(700 + 300 + 80, RESET_BUS, 8)
    events = []
    mixed_traffic(case, events, flows, 0, 300, class_index=3)
    case.items.extend(sorted_by_cycle(events))
    case.read(100, class_address(3, 0))
    case.read(0, class_address(3, 2))
    case.read(600, stream_counter_address(2, 0))
    case.read(0, stream_counter_address(0, 0))
    case.read(0, slice_counter_address(5, 1))
    case.finish()
    return case


def build_reset_csr():
    """Register-port reset in the middle of an access, an access right after it, and streams that carry on."""
    case = Case("reset_csr", seed=13)
    marked = ClassEntry(target=0x380, gain=3, a=0x0900, beta=0x50, fmax=0x50, wmin=3, gth=-800, wmax=0x20000)
    case.write_class(FIRST_CYCLE, 4, marked, spacing=150)
    flows = case.random.sample(range(case.flows), 83)
    events = []
    mixed_traffic(case, events, flows, 700, 300, class_index=4)
    case.items.extend(sorted_by_cycle(events))
    case.read(1090, ID)
    case.reset(1090 + 30, RESET_CSR, 4)
    case.read(0, class_address(4, 1))
    case.read(0, CONFIG)
    events = []
    mixed_traffic(case, events, flows, 0, 300, class_index=4)
    case.items.extend(sorted_by_cycle(events))
    case.read(600, stream_counter_address(3, 0))
    case.read(0, slice_counter_address(2, 3))
    case.finish(abandoned=1)
    return case


CASES = {
    "workload": build_workload,
    "latency": build_latency,
    "same_flow": build_same_flow,
    "backlog": build_backlog,
    "ring": build_ring,
    "order": build_order,
    "delay": build_delay,
    "classes": build_classes,
    "backpressure": build_backpressure,
    "reset_core": build_reset_core,
    "reset_bus": build_reset_bus,
    "reset_csr": build_reset_csr,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASE_DIRECTORY, help="output directory")
    arguments = parser.parse_args(argv)
    for name in arguments.names or CASES:
        case = CASES[name]()
        case.write_files(arguments.out)
        updates = sum(update is not BARRIER for update in case.result.updates)
        stimulus = sum(item.op != OP_END for item in case.items)
        print(f"{name}: {stimulus} items, {updates} updates, {case.result.cycles} cycles")
        for problem in case.result.problems:
            print(f"  note: {problem}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
