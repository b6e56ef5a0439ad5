Slew on the ECO's route
=======================

T20's whole sign-off left three pins over the 320 ps slew limit
(picture_tiles.rst, Both levels from the current RTL): the SE pin of the
winner clock gate at 363.4 ps, on a ``test_scan_enable`` branch that one
BUFx16f drives to 48 scan flops, and two repeater wires of 195 and 244 um.
The ECO (``flow/eco_top.tcl``, ``flow/eco_lane.tcl``) runs
``repair_design`` once, on placement estimates with 25% of margin, before
its setup and hold repair and before the changed nets are routed again.
Nothing looked at slew on the new route, so a net that the later repair
or the new route changed could come out over the limit.

Mend
----

A stage ``5_4_drv`` (``flow/eco_drv.tcl``) now runs at both levels between
the ECO and the finish. It writes the ECO's database unchanged, extracts
its route, reads the func and shift modes at the slow and fast corners,
writes the pins over the slew, capacitance and fanout limits to
``reports/5_4_drv_*_drv.rpt`` and runs ``repair_design`` at a 10% margin.
Where that changes a net, every signal net is routed again inside its
guides (the unchanged nets keep theirs, as in the ECO), the database is
written again, and the new route is extracted and checked. A further pass
runs only while pins remain over the limits, three passes at most.

Extraction rewrites the wires of the database it reads. In a 13 by 15 um
box of L16's ECO database (x 73 to 86 um, y 186 to 201 um), the router's
checker (``drt::check_drc``) found 3 markers before
``extract_parasitics`` and 22,529 after it, most of them rect-only,
shorts to VDD and minimum area on M2. The finish already writes its
database ahead of extraction, and the ECO routes every wire again after
it. The first text of ``flow/eco_drv.tcl`` wrote its database after
extracting, and L16's first finish carried those wires (below).

Two trials on L16's ECO database at a 30% margin, which changed 15 cells
and 24 nets, both with that first text:

.. list-table::
   :header-rows: 1

   * - Route after the repair
     - Router
     - Outcome
   * - only the 24 nets, around the wires of the others
     - 670,745 violations at 30% of the first pass (the lane's first
       detailed route: 2,511)
     - stopped after 5 minutes of that pass
   * - every signal net inside its guides
     - 8,373 violations after the first pass (the lane's first detailed
       route: 8,158)
     - stopped in the second pass, to free its threads

The kept wires of the first trial were the rewritten ones, which most
likely explains its count; it was not tried again with the wires as
routed, since by the time the stage repairs, the wires in memory have been
rewritten. The stage therefore routes every net inside its guides.

L16
---

L16 is the lane built by ``make top-gds`` from an empty build/. Its steps
took 151 s (synthesis), 335 and 259 s (placement), 443 s (tree), 2,875 s
(global route), 3,081 s (detailed route), 4,277 s (ECO), 442 s
(``5_4_drv``) and 369 s (finish). Everything up to the ECO gives L15's
figures again, and the new stage found nothing to mend:

.. code-block:: text

   report: 5_4_drv_in pins over the slew, capacitance and fanout limits: 0
   eco: 0 cells new, resized or moved, 0 nets changed
   report: 5_4_drv pass 1 changed 0 nets
   report: 6_final slow setup WNS 0.4 ps TNS 0.0 ps, 0 failing
   report: 6_final fast hold WNS 6.9 ps TNS 0.0 ps, 0 failing
   report: 6_final utilization 52.3%, 68567 cells, 9109.1 um2, SLVT 0.0%

Its first whole sign-off (``signoff run signoff/merge_lane.toml -j 4``)
failed lvs on one item and was stopped:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 383 s
           fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS:
                on M2 at 132.816 55.197 um, on M2 at 128.814 60.363 um, ... and 4 more

Each point is the end of a router wire that closes with a 3 nm step of
extension 0 after a point of default extension, for example net
``_19124_``:

.. code-block:: text

   NEW M2 ( 132489 55125 ) ( 132561 * ) VIA23 ( * 55197 ) VIA23 ( 132810 * ) ( 132813 * 0 ) ;

KLayout's DEF reader joins such a wire into one path, whose only
extensions are those of its first and last points, so the half-width
extension at the inner point (6 by 18 nm) was missing from the GDS. L16's
route has 12 such wires, all on M2, and a via covered three of them.
``flow/stream_gds.py`` now splits each joined path into its segments.
From the same DEF, the 12 paths gain their ends, and the top cell's XOR
against the earlier GDS is empty on every other layer. L15 passed this
item.

The second whole sign-off, on the new GDS, had passed 22 groups, lvs
(7 of 7), slack (36 of 36), electrical (13 of 13) and clocks (16 of 16)
among them, and failed routing, when it was stopped (mutants, gatesim,
drc and ir had not ended):

.. code-block:: text

   FAIL  routing      5 of 21 items passed, 2916 s
           fail rules/Corner_Spacing/M3: 2951 ...
           fail rules/Lef58EolKeepOut/M3: 15 ...

