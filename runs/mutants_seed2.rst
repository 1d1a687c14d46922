Slice mutants on a second draw
==============================

The recorded mutant draw of the slice catches 30 of 30, but it put no mutant on some parts of the
datapath that the walks never drive. A second draw (``--seed 2``) caught 24 of 30 on both
revisions, under the bar of 26. Its six survivors were:

.. code-block:: text

   note: survivor 5 (all): rtl/common/cce_clock_gate.sv:13: g_reply_queue[0].u_queue.g_entry[0].u_gate.test_enable stuck at 0 in 'enable | test_enable', in the logic of u_counters.g_counter[6].u_gate.enable_latched
   note: survivor 16 (all): rtl/slice/cce_slice_counters.sv:46: u_counters.cnt_data[10] stuck at 0 (Yosys's $dff, pin Q, bit 10 of 32)
   note: survivor 19 (all): rtl/slice/cce_ring_ram.sv:13: g_reply_queue[0].u_queue.g_entry[0].u_gate.clk inverted at pin rclk of g_ring[3].u_ring_ram.u_sram
   note: survivor 27 (all): rtl/slice/cce_window.sv:53: u_recurrence.u_window.limit_low_i4[24] stuck at 1 in 'row_a & row_c', in the logic of u_recurrence.u_window.low_carry (Yosys's $and, pin B, bit 24 of 30)
   note: survivor 28 (all): rtl/slice/cce_leading_one.sv:36: '!above[LEVELS][bit_index + 1]' stuck at 1 in 'value[bit_index] && !above[LEVELS][bit_index + 1]', in the logic of u_recurrence.u_filter.u_base_reciprocal.u_leading_one.lead
   note: survivor 29 (all): rtl/slice/cce_filter.sv:162: u_recurrence.u_filter.base_lead_i3[13] stuck at 1 in 'base_lead_i3[position] & extended[bit_index + position + 7]', in the logic of u_recurrence.u_filter.scaled

The RTL and the draw stay as they are. Four survivors got new stimulus in the ``delay`` case, and
two cannot be seen at the ports in functional mode.

Causes and new tests
--------------------

Bit 10 of the counter read data (16). The runs that read counters (``classes`` and the three
reset runs) count fewer than 1,024 events of any kind in a slice, so bit 10 of ``cnt_data`` was
never 1 at a read. ``delay`` now reads every counter at idle after its walks. Each slice has then
issued more than 2,048 replies and counted more than 1,024 increases (1,075 to 1,079 in the base
revision, 1,227 to 1,232 in the ECO revision), so bits 10 and 11 are set at a read. The generator
asserts both bits for every slice.

Bit 24 of the low clamp compare (27). Line 53 is the majority term of the carry-save compare of
the partial decrease with the window minimum. With the mutant, bit 24 of the minimum's limit
counts as 1 in one of the three AND terms, which adds 2^25 to the compare sum where the partial
sum has bit 24 set and the carry and the limit have it clear. That only changes the sign when the
product lies less than 2^25 below 256 wmin, so the decrease must end less than 2^17 below the
minimum. The floor walks ended about 2^18 below it, were capped or stayed above it, and of the
other classes only the lift has a limit with bit 24 clear, and it never decreases. A new floor walk
in every slice decreases from 2^20 by factors of 68 and 76, which end at 0xBC000 and 0xB4000 under
the minimum of 0xC0000.

Leading one of the base delay (28). The mutant lets ``lead[20]`` of R(base) follow bit 20 alone, so
a base whose leading one is at 21 or 22 and which has bit 20 set also ORs bits 19 to 13 into the
mantissa. The edge walks stopped at position 19, because the large gradients need delays up to
five times the base. Only the cut walks had such bases, and their gradients stay far from the
cut class's threshold of -1,024.

Bit 13 of the gradient select (29). Line 162 picks bits p + 7 to p + 17 of the product by the
one-hot position p of the base's leading one. The mutant adds product bit 21 to gradient bit 1
whatever p is. It can only raise a gradient by 2, so only a hold at most two below the threshold
can turn, and only if its gradient has bit 1 clear. The edge holds of the walks had gradients of -1, 999 and
-1,001, which all have bit 1 set, a gradient of 0, whose product is 0, and a saturated -1,024,
which does not go through the select.

For 28 and 29 a new walk in every slice takes a random base at every leading-one position from 8
to 22 and lifts the previous delay to 0x700000, which lies inside the edge classes' range in both
revisions. It runs the 0 threshold pairs, the +1,000 and -1,000 pairs where they fit, and two
holds one below the 0 threshold: an edge gradient of 1 at its largest delay, where the product
bits below the selected ones are all set, and up to position 16 an edge gradient of 1,020, with
bits 2 to 9 set and bits 0 and 1 clear.

Survivors that the ports cannot show
------------------------------------

Test enable of counter 6's clock gate (5). ``scan_en`` is 0 in functional use (interface document,
section "Test ports"), and the bench ties it to 0, so ``enable | test_enable`` and ``enable | 0``
are the same signal in every functional cycle. In reset the gate opens through its enable anyway.
A run that raised ``scan_en`` would see the counter step every cycle in the RTL, but in the
netlists the same pin turns every flop into its scan flop's shift path, so such a run would test
behaviour that the RTL does not describe and could not pass the gate-level runs. The test enable's
function is exercised on the netlist by the scan shift check (``make check-scan-shift``), where
every chain, counter 6's flops included, must shift. That check was not run for this record. The
tool's rule for a test pin held at 0 by ``[[inserted]]`` did not set this mutant aside, and its
proof reports a difference in the first frame.

Read clock of ring 3 (19). The ring SRAM reads on the rising edge at the end of an issue cycle,
and the mutant moves the read to the falling edge in its middle. Both see the same word. Writes
land only on rising edges, the read enable is the issue flag, and the issue rule
(``!history_valid[1]``) never issues in two cycles in a row, so the falling edge in the cycle
after an issue, where the match takes the data, reads nothing. The output then holds the same word at every
rising edge where anything samples it, and nothing samples it in the issue cycle itself, since
the I2 registers load only after a valid I1 and ``clear_valid`` needs ``valid_i1``. A core reset
clears the reply queues and the history in the same edge, so it cannot give two issues in a row
either.
The tool cannot use this invariant: it cuts the SRAM out of its proof, which then ends with
"The network is combinational" and a satisfiable miter.

Results
-------

.. code-block:: text

   signoff run signoff/cce_slice.toml --only mutants --seed 2 -j 2 --out build/mut_seed2
   signoff run signoff/cce_slice.toml --only bench,coverage,mutants -j 2 --out build/base_check
   signoff run signoff/cce_slice.toml --only bench,coverage,mutants --seed 2 -j 2 --out build/base_check_seed2
   make eco-sources
   signoff run signoff/cce_slice_eco.toml --only bench,mutants --seed 2 -j 2 --out build/mut_eco_seed2
   signoff run signoff/cce_slice_eco.toml --only bench,coverage,mutants -j 2 --out build/eco_check
   signoff run signoff/pukeko_cce.toml --only bench,coverage,mutants -j 2 --out build/top_check

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - survivors after
   * - ``cce_slice``
     - recorded
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - counter bit 29, issue history reset (control)
   * - ``cce_slice``
     - seed 2
     - 24 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 5, 19
   * - ``cce_slice_eco``
     - recorded
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - counter bit 29, issue history reset (control)
   * - ``cce_slice_eco``
     - seed 2
     - 24 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 5, 19
   * - ``pukeko_cce``
     - recorded
     - not run
     - 27 of 30, 18 of 20
     - started flag, head-slot select, row tap reset; reset synchronizer stage, counter bit 17 (control)

Every bench run passes at the three levels, and the slice's coverage stays at 99.0% of lines (398
of 402) and 97.4% of branches (111 of 114), the ECO slice's at 100%, the top's at 99.4% and 97.8%.
The top's figure of 27 is one below the README's, because its head-slot select of the issue logic
(``cce_issue.sv:86``, in slice 3) survives. It survives the cases before this change as well: the
mutated top's bench passes all twelve runs on the cases of commit cba9230, so the change loses no
catch there.

``delay`` grows from 21,312 to 29,090 model cycles in the base revision and takes about 1.4 s in the
bench. The model tests pass in both revisions (68 each), and
``eco/0002-immediate-decrease-cases.patch`` applies unchanged, with line offsets only.

The gate-level benches that the last sign-off runs compiled (slice-13 from ``make signoff`` of
058d18e, and its ECO revision) were run by hand on the new cases from all four starts. All twelve
base runs and all thirteen ECO runs pass on the routed netlists, and ``delay`` passes on both
synthesized netlists.

Not run: the sign-off command's own gate-level check on the new cases, the scan shift check, and the
top's mutant check on the second draw.
