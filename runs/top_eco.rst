Top ECO: top-17e
================

The ECO stage repairs the routed top on its extracted parasitics and routes again only the nets that changed. It
was run on the routed database of top-17 (slice-10's views, flow of commit 412d67b, built by ``make signoff`` from a
clean checkout), in two passes, at eight threads. The result is run top-17e.

Each pass reads the database and its SPEF (extracted in a session of its own), reads every corner's parasitics on
their own, and reports the misses in the flow's constraints without margins. It then frees the chain-crossing nets
that were kept from repair up to the route, repairs slew and load with the flow's 25% and 10% margins, setup with
10 ps and hold with 5 ps, legalizes the new and resized cells alone with the others locked, takes up the wires of
every net on a changed cell and on its neighbours within 1 um, and routes again from an incremental global route.

Pass 1
------

Made with ``make eco-pukeko_cce TOP_THREADS=8`` at commit c4edcc6, whose ECO stage was one pass. Its files were
renamed to the first pass's names when the second pass was added (commit 84f0566), and their dates set after the
new scripts', so that make did not run it again; the second pass's script does the same on a database with misses
and adds only the check that skips a pass with none.

.. code-block:: text

   7_eco1_before   slow setup WNS -75.7 ps (flow bound of 940 ps on the register port's crossing), TNS -880.8
                   hold WNS -10.9 ps slow, -21.9 ps fast (flow constraints, with the reset pins' hold restored)
   freed           288 chain-crossing nets
   repair_design   348 slew violations at the 25% margin: 102 resized, 101 buffers in 286 nets
   repair_timing   setup: 30 endpoints, WNS +12.7 ps after 32 resized and 12 pin swaps
                   hold: 91 endpoints, 75 hold buffers, WNS +5.3 ps
   legalization    303 cells, the rest locked; largest move 62 um
   unrouted        176 cells added, 127 resized; 626 nets on them, 5,196 more on their neighbours
   detailed route  one try, 13,281 violations after iteration 0, 1,025 after iteration 1, 0 after iteration 7;
                   4,765 s (the slice's route ran beside it), peak 27.4 GB; antenna check 0

On the final database of pass 1 the flow's constraints gave -42.1 ps on the crossing (against 940 ps) and +6.4 ps of
hold at FF. A sign-off run of the slack and electrical checks alone (``--only slack,electrical``) passed every slack
item and left one slew miss, which the route had made on a net it laid again:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst scan_repeater_4812095/A 0.384 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst scan_repeater_4812095/A 0.3479 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst scan_repeater_4812095/A 0.3301 ns (at most 0.32)

Pass 2
------

Made with ``make eco-pukeko_cce TOP_THREADS=8`` at commit 84f0566, on pass 1's database.

.. code-block:: text

   7_eco2_before   misses: slow setup (-42.1 ps against 940 ps), 1 slew pin
   repair_design   183 slew violations at the 25% margin: 20 resized, 18 buffers in 171 nets
   repair_timing   setup: 25 endpoints, WNS +10.2 ps after 4 Vt swaps and 10 pin swaps
                   hold: 11 endpoints, 11 hold buffers, WNS +5.1 ps
   unrouted        29 cells added, 24 resized; 109 nets on them, 1,228 more on their neighbours
   detailed route  one try, 4,781 violations after iteration 0, 303 after iteration 1, 0 after iteration 7;
                   2,844 s, peak 26.4 GB; antenna check 0

The final database of pass 2 gives, in the flow's constraints, -36.2 ps on the crossing against the flow's 940 ps
(about +24 ps against the crossing's 1 ns), +19.2 ps of ``core_clk`` setup and +6.2 ps of hold at FF. It has 41,952
cells at the top, 205 more than top-17. The same two checks of the sign-off command then passed, failing only on
the pending rows of slack and electrical, which had nothing left under them:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 83 s
           fail pending/*: nothing fails under the pending row pukeko_cce:electrical: remove the row
   FAIL  slack        30 of 31 items passed, 84 s
           fail pending/*: nothing fails under the pending row pukeko_cce:slack: remove the row

The rows were removed, and the whole sign-off run is in the `top sign-off record <top_signoff.rst>`_.

What it shows
-------------

- The detailed route after an ECO goes over the whole die again: its iteration 0 took about as long as the first
  route's. Pass 2 laid again a quarter as many nets and took 47 minutes against 79 for pass 1. A pass that finds no
  miss keeps the route as it is (commit 84f0566), so that a clean route costs only the extraction and the check.
- The crossing lost 46 to 55 ps in each pass between the repair's estimate and the extracted route, so the flow's 940 ps bound
  leaves it some 24 ps inside the 1 ns. The flow now bounds it to 860 ps from global route on (commit 732672c).
- In both passes one new cell moved 62 um in legalization. Pass 1 was replayed up to its legalization on top-17's
  routed database with the flow of commit 868df63 (whose constraints bound the crossing to 860 ps, so the replay
  moved 674 um in all against 655 um in the run), with the positions of the new cells written before and after
  legalization. The largest move is again 62.0 um, that of the hold
  buffer ``hold20235`` on a chain repeater's net from the west edge (x = 2.1 um) to the spine (x = 126.1 um), which
  the repair put at x = 64.1 um over a slice and the legalizer moved to the first free site at the spine's west
  edge, next to its load. Five slew buffers of the repair moved 55 to 57 um the same way. A buffer that the repair
  puts over a slice therefore lands at the spine, at the end of the wire and not in its middle. The sign-off run
  met every slew after pass 2, so nothing was changed for it.

  .. code-block:: text

     moved: 61.983 hold20235 BUFx2_ASAP7_75t_R 64.107 313.2 126.09 313.2
     moved: 56.797 wire20174 BUFx2_ASAP7_75t_L 69.672 159.949 126.09 159.57
     moved: 56.528 wire20169 BUFx2_ASAP7_75t_L 69.813 305.929 126.09 306.18
