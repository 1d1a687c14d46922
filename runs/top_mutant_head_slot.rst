Top mutant on the head-slot column select
=========================================

The recorded mutant draw of the top caught 27 of 30 and 18 of 20. Two of the three survivors of the full
draw are explained in the verification document (section "Mutants"), and the third needed a better test:

.. code-block:: text

   note: survivor 6 (all): rtl/slice/cce_issue.sv:86: g_slice[3].u_slice.g_reply_queue[1].u_queue.head_slot[2] stuck at 1 as the condition of 'older_next[slot][slot1]', in the logic of g_slice[3].u_slice.u_issue.column_candidate (Yosys's $bmux, pin S, bit 2 of 3)

The RTL and the draw stay as they are. The ``order`` case got new stimulus, and the mutant is now caught.

Cause
-----

Line 86 reads the column of reply queue 1's head out of the age matrix, one select for each slot of queue 0,
and the registered column is what the issue rule on an older reply of the same flow in the other queue checks
for that head. Yosys builds one ``$bmux`` per slot, and the mutated netlist shows that the mutant sits on the
select of queue 0's slot 6 in the candidate for a head that stays where it is. So while queue 1's head is in
slots 0 to 3, the bit for queue 0's slot 6 comes from the column four slots on.

At the ports this matters when a reply of a flow waits at the head of queue 1 and a younger reply of the same
flow enters queue 0 at slot 6 while queue 1 holds at most four replies. The slot four on is then empty, or
is written later, and either way its column marks the queue 0 entry as the older one. The head waits for the
younger reply, which in turn waits for the head, so the slice never issues again. Its reply credits run out
and both reply ports stall behind it.

The old cases almost never put a younger reply of a flow into queue 0 behind an older one in queue 1. Over all
twelve runs the model finds it four times: slice 3 at queue 0 slots 1 and 5 (``same_flow``), slice 5 at slot 2
(``backlog``) and slice 0 at slot 7 (``order``). None of them is at slot 6. We tried a broader version by hand
that forces the bit for every slot of queue 0 in every slice, and ``same_flow``, ``backlog`` and ``order``
already catch that one. Only the slot 6 select escaped.

New stimulus
------------

``order`` now ends with 64 triples of one flow in every slice, on streams 0, 1 and 0 in three consecutive
cycles. The first reply issues. The second waits five cycles at the head of queue 1 and is then forwarded, and
the third enters queue 0 behind it and must wait for it. A triple moves queue 0 on by two slots and queue 1 by
one, so after every eight triples a reply of another flow on stream 0 moves queue 0 on by one more. The 64
triples of a slice then pair every slot of queue 0 with every slot of queue 1. Triples in a slice are 18
cycles apart and the slices are 3 cycles apart, so no two replies meet on a stream.

The model's slice keeps a record of these slot pairs (a reply entering queue 0 behind an older reply of its
flow in queue 1, with at most four replies there), and the generator asserts all 64 pairs in every slice. Every
update of the run stays exact. ``order`` grows from 1,298 to 2,599 model cycles and from 101 to 1,295 updates,
and it takes about 0.2 s in the bench. All twelve runs together take 2.3 s of simulation. The first 224 words
of ``order.stim`` and the first 101 updates of ``order.exp`` are unchanged, and no other case changes.

Proof
-----

The draw's own compiled bench selects a mutant with ``+signoff_mutant``. We kept a copy of the recorded draw's
binary and ran mutant 6 on both sets of cases. All twelve runs pass on the old cases. On the new cases only
``order`` fails:

.. code-block:: text

   BENCH FAIL order: 1 error(s), first: cycle 6559: rpl0 stim line 612 (flow 1006) presented at core_clk 1836, not taken in 5000 cycles

In a copy of the repository we also changed line 86 by hand so that the slot 6 select of the unchanged head
takes bit 2 as 1 in every slice. ``signoff run signoff/pukeko_cce.toml --only design,bench`` on that copy
passes with the old ``order`` files and fails ``order`` with the new ones, in the same way as above at stim
line 600 (flow 1004).

Results
-------

.. code-block:: text

   python3 model/gen_cases.py
   python3 -m pytest -q model
   signoff run signoff/pukeko_cce.toml --only lock,design,bench -j 4
   signoff run signoff/cce_slice.toml --only lock,design,bench -j 4
   make eco-sources
   signoff run signoff/pukeko_cce_eco.toml --only lock,design,bench -j 4
   signoff run signoff/cce_slice_eco.toml --only lock,design,bench -j 4
   signoff run signoff/pukeko_cce.toml --only mutants -j 4
   signoff run signoff/cce_slice.toml --only mutants -j 4

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - survivors after
   * - ``pukeko_cce``
     - recorded
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - started flag, row tap reset; reset synchronizer stage, counter bit 17 (control)
   * - ``cce_slice``
     - recorded
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - counter bit 29, issue history reset (control)

The draw is the same 50 mutants as before, since no RTL changed. Mutant 6 is now caught by ``order``. Two
mutants that ``order`` caught before (5 and 90) are now reported by ``reset_csr`` and ``backlog``, which the
tool ran first, but ``order`` still fails on both. The slice draw is also the same, with one mutant proved
equivalent as before. The mutant checks took 7 min 27 s at the top and 1 min 17 s at the slice.

The model tests pass (68), and the bench passes every run at the top and at the slice, in both revisions.
``eco/0002-immediate-decrease-cases.patch`` applies unchanged, with line offsets only, and the ECO revision's
``order`` case passes the same slot check.

Not run: the gate-level benches on the new cases, coverage, the ECO revisions' mutant checks and a second draw
of the top.
