"""Tests of the Pukeko-CCE reference model and its case generator."""

import filecmp
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cce_model as model
import gen_cases
from cce_model import (BARRIER, DECREASE, FIRST, GUARD, HOLD, INCREASE, MATCHES, MISSES, OP_END, OP_REPLY, OP_SEND,
                       RPL0, SND0, ClassEntry, Record, Stim, process_reply, reciprocal, reply_word, run_case,
                       send_word)
from gen_cases import flow_of

DEFAULT = ClassEntry()


def probe_and_reply(flow, reply_cycle, seq=0, delay=1500, stream=0, send_cycle=32, class_index=0):
    time = 0x300000
    return [Stim(send_cycle, OP_SEND, 0, 0, send_word(flow, seq, time)),
            Stim(reply_cycle, OP_REPLY, stream, 0, reply_word(flow, class_index, seq, time + delay + 0x40, 0x40))]


def windows_by_flow(result):
    flows = {}
    for update in result.updates:
        if update is not BARRIER:
            flows.setdefault(update.flow, []).append(update)
    return flows


# Arithmetic

def test_reciprocal_range():
    values = [reciprocal(mantissa << 16 | 1 << 23) for mantissa in range(128)]
    assert min(values) == 16416 and max(values) == 32640
    assert values == sorted(values, reverse=True)
    assert reciprocal(1) == reciprocal(1 << 23) == 32640
    assert reciprocal(0xFFFFFF) == 16416


@pytest.mark.parametrize("value", [1, 3, 100, 1500, 2000, 4081, 0x7FFFFF, 0xFFFFFF])
def test_reciprocal_close_to_inverse(value):
    position = value.bit_length() - 1
    assert abs(reciprocal(value) / 2 ** (position + 15) * value - 1) < 0.008


def test_reciprocal_examples():
    # R(1500): p = 10, m = 59, 2^23 // 375; R(100): p = 6, m = 72, 2^23 // 401; R(2000): m = 122, 2^23 // 501
    assert reciprocal(1500) == 22369
    assert reciprocal(100) == 20919
    assert reciprocal(2000) == 16743


def test_delay_not_positive_across_wrap():
    assert model.delay_of(0x000020, 0xFFFF00, 0x130) == 0xFFFFF0
    assert not model.is_positive(0xFFFFF0)
    assert not model.is_positive(model.delay_of(0x000030, 0xFFFF00, 0x130))
    assert model.delay_of(0x000800, 0xFFFF00, 0x130) == 0x7D0
    assert model.is_positive(0x7FFFFF) and not model.is_positive(0x800000)


def test_sat11():
    assert model.sat11(5000) == 1023 and model.sat11(-5000) == -1024 and model.sat11(-7) == -7


def test_first_sample():
    record = Record(tdec=0x123456)
    entry = ClassEntry(wmin=16)
    new, outcome = process_reply(record, entry, 1800, 0x200000)
    assert outcome == FIRST
    assert new == Record(grad=0, win=16, srtt=1800, base=1800, prev=1800, tdec=0x123456)


RECORD = Record(grad=10, win=100, srtt=2000, base=1500, prev=1800, tdec=0x100000)


def test_increase():
    new, outcome = process_reply(RECORD, DEFAULT, 1900, 0x100000 + 5000)
    assert outcome == INCREASE
    # srtt 2000 + (-100 >> 3); gradient (100 * 22369) >> 17; window 100 + (4096 * 20919) >> 21
    assert new == Record(grad=17, win=140, srtt=1987, base=1500, prev=1900, tdec=0x100000)


def test_increase_clamped_to_maximum():
    new, _ = process_reply(RECORD, ClassEntry(wmax=120), 1900, 0x100000 + 5000)
    assert new.win == 120


def test_gradient_hold():
    record = replace_record(prev=4000, grad=-900)
    new, outcome = process_reply(record, DEFAULT, 2500, 0x100000 + 5000)
    # gradient (-1500 * 22369) >> 17 = -256, and -256 - 900 is below -1024
    assert outcome == HOLD and new.grad == -256 and new.win == 100 and new.tdec == record.tdec


def test_guard_hold():
    record = replace_record(prev=2400)
    new, outcome = process_reply(record, DEFAULT, 2500, record.tdec + 1000)
    assert outcome == GUARD and new.win == 100 and new.tdec == record.tdec


