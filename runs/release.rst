Release runs
============

A release run is the sign-off command with its release bars, ``signoff run signoff/LEVEL.toml --release``: an item
on the pending list fails it instead of leaving it open. It is run from the repository's own checkout, where the
command also compares the locked limits (``lock``), on the build folder of the make signoff whose figures it
releases, each level with its own ``--out`` so that the make signoff's reports stay as they were.

Build of commit fe0188c, release 1.1 (slice-19 and top-28)
----------------------------------------------------------

The checkout was at commit 83f093f, whose changes after fe0188c are documents, records and one comment of the top's
power-grid script, with ``build`` pointing at the build folder of the make signoff of commit fe0188c and the run's
``runs/signoff.csv`` committed. The commits made while the runs went on change documents and records only. All four
levels ran side by side from 12:03, after that run's hand-off, the slices at two cores each and the tops at five cores
each (``make own-checks-faults`` ran beside them from 12:06 to 12:22):

.. code-block:: text

   signoff run signoff/cce_slice.toml --release --out build/release/cce_slice -j 2
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2240 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/cce_slice_eco.toml --release --out build/release/cce_slice_eco -j 2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2275 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cce_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels

   signoff run signoff/pukeko_cce.toml --release --out build/release/pukeko_cce -j 5
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4311 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pukeko_cce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/pukeko_cce_eco.toml --release --out build/release/pukeko_cce_eco -j 5
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4358 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pukeko_cce_eco: 31 passed; not applicable: frozen, antenna, rebuilt

All four ended by 13:16 with SIGNOFF PASS. Against the make signoff's own runs of the same levels, each adds ``lock``
and ``record``; the record check compared the figures that the run's ``--record`` wrote into ``runs/signoff.csv``.

Build of commit 99e39c5, release 1.0 (slice-17 and top-25 rebuilt)
-------------------------------------------------------------------

The checkout was at commit 0010341, whose changes after 99e39c5 are documents and records only, with ``build``
pointing at the build folder of the make signoff of commit 99e39c5. All four levels ran side by side from 12:43, after
that run had ended, the slices at two cores each and the tops at six cores each (the fresh-clone CI test ran beside
them from 12:47):

.. code-block:: text

   signoff run signoff/cce_slice.toml --release --out build/release/cce_slice -j 2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/cce_slice_eco.toml --release --out build/release/cce_slice_eco -j 2
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cce_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels

   signoff run signoff/pukeko_cce.toml --release --out build/release/pukeko_cce -j 6
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3646 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pukeko_cce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/pukeko_cce_eco.toml --release --out build/release/pukeko_cce_eco -j 6
   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3677 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pukeko_cce_eco: 31 passed; not applicable: frozen, antenna, rebuilt

All four ended by 13:46 with exit status 0. Against the make signoff's own runs of the same levels, each adds
``lock`` and ``record``. The checkout's ``runs/signoff.csv`` is the file that the run's ``--record`` wrote, equal to
the one recorded from the run of 0e7bf5a.

Build of commit 0e7bf5a (slice-17, top-25)
------------------------------------------

The checkout was at commit 0fd4ef4, whose change after 0e7bf5a is a record script that no make target runs
(``flow/common/handoff_record.py``), with ``build`` pointing at the build folder of the make signoff of commit
0e7bf5a. The two slice levels ran one after the other at two cores each, beside the top's detailed route and ECO:

.. code-block:: text

   signoff run signoff/cce_slice.toml --release --out build/release/cce_slice -j 2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/cce_slice_eco.toml --release --out build/release/cce_slice_eco -j 2
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cce_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels

The checkout's ``runs/signoff.csv`` then held the figures of the make signoff of commit 66777b7 (slice-16), built
from the same slice sources and flow, and every slice figure of slice-17 lies within its tolerance of them.

The two top levels ran side by side at six cores each from 06:56, once their sign-off runs in the clone had ended,
beside the make signoff's own checks and hand-off. The checkout was then at commit 3510db1, which takes the four rows
of top-24's hold and slew misses out of ``signoff/pending`` (the make signoff's runs had failed both tops on nothing
but those rows) and holds in ``runs/signoff.csv`` the figures that the make signoff's ``--record`` wrote:

.. code-block:: text

   signoff run signoff/pukeko_cce.toml --release --out build/release/pukeko_cce -j 6
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3223 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pukeko_cce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/pukeko_cce_eco.toml --release --out build/release/pukeko_cce_eco -j 6
   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3220 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pukeko_cce_eco: 31 passed; not applicable: frozen, antenna, rebuilt

Both ended at 07:52. Against the make signoff's own runs of the same levels, each adds ``lock`` and ``record`` and
passes ``slack`` and ``electrical``, which have no pending row left. Release 1.0 rests on these four release runs.

Build of commit 66777b7 (slice-16, top-24)
------------------------------------------

The checkout was at commit 098979a, whose changes after 66777b7 are documents only, with ``build`` pointing at the
build folder of the make signoff of commit 66777b7. The two slice levels ran one after the other at two cores each,
beside the top's detailed route and ECO:

.. code-block:: text

   signoff run signoff/cce_slice.toml --release --out build/release/cce_slice -j 2
   SIGNOFF PASS cce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/cce_slice_eco.toml --release --out build/release/cce_slice_eco -j 2
   SIGNOFF PASS cce_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels

Against the make signoff's own runs of the same levels (27 and 29 checks), each release run adds ``lock`` (PASS,
no locked file missing or changed) and ``record`` (PASS, every figure within its tolerance of the one recorded in
the checkout's ``runs/signoff.csv``, which then held the figures of the make signoff of commit 79c7345, slice-15,
built from the same slice sources and flow). The ECO revision's ``faults`` item (its planted fault fails as intended) passes
in both.

The two top levels were not run with the release bars on this build: both miss sign-off (hold at FF by 4.4 ps on
six scan paths, slew by 1.9 ps on one pin; ``signoff/pending``), so a release run of either would fail on those
items, and a release of 1.0 waits for a build in which they pass.
