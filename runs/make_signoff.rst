Sign-off from a clean checkout: slice-10 and top-17
===================================================

``make signoff`` was run once on a fresh clone of commit 412d67b, with its build folder empty, as

.. code-block:: text

   make signoff TOP_THREADS=8 SIGNOFF_JOBS=8

The slice's stages run at their fixed eight threads and the top's at the eight given. The run started at 01:15:55
and was stopped at 05:20, four hours in, at the start of its third part, the own checks.

Results
-------

The slice came out bit for bit as slice-10: its final netlist, DEF, abstract and Liberty views have the same SHA-256
as those of the slice signed off before. Its sign-off run gave SIGNOFF PASS, with 27 checks passed. The top, built
from synthesis on those views, is top-17. Its synthesized netlist equals the one of the earlier trial of the same
flow up to global route, and so do its placement and global-route figures.

.. list-table::
   :header-rows: 1

   * - part
     - ended at
     - time
     - result
   * - slice synthesis to GDS
     - 02:01
     - 46 min (route 1,984 s)
     - final netlist and DEF equal to slice-10's
   * - slice views and sign-off
     - about 02:17
     - about 16 min, two sign-off runs
     - SIGNOFF PASS
   * - top synthesis to GDS and views
     - 04:29
     - 2 h 11 min (global route 539 s, detailed route 6,573 s, peak 43.5 GB)
     - routed with 0 violations
   * - top sign-off
     - 05:13
     - 44 min (DRC 2,656 s)
     - SIGNOFF FAIL, see below
   * - own checks
     - stopped
     -
     - not run in this run

The top's sign-off run failed two checks for reasons of its inputs and not of the layout. The pending list still
had the routing row of top-16, and the router had left no violation this time. The record check compared the
figures with those of top-16 in ``signoff.csv``:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 702 s
           fail pending/*: nothing fails under the pending row pukeko_cce:routing: remove the row
   FAIL  record       15 of 18 items passed, 0 s
           fail core_area_um2: 1.4926e+05, recorded as 1.4605e+05 (within 2.92e+03)
           fail setup_slack_ns: -0.015686, recorded as -0.039649 (within 0.0222)
           fail wire_length_um: 8.0366e+05, recorded as 8.3211e+05 (within 1.66e+04)
   SIGNOFF FAIL pukeko_cce (not signed off): 25 passed; failed: routing, record; open: slack, electrical

With the pending list brought up to date, a second sign-off run of the same layout in the working tree, with
``--record``, gave SIGNOFF OPEN (see the `top sign-off run <top_signoff.rst>`_).

Why the run was stopped
-----------------------

The own checks' target asked for the slice's views again, and that rule wrote them every time it ran. The top's
stages go by file dates, so the rewritten views made the top's synthesis and every stage after it out of date, and
the run began to build the top a second time (synthesis and floorplan had run, placement had started). It was
stopped there. The sign-off of the top also ran the slice's sign-off a second time, since it depended on that
target rather than on the slice's views.

Both are fixed. The views are now written only when the hash of their inputs changes, and the top's sign-off
depends on the slice's views alone. The own checks were then run by their make targets on the same layouts, which
the working tree holds as copies of this run's build folder:

.. code-block:: text

   make -k check-fourstate check-fourstate-gates own-checks

Their results are in the README's targets table and in ``signoff/pending``. ``check-fourstate``, on the RTL, fails
to elaborate in Icarus, which a whole ``make signoff`` would have reported as well.

Not done
--------

A whole run of ``make signoff`` that reaches its end has still to be recorded.