def test_decrease():
    record = replace_record(prev=2400)
    rx = record.tdec + 5000
    new, outcome = process_reply(record, DEFAULT, 2500, rx)
    # factor (452 * 128 * 16743) >> 25 = 28, window 100 - (2800 >> 8)
    assert outcome == DECREASE and new.win == 90 and new.tdec == rx
    assert model.decrease_factor(452, 128, 2000, 64) == 28


def test_decrease_capped_at_fmax():
    record = replace_record(prev=2400)
    new, outcome = process_reply(record, DEFAULT, 6000, record.tdec + 5000)
    assert model.decrease_factor(3952, 128, 2000, 255) == 252
    assert outcome == DECREASE and new.win == 75


def test_immediate_decrease_revision():
    record = replace_record(prev=2400)
    rx = record.tdec + 1000
    base_revision, outcome = process_reply(record, DEFAULT, 6000, rx)
    assert outcome == GUARD and base_revision.win == 100
    eco_revision, outcome = process_reply(record, DEFAULT, 6000, rx, eco=True)
    assert outcome == DECREASE and eco_revision.win == 75 and eco_revision.tdec == rx
    # At exactly twice the target the ordinary cases still apply
    _, outcome = process_reply(record, DEFAULT, 2 * DEFAULT.target, rx, eco=True)
    assert outcome == GUARD


def test_window_never_below_one():
    entry = ClassEntry().with_word(2, 0)
    assert entry.wmin == 1
    record = Record(grad=0, win=2, srtt=100, base=100, prev=100, tdec=0)
    new, outcome = process_reply(record, ClassEntry(fmax=255, beta=255, wmin=1), 0x7FFFFF, 0x800000)
    assert outcome == DECREASE and new.win == 1


def test_record_and_class_packing():
    record = Record(grad=-5, win=0x1ABCDE, srtt=0x123456, base=0x654321, prev=0x0F0F0F, tdec=0xF0F0F0)
    assert Record.unpack(record.pack()) == record
    assert Record().pack() >> 48 & 0xFFFFFF == 0xFFFFFF
    entry = ClassEntry(target=0x500, gain=2, a=0x3000, beta=0xC0, fmax=0x90, wmin=8, gth=-300, wmax=0x8000)
    rebuilt = ClassEntry()
    for word in range(4):
        rebuilt = rebuilt.with_word(word, entry.word(word))
    assert rebuilt == entry
    assert ClassEntry().word(2) == 0x80000001


def replace_record(**fields):
    from dataclasses import replace
    return replace(RECORD, **fields)


# Cycle timing

@pytest.mark.parametrize("num_slices", [6, 7, 8])
def test_idle_latency_every_slice(num_slices):
    for slice_index in range(num_slices):
        for stream in (0, 1):
            flow = flow_of(slice_index, 3 + 40 * stream, num_slices)
            result = run_case(probe_and_reply(flow, 200, stream=stream), num_slices)
            (update,) = result.updates
            assert update.valid - update.origin.accepted == model.IDLE_LATENCY


def test_same_flow_forwarding_five_cycles():
    flow = flow_of(2, 9)
    items = [Stim(32 + seq, OP_SEND, 0, 0, send_word(flow, seq, 0x1000 + seq)) for seq in range(4)]
    for seq, offset in enumerate((0, 1, 2, 7)):
        items.append(Stim(200 + offset, OP_REPLY, 0, 0, reply_word(flow, 0, seq, 0x1800 + seq, 0)))
    result = run_case(items)
    assert [update.valid for update in result.updates] == [216, 221, 226, 231]
    log = result.engines[0].slices[2].issue_log
    assert [(cycle, forward) for cycle, _, forward in log] == [(206, False), (211, True), (216, True), (221, True)]


