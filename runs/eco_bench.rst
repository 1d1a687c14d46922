ECO revision: testbench, coverage and mutants
=============================================

The ECO revision adds the immediate decrease of the specification (section "Revision with
immediate decrease"). The frozen sources stay as they are. ``make eco-sources`` copies ``rtl/``,
``tb/``, ``model/`` and ``tests/`` to ``build/eco/src/``, applies the two patches of ``eco/``
there and writes every case again with the patched generator. The first patch sets
``ECO_DECREASE`` to 1 in ``cce_slice``, whose instances in the top take the default. The second
makes the generator run the model with the immediate decrease and adds the directed case
``immediate``.

Cases
-----

Only ``classes``, ``delay``, ``reset_core`` and ``same_flow`` differ from the base revision's
files. The others never see a delay above twice its class target, so their stimulus and expected
updates are byte for byte those of the base revision.

The generator's planned walks needed these changes, because a decrease by factor and a gradient
hold now need a delay above the target and at most twice the target:

* The guard hold of the event walks moved from a delay of 4200 to 4050, below twice the default
  target of 2048, so every slice still counts a guard hold.
* The edge class of ``same_flow`` has a target of 2000 under its edge replies near 3000.
* The cut, floor, halving and edge classes of the datapath walks got targets that leave room for
  their replies (0x3FFFFF, 10000, 50000, 0x3FFFFF and 0x3DA5A5 for the cut above a target). The
  twelve halvings are now immediate decreases at fmax 0x80 with the same windows, and the guard
  hold after them sits at exactly twice the target.
* Each edge walk lifts the previous delay to 1.5 times the edge target after its first sample, so
  its gradients still come from the small base delay while the edge replies stay within the range.

The case ``immediate`` runs one walk in every slice through eleven classes. It takes delays of
2T - 1, 2T and 2T + 1 for eight targets from 0x77 to 0x3FFFFF, a delay of 1 at a target of 0 and
the largest positive delay at a target of 0x400000. At 2T + 1 it overrides a gradient hold and
an active guard. It also covers a first sample at 2T + 1, fmax 0 and 255, the window minimum, the
window maximum and an inverted pair, and a reply five cycles after an immediate decrease that only
the new decrease time guards. Replies just before and after the timestamp wrap check the guard and
the decrease time across it, and every slice counter is read at the end. For each reply the generator asserts that the model with the
immediate decrease gives ``clamp(W - ((W * fmax) >> 8))`` and ``tdec' = rx`` above twice the target
with another result than the base revision's, and the same result at or below it.

Runs
----

.. code-block:: text

   make eco-sources
   signoff run signoff/cce_slice_eco.toml --only design,bench,coverage,mutants -j 2 --out build/eco-check/slice
   signoff run signoff/pukeko_cce_eco.toml --only design,bench,coverage,mutants -j 2 --out build/eco-check/top

.. list-table::
   :header-rows: 1

   * - level
     - design
     - bench
     - lines
     - branches
     - mutants, all
     - mutants, control
     - verdict
   * - cce_slice_eco
     - pass
     - 15 of 15
     - 100% (402 of 402)
     - 100% (114 of 114)
     - 30 of 30 (1 equivalent)
     - 18 of 20
     - SIGNOFF PARTIAL
   * - pukeko_cce_eco
     - pass
     - 17 of 17
     - 100% (709 of 709)
     - 99.1% (226 of 228)
     - 27 of 30
     - 18 of 20
     - SIGNOFF PARTIAL

The slice's survivors are bit 29 of a 32-bit event counter and the reset of the issue history.
The top's are the started flag of slice 5 in the input stage, a head-slot select of the issue
logic, the reset of a row tap's credit register, the third stage of the register-port reset
synchronizer and bit 17 of a slice counter. None lies in the immediate decrease. The bench gave
2.000 replies and 2.000 sends a cycle and an idle latency of 16 cycles at both levels.

The base revision's slice, run the same way (``signoff run signoff/cce_slice.toml --only mutants
-j 2``), has the same two survivors and 30 of 30. The configured draw puts no mutant on the compare
of the delay with twice the target, so the slice was also run on a second draw (``--seed 2``), on
both revisions. Each catches 24 of 30, under the bar of 85%, with the same six survivors: the test
enable of a clock gate, bit 10 of the counter read data, the read clock of a ring SRAM, bit 24 of
the low clamp compare of the partial decrease and two bits of the base delay's leading one and
scaling in the filter. The ECO cases lose nothing against the base revision there, but the
frozen testbench has these gaps on other draws, and this draw again has no mutant in the
immediate decrease.

A bench has twelve runs at most, and the base revision uses all twelve. The ECO design files
give one of them to ``immediate`` and the ``ring`` case runs as an ``[[extra_bench]]`` of the
same testbench. Its stimulus and expected updates are those of the base revision. It counts for
coverage and mutants, but the bench check does not run it, and a release run leaves it out.

The first slice run had the edge classes at a target of 0, which made every edge reply of the
datapath walks an immediate decrease. Three mutants of the gradient path survived, none of them in
the immediate decrease:

.. code-block:: text

   note: survivor 15 (all): rtl/slice/cce_leading_one.sv:28: u_recurrence.u_filter.u_base_reciprocal.u_leading_one.above[25] stuck at 1
   note: survivor 19 (all): rtl/slice/cce_record_ram.sv:11: u_record_ram.write_data[49] stuck at 1 at pin wd_in of u_record_ram.u_sram
   note: survivor 28 (all): rtl/slice/cce_reciprocal.sv:44: 'mantissa[6 - offset] | (lead[position] & value[position - 1 - offset])' stuck at 0, in the logic of u_recurrence.u_filter.u_base_reciprocal.mantissa

.. list-table::
   :header-rows: 1

   * - delay case
     - gradient holds
     - immediate decreases
     - slice mutants, all
   * - edge classes at target 0
     - 3
     - 3,099
     - 27 of 30
   * - edge classes at 0x3FFFFF, previous delay lifted
     - 1,202
     - 454
     - 30 of 30

The base revision's delay case has 1,267 gradient holds.

Base RTL with the ECO cases
---------------------------

The base RTL (``design.json``) was built by hand in Verilator with the testbench and run on every
case of ``build/eco/src/tests/cases``. ``delay`` and ``immediate`` fail, and the eleven others
pass:

.. code-block:: text

   BENCH FAIL delay: 10 error(s), first: cycle 778, wup0, flow 69: expected window 0x000008 (model cycle 778), seen 0x000080 (first valid cycle 778)
   CHECKED immediate: 156 transfers in, 75 updates (66 at exact cycles, 0 lost to core resets), 0 register reads, 6538 bus_clk cycles
   BENCH FAIL immediate: 10 error(s), first: cycle 5248, wup0, flow 420: expected window 0x0b0000 (model cycle 5248), seen 0x100000 (first valid cycle 5248)

The first error of ``immediate`` is the reply at 2T + 1 in the gradient-hold class. The base RTL
holds the window at 0x100000, and the immediate decrease at fmax 0x50 gives 0x0B0000.

Not run
-------

Only the design, bench, coverage and mutants checks were run. Gate-level simulation,
equivalence, crossings, the layout checks and the level check need the ECO's netlists and layouts,
which the physical-design side builds. The ECO configurations have no ``[frozen]`` table and no
``[[goal]]`` yet. The model's own tests were not changed by the patches. They pass in
``build/eco/src`` (``python3 -m pytest -q model``, 68 passed), which includes the check that the
case files there are those that the patched generator writes.
