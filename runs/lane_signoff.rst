Lane sign-off
=============

Run L9 built the lane again from placement with three changes from the
first sign-off checks of L8. The placement step frees the scan enable from
the func SDC's case analysis before ``repair_design``, which then built a
tree of 180 buffers on it, and buffers every port (324 inputs, 111
outputs). The global route step repairs hold with 15 ps of margin in place
of 10, because detailed routing took 8.5 ps of it on L8. The sign-off file
lists ``test_mode`` as an unread input and the ring node's crossings, and
the shift SDC gives ``rst_core_n`` the functional budget of 476 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - L8
     - L9
   * - Global route, slow setup WNS (ps)
     - -5.8
     - -1.9
   * - Global route, fast hold WNS (ps)
     - +8.2
     - +14.2
   * - Detailed route markers
     - 0
     - 0
   * - Detailed route time (8 threads)
     - 4,421 s
     - 2,329 s
   * - Final, slow setup WNS (ps)
     - +7.2
     - +17.2
   * - Final, fast hold WNS (ps)
     - +1.5
     - +4.4
   * - Cells, utilization
     - 67,275, 51.9%
     - 69,822, 52.7%

The whole sign-off, ``signoff run signoff/merge_lane.toml`` on L9 (2,000 s
on four jobs), passed 23 checks, among them drc, lvs, equiv, rtl, structure,
crossings, routing, macros, power (33.6 mW), ir, coverage and mutants.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   fail slew/func/SS: 16 pins over; worst u_interpolator.u_horizontal.reduce_partial[52]$_DFF_P_/D 2.175 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
   fail pending/*: nothing fails under the pending row merge_lane:slack: remove the row
   FAIL  clocks       14 of 16 items passed
   fail slew/func/TT: 71.613 ps (at most 60), u_interpolator.u_vertical.load_tap[51]$_DFF_P_/CLK; 9 of 10396 pins over
   FAIL  gatesim      0 of 20 items passed
   ERROR record       0 of 1 items passed

Every timing item passed in both modes at every corner, the shift mode
included, so the pending row for slack goes. The 16 slow flop inputs all
hang on one TIELOx1 cell that fed 50 constant flop inputs across the lane;
the placement step now gives every tie load a cell of its own
(``repair_tie_fanout``). The nine slow clock pins sit under one leaf buffer
of the tree builder's clusters of 20 flops within 50 um, and the clock tree
step now asks for 16 within 40 um. Both changes are in run L10, which was
still running when this record was written.

Every gate-level run failed at its first clock edge with seeds 2 and 3,
which start every register at random: the bench saw ``ref_req_valid`` and
``ref_fill_ready`` high while ``rst_core_out_n`` was low. Those ports belong
to the engine's RTL around the lane. Its release flops have an
asynchronous reset that is low from time zero, so in simulation no falling
edge clears them, and they keep their random start value until the first
clock edge. The sign-off's gate runs must judge no output before reset has
acted, and the bench's reset-port check judged that first edge, so the
check is what changed. The core port checks are now armed at the first core
clock edge after ``rst_core_n`` has been low for its minimum length (10 ns),
and stay armed for the whole run. The bench starts in test mode and leaves
it as both resets fall, so that the core reset sees an edge even with the
PLL unlocked, and the ring reset check at a ``clk_ring`` edge reads the
reset as it was before the edge. ``--only gatesim`` on the L9 netlists then
passed all 20 runs from every start state (three seeds and all ones). A
port forced active after the checks were armed still failed the bench,
during the power-up reset and during the mid-CU core reset. The record
is written once the lane's other misses are closed.

Run L10
-------

Run L10 rebuilt the lane from placement with both changes: +0.4 ps slow
setup and +6.0 ps fast hold after routing, 69,627 cells at 52.5%. The
electrical, clocks and slack checks were run again on it:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 150 s
   fail slew/func/SS: 9 pins over; worst output11139/A 0.3398 ns (at most 0.32), output11130/A 0.3345 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 150 s
   OPEN  clocks       14 of 16 items passed, 405 s
   fail slew/func/TT: 63.762 ps (at most 60), u_cache.data_bank[1]$_DFF_P_/CLK; 1 of 10396 pins over

The tie cells are gone from the list. Nine pins remain, 20 ps over at
most: two output port buffers, three placement buffers and their flops,
whose drivers reach them over long wires. One clock pin under a leaf buffer
beside the SRAMs is 3.8 ps over at the typical corner. The same pin reads
82.4 ps at the slow corner, so a slow-corner bar of 70 ps stands for about
54 ps at the typical one.

A whole run on L10 (``signoff run signoff/merge_lane.toml -j 4``, 41
minutes) then passed 25 checks, gatesim (20 of 20), drc, lvs, equiv, rtl,
power, ir, coverage and mutants among them, and left three open:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 410 s
   OPEN  clocks       14 of 16 items passed, 1435 s
   PASS  gatesim      20 of 20 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 2226 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN merge_lane (not signed off): 25 passed; open: clocks, electrical, record

The scan shift simulation passed on L10's routed netlist: five chains,
2,580 flops on each core chain, 64 bits through each as sent.

A scripted ECO on the routed database was tried first: extraction, four
leaf buffers sized up, ``repair_design`` with margins (10 buffers on 7
nets), ``repair_timing -hold`` (33 buffers), legalization, then
``detailed_route`` with the other nets' wires kept. The router took up
every net again and reported over a million violations at 70% of its first
pass (against 8,392 at the end of the first pass of L10's own route), and
was stopped. The guides of the new nets had not been written either. The
fixes went into the global route step instead, where they cost no second
detailed route: leaf buffers whose sinks exceed 70 ps at the slow corner
are sized up, and ``repair_design`` runs with 10% slew and load margins.
Run L11 repeated the lane's global route from L10's clock tree with them.
Its first three starts stopped with ``EST-0104`` (inconsistent parasitics
state): a cell replaced inside an incremental route, or outside it with an
estimate following, leaves ``repair_design`` unable to read the wires. The
sizing now comes last in the step, after hold repair, in an incremental
route of its own. L11 was then stopped to leave the machine to the top's
routing, so the lane keeps L10's database and views, and both fixes are
still unproven on the lane.

Run L11
-------

Run L11 repeated the lane's global route, detailed route and final step
from L10's clock tree with the step's new margins and clock leaf sizing
(three leaf buffers sized up): +15.2 ps slow setup, +7.8 ps fast hold, 0
router markers, 69,661 cells at 52.5%. A whole run on it
(``signoff run signoff/merge_lane.toml -D lane=build/merge_lane_l11 -j 6
--record``, 29 minutes) signed the lane off and wrote runs/signoff.csv:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 406 s
   PASS  clocks       16 of 16 items passed, 941 s
   PASS  gatesim      20 of 20 items passed, 1327 s
   PASS  drc          3 of 3 items passed, 1589 s
   PASS  mutants      2 of 2 items passed, 1712 s
   SIGNOFF PASS merge_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top of run T9 still holds the L10 lane, whose views and GDS it was
built with.