def test_send_reaches_ring_at_k_plus_6():
    # A send taken in cycle k is in its ring from the end of k+6, so a reply that issues in k+7 finds it. A
    # reply taken one cycle before the send issues in k+5 and misses it.
    flow = flow_of(1, 5)
    hit = run_case([Stim(100, OP_SEND, 0, 0, send_word(flow, 0, 0x1000)),
                    Stim(101, OP_REPLY, 0, 0, reply_word(flow, 0, 0, 0x1800, 0))])
    miss = run_case([Stim(100, OP_REPLY, 0, 0, reply_word(flow, 0, 0, 0x1800, 0)),
                     Stim(101, OP_SEND, 0, 0, send_word(flow, 0, 0x1000))])
    assert hit.engines[0].slices[1].write_log == [(106, 5, 0)]
    assert len(hit.updates) == 1 and not miss.updates


# Issue rules

def backlog_issues(first_offsets, num_slices=model.DEFAULT_SLICES):
    """Issue cycles of slice 5 for replies of distinct flows taken at the given cycles on alternate streams."""
    items = []
    for position, offset in enumerate(first_offsets):
        flow = flow_of(5, 10 + position, num_slices)
        items += probe_and_reply(flow, 200 + offset, stream=position & 1, send_cycle=32 + position)
    items.sort(key=lambda item: item.cycle)
    result = run_case(items, num_slices)
    return [cycle - 206 for cycle, _, _ in result.engines[0].slices[5].issue_log]


