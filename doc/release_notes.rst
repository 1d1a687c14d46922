Release notes
=============

Release 1.1
-----------

Release 1.1 is the commit tagged ``v1.1``. Its design, constraints and flow are those of commit fe0188c; the commits
after it change documents, records and one comment of the top's power-grid script. Its figures come from the ``make
signoff`` of commit fe0188c (slice-19 and top-28), which was started on a fresh clone of commit 6a2edef with an empty
build folder and, after the slice was built, resumed at commit fe0188c on the same build folder (`run record
<../runs/make_signoff.rst>`_). A ``make signoff`` of this layout from an empty build folder has not been run.

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sends and replies of one flow reach the send-time rings in the order in which they were accepted, however long the
  window-update outputs stall (commit 2cabd08; specification, sections Top level and Slice; interface, Stream
  ports). In release 1.0 a send accepted while a reply of its flow waited could replace the probe that the reply was
  owed, so the reply counted as a miss and gave no window update.
- The slice outline is 124.416 x 134.460 um (52.99% starting utilization, was 121.392 x 133.920 um), and the die
  326.592 x 466.560 um (was 321.408 x 466.560 um).
- The top's supply pins are M7 straps of 0.288 um alternating every 2.72 um (were 0.544 um every 5.44 um), and the
  stacks from the M2 rails have at most two cuts across each strap (commit fe0188c), so that the spine's M3 routes
  clean. The top's static drop is 0.48% (top-25: 1.08%).
- The interface document states six behaviours at the ports more fully (commit a33cc7f), and ``make ci`` builds and
  checks the ECO revision as well (commit 1375f4f).

What it is
~~~~~~~~~~

One hard macro, ``pukeko_cce``, 326.592 x 466.560 um, with six hardened flow-state slices ``cce_slice``, 124.416 x
134.460 um, each in two revisions: the base revision and the ECO revision with the immediate window decrease
(specification, section Reply processing). The hand-off views of both revisions at both levels, which ``make
handoff`` collected at the end of the run, are described in the integration notes; their manifest and timing
summaries are in the `hand-off record <../runs/handoff_fe0188c.rst>`_.

Signed off
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - make signoff of fe0188c
     - release run (``signoff run signoff/LEVEL.toml --release``)
   * - ``cce_slice`` (slice-19)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - ``cce_slice_eco`` (slice-19 ECO)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
   * - ``pukeko_cce`` (top-28)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - ``pukeko_cce_eco`` (top-28 with the ECO slice)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks

The release runs were made from the repository's checkout with its build folder pointing at the run's, so that the
command also compared the locked limits (``lock``) and the figures recorded by the run (``record``). The `release
runs <../runs/release.rst>`_ give their output. Every own check of ``make signoff`` passed in the run
(``check-fourstate``, ``check-fourstate-gates``, ``own-checks`` with scan shift, slice utilization, channels, SLVT
share, cell count, die outline, IR drop, flat timing and clock skew, ``check-scan-shift-eco`` and
``check-top-eco-frozen``); the run record gives their figures.

What stays listed
~~~~~~~~~~~~~~~~~

- The run was resumed once on its build folder, so release 1.1 does not yet rest on one ``make signoff`` from an
  empty build folder. The top's stages go by the dates of their inputs, not by their content.
- The ECO routes can stop on a pin without an access point (DRT-1231) and then route again with that pin's nets
  taken up: top-28's ECO route needed its second try.
- ``make ci`` took 1,911 s on its last landing, over the 20 minutes aimed at.
- The top's output ports carry no slew limit in sign-off, which judges cell pins; a probe on top-23 found 12 output
  ports over 320 ps at SS on the flow's port loads (worst ``scan_out[106]`` at 401 ps).
- The top's Liberty views do not give a register as the ``core_clk`` minimum insertion delay (435.5 ps at SS in
  top-28's views, against 478.6 ps at the top's earliest register).
- The receive bus inputs ``bus_in`` have no port buffers of their own.
- Every path through an SRAM is an estimate, since the SRAMs' views are typical only; the SRAMs' power is a given
  value.
- The mutant survivors stand in the sign-off reports: top 28 of 30 caught and 18 of 20 in control logic, slice 30 of
  30 and 18 of 20.

