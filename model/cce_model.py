"""Cycle-level reference model of Pukeko-CCE."""

import argparse
import copy
import math
import sys
from collections import deque
from dataclasses import dataclass, field, replace

TIME_MASK = (1 << 24) - 1
HALF_TIME = 1 << 23
WINDOW_MASK = (1 << 21) - 1
EMPTY_BASE = 0xFFFFFF
LOCAL_FLOWS = 256
ALL_FLOWS = 2048
# Slice count of the RTL's default build
DEFAULT_SLICES = 6
REPLY_QUEUE_DEPTH = 8
SEND_QUEUE_DEPTH = 8
UPDATE_QUEUE_DEPTH = 8
MERGE_QUEUE_DEPTH = 6
IDLE_LATENCY = 16
ID_VALUE = 0x50434345

# Stream numbers, as in the STREAM counters
SND0, SND1, RPL0, RPL1, WUP0, WUP1 = range(6)
STREAM_NAMES = ("snd0", "snd1", "rpl0", "rpl1", "wup0", "wup1")

# Slice counters
ISSUED, MATCHES, MISSES, INCREASES, DECREASES, GUARD_HOLDS, SENDS = range(7)

# Window outcomes
FIRST, INCREASE, HOLD, GUARD, DECREASE = "first", "increase", "hold", "guard", "decrease"

# Case file ops
OP_SEND, OP_REPLY, OP_WRITE, OP_READ, OP_HOLD, OP_RESET, OP_DRAIN, OP_END = 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0xFF
RESET_CORE, RESET_BUS, RESET_CSR = 0, 1, 2
BARRIER_WORD = 0xFFFFFFFE00000000
END_WORD = 0xFFFFFFFFFFFFFFFF

# Clock periods in ns, used only to turn a reset pulse into core cycles
CORE_PERIOD = 1.111
DOMAIN_PERIOD = {RESET_CORE: 1.111, RESET_BUS: 1.0, RESET_CSR: 10.0}

# Register port timing in core cycles. The model applies an access at START + ACCESS_EFFECT and treats
# the access as finished at START + ACCESS_CYCLES (about 10 csr_clk cycles). The real figures depend on
# the phase of csr_clk, so the cases keep replies of a class that is being written, and every counter
# change, out of that span.
ACCESS_EFFECT = 12
ACCESS_CYCLES = 100


# Arithmetic

def leading_one(value):
    return max(value.bit_length() - 1, 0)


def reciprocal(value):
    position = leading_one(value)
    normalized = (value << (23 - position)) & TIME_MASK
    mantissa = (normalized >> 16) & 0x7F
    return (1 << 23) // (257 + 2 * mantissa)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat11(value):
    return max(-1024, min(1023, value))


def delay_of(rx, send_time, dwell):
    return (rx - send_time - dwell) & TIME_MASK


def is_positive(delay):
    return 0 < delay < HALF_TIME


def gradient(delay, prev, base):
    return sat11(((delay - prev) * reciprocal(base)) >> (leading_one(base) + 7))


def increase_step(window, a):
    return (a * reciprocal(window)) >> (leading_one(window) + 15)


def decrease_factor(excess, beta, srtt, fmax):
    return min((excess * (beta * reciprocal(srtt))) >> (leading_one(srtt) + 15), fmax)


def decrease_step(window, factor):
    return (window * factor) >> 8


def clamp(window, entry):
    return max(entry.wmin, min(entry.wmax, window))


@dataclass(frozen=True)
class ClassEntry:
    target: int = 0x000800
    gain: int = 3
    a: int = 0x1000
    beta: int = 0x80
    fmax: int = 0x40
    wmin: int = 1
    gth: int = -1024
    wmax: int = 0x1FFFFF

    def word(self, index):
        if index == 0:
            return (self.gain << 24) | self.target
        if index == 1:
            return (self.fmax << 24) | (self.beta << 16) | self.a
        if index == 2:
            return ((self.gth & 0x7FF) << 21) | self.wmin
        return self.wmax

    def with_word(self, index, value):
        if index == 0:
            return replace(self, target=value & TIME_MASK, gain=(value >> 24) & 7)
        if index == 1:
            return replace(self, a=value & 0xFFFF, beta=(value >> 16) & 0xFF, fmax=(value >> 24) & 0xFF)
        if index == 2:
            # A minimum written as 0 is stored as 1, so no reciprocal sees a zero window
            return replace(self, wmin=(value & WINDOW_MASK) or 1, gth=signed(value >> 21, 11))
        return replace(self, wmax=value & WINDOW_MASK)