@pytest.mark.parametrize("num_slices", [6, 7, 8])
@pytest.mark.parametrize("phase", range(1, 8))
def test_backlog_keeps_one_issue_every_two_cycles(phase, num_slices):
    offsets = [0] + [phase + position // 2 for position in range(14)]
    issues = backlog_issues(offsets, num_slices)
    gaps = [later - earlier for earlier, later in zip(issues, issues[1:])]
    assert issues[0] == 0
    assert gaps[0] == {1: 2, 2: 2, 3: 4, 4: 4, 5: 6, 6: 6, 7: 7}[phase]
    assert all(gap == 2 for gap in gaps[1:]), gaps


def test_forwarded_issue_in_write_back_cycle():
    case = gen_cases.build_backlog()
    log = case.result.engines[0].slices[5].issue_log
    first_forward = next(position for position, (_, _, forward) in enumerate(log) if forward)
    start = log[first_forward - 3][0]
    offsets = [cycle - start for cycle, _, _ in log[first_forward - 3:first_forward + 6]]
    assert offsets == [0, 2, 4, 7, 11, 13, 15, 17, 19]


def test_no_write_back_collision_and_no_issue_three_after():
    for case in (gen_cases.build_backlog(), gen_cases.build_backpressure()):
        for engine in case.result.engines:
            for slice_ in engine.slices:
                issued = {cycle: forward for cycle, _, forward in slice_.issue_log}
                for cycle, forward in issued.items():
                    assert cycle - 1 not in issued
                    if not forward:
                        assert cycle - 5 not in issued and cycle - 3 not in issued


# Order

def test_same_cycle_replies_stream_0_first():
    flow = flow_of(5, 12)
    items = [Stim(32, OP_SEND, 0, 0, send_word(flow, 0, 0x1000)), Stim(33, OP_SEND, 0, 0, send_word(flow, 1, 0x1000))]
    items += [Stim(200, OP_REPLY, 1, 0, reply_word(flow, 0, 1, 0x1000 + 3000, 0)),
              Stim(200, OP_REPLY, 0, 0, reply_word(flow, 0, 0, 0x1000 + 1000, 0))]
    result = run_case(items)
    assert [update.origin.seq for update in result.updates] == [0, 1]
    assert [update.outcome for update in result.updates] == [FIRST, DECREASE]


def test_order_cases():
    gen_cases.build_order()


def test_input_order_rule_is_needed():
    case = gen_cases.build_order()
    original = model.Engine._older_elsewhere
    model.Engine._older_elsewhere = lambda self, stream, head: False
    try:
        mutated = run_case(case.items)
    finally:
        model.Engine._older_elsewhere = original
    before, after = windows_by_flow(case.result), windows_by_flow(mutated)
    a_flow = flow_of(4, 30)
    assert [u.window for u in before[a_flow]] != [u.window for u in after[a_flow]]


def test_per_flow_order_follows_the_ports_in_every_case():
    for name in ("backpressure", "order", "reset_bus", "workload"):
        case = gen_cases.CASES[name]()
        for flow, updates in windows_by_flow(case.result).items():
            keys = [(u.origin.accepted, case.items[u.origin.index].stream) for u in updates]
            assert keys == sorted(keys), (name, flow)


# Sends against replies

def without_send_order(monkeypatch):
    """The model as it was before sends and replies of one flow were kept in port order."""
    monkeypatch.setattr(model.Engine, "_earlier_of_kind", lambda self, streams, head: False)
    monkeypatch.setattr(model.Slice, "_held", lambda self, send: False)
    monkeypatch.setattr(model.Slice, "_send_ahead", lambda self, reply: False)


def stall_case(scenario, *arguments):
    case = gen_cases.Case("stall", timed=True)
    parts = scenario(case, gen_cases.FIRST_CYCLE, *arguments)
    case.finish()
    return case, parts


@pytest.mark.parametrize("send_stream, reply_stream", [(0, 0), (1, 0), (0, 1)])
def test_send_and_reply_in_one_cycle(send_stream, reply_stream):
    # Neither waits for the other in the input stage. They enter the slice together, the send does not
    # record the reply, and the reply waits until the send is written, so it finds the new probe.
    flow = flow_of(3, 17)
    items = [Stim(32, OP_SEND, 0, 0, send_word(flow, 0, 0x1000)),
             Stim(200, OP_SEND, send_stream, 0, send_word(flow, 4, 0x2000)),
             Stim(200, OP_REPLY, reply_stream, 0, reply_word(flow, 0, 0, 0x1800, 0)),
             Stim(300, OP_REPLY, 0, 0, reply_word(flow, 0, 4, 0x2600, 0))]
    result = run_case(items)
    slice_ = result.engines[0].slices[3]
    assert not result.engines[0].kind_waits
    assert slice_.write_log == [(38, 17, 0), (206, 17, 4)]
    assert [cycle for cycle, _, _ in slice_.issue_log] == [207, 306]
    (update,) = result.updates
    assert update.origin.seq == 4 and update.outcome == FIRST
    assert slice_.counters[MISSES] == 1


def test_stalled_reply_in_reply_queue_finds_its_probe(monkeypatch):
    case, (replies, send, late) = stall_case(gen_cases.send_after_stalled_reply, 40, 30, 254, 8)
    flow = flow_of(4, 153)
    accepted = case.result.accepted
    slice_ = case.result.engines[0].slices[4]

    # Cycles from the transfer of the probe, which is item 30
    start = accepted[30]
    assert case.items[30].data >> 37 == flow == 922
    assert accepted[replies[30]] - start == 123 and accepted[send] - start == 223
    assert [cycle - start for cycle, local, _ in slice_.issue_log if local == 153] == [458, 625]
    assert [(cycle - start, seq) for cycle, local, seq in slice_.write_log if local == 153] == [(8, 8), (460, 12)]
    updates = windows_by_flow(case.result)[flow]
    assert [(u.origin.index, u.window, u.outcome) for u in updates] == [(replies[30], 1, FIRST),
                                                                       (late, 4081, INCREASE)]
    assert slice_.counters[MATCHES] == 41 and slice_.counters[MISSES] == 0

    # Without the order of sends and replies the send overwrites the probe, and the reply misses
    without_send_order(monkeypatch)
    result = run_case(case.items)
    assert [u.origin.index for u in windows_by_flow(result)[flow]] == [late]
    assert result.engines[0].slices[4].counters[MISSES] == 1


def test_stalled_reply_in_input_stage_finds_its_probe(monkeypatch):
    case, (replies, send, late) = stall_case(gen_cases.send_after_stalled_reply, 48, 34, 271, 8)
    flow = flow_of(4, 173)
    accepted = case.result.accepted
    engine = case.result.engines[0]

    # The reply is the last one taken during the stall, the send waits in the input stage until the
    # reply moves on, and the rest of the replies are taken only after the stall
    assert accepted[send] - accepted[replies[34]] >= 100
    assert all(accepted[index] > accepted[send] for index in replies[35:])
    waits = [cycle for cycle, stream, waiting in engine.kind_waits if (stream, waiting) == (SND0, flow)]
    assert waits and waits == list(range(waits[0], waits[-1] + 1)) and waits[0] == accepted[send] + 1
    updates = windows_by_flow(case.result)[flow]
    assert [(u.origin.index, u.window, u.outcome) for u in updates] == [(replies[34], 1, FIRST),
                                                                       (late, 4081, INCREASE)]
    assert engine.slices[4].counters[MISSES] == 0

    without_send_order(monkeypatch)
    result = run_case(case.items)
    assert [u.origin.index for u in windows_by_flow(result)[flow]] == [late]
    assert result.engines[0].slices[4].counters[MISSES] == 1


def test_sends_behind_a_held_send_reach_their_rings_first(monkeypatch):
    # A send held for a stalled reply holds the sends queued behind it, and each of them is still written
    # before a reply of its flow taken 64 or more cycles after it issues
    case, parts = stall_case(gen_cases.sends_behind_held_send, 24)
    stalled, queued, queued_replies, waiting_replies, late = parts
    accepted = case.result.accepted
    slice_ = case.result.engines[0].slices[4]
    written = {local: cycle for cycle, local, _ in slice_.write_log}
    issued = {local: cycle for cycle, local, _ in slice_.issue_log}
    held = (case.items[late].data >> 53) // case.num_slices
    for send, reply in zip(queued, queued_replies):
        local = (case.items[send].data >> 37) // case.num_slices
        assert accepted[reply] - accepted[send] >= 64
        assert written[held] < written[local] < issued[local]
    origins = {u.origin.index for u in case.result.updates}
    assert origins >= set(stalled + queued_replies + waiting_replies + [late])
    gen_cases.check_held_send(case, parts)

    # The queued sends' replies rely on the issue rule, and the replies behind sends in the input stage on
    # the input stage's rule
    monkeypatch.setattr(model.Slice, "_send_ahead", lambda self, reply: False)
    origins = {u.origin.index for u in run_case(case.items).updates}
    assert not origins & set(queued_replies)
    monkeypatch.undo()
    monkeypatch.setattr(model.Engine, "_earlier_of_kind", lambda self, streams, head: False)
    origins = {u.origin.index for u in run_case(case.items).updates}
    assert not origins & set(waiting_replies)


def send_ahead_except(queue, reply_slot, send_slot):
    """The issue rule with one recorded-reply bit stuck at 1: a send in send_slot never holds the head of
    reply queue queue in reply_slot."""
    def send_ahead(self, reply):
        ahead = [position for position, send in enumerate(self.send_queue)
                 if send.local == reply.local and not any(recorded is reply for recorded in send.recorded)]
        waiting = self.reply_queues[queue]
        if waiting and waiting[0][1] is reply and self.reply_slot(queue) == reply_slot:
            ahead = [position for position in ahead if self.send_slot(position) != send_slot]
        return bool(ahead)
    return send_ahead


@pytest.mark.parametrize("queue, reply_slot, send_slot", [(0, 6, 0), (0, 0, 7), (1, 3, 5), (1, 7, 0)])
def test_order_case_sees_each_slot_pair_of_the_send_rule(monkeypatch, queue, reply_slot, send_slot):
    # With the rule broken in one pair of slots, a chained reply of every slice passes its send and finds
    # the old probe
    case = gen_cases.build_order()
    before = {update.origin.index for update in case.result.updates}
    monkeypatch.setattr(model.Slice, "_send_ahead", send_ahead_except(queue, reply_slot, send_slot))
    result = run_case(case.items)
    passed = [update.slice_index for update in result.updates if update.origin.index not in before]
    assert sorted(passed) == list(range(case.num_slices))


def test_order_case_reads_matches_and_misses():
    # The one miss is the first reply of flow A, whose slot a later probe of the flow takes before it
    case = gen_cases.build_order()
    reads = [case.items[position] for position in sorted(case.result.reads)]
    assert [(item.field, item.data) for item in reads] == [(0x100 + 8 * 4 + 1, 342), (0x100 + 8 * 4 + 2, 1)]


# Rings

def test_ring_cases():
    case = gen_cases.build_ring()
    flows = windows_by_flow(case.result)

    def flow(local):
        return flow_of(2, local)

    assert flow(10) not in flows
    assert [u.origin.seq for u in flows[flow(12)]] == [4]
    assert [u.origin.seq for u in flows[flow(14)]] == [0]
    assert [u.origin.seq for u in flows[flow(20)]] == [4]
    # The send taken in the same cycle as the reply enters the slice with it and is written first
    assert [u.origin.seq for u in flows[flow(22)]] == [4]
    assert [u.origin.seq for u in flows[flow(24)]] == [0, 4]
    for gap in (1, 2, 3):
        assert [u.origin.seq for u in flows[flow(40 + 4 * gap)]] == [1, 5]
        assert [u.origin.seq for u in flows[flow(41 + 4 * gap)]] == [1]
    aliased = flows[flow(60)]
    assert [u.origin.seq for u in aliased] == [0x100, 0x2FF]
    assert aliased[0].outcome == FIRST and aliased[1].outcome == DECREASE


# Throughput

@pytest.mark.parametrize("num_slices", [6, 7, 8])
def test_workload_even_flows(num_slices):
    case = gen_cases.workload_case(num_slices, "even", 2000)
    replies, sends = model.throughput(run_case(case.items, num_slices))
    assert f"{replies:.3f}" == "2.000" and f"{sends:.3f}" == "2.000"


@pytest.mark.parametrize("num_slices", [6, 7, 8])
def test_workload_random_flows(num_slices):
    case = gen_cases.workload_case(num_slices, "random", 2000)
    replies, sends = model.throughput(run_case(case.items, num_slices))
    assert f"{replies:.3f}" == "2.000"
    # A burst of sends to one slice can outrun its 8 credits, which take 9 cycles to come back, so a
    # random pattern may lose a few cycles on the send ports
    assert sends >= 1.99, sends


@pytest.mark.parametrize("num_slices", [6, 7])
def test_flows_out_of_range_are_dropped(num_slices):
    flow = 256 * num_slices + 5
    items = probe_and_reply(flow, 200) + [Stim(300, model.OP_READ, 0, 0x180 + 2 * 2 + 1, 0)]
    result = run_case(items, num_slices)
    assert not result.updates
    assert result.engines[0].stream_counts[SND0] == [1, 1] and result.engines[0].stream_counts[RPL0] == [1, 1]
    assert sum(slice_.counters[model.ISSUED] for slice_ in result.engines[0].slices) == 0


# Registers

def test_class_staging():
    engine = model.Engine()
    new = ClassEntry(target=0x500, gain=2, a=0x3000, beta=0xC0, fmax=0x90, wmin=0, gth=-300, wmax=0x8000)
    for word in range(3):
        engine.write_register(0x040 + 4 * 7 + word, new.word(word))
    assert engine.classes[7] == DEFAULT and engine.read_register(0x040 + 4 * 7) == DEFAULT.word(0)
    engine.write_register(0x040 + 4 * 7 + 3, new.word(3))
    assert engine.classes[7] == ClassEntry(target=0x500, gain=2, a=0x3000, beta=0xC0, fmax=0x90, wmin=1, gth=-300,
                                           wmax=0x8000)
    assert engine.read_register(0x040 + 4 * 7 + 2) & 0x1FFFFF == 1


def test_register_map():
    engine = model.Engine(num_slices=7)
    assert engine.read_register(0x000) == 0x50434345
    assert engine.read_register(0x001) == 7
    assert engine.read_register(0x002) == 1
    for address in (0x003, 0x03F, 0x0C0, 0x107, 0x138, 0x18C, 0x3FF):
        assert engine.read_register(address) == 0
    engine.write_register(0x000, 0)
    assert engine.read_register(0x000) == 0x50434345


# Cases

def test_cases_build_and_cover_the_window_outcomes():
    case = gen_cases.build_delay()
    assert {update.outcome for update in case.result.updates} == {FIRST, INCREASE, HOLD, GUARD, DECREASE}
    gen_cases.build_same_flow()
    gen_cases.build_latency()


def test_case_files_are_current(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    names = sorted(os.listdir(tmp_path))
    assert len(names) == 2 * len(gen_cases.CASES)
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, gen_cases.CASE_DIRECTORY, names, shallow=False)
    assert not mismatch and not errors, (mismatch, errors)


def test_case_file_words():
    case = gen_cases.build_latency()
    lines = [item.line() for item in case.items]
    assert all(len(line) == 32 for line in lines)
    assert Stim.parse(lines[0]) == case.items[0]
    assert case.items[-1].op == OP_END