Release 1.0
-----------

Release 1.0 is commit 99e39c5, tagged ``v1.0``. Its design, constraints and flow are those of commit 0e7bf5a; the
commits between them change documents and records, a record script that no make target runs
(``flow/common/handoff_record.py``), and ``signoff/pending``, out of which they take the four rows of top-24's hold
and slew misses, which top-25 passes (``git diff 0e7bf5a v1.0 --stat`` lists them). The figures of the release come
from one ``make signoff`` of commit 0e7bf5a on a fresh clone with an empty build folder (slice-17 and top-25, started
at 02:29, 4 h 54 min). One ``make signoff`` of the release commit itself, on a fresh clone with an empty build folder,
started at 08:22 later the same day and ended at 12:39 (4 h 17 min, exit status 0), gave SIGNOFF PASS at all
four levels in its own sign-off runs, passed every own check, and rebuilt the same layouts byte for byte but for
their date stamps, with the same figures (`run record <../runs/make_signoff.rst>`_). These notes were brought up to
date with that run after the tag, in documents only.

What it is
~~~~~~~~~~

One hard macro, ``pukeko_cce``, 321.408 x 466.560 um, with six hardened flow-state slices ``cce_slice``, 121.392 x
133.920 um, each in two revisions: the base revision and the ECO revision with the immediate window decrease
(specification, section Reply processing). The hand-off views of both revisions at both levels, which ``make
handoff`` collected at the end of the run, are described in the integration notes; their manifest and timing
summaries are in the run records (`hand-off of commit 0e7bf5a <../runs/handoff_0e7bf5a.rst>`_, `hand-off of commit
99e39c5 <../runs/handoff_99e39c5.rst>`_).

Signed off
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - make signoff of 0e7bf5a
     - make signoff of 99e39c5 (``v1.0``)
     - release run (``signoff run signoff/LEVEL.toml --release``)
   * - ``cce_slice`` (slice-17)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - ``cce_slice_eco`` (slice-17 ECO)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
   * - ``pukeko_cce`` (top-25)
     - SIGNOFF FAIL, 26 checks pass; ``slack`` and ``electrical`` fail only on the stale pending rows
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - ``pukeko_cce_eco`` (top-25 with the ECO slice)
     - SIGNOFF FAIL, 27 checks pass; the same two stale rows
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks

The release runs were made from the repository's checkout with its build folder pointing at the run's, so that the
command also compared the locked limits (``lock``) and the figures recorded by the run (``record``): on the build of
commit 0e7bf5a from commit 3510db1 (the pending rows taken out, the run's ``runs/signoff.csv`` recorded), and on the
build of commit 99e39c5 from commit 0010341; both gave the verdicts in the table. The `release runs
<../runs/release.rst>`_ give their output.

Every own check of ``make signoff`` passed in the run (``check-fourstate``, ``check-fourstate-gates``, ``own-checks``
with scan shift, slice utilization, channels, SLVT share, cell count, die outline, IR drop, flat timing and clock
skew, ``check-scan-shift-eco`` and ``check-top-eco-frozen``); the run record gives their figures.

What stays listed
~~~~~~~~~~~~~~~~~

- ``make signoff`` took 4 h 54 min for commit 0e7bf5a and 4 h 17 min for commit 99e39c5 on this machine, at the
  same thread counts and with the same results; the difference is the machine's speed on the day (the build stages
  of the first run took 20% to 40% longer). A slow day leaves little room within the five hours.
- The top's output ports carry no slew limit in sign-off, which judges cell pins; a probe on top-23 found 12 output
  ports over 320 ps at SS on the flow's port loads (worst ``scan_out[106]`` at 401 ps).
- The top's Liberty views give the slices' clock pins, not a register, as the ``core_clk`` minimum insertion delay,
  about 200 ps early at SS.
- The receive bus inputs ``bus_in`` have no port buffers of their own.
- Every path through an SRAM is an estimate, since the SRAMs' views are typical only; the SRAMs' power is a given
  value.
- The top's recorded mutant survivors (28 of 30 caught, 18 of 20 in control logic) stand in its sign-off report.