@dataclass(frozen=True)
class Record:
    grad: int = 0
    win: int = 1
    srtt: int = 0
    base: int = EMPTY_BASE
    prev: int = 0
    tdec: int = 0

    def pack(self):
        return ((self.grad & 0x7FF) << 117) | (self.win << 96) | (self.srtt << 72) | (self.base << 48) \
            | (self.prev << 24) | self.tdec

    @classmethod
    def unpack(cls, value):
        return cls(grad=signed(value >> 117, 11), win=(value >> 96) & WINDOW_MASK, srtt=(value >> 72) & TIME_MASK,
                   base=(value >> 48) & TIME_MASK, prev=(value >> 24) & TIME_MASK, tdec=value & TIME_MASK)


def process_reply(record, entry, delay, rx, eco=False):
    """New record and window outcome of a matched reply with a positive delay."""
    if record.base == EMPTY_BASE:
        return replace(record, srtt=delay, base=delay, prev=delay, grad=0, win=clamp(record.win, entry)), FIRST

    # Filter
    srtt = (record.srtt + ((delay - record.srtt) >> entry.gain)) & TIME_MASK
    base = min(record.base, delay)
    grad = gradient(delay, record.prev, record.base)
    filtered = replace(record, srtt=srtt, base=base, prev=delay, grad=grad)

    # Window
    window = record.win
    excess = delay - entry.target
    gsum = grad + record.grad
    since = (rx - record.tdec) & TIME_MASK
    if eco and excess > entry.target:
        window = clamp(window - decrease_step(window, entry.fmax), entry)
        return replace(filtered, win=window, tdec=rx), DECREASE
    if excess <= 0:
        return replace(filtered, win=clamp(window + increase_step(window, entry.a), entry)), INCREASE
    if gsum < entry.gth:
        return replace(filtered, win=clamp(window, entry)), HOLD
    if since < record.srtt:
        return replace(filtered, win=clamp(window, entry)), GUARD
    factor = decrease_factor(excess, entry.beta, record.srtt, entry.fmax)
    return replace(filtered, win=clamp(window - decrease_step(window, factor), entry), tdec=rx), DECREASE


# Port words

def send_word(flow, seq, time):
    assert 0 <= flow < ALL_FLOWS
    return (flow << 37) | ((seq & 0x1FFF) << 24) | (time & TIME_MASK)


def reply_word(flow, class_index, seq, rx, dwell):
    assert 0 <= flow < ALL_FLOWS and 0 <= class_index < 16 and 0 <= dwell < 0x1000
    return (flow << 53) | (class_index << 49) | ((seq & 0x1FFF) << 36) | ((rx & TIME_MASK) << 12) | dwell


def update_word(flow, window):
    return (flow << 21) | window


def ring_entry(seq, time):
    return (1 << 31) | (((seq >> 2) & 0x7F) << 24) | (time & TIME_MASK)


@dataclass
class Send:
    flow: int
    seq: int
    time: int

    @classmethod
    def decode(cls, word):
        return cls(flow=(word >> 37) & 0x7FF, seq=(word >> 24) & 0x1FFF, time=word & TIME_MASK)


@dataclass
class Reply:
    flow: int
    class_index: int
    seq: int
    rx: int
    dwell: int
    index: int = -1
    accepted: int = -1

    @classmethod
    def decode(cls, word, index=-1):
        return cls(flow=(word >> 53) & 0x7FF, class_index=(word >> 49) & 0xF, seq=(word >> 36) & 0x1FFF,
                   rx=(word >> 12) & TIME_MASK, dwell=word & 0xFFF, index=index)


@dataclass
class SliceReply:
    local: int
    seq: int
    rx: int
    dwell: int
    entry: ClassEntry
    origin: Reply


@dataclass
class SliceSend:
    local: int
    seq: int
    time: int
    recorded: list = field(default_factory=list)


@dataclass
class Update:
    slice_index: int
    local: int
    window: int
    origin: Reply
    outcome: str
    flow: int = -1
    valid: int = -1
    port: int = -1

    @property
    def word(self):
        return update_word(self.flow, self.window)


@dataclass
class Entry:
    item: object
    stamp: int


# Slice

