Floorplan and scan check
========================

``flow/check_floorplan.tcl`` reads the slice's floorplan and placed databases and the flow
settings, and holds them to the targets of the specification: 53% starting utilization, a
clear keep-out of at least 2 um around every SRAM, functional pins on the east edge and scan
pins on the west edge, supply pins on M6, the record SRAM mirrored (MY) in the south-west
corner, the rings on the north edge as MY R0 MY R0 with a pin channel in each pair, 16 chains
of at most 400 flops from ``scan_in[i]`` to ``scan_out[i]`` on one clock, every flop scanned,
and nothing above M6.

On slice-03 all 13 checks pass:

.. code-block:: text

   PASS utilization_start          52.90% of a 14935.1 um2 core
   PASS pin_sides                  489 east, 32 west, 48 supply shapes
   PASS chain_length               longest 349 flops
   PASS chain_coverage             5569 of 5569 scan flops on chains, 0 flops without scan
   13 passed, 0 failed

``FLOORPLAN_FAULT`` plants one fault in memory before the checks, and ``make
check-floorplan-faults`` runs each and passes only if the check fails on every one. All seven
were caught on slice-03, each by the check it aims at and with a non-zero exit:

.. code-block:: text

   fault utilization: FAIL utilization_setting        setting 0.60, target 0.53
   fault keepout: FAIL halo_clear                 1 cells inside a keep-out {counter_select\[0\]$_DFF_P_ by u_record_ram/u_sram}
   fault orientation: FAIL macro_placement            5 SRAMs record SRAM is R0, not MY
   fault pin_side: FAIL pin_sides                  489 east, 32 west, 48 supply shapes {upd_valid off the east edge}
   fault chain_break: FAIL chain_coverage             5221 of 5569 scan flops on chains, 0 flops without scan
   fault chain_break: FAIL chain_ends_clocks          ... chain 5 does not end on scan_out[5] ...
   fault chain_length: FAIL chain_settings             settings 16 chains of at most 420, target 16 of at most 400
   fault layer: FAIL layers_setting             signals M2 to M7, limit M1 to M6

The first version of the orientation and pin-side faults stopped the script with a Tcl error
(a FIRM instance cannot be turned, and a pin box cannot be moved in place) instead of failing a
check. The faults now unfix the SRAM before turning it and rebuild the pin, so each is caught by
the check it aims at.

Fixed slice outline
-------------------

From commit 058d18e the slice outline is a setting (121.392 x 133.920 um, the size that the frozen RTL gave at 53%)
and no longer follows the synthesized area, so the check of the utilization setting went and the utilization fault
now adds 900 um2 of cells to the measured floorplan instead. In the CI run of that commit (a fresh clone, 493 s) the
12 checks pass and every fault is caught:

.. code-block:: text

   PASS utilization_start          52.88% of a 16010.9 um2 core
   PASS chain_length               longest 367 flops
   PASS chain_coverage             5871 of 5871 scan flops on chains, 0 flops without scan
   12 passed, 0 failed
   fault utilization: FAIL utilization_start          58.50% of a 16010.9 um2 core