These were the extraction's rewritten wires above, written into
``5_4_drv.odb``. With the stage mended, ``5_4_drv``, the finish, the GDS
and the views were built again from the same ECO database.

The new ``5_4_drv.odb`` holds the ECO's wires as routed: the probe box
reads 3 markers again, as in ``5_3_eco.odb``. The finish gives the same
figures as before. ``make lane-gds`` kept the GDS of the first finish,
though, since the finish's DEF was a target without a recipe, whose new
date make did not read. A third sign-off found the mismatch:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 418 s
           fail gds/wires: 67765 wires, vias or pins of the database are missing from the GDS

The finish's DEF, netlist and SPEF are now one grouped target of its
recipe at both levels (a toy makefile shows the GDS made again after a
new DEF with the grouped rule, and left alone with the old one). The GDS
was streamed again from the new DEF, with 12 joined wires split, and
that sign-off was stopped. The views came out the same as before: the LEF, the netlist and the mode SDCs
byte-identical, the SPEF apart from its date line, and each Liberty with
the same lines in another order (two ``timing()`` groups of
``rst_core_n`` swapped). The top's finished steps, built on the earlier
views, were therefore marked up to date with ``make -t`` rather than run
again.

The fourth whole sign-off (``signoff run signoff/merge_lane.toml -j 6``),
on the new GDS and the mended database, had passed 22 groups and failed
none when this record was written:

.. code-block:: text

   PASS  lock, size, structure, design, placement, lvs, equiv, parasitics,
         electrical, slack, corners, bench, grid, crossings, power,
         constrained, clocks, exceptions, sdc, macros, routing, coverage

rtl, gatesim, mutants, drc and ir had not ended, so L16 has no verdict
here; L15, whose flow differs only in the stages above, gave SIGNOFF
PASS.

T21
---

T21 is the top by ``make top-gds`` with L16's views, started from
synthesis with the flow of commit 0b780a3 (8 threads, make's defaults).
Its placement gives T20's figures again (+0.9 ps setup, 71.0%, 83,128
cells). ``make top-gds`` first stopped at ``4_cts_tree``,
since the lane's fast Liberty was not among the tree's prerequisites and
had not been built; it now is (commit 718ab54). Its tree and repair
(``4_cts``, 796 and 3,530 s) give T20's figures again, and at this
record it was in global route:

.. code-block:: text

   report: 4_cts func slow setup WNS -52.9 ps TNS -2379.4 ps, 189 failing
   report: 4_cts func fast hold WNS -80.6 ps TNS -3070.4 ps, 136 failing
   report: 4_cts utilization 71.3%, 89179 cells, 10490.3 um2, SLVT 0.0%

The ECO, the new stage, the finish and the top's whole sign-off are still
to run, so T20 remains the last finished top.

L17
---

L17 is the lane built again by ``make lane-gds lane-views`` from an empty
build/ with the flow of commit 54934e4 (no flow file has changed since
L16), on a machine whose steps ran about a fifth faster. Its steps took
138 s (synthesis), 279 and 207 s (placement), 369 s (tree), 2,151 s
(global route), 2,396 s (detailed route), 2,918 s (ECO), 308 s
(``5_4_drv``) and 242 s (finish). It gives L16's figures again, and the
new stage again found nothing to mend:

.. code-block:: text

   report: 5_4_drv_in pins over the slew, capacitance and fanout limits: 0
   eco: 0 cells new, resized or moved, 0 nets changed
   report: 5_4_drv pins over the limits at the end: 0
   report: 6_final slow setup WNS 0.4 ps TNS 0.0 ps, 0 failing
   report: 6_final fast hold WNS 6.9 ps TNS 0.0 ps, 0 failing
   report: 6_final utilization 52.3%, 68567 cells, 9109.1 um2, SLVT 0.0%

Its timing views were written one corner a session; their steps print:

.. code-block:: text

   views: ss setup WNS 12.3 ps, hold WNS 13.9 ps
   views: tt setup WNS 131.8 ps, hold WNS 10.7 ps
   views: ff setup WNS 193.6 ps, hold WNS 7.2 ps

Its whole sign-off (``signoff run signoff/merge_lane.toml -j 8``, 1,790 s,
beside the top's placement) passed:

.. code-block:: text

   figures: ... cell_area_um2=8979.5 wire_length_um=3.3327e+05 power_mw=32.391
            setup_slack_ns=0.002755 hold_slack_ns=0.006904 ...
   SIGNOFF PASS merge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench, gatesim and mutant groups ran the bench of commit 54934e4
(bench 16 of 16, gatesim 24 of 24, mutants with the same three survivors
as L15).

T22
---

T22 is the top by ``make top-gds`` with L17's views, started from
synthesis. Its placement (1,335 and 660 s) gives T20's and T21's figures
again, and at this record it was building its tree:

.. code-block:: text

   report: 4_place setup WNS 0.9 ps TNS 0.0 ps, hold WNS 15.7 ps TNS 0.0 ps
   report: 4_place utilization 71.0%, 83128 cells, SLVT 0.0%

Its tree, route, ECO, ``5_4_drv``, finish and whole sign-off have not
run, so T20 remains the last finished top.