class Slice:
    def __init__(self, eco=False):
        self.eco = eco
        self.records = [Record()] * LOCAL_FLOWS
        self.rings = [[0] * LOCAL_FLOWS for _ in range(4)]
        self.reply_queues = (deque(), deque())
        self.send_queue = deque()
        self.issued = {}
        self.results = {}
        self.clears = {}
        self.update_queue = deque()
        self.merge_credits = MERGE_QUEUE_DEPTH
        self.counters = [0] * 7
        self.issue_log = []
        self.write_log = []
        self.update_pushes = 0
        self.full_tails = set()
        self.reply_pushes = [0, 0]
        self.crossed_slots = set()
        self.send_pushes = 0
        self.ahead_slots = set()

    def idle(self):
        return not (self.reply_queues[0] or self.reply_queues[1] or self.send_queue or self.results
                    or self.clears or self.update_queue)

    def push_reply(self, stream, stamp, reply):
        queue = self.reply_queues[stream]

        # Slot pairs at which a reply enters queue 0 behind an older reply of its flow in queue 1, for the
        # cases' coverage. With at most four replies in queue 1, the slot four on from that older reply is
        # empty, so its age matrix column reads differently from the older reply's own.
        waiting = self.reply_queues[1]
        if stream == 0 and len(waiting) <= 4:
            first_slot = self.reply_pushes[1] - len(waiting)
            for position, (_, other) in enumerate(waiting):
                if other.local == reply.local:
                    self.crossed_slots.add((self.reply_pushes[0] % REPLY_QUEUE_DEPTH,
                                            (first_slot + position) % REPLY_QUEUE_DEPTH))

        queue.append((stamp, reply))
        self.reply_pushes[stream] += 1
        assert len(queue) <= REPLY_QUEUE_DEPTH

    def push_send(self, cycle, send):
        # A send records the replies of its flow that entered before this cycle, which it must not pass.
        # Replies pushed at the end of this same cycle are not ordered against it.
        send.recorded = [reply for queue in self.reply_queues for (arrival, _), reply in queue
                         if reply.local == send.local and arrival < cycle]
        self.send_queue.append(send)
        self.send_pushes += 1
        assert len(self.send_queue) <= SEND_QUEUE_DEPTH

    def reply_slot(self, queue, position=0):
        """Slot of the reply queue that holds the entry at this position, counted from the head."""
        return (self.reply_pushes[queue] - len(self.reply_queues[queue]) + position) % REPLY_QUEUE_DEPTH

    def send_slot(self, position=0):
        """Slot of the send queue that holds the entry at this position, counted from the head."""
        return (self.send_pushes - len(self.send_queue) + position) % SEND_QUEUE_DEPTH

    def step(self, cycle):
        """One cycle. Returns the freed reply queues, whether a send entry was freed and the output update."""
        freed_replies = []
        for old in [c for c in self.issued if c < cycle - 5]:
            del self.issued[old]
        choice = self._choose(cycle)
        if choice is not None:
            _, reply = self.reply_queues[choice].popleft()
            self._issue(cycle, reply)
            freed_replies.append(choice)

        # Ring writer
        clear = self.clears.pop(cycle, None)
        freed_send = False
        if self.send_queue:
            send = self.send_queue[0]
            ring = send.seq % 4
            read_words = {self.issued[c] >> 1 for c in (cycle, cycle - 1) if c in self.issued}
            if not self._held(send) and (clear is None or clear[0] != ring) and (send.local >> 1) not in read_words:
                self.send_queue.popleft()
                self.rings[ring][send.local] = ring_entry(send.seq, send.time)
                self.counters[SENDS] += 1
                self.write_log.append((cycle, send.local, send.seq))
                freed_send = True
        if clear is not None:
            ring, local = clear
            self.rings[ring][local] = 0

        # I5 and output register
        update = self.results.pop(cycle, None)
        output = None
        pushed = False
        if self.merge_credits > 0 and (self.update_queue or update is not None):
            if self.update_queue:
                output = self.update_queue.popleft()
                if update is not None:
                    self.update_queue.append(update)
                    pushed = True
            else:
                output = update
            self.merge_credits -= 1
        elif update is not None:
            self.update_queue.append(update)
            pushed = True
        assert len(self.update_queue) <= UPDATE_QUEUE_DEPTH

        # Slots of the update queue that are written while the queue is full, for the cases' coverage
        if pushed:
            if len(self.update_queue) == UPDATE_QUEUE_DEPTH:
                self.full_tails.add(self.update_pushes % UPDATE_QUEUE_DEPTH)
            self.update_pushes += 1
        return freed_replies, freed_send, output

    def _choose(self, cycle):
        if cycle - 1 in self.issued:
            return None
        candidates = []
        for queue in (0, 1):
            if self.reply_queues[queue]:
                stamp, reply = self.reply_queues[queue][0]
                if self._may_issue(cycle, queue, stamp, reply):
                    candidates.append((stamp, queue))
        if not candidates:
            return None
        return min(candidates)[1]

    def _may_issue(self, cycle, queue, stamp, reply):
        recent = [self.issued.get(c) for c in range(cycle - 5, cycle)]
        if reply.local in recent[1:]:
            return False
        if any(other.local == reply.local and other_stamp < stamp for other_stamp, other in self.reply_queues[1 - queue]):
            return False
        if len(self.update_queue) + sum(local is not None for local in recent) >= UPDATE_QUEUE_DEPTH:
            return False
        if recent[0] is not None:
            spaced = recent[0] == reply.local
        else:
            spaced = cycle - 3 not in self.issued
        if self._send_ahead(reply):
            if spaced:
                self._note_send_ahead(queue, reply)
            return False
        return spaced

    def _note_send_ahead(self, queue, reply):
        """Slots at which a head that could issue waits for exactly one send of its flow, for the cases'
        coverage. A fault in that pair of slots lets the reply pass the send."""
        ahead = [position for position, send in enumerate(self.send_queue)
                 if send.local == reply.local and not any(recorded is reply for recorded in send.recorded)]
        if len(ahead) == 1:
            self.ahead_slots.add((queue, self.reply_slot(queue), self.send_slot(ahead[0])))

    def _held(self, send):
        """A reply that the send recorded has not issued yet."""
        return any(queued is reply for reply in send.recorded for queue in self.reply_queues for _, queued in queue)

    def _send_ahead(self, reply):
        """A queued send of the reply's flow that did not record it, so entered no later than the reply."""
        return any(send.local == reply.local and not any(recorded is reply for recorded in send.recorded)
                   for send in self.send_queue)

    def _issue(self, cycle, reply):
        forward = self.issued.get(cycle - 5) == reply.local
        self.issued[cycle] = reply.local
        self.counters[ISSUED] += 1
        self.issue_log.append((cycle, reply.local, forward))

        # Match
        ring = reply.seq % 4
        entry = self.rings[ring][reply.local]
        hit = bool(entry >> 31) and ((entry >> 24) & 0x7F) == (reply.seq >> 2) & 0x7F
        if hit:
            self.clears[cycle + 1] = (ring, reply.local)
        delay = delay_of(reply.rx, entry & TIME_MASK, reply.dwell)
        if not (hit and is_positive(delay)):
            self.counters[MISSES] += 1
            return

        # Filter and window. The record is written back in I5, and a reply of the same flow that issues before
        # then takes it from the forwarding register, so updating the record here gives the same results.
        record, outcome = process_reply(self.records[reply.local], reply.entry, delay, reply.rx, self.eco)
        self.records[reply.local] = record
        self.counters[MATCHES] += 1
        if outcome == INCREASE:
            self.counters[INCREASES] += 1
        elif outcome == DECREASE:
            self.counters[DECREASES] += 1
        elif outcome == GUARD:
            self.counters[GUARD_HOLDS] += 1
        self.results[cycle + 5] = Update(slice_index=-1, local=reply.local, window=record.win, origin=reply.origin,
                                         outcome=outcome)


