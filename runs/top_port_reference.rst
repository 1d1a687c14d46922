Top: the port budgets' reference register, read on the stage's parasitics
=======================================================================

The make signoff of commit 79c7345 (top-23) failed only hold at FF at the top, on 48 input paths
into the reply skid of stream 0, by 7.8 ps. Its post-route ECO had found hold at FF short by only
3.2 ps on the routed top, on other endpoints, and had not touched these paths.

Cause
-----

The constraints refer every port budget to the clock pin of the register whose arrival is nearest
its clock's mean at every corner (``at_mean_arrival`` of the sign-off's clock-arrival helper). The
register is picked when the constraints are read, from the timing of that moment. The ECO read
them before it loaded the routed top's extracted parasitics, so it picked a register on wire-load
timing; sign-off reads its extraction first and picks on that.

The same path on top-23's routed database (``7_route.odb`` with ``7_route.spef``, flow
constraints, fast corner), read both ways with OpenROAD at four threads:

.. list-table::
   :header-rows: 1

   * - constraints read
     - reference register for ``core_clk``
     - hold, ``rpl0_data[40]`` to ``g_skid[0].u_rpl/next_data[40]``
   * - before the parasitics (the ECO of 79c7345)
     - ``u_csr_port/read_hold_q[0]``
     - +10.4 ps
   * - after the parasitics
     - ``u_dispatch_trunk/mid_rpl_data_q[55]``
     - -7.1 ps
   * - sign-off of top-23 (final extraction)
     - the sign-off's own pick
     - -7.8 ps

On the extracted parasitics the pick is stable: the 20 best of the 6,666 ``core_clk`` registers all
lie within 1.4 ps of the mean at both corners (best 1.0 ps: -1.0 ps at SS, +0.8 ps at FF, mean
540.3 ps at SS and 348.6 ps at FF). Read without parasitics, the pick is a register whose
arrival on the real wires is 17.5 ps away from that, which is what the ECO's margin did not cover.

Fix, and a trap on the way
--------------------------

Commit 7575c08 read the constraints after the parasitics in the ECO, and in the global route read
them again after each parasitic estimate. A trial of that global route on top-23's clock-tree
database (four threads) showed that reading them again in one session does not time the ports as
one read does: the repair left the worst hold at +13.4 ps, and the stage's last report, after a
third read, found -42.9 ps at the first stage of the core reset synchronizer, with 834.9 ps of hold
TNS at FF, where one read (below) finds -11.3 ps there. Whether the earlier reads' port delays stay
beside the last one was not established.
Commit 66777b7 reads them once in each of the two stages, after the first parasitics: in the global
route after the first global route, in the ECO after the routed top's SPEF.

Global route of commit 66777b7 on the same clock-tree database (four threads, for comparison only;
the make signoff of that commit runs at twelve):

.. list-table::
   :header-rows: 1

   * - point in the stage
     - setup at SS
     - hold at FF
   * - after the first global route, before repair
     - -57.2 ps
     - -11.8 ps (TNS -200.7 ps, 791 endpoints)
   * - after the hold repair (160 buffers)
     - not reported
     - +13.5 ps (the repair's own figure)
   * - end of the stage, after the second setup repair and a full global route
     - -26.7 ps (the register port's read-hold bound, 140 ps tighter in the flow than in sign-off)
     - -11.6 ps (``scan_in[100]`` and the core reset, at their flow margin of 30 ps), skid inputs down to -7.0 ps

With one read, the pick stays the same through the stage, and what moves the port paths between
the repair and the stage's end is the full global route after the second setup repair, which takes
every net again, the clock nets with them. The ECO on the routed top, which now sees the port paths
as sign-off does, is the stage that closes them.
