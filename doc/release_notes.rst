Release notes
=============

Release 1.0
-----------

Release 1.0 is the commit tagged ``v1.0``, which carries these notes. Its design, constraints and flow are those of
commit 0e7bf5a, and every figure of the release comes from one ``make signoff`` of commit 0e7bf5a on a fresh clone
with an empty build folder (slice-17 and top-25, started at 02:29, 4 h 54 min; `run record
<../runs/make_signoff.rst>`_). The commits after 0e7bf5a change documents and records, a record script that no make
target runs (``flow/common/handoff_record.py``), and ``signoff/pending``, out of which they take the four rows of
top-24's hold and slew misses, which top-25 passes. ``git diff 0e7bf5a v1.0 --stat`` lists them.

What it is
~~~~~~~~~~

One hard macro, ``pukeko_cce``, 321.408 x 466.560 um, with six hardened flow-state slices ``cce_slice``, 121.392 x
133.920 um, each in two revisions: the base revision and the ECO revision with the immediate window decrease
(specification, section Reply processing). The hand-off views of both revisions at both levels, which ``make
handoff`` collected at the end of the run, are described in the integration notes; their manifest and timing
summaries are in the run records (`hand-off of commit 0e7bf5a <../runs/handoff_0e7bf5a.rst>`_).

Signed off
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - make signoff of 0e7bf5a
     - release run (``signoff run signoff/LEVEL.toml --release``) on the same build
   * - ``cce_slice`` (slice-17)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - ``cce_slice_eco`` (slice-17 ECO)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
   * - ``pukeko_cce`` (top-25)
     - SIGNOFF FAIL, 26 checks pass; ``slack`` and ``electrical`` fail only on the stale pending rows
     - SIGNOFF PASS, 30 checks
   * - ``pukeko_cce_eco`` (top-25 with the ECO slice)
     - SIGNOFF FAIL, 27 checks pass; the same two stale rows
     - SIGNOFF PASS, 31 checks

The release runs were made from the repository's checkout at commit 3510db1 (the pending rows taken out, the run's
``runs/signoff.csv`` recorded), with its build folder pointing at the run's, so that the command also compared the
locked limits (``lock``) and the figures recorded by the run (``record``). The `release runs
<../runs/release.rst>`_ give their output.

Every own check of ``make signoff`` passed in the run (``check-fourstate``, ``check-fourstate-gates``, ``own-checks``
with scan shift, slice utilization, channels, SLVT share, cell count, die outline, IR drop, flat timing and clock
skew, ``check-scan-shift-eco`` and ``check-top-eco-frozen``); the run record gives their figures.

What stays listed
~~~~~~~~~~~~~~~~~

- The make signoff itself did not give SIGNOFF PASS for the two top levels, since the pending rows of the earlier
  run's misses were still in the checkout that it built; the release runs on its build, after the rows were taken
  out, did. A make signoff of the release commit, in which the in-run verdict of every level is SIGNOFF PASS, has
  not been run.
- ``make signoff`` took 4 h 54 min on this machine, inside its five hours but with little room: the slice's stages
  ran about 40% slower than in the run of commit 66777b7 (4 h 19 min) at the same thread counts, with the same
  figures, and the top's detailed route and ECO route about 20% slower.
- The top's output ports carry no slew limit in sign-off, which judges cell pins; a probe on top-23 found 12 output
  ports over 320 ps at SS on the flow's port loads (worst ``scan_out[106]`` at 401 ps).
- The top's Liberty views give the slices' clock pins, not a register, as the ``core_clk`` minimum insertion delay,
  about 200 ps early at SS.
- The receive bus inputs ``bus_in`` have no port buffers of their own.
- Every path through an SRAM is an estimate, since the SRAMs' views are typical only; the SRAMs' power is a given
  value.
- The top's recorded mutant survivors (28 of 30 caught, 18 of 20 in control logic) stand in its sign-off report.