# Block

class Engine:
    def __init__(self, num_slices=DEFAULT_SLICES, eco=False, start=0):
        assert 6 <= num_slices <= 8
        self.num_slices = num_slices
        self.flows = LOCAL_FLOWS * num_slices
        self.cycle = start
        self.slices = [Slice(eco) for _ in range(num_slices)]
        self.classes = [ClassEntry()] * 16
        self.staging = ClassEntry()
        self.skid = [deque() for _ in range(4)]
        self.credits = [[REPLY_QUEUE_DEPTH, REPLY_QUEUE_DEPTH, SEND_QUEUE_DEPTH] for _ in range(num_slices)]
        self.slice_arrivals = {}
        self.credit_returns = {}
        self.merge_arrivals = {}
        self.merge_credit_returns = {}
        self.merge_queues = [deque() for _ in range(num_slices)]
        self.outputs = [None, None]
        self.pointer = 0
        self.stream_counts = [[0, 0] for _ in range(6)]
        self.emitted = []
        self.watched_classes = {}
        self.class_conflicts = []
        self.single_credit_pairs = []

        # Heads that wait for an earlier entry of their flow of the other kind, for the cases' coverage
        self.kind_waits = []

    def ready(self, stream):
        return len(self.skid[stream]) < 2

    def idle(self):
        return not (any(self.skid) or self.slice_arrivals or self.credit_returns or self.merge_arrivals
                    or self.merge_credit_returns or any(self.merge_queues) or any(self.outputs)) \
            and all(slice_.idle() for slice_ in self.slices)

    def step(self, offers, wup_ready=(True, True)):
        """One core cycle. offers maps a stream to its word, or to (word, stimulus position); returns the taken."""
        cycle = self.cycle
        taken = {stream: word for stream, word in offers.items() if self.ready(stream)}
        moved = self._dispatch(cycle)

        for index, slice_ in enumerate(self.slices):
            freed_replies, freed_send, output = slice_.step(cycle)
            for queue in freed_replies:
                self.credit_returns.setdefault(cycle + 3, []).append((index, queue))
            if freed_send:
                self.credit_returns.setdefault(cycle + 3, []).append((index, 2))
            if output is not None:
                output.slice_index = index
                output.flow = index + self.num_slices * output.local
                self.merge_arrivals.setdefault(cycle + 3, []).append(output)

        self._merge(cycle, wup_ready)

        # End of cycle
        for stream in moved:
            self.skid[stream].popleft()
        for stream, offer in taken.items():
            word, position = offer if isinstance(offer, tuple) else (offer, -1)
            if stream in (SND0, SND1):
                item = Send.decode(word)
            else:
                item = Reply.decode(word, position)
                item.accepted = cycle
            self.skid[stream].append(Entry(item, cycle))
            self.stream_counts[stream][0] += 1
        for index, queue in self.credit_returns.pop(cycle, []):
            self.credits[index][queue] += 1
        for index, kind, stream, item in sorted(self.slice_arrivals.pop(cycle, []), key=lambda a: (a[1], a[2])):
            slice_ = self.slices[index]
            if kind == "reply":
                slice_.push_reply(stream, (cycle, stream), item)
            else:
                slice_.push_send(cycle, item)
        for update in self.merge_arrivals.pop(cycle, []):
            self.merge_queues[update.slice_index].append(update)
            assert len(self.merge_queues[update.slice_index]) <= MERGE_QUEUE_DEPTH
        for index in self.merge_credit_returns.pop(cycle, []):
            self.slices[index].merge_credits += 1
        self.cycle += 1
        return taken

    def _note_single_credit(self, cycle):
        """Cycles in which both send heads go to one slice that has one credit and none arriving, for the
        cases' coverage."""
        if not (self.skid[SND0] and self.skid[SND1]):
            return
        heads = [self.skid[stream][0] for stream in (SND0, SND1)]
        flows = [head.item.flow for head in heads]
        if flows[0] == flows[1] or max(flows) >= self.flows or flows[0] % self.num_slices != flows[1] % self.num_slices:
            return
        index = flows[0] % self.num_slices
        arriving = (index, 2) in self.credit_returns.get(cycle, [])
        if self.credits[index][2] == 1 and not arriving:
            self.single_credit_pairs.append((cycle, index, heads[0].stamp <= heads[1].stamp))

    def _older_elsewhere(self, stream, head):
        other = stream ^ 1
        rank = stream & 1
        return any(entry.item.flow == head.item.flow and (entry.stamp, other & 1) < (head.stamp, rank)
                   for entry in self.skid[other])

    def _earlier_of_kind(self, streams, head):
        """An entry of the head's flow accepted in an earlier cycle on the given streams of the other kind."""
        return any(entry.item.flow == head.item.flow and entry.stamp < head.stamp
                   for stream in streams for entry in self.skid[stream])

    def _dispatch(self, cycle):
        moved = []

        # Replies, each stream into its own reply queue
        for stream, queue in ((RPL0, 0), (RPL1, 1)):
            if not self.skid[stream]:
                continue
            head = self.skid[stream][0]
            reply = head.item
            if reply.flow >= self.flows:
                self.stream_counts[stream][1] += 1
                moved.append(stream)
                continue
            index, local = reply.flow % self.num_slices, reply.flow // self.num_slices
            if self.credits[index][queue] == 0 or self._older_elsewhere(stream, head):
                continue
            if self._earlier_of_kind((SND0, SND1), head):
                self.kind_waits.append((cycle, stream, reply.flow))
                continue
            self.credits[index][queue] -= 1
            window = self.watched_classes.get(reply.class_index)
            if window is not None and window[0] <= cycle <= window[1]:
                self.class_conflicts.append((cycle, reply))
            item = SliceReply(local=local, seq=reply.seq & 0x1FF, rx=reply.rx, dwell=reply.dwell,
                              entry=self.classes[reply.class_index], origin=reply)
            self.slice_arrivals.setdefault(cycle + 4, []).append((index, "reply", queue, item))
            moved.append(stream)

        # Sends, older first, so that one credit moves only the older
        heads = sorted((self.skid[stream][0].stamp, stream) for stream in (SND0, SND1) if self.skid[stream])
        self._note_single_credit(cycle)
        for _, stream in heads:
            head = self.skid[stream][0]
            send = head.item
            if send.flow >= self.flows:
                self.stream_counts[stream][1] += 1
                moved.append(stream)
                continue
            index, local = send.flow % self.num_slices, send.flow // self.num_slices
            if self.credits[index][2] == 0 or self._older_elsewhere(stream, head):
                continue
            if self._earlier_of_kind((RPL0, RPL1), head):
                self.kind_waits.append((cycle, stream, send.flow))
                continue
            self.credits[index][2] -= 1
            item = SliceSend(local=local, seq=send.seq & 0x1FF, time=send.time)
            self.slice_arrivals.setdefault(cycle + 4, []).append((index, "send", stream, item))
            moved.append(stream)
        return moved

    def _merge(self, cycle, wup_ready):
        free = []
        waiting = set()
        for port in (0, 1):
            update = self.outputs[port]
            if update is None:
                free.append(port)
            elif wup_ready[port]:
                self.stream_counts[WUP0 + port][0] += 1
                self.outputs[port] = None
                free.append(port)
            else:
                waiting.add(update.slice_index)

        served = None
        for offset in range(self.num_slices):
            if not free:
                break
            index = (self.pointer + offset) % self.num_slices
            if not self.merge_queues[index] or index in waiting:
                continue
            update = self.merge_queues[index].popleft()
            update.port = free.pop(0)
            update.valid = cycle + 1
            self.outputs[update.port] = update
            self.emitted.append(update)
            self.merge_credit_returns.setdefault(cycle + 4, []).append(index)
            served = index
        if served is not None:
            self.pointer = (served + 1) % self.num_slices

    # Registers

    def read_register(self, address):
        address &= 0x3FF
        if address == 0x000:
            return ID_VALUE
        if address == 0x001:
            return self.num_slices
        if address == 0x002:
            return 1
        if 0x040 <= address < 0x080:
            class_index, word = divmod(address - 0x040, 4)
            return self.classes[class_index].word(word)
        if 0x100 <= address < 0x140:
            index, counter = divmod(address - 0x100, 8)
            if index < self.num_slices and counter < 7:
                return self.slices[index].counters[counter] & 0xFFFFFFFF
            return 0
        if 0x180 <= address < 0x18C:
            stream, kind = divmod(address - 0x180, 2)
            return self.stream_counts[stream][kind] & 0xFFFFFFFF
        return 0

    def write_register(self, address, value):
        address &= 0x3FF
        if 0x040 <= address < 0x080:
            class_index, word = divmod(address - 0x040, 4)
            if word < 3:
                self.staging = self.staging.with_word(word, value)
            else:
                self.classes[class_index] = self.staging.with_word(3, value)


# Case files

@dataclass
class Stim:
    cycle: int
    op: int
    stream: int = 0
    field: int = 0
    data: int = 0

    def line(self):
        return f"{self.cycle:08x}{self.op:02x}{self.stream:02x}{self.field:04x}{self.data:016x}"

    @classmethod
    def parse(cls, line):
        value = int(line, 16)
        return cls(cycle=value >> 96, op=(value >> 88) & 0xFF, stream=(value >> 80) & 0xFF,
                   field=(value >> 64) & 0xFFFF, data=value & ((1 << 64) - 1))


def read_stim(path):
    with open(path) as handle:
        return [Stim.parse(line) for line in handle.read().split()]


def write_stim(path, items):
    with open(path, "w") as handle:
        handle.writelines(item.line() + "\n" for item in items)


BARRIER = "barrier"


def write_exp(path, updates, exact=lambda update: False):
    with open(path, "w") as handle:
        for update in updates:
            if update is BARRIER:
                handle.write(f"{BARRIER_WORD:016x}\n")
            else:
                word = (int(bool(exact(update))) << 63) | (update.valid << 32) | update.word
                handle.write(f"{word:016x}\n")
        handle.write(f"{END_WORD:016x}\n")


# Stimulus replay

@dataclass
class Result:
    updates: list = field(default_factory=list)
    reads: dict = field(default_factory=dict)
    transfers: list = field(default_factory=list)
    acted: dict = field(default_factory=dict)
    drained: dict = field(default_factory=dict)
    late: dict = field(default_factory=dict)
    accepted: dict = field(default_factory=dict)
    register_starts: dict = field(default_factory=dict)
    problems: list = field(default_factory=list)
    engines: list = field(default_factory=list)
    cycles: int = 0


class Runner:
    """Replays a case as the testbench presents it and collects the updates in output order."""

    def __init__(self, items, num_slices=DEFAULT_SLICES, eco=False, limit=1_000_000):
        self.items = items
        self.num_slices = num_slices
        self.eco = eco
        self.limit = limit
        self.engine = Engine(num_slices, eco)
        self.base = 0
        self.previous_base = 0
        self.position = 0
        self.finished = False
        self.draining = None
        self.pending = [deque() for _ in range(4)]
        self.registers = deque()
        self.access = None
        self.access_free = 0
        self.holds = [0, 0]
        self.result = Result(engines=[self.engine])

    def now(self):
        return self.engine.cycle

    def run(self):
        while True:
            self._walk()
            if self.finished and self.draining is None and self.engine.idle() and not any(self.pending) \
                    and not self.registers and self.access is None:
                break
            if self.now() >= self.limit:
                raise RuntimeError(f"case did not finish within {self.limit} cycles")
            self._register_port()
            now = self.now()
            offers = {stream: (queue[0][2], queue[0][1]) for stream, queue in enumerate(self.pending)
                      if queue and queue[0][0] <= now}
            ready = (now >= self.holds[0], now >= self.holds[1])
            taken = self.engine.step(offers, ready)
            for stream in taken:
                _, position, _ = self.pending[stream].popleft()
                self.result.accepted[position] = now - self.base
            self.result.transfers.append((now - self.base, tuple(sorted(taken))))
            self._collect()
        self.result.cycles = self.now()
        return self.result

    def _collect(self):
        for update in self.engine.emitted:
            update.valid -= self.base if update.valid >= self.base else self.previous_base
            self.result.updates.append(update)
        self.engine.emitted.clear()

    def _walk(self):
        now = self.now()
        if self.draining is not None:
            if not (self.engine.idle() and all(now >= hold for hold in self.holds)):
                return
            self.result.drained[self.draining] = now - self.base
            self.draining = None
        while not self.finished and self.position < len(self.items):
            item = self.items[self.position]
            when = item.cycle + self.base
            if item.op in (OP_SEND, OP_REPLY):
                stream = (SND0 if item.op == OP_SEND else RPL0) + item.stream
                self.pending[stream].append((when, self.position, item.data))
                if when < now:
                    self.result.late[self.position] = now - self.base
            elif item.op in (OP_WRITE, OP_READ):
                self.registers.append((when, self.position, item))
            elif item.op in (OP_HOLD, OP_RESET, OP_DRAIN):
                if now < when or any(self.pending):
                    return
                self.result.acted[self.position] = now - self.base
                if item.op == OP_HOLD:
                    self.holds[item.stream] = max(self.holds[item.stream], now + item.field)
                elif item.op == OP_DRAIN:
                    self.draining = self.position
                    self.position += 1
                    return self._walk()
                else:
                    self.position += 1
                    self._reset(item)
                    return self._walk()
            elif item.op == OP_END:
                self.finished = True
            else:
                raise ValueError(f"unknown op {item.op:#x} at word {self.position}")
            self.position += 1
        if self.position >= len(self.items):
            self.finished = True

    def _reset(self, item):
        now = self.now()
        pulse = math.ceil(item.field * DOMAIN_PERIOD[item.stream] / CORE_PERIOD)
        if item.stream == RESET_CORE:
            # Updates of replies already taken may or may not appear, so list all of them ahead of the barrier
            tail = copy.deepcopy(self.engine)
            while not tail.idle():
                tail.step({})
            for update in tail.emitted:
                update.valid -= self.base
                self.result.updates.append(update)
            self.result.updates.append(BARRIER)
            self.engine = Engine(self.num_slices, self.eco, start=now)
            self.result.engines.append(self.engine)
            self.holds = [0, 0]
        elif item.stream == RESET_CSR and self.access is not None:
            position, stim, start, first_read = self.access
            if position not in self.result.reads:
                self.result.reads[position] = self.engine.read_register(stim.field) if stim.op == OP_READ else None
            self.result.problems.append(f"register access at word {position} abandoned by the register-port reset")
            self.access = None
            self.access_free = now + pulse + 1
        # After a bus or register-port reset the stream ports stay open, so cycle 0 is the cycle after the
        # pin is released. Updates that become valid during the pulse keep the old numbering.
        self.previous_base = self.base
        self.base = now if item.stream == RESET_CORE else now + pulse + 1

    def _register_port(self):
        now = self.now()
        if self.access is None and self.registers and self.registers[0][0] <= now and now >= self.access_free:
            when, position, stim = self.registers.popleft()
            self.access = (position, stim, now, self.engine.read_register(stim.field))
            self.result.register_starts[position] = now - self.base
            address = stim.field & 0x3FF
            if stim.op == OP_WRITE and 0x040 <= address < 0x080 and address % 4 == 3:
                self.engine.watched_classes[(address - 0x040) // 4] = (now, now + ACCESS_CYCLES)
        if self.access is None:
            return
        position, stim, start, first_read = self.access
        if now == start + ACCESS_EFFECT:
            if stim.op == OP_WRITE:
                self.engine.write_register(stim.field, stim.data & 0xFFFFFFFF)
            else:
                self.result.reads[position] = self.engine.read_register(stim.field)
        if now == start + ACCESS_CYCLES:
            if stim.op == OP_READ and self.engine.read_register(stim.field) != first_read:
                self.result.problems.append(f"register read at word {position} changes during the access")
            self.access = None
            self.access_free = now


def run_case(items, num_slices=DEFAULT_SLICES, eco=False):
    return Runner(items, num_slices, eco).run()


def throughput(result, first=200):
    """Replies and sends per cycle, each from cycle first up to its own last transfer, as the testbench counts."""
    figures = []
    for kinds in ((RPL0, RPL1), (SND0, SND1)):
        active = [cycle for cycle, streams in result.transfers if any(stream in kinds for stream in streams)]
        count = sum(sum(stream in kinds for stream in streams) for cycle, streams in result.transfers if cycle >= first)
        figures.append(count / (active[-1] - first + 1) if active and active[-1] >= first else 0.0)
    return tuple(figures)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Replay a case file on the Pukeko-CCE model.")
    parser.add_argument("stim", nargs="?", help="case stimulus (.stim); without it, the standard workload")
    parser.add_argument("--slices", type=int, default=DEFAULT_SLICES, choices=(6, 7, 8))
    parser.add_argument("--eco", action="store_true", help="immediate decrease of the ECO revision")
    parser.add_argument("--flows", choices=("even", "random"), default="even", help="workload flow pattern")
    parser.add_argument("--cycles", type=int, default=2000, help="workload length")
    parser.add_argument("--from", dest="first", type=int, default=200, help="first cycle of the measuring window")
    parser.add_argument("--trace", action="store_true", help="print every cycle")
    parser.add_argument("--exp", help="write the expected updates to this file")
    arguments = parser.parse_args(argv)

    if arguments.stim:
        items = read_stim(arguments.stim)
    else:
        sys.path.insert(0, __file__.rsplit("/", 1)[0])
        from gen_cases import workload_items
        items = workload_items(arguments.slices, arguments.flows, arguments.cycles)
    result = run_case(items, arguments.slices, arguments.eco)

    if arguments.trace:
        valid = {}
        for update in result.updates:
            if update is not BARRIER:
                valid.setdefault(update.valid, []).append(update)
        print("cycle replies sends updates")
        for cycle, streams in result.transfers:
            replies = sum(stream in (RPL0, RPL1) for stream in streams)
            sends = sum(stream in (SND0, SND1) for stream in streams)
            words = " ".join(f"{u.flow}:{u.window}" for u in valid.get(cycle, []))
            print(f"{cycle} {replies} {sends} {words}".rstrip())

    replies, sends = throughput(result, arguments.first)
    updates = sum(update is not BARRIER for update in result.updates)
    print(f"cycles {result.cycles}  updates {updates}")
    print(f"replies_per_cycle {replies:.3f}")
    print(f"sends_per_cycle {sends:.3f}")
    for problem in result.problems:
        print(f"note: {problem}")
    if arguments.exp:
        write_exp(arguments.exp, result.updates)
    return 0


if __name__ == "__main__":
    sys.exit(main())
