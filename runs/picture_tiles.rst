Tile drop, position widths and PLL pins
=======================================

Four faults of the RTL were shown at the ports with legal input, and a
fifth in the PLL's abstract. Each RTL fault now has a bench test, and each
test was run on the RTL before the mend (commit 8f6b49f) and failed there.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench test
     - On the RTL before the mend
   * - A lane hit tiles fetched for the previous picture, since only a
       core reset cleared its tags
     - ``test=series``, case ``picture`` (CTU (0, 0) of two pictures with
       their own reference samples, no reset between)
     - result 20 mismatch: merge index 1 and merge cost 93,173 received,
       merge index 0 and cost 3,313 expected
   * - Tile rows past 511 wrapped to the top of the picture, since ``ty``
       held 10 bits
     - case ``reach`` (64x2160, CTU (0, 16), vectors of 2,040 and 1,000
       rows down)
     - requests for tile (0, -512) and (0, -511), which no candidate
       reads; no result in 20,000 cycles
   * - CU positions past 4,095 samples wrapped, since the candidate word
       held an 8-bit CU column and row
     - cases ``wide`` (6864x64, CTU (53, 0)) and ``tall`` (64x4379, CTU
       (0, 33))
     - a request for tile (56, -1) and for tile (-1, 16), which no
       candidate reads
   * - The PLL pins followed the control registers until a ``clk_ring``
       edge after both resets fell, so they showed a scan pattern's ratio
       when test mode ended
     - ``test=testmode`` (both resets between ring clock edges, with
       ``clk_ring`` stopped, and ``test_mode`` falling 0.5 ns after them)
       and a pin monitor in every run
     - PLL pins reset 0, div_ref 1, div_fb 127 with both resets low,
       expected reset 1, div_ref 2, div_fb 21

The failures of ``reach``, ``wide`` and ``tall`` were read with the
bench's request decoding set to the old 10-bit ``ty``. The model's tile
traffic now drops every tile at a CTU header of column 0, so on the old RTL
the ``history`` and ``resets`` runs also fail, on their lane miss counts
(for example 136 128 108 124 124 132 received, 144 136 112 128 128 136
expected in ``history``).

Mend
----

- Tile drop: the first CU after a CTU header with CTU column 0 starts
  once the miss arbiter holds no request, and carries a drop bit in its
  candidate word. Each lane waits until none of its fills is open, then
  marks every slot empty and restarts allocation at slot 0
  (doc/plan.rst, Tile cache).
- Widths: the tile identifier is 25 bits with a signed 12-bit ``ty``, and
  the candidate word carries a 9-bit CU column and row, so every position
  that the registers allow reaches the cache unclamped (doc/interface.rst,
  Tile request and Candidate).
- PLL pins: the power-up reset, which asserts at once, forces ``reset``
  and the dividers as ``test_mode`` does. The registers are unchanged.
- PLL abstract: M4 to M6 are obstructed over the whole body. In a routing
  test of the PLL with the top's grid, the old abstract let four pins be
  reached through its notch with VIA45 inside the body; the new one routed
  all 15 pins from outside with 0 violations.

After the mend
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Bench, engine and lane
     - 16 and 14 runs pass
     - 17 and 15 runs pass; the engine's runs take 42 s, over the 40 s
       past which the tool notes that gatesim and mutants slow down
   * - Coverage, lines and branches
     - engine 99.75% and 99.30%, lane 99.65% and 99.02%
     - engine 99.75% and 99.19%, lane 99.65% and 98.79%
   * - Mutants caught
     - engine 27 of 30, lane 26 of 30
     - engine 27 of 30, lane 26 of 30
   * - Two-cycle paths (``make multicycle``)
     - 339 list and 664 winner captures
     - 477 list and 940 winner captures, no change
   * - History loop, history write
     - 9 cycles, 11 of 16
     - 9 cycles, 11 of 16
   * - Workload CTU, cycles and fill beats
     - 67,171 and 34,240
     - 67,375 and 34,208
   * - Lane, synthesized cells
     - 49,038
     - 50,059
   * - Engine, synthesized cells (logic cells in the size check)
     - 53,133 (50,394)
     - 54,564 (51,633)

The workload's CTU took 204 cycles more. The same RTL with the old PLL
control gives 67,171 again: the pins' hold from the power-up reset moves
the PLL's start, and with it the bench's random cache timing.

The engine's three surviving mutants are the three of
runs/bench_mutants.rst that no run can reach (a tail count bit,
``second_list`` and bit 9 of the CU count). The lane had four, and one of
them now has a test. The other three cannot be reached by any input that
the interface allows.

.. list-table:: Lane survivors
   :header-rows: 1

   * - Mutant
     - Now
   * - ``interpolator.sv:266``, ``push`` inverted in the window's
       next-pass term
     - Caught by the lane run ``test=cycles,case=resident``. The window
       then toggles in cycles without a push, so both passes of a stripe,
       pushed three cycles apart, can get the same window, and the
       second-list pass starts its lead-in only when the first pass ends.
       Two of the four 16x16 CUs of the second pass came 393 cycles after
       the previous result (turnaround 137, at most 64), against 302 and
       306 on the RTL.
   * - ``interpolator.sv:101``, ``read_count != 0`` stuck at 1 in
       ``read_issue``
     - Cannot be reached. The wait for a window that its previous pass
       still holds never acts. The pass queue holds two passes and the
       passes that read tiles take the two windows in turn, so the
       previous pass of a window is two reading passes back. It has left
       the queue, and released the window, before the next pass of that
       window can enter.
   * - ``tile_cache.sv:251``, bank 1's stage parity inverted
     - Cannot be seen at the ports. A fill can count as complete while its
       beat 29 still waits in bank 1's stage, or stay open while the next
       fill's first bank 1 beat waits. The first read of a tile comes at
       least five cycles after it completes (tags, pass command, queue,
       read request), after the last reads of the passes ahead. Those come
       at most every other cycle, because the six-row tail credit is full
       by then and the vertical stage takes a row every two cycles. Bank 1
       is therefore free for a cycle, and the beat is written, before the
       tile is read. What is left moves pass starts and slot allocation by
       a few cycles, which the specification leaves open (``MISS_COUNT``
       depends on when fills complete).
   * - ``tile_cache.sv:220``, a beat outside every open fill never leaves
       the fill buffer
     - Cannot be reached. A lane stores only beats with its ``fill_keep``
       set. The miss arbiter passes a beat to the lanes only while its tag
       is in use in the current epoch, with the tile and lane mask of the
       tag's table entry, and every lane in that mask keeps the tile's slot
       open until the fill's last beat is written. A beat of an old epoch,
       or of a tag not in use, is taken and dropped in the spine. Only a
       cache that mixed two fills of one tag, which the interface
       specification forbids (Fill beat), could send a lane such a beat.

The ``resident`` case (tests/cases/README.rst) keeps every candidate
bi-predicted and every tile of the 16x16 CUs held. The ``cycles`` test runs
it twice and holds the second pass to the turnaround limit. It adds one run
to the lane bench, which now has twelve, and 1.5 s. The lane's runs took
64 s in all on the loaded machine (``signoff run signoff/merge_lane.toml
--only bench``, 16 of 16 items passed). The engine bench already has the
twelve runs that the tool allows, so the run is in the lane bench only.
``signoff run signoff/merge_lane.toml --only mutants`` then caught 27 of 30
(90.0%, at least 85%) and 20 of 20 in control, against 26 of 30 before.

For the three that remain, a copy of the RTL with probes (not kept) counted
the conditions in the twelve lane runs, in the engine's ``history`` run and
in eight more runs under stalls, back-pressure and storms. A first read
with its window held and a kept beat outside every open fill never
occurred. With the parity mutant in all six lanes every run passed, and no
read met an unwritten stage beat of a completed tile. The longest run of
bank 1 reads was 15 cycles.

Lane layout
-----------

L12, the lane built by make from the mended RTL, routed with 0 router
markers at +9.9 ps slow setup and +1.3 ps fast hold (flow figures). Its
whole sign-off failed two checks of 29 and passed the other 27:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 230 s
         fail slew/func/SS: 60 pins over; worst _47119_/B 0.3742 ns (at most 0.32), _47802_/A1 0.3741 ns (at most 0.32)
   FAIL  goals        0 of 1 items passed, 0 s
         fail die_area_um2: 29849 (at most 29700)

Every pin over the limit hangs on one net, the select of the bank read
words (``u_cache.data_bank[1]`` through a BUFx6f with 91 loads). Global
route's repair, with 10% of margin, had passed it, and its detailed route
came out longer. The outline follows the synthesized cells, which grew by
2% with the wider tags and fields, and the width took one more step of
0.432 um (146.016 x 204.422 um).

Two flow changes followed. The lane's outline is held within the
specification's 29,700 um2 (``DIE_AREA_MAX``), so the utilization rises
above 52% where the cells outgrow the estimate, and this lane keeps the
release's 145.584 x 203.818 um. A new ECO stage (flow/eco_lane.tcl) mends
slew and load on the extracted wires with 25% of margin and routes every
net again inside the global route of the unchanged ones, with the steps
that the top's ECO uses (flow/eco_common.tcl). A first version that kept
the wires of unchanged nets and routed only the changed ones reported
1,071,713 markers at 70% of the router's first pass and was stopped.

On L12's routed database the ECO stage mended 10 nets with 17 buffers and
2 resized cells (29 nets changed), routed with 0 markers in about 30
minutes, and its finish showed no slew, load or fanout violation, with
+9.6 ps slow setup and +1.4 ps fast hold.

L13 is the lane built again with both changes. Its outline is
145.584 x 203.818 um (29,673 um2). Detailed route left -2.4 ps of slow
setup on the extracted wires, on the paths from ``fill_valid`` to the
fill buffer's clock gate enables (the gates are clocked 171 ps before the
port registers' mean, and the path has seven cells). Global route's repair
had left the same paths at -25.7 ps, and the ECO's setup repair, with and
without SLVT, found no move (RSZ-0062). The ECO added 20 buffers for slew
and 45 for hold, and routed with 0 markers. The finish read -0.9 ps slow
setup (3 endpoints) and +8.9 ps fast hold with no slew, load or fanout
violation. Sign-off's timing of the same database passes: slack 36 of 36
(+1.2 ps setup, +8.8 ps hold) and electrical 13 of 13
(``signoff run --only slack,electrical``).

L13's whole sign-off passed 28 checks and failed one, clocks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 922 s
         fail slew/func/TT: 67.725 ps (at most 60), u_cache.data_bank[1]$_DFF_P_/CLK; 3 of 10477 pins over

The ECO routes the clock leaves again with the rest, and on its new route
the leaf of ``data_bank`` read 82.2 ps at the slow corner, where L12 had
passed. The lane ECO now gives the far registers of each clock leaf over
70 ps at the slow corner a buffer of their own before the repair, with the
top ECO's leaf split (moved into flow/eco_common.tcl). Run L14 is L13's
routed database through that ECO.

L14 is L13's routed database through the lane ECO with the leaf split (3
leaves split, 20 buffers for slew, 45 for hold, 0 router markers). Its
finish read +0.4 ps slow setup and +6.9 ps fast hold with no slew, load
or fanout violation, and its whole sign-off (make signoff's lane part)
passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed, 1127 s
   SIGNOFF PASS merge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: L14 at sign-off
   :header-rows: 1

   * - Figure
     - Result
   * - func SS setup, func FF hold
     - +2.8 ps (``fill_valid`` into a fill buffer gate's enable), +6.9 ps
   * - port skew at SS, clock slew at TT
     - 30.4 ps, 53.4 ps
   * - static IR drop
     - VDD 0.22%, VSS 0.20%
   * - power on the bench's workload
     - 32.4 mW (the SRAMs' share assumed)
   * - outline, utilization
     - 145.584 x 203.818 um (29,673 um2), 52.3%
   * - mutants caught, all and control
     - 86.7%, 100%

Top
---

T19 is the top from the mended RTL with L14's views, started by
``make signoff`` from synthesis, with placement and the tree on 8
threads. Its first steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - 1_synth to 3_scan
     - 569
     - 54,564 synthesized cells
   * - 4_gpl, 4_place
     - 1,190, 679
     - -0.9 ps slow setup after placement repair, 71.0% utilization,
       83,202 cells
   * - 4_cts_tree
     - 400
     - top registers 808.8 to 855.6 ps at SS (median 831.4), lane clock
       pins 517.7 to 526.5 ps; before repair -294.5 ps func slow setup
       (818 failing), -123.8 ps slow hold, -113.6 ps fast hold

The worst fast hold before repair is the north input ``ref_fill_valid``
into ``fill_offered``, whose clock arrives 106 ps after that of the
reference register, the known north input case (runs/top_north_clock.rst).
The worst setup endpoint before repair, read on placement estimates of
``4_cts_tree.odb``, is the enable of the fill head's clock gate
(``u_fill_head_gate``) from ``fill_offered``, -294.5 ps: the gate sits in
the middle column's tree and is clocked 369 ps before ``fill_offered`` in
the north group, and the net from the north port region to it runs
through four placement buffers with 335 ps of delay. The next are the
neighbour store's entry gates (-159.1 ps and less) and the miss arbiter's
``head_select`` (-121.9 ps). The tree's first setup repair brought func
slow setup to -50.5 ps (270 failing endpoints; T17 read -50.1 ps after
its whole repair), with hold at -110.7 ps slow and -107.5 ps fast before
the hold repair.

That repair was stopped with its session and ran again whole from
``4_cts_tree.odb`` (4_cts, 3,851 s). Its end:

.. code-block:: text

   report: 4_cts utilization 71.3%, 89551 cells, 10530.8 um2, SLVT 0.0%
   report: 4_cts func slow setup WNS -47.0 ps TNS -3415.4 ps, 242 failing
   report: 4_cts func slow hold WNS -50.3 ps TNS -483.8 ps, 72 failing
   report: 4_cts func fast hold WNS -81.4 ps TNS -4467.4 ps, 136 failing
   report: 4_cts shift fast hold WNS -76.1 ps TNS -209.7 ps, 3 failing

The hold repair's last endpoint was ``fill_offered`` (-83.9 ps after 930
buffers), the north input case again.

The rest of T19's build, with make's defaults (8 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - 5_1_grt
     - 2,514
     - no overflow; -85.0 ps func slow setup before repair, -63.1 ps
       after it (285 failing), -51.2 ps func fast hold, -53.1 ps shift
       fast hold
   * - 5_2_route
     - 2,123
     - 0 router markers; extracted, -63.3 ps slow setup (137 failing),
       -69.3 ps fast hold (137 failing)
   * - 5_3_eco
     - 6,193
     - 15 clock leaf splits on 12 nets, 103 slew buffers, setup repair to
       0.0 ps on the nets' estimates, 322 hold buffers; 4,575 nets
       changed and 68,640 kept, 0 router markers

This is the first top run of the ECO with its steps in
flow/eco_common.tcl. The leaf splits took setup from -63.3 to -83.9 ps
before repair, and the fill head's clock gate enable was again the worst
endpoint of its SLVT pass (-83.1 ps to -3.4 ps). The hold repair ended on
``u_request_valid_port`` at -71.5 ps, the north input case.

The finish (6_final, 1,086 s) reads, on the extracted wires with each
corner's SPEF:

.. code-block:: text

   report: 6_final slow setup WNS -30.6 ps TNS -615.8 ps, 63 failing
   report: 6_final slow hold WNS -26.8 ps TNS -755.3 ps, 55 failing
   report: 6_final fast hold WNS -62.8 ps TNS -5234.3 ps, 136 failing
   report: 6_final utilization 71.3%, 90273 cells, 10613.8 um2, SLVT 0.0%

Flat timing of T19 with L14 (``make flat-timing``, 457,027 cells, no
unannotated net):

.. code-block:: text

   mode   corner    cells  setup WNS   setup TNS  fails  hold WNS   hold TNS  fails
   func   slow     457027      -30.6      -628.1     64     -17.9     -333.7     42
   func   fast     457027      146.7         0.0      0     -52.3    -4119.0    223
   shift  slow     457027      170.9         0.0      0     -21.5      -45.4      3
   shift  fast     457027      509.2         0.0      0     -51.1     -141.4      3

The PLL's lock path has 627.2 ps of setup slack at the slow corner. These
misses are the top's own, as in release 1.0 (-71.1 ps setup, -78.4 ps fast
hold there).

The other project checks pass on main: four-state (843 checks), history
loop (9 cycles), history write (11 of 16), multicycle (477 list and 940
winner captures), scan shift of L14 (5 chains, longest 2,601 flops) and
of T19 (29 chains, longest 2,634 flops), lane and top target checks, bump
sources, pin orders (the top's is unchanged) and SLVT share (9 of 72,258
cells in T19). The views of both levels were written, and doc/budgets.rst
was generated from them.

T19's whole sign-off (``signoff run signoff/merge_engine.toml -j 8``)
was started on its GDS beside the views. The groups that had ended when
this record was written:

.. code-block:: text

   PASS  lock, design, equiv, structure, bench, coverage, rtl, gatesim,
         mutants, grid, crossings, placement, parasitics, corners, lvs
   OPEN  size         1 of 2 items passed (51,633 logic cells, bar 48,000)
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 9 pins over; worst wire30838/A 0.3395 ns (at most 0.32)
   OPEN  slack        35 of 42 items passed
           fail setup/func/SS: -0.03058 ns, u_candidate_loop.u_neighbour_store.fetch_select[15]
                to u_candidate_loop.u_merge_list.eligible[4]; 63 of 23607 endpoints miss
           fail hold/func/SS: -0.017903 ns, ref_fill_data[91] to fill_word[91]; 42 miss
           fail hold/func/FF: -0.052263 ns, ref_req_ready to u_request_valid_port; 136 miss
           fail hold/shift/FF: -0.057137 ns, ref_req_ready to u_request_valid_port; 136 miss

Setup is 40.5 ps better than release 1.0's and 5 ps worse than T17i's, and
its misses are the candidate loop's one-cycle paths again. Fast hold is
26.1 ps better than the release's, on the same north inputs. The nine
slew pins are new against the release; the nets were not looked into.
drc, clocks, routing, power and ir had not ended, so the top has no
verdict from this run, and ir-split and frame-time, which read its
report, were not run.

PLL dividers under the power-up reset
-------------------------------------

T19's RTL forced the PLL's ``reset`` pin and its divider pins from one
signal, ``test_mode`` or the power-up reset. When both reset ports fell
while the PLL ran at another ratio, ``reset`` rose and the dividers moved
to 2 and 21 in the same instant, and the bench's pin monitor accepted a
divider change together with the rise of ``reset``.

The monitor now fails a divider change unless ``reset`` was 1 before that
instant and is 1 after it, checks ``reset`` at 1 whenever both resets are
low, and checks 2 and 21 after each ``clk_ring`` edge under both resets.
``test=testmode`` has a new step: the PLL started at dividers 1 and 10
(1.0 GHz), then both resets with ``clk_ring`` running. On the RTL of
commit 61038e5 that run fails three times, once in each step that takes
both resets while the PLL runs:

.. code-block:: text

   ERROR at   698.301 ns: PLL dividers changed from 3 and 4 to 2 and 21, with reset 0 before and 1 after
   ERROR at  1401.301 ns: PLL dividers changed from 1 and 10 to 2 and 21, with reset 0 before and 1 after
   ERROR at  2098.301 ns: PLL dividers changed from 3 and 4 to 2 and 21, with reset 0 before and 1 after

Mend: ``reset`` is forced by ``test_mode`` and the power-up reset, the
dividers by ``test_mode`` alone. Under the power-up reset they follow the
registers, which the next ``clk_ring`` edges reset to 2 and 21 with
``reset`` held; at power-on and at the end of test mode they change only
while ``reset`` is 1. With the mend the engine's bench passes 17 of 17
(``signoff run --only bench``, 70 s of runs), with the same workload
figures (67,375 cycles for the CTU, 34,208 fill beats). The engine's
function groups (``--only lock,design,bench,coverage,mutants``) pass:
coverage 99.75% of lines and 99.19% of branches, mutants 27 of 30 and 20
of 20 in control, the same three survivors as above. The four-state reset
simulation passes its 843 checks.

T19 and its flat timing are from the RTL before this mend, which changes
the select of the divider pins' multiplexers, so the top is built again.

Both levels from the current RTL
--------------------------------

L15 is the lane built by ``make lane-gds lane-views`` from an empty
build/, with the RTL, flow and constraints of commit 61038e5 (the
dividers' mend touches only the top). It gives L14's figures again:

.. code-block:: text

   report: 6_final slow setup WNS 0.4 ps TNS 0.0 ps, 0 failing
   report: 6_final slow hold WNS 22.6 ps TNS 0.0 ps, 0 failing
   report: 6_final fast setup WNS 182.3 ps TNS 0.0 ps, 0 failing
   report: 6_final fast hold WNS 6.9 ps TNS 0.0 ps, 0 failing
   report: 6_final utilization 52.3%, 68567 cells, 9109.1 um2, SLVT 0.0%

Its steps took 110 s (synthesis), 323 and 230 s (placement), 369 s (tree),
2,397 s (global route), 1,774 s (detailed route), 2,539 s (ECO), 248 s
(finish) and 229 s for the views, one corner a session. Its whole
sign-off at commit 43eaf59 (``signoff run signoff/merge_lane.toml -j 4``,
3,268 s):

.. code-block:: text

   figures: bench_fill_beats=34208 bench_ctu_cycles=67375 bench_bottom_ctu_cycles=63634 synth_cells=49600
            die_area_um2=29673 cell_area_um2=8979.5 power_mw=32.391 setup_slack_ns=0.002755 hold_slack_ns=0.006904
   SIGNOFF PASS merge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

T20 is the top of commit 43eaf59, built by ``make top-gds`` from
synthesis with L15's views (8 threads, make's defaults). Its ECO was
started twice: the first start was stopped with its session three
minutes in, and the second ran whole from ``5_2_route.odb``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - 1_synth to 3_scan
     - 562
     - 54,565 synthesized cells
   * - 4_gpl, 4_place
     - 1,400, 721
     - +0.9 ps setup after placement repair, 71.0% utilization, 83,128
       cells
   * - 4_cts_tree, 4_cts
     - 506, 2,376
     - -52.9 ps func slow setup (189 failing), -80.6 ps func fast hold
       (136 failing)
   * - 5_1_grt
     - 2,656
     - no overflow; -83.8 ps func slow setup before repair, -60.3 ps after
       it (410 failing), -68.4 ps func fast hold
   * - 5_2_route
     - 1,875
     - 0 router markers; extracted, -63.6 ps slow setup (264 failing),
       -78.1 ps fast hold (127 failing)
   * - 5_3_eco
     - 4,627
     - 17 clock leaf splits on 12 nets, setup repair to 0.0 ps on the
       nets' estimates, 145 hold buffers; 3,216 nets changed and 69,402
       kept, 0 router markers
   * - 6_final, 6_gds
     - 826, 44
     - as below

The finish reads, on the extracted wires with each corner's SPEF:

.. code-block:: text

   report: 6_final slow setup WNS -36.0 ps TNS -461.7 ps, 46 failing
   report: 6_final slow hold WNS -20.6 ps TNS -506.2 ps, 52 failing
   report: 6_final fast setup WNS 153.9 ps TNS 0.0 ps, 0 failing
   report: 6_final fast hold WNS -46.7 ps TNS -4118.2 ps, 136 failing
   report: 6_final utilization 71.3%, 89676 cells, 10552.9 um2, SLVT 0.0%

Against T19, setup is 5.4 ps worse and fast hold 16.1 ps better at the
finish; the misses are the same two kinds as T19's.

The project checks that do not read the top's sign-off report, flat timing
aside, pass on L15
and T20: four-state (843 checks), history loop (9 cycles), history write
(11 of 16), multicycle (477 list and 940 winner captures), scan shift of
L15 (5 chains, longest 2,601 flops) and of T20 (29 chains, longest 2,634
flops), lane and top target checks, bump sources, pin orders (both
unchanged) and SLVT share (7 of 71,661 cells in T20). The views of both
levels were written, one corner a session, and doc/budgets.rst was
generated from them (clk_core insertion 774.2 ps at SS, 601.9 ps at TT,
501.4 ps at FF).

T20's whole sign-off (``signoff run signoff/merge_engine.toml -j 8``,
7,538 s, started on its GDS beside the views and the project checks):

.. code-block:: text

   PASS  lock, design, equiv, structure, bench, coverage, placement, gatesim,
         rtl, mutants, crossings, grid, parasitics, corners, macros, lvs, drc,
         constrained, sdc, exceptions, power, ir, routing, levels, goals
   OPEN  size         1 of 2 items passed (51,633 logic cells, bar 48,000)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst u_candidate_loop.u_cost_select.u_winner_gate.u_icg/SE 0.3634 ns
                (at most 0.32), output30417/A 0.3343 ns (at most 0.32)
   OPEN  slack        36 of 42 items passed
           fail setup/func/SS: -0.036048 ns, u_candidate_loop.u_neighbour_store.fetch_select[33]
                to u_candidate_loop.u_merge_list.b1_same[3]; 62 of 23607 endpoints miss
           fail hold/func/TT: -0.015196 ns, ref_fill_data[74] to fill_word[74]; 68 miss
           fail hold/func/FF: -0.027621 ns, ref_req_ready to u_request_valid_port; 136 miss
           fail hold/shift/SS: -0.00913 ns, ref_fill_data[74] to fill_word[74]; 19 miss
           fail hold/shift/TT: -0.023137 ns, ref_fill_data[74] to fill_word[74]; 134 miss
           fail hold/shift/FF: -0.033448 ns, ref_req_ready to u_request_valid_port; 136 miss
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row merge_engine:clocks: remove the row
   OPEN  record       13 of 18 items passed
   SIGNOFF FAIL merge_engine (not signed off): 25 passed; failed: clocks; open: size, slack, electrical, record

Every clock item passes: port skew of ``clk_core`` 26.5 ps at SS, 32.2 ps
at TT and 46.0 ps at FF against 47.6 ps, clock slew 45.3 ps at TT. The
clocks row of signoff/pending, from release 1.0, is taken out; with it
gone, ``signoff run --only clocks,electrical`` on T20 passes clocks, 16 of
16 items (3,989 s), and keeps electrical open on the same 3 pins. The static
drop at the bumps is VDD 1.24%, VSS 1.17% and VDDA 0.41% on 211.2 mW;
drc ran on 562 of the 2,808 windows. Func SS hold and output setup pass.

Setup is 5.4 ps worse than T19's, on the same candidate loop paths. Fast
hold is 24.7 ps better than T19's and 6.4 ps better than T17i's, on the
same north inputs. The three slew pins were read in ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew at SS
     - Net
   * - ``u_cost_select.u_winner_gate.u_icg/SE``
     - 363.4 ps
     - a branch of ``test_scan_enable``: one BUFx16f drives 48 scan flops
       of the history and the temporal candidate, the clock gate and two
       buffers
   * - ``output30417/A``
     - 334.3 ps
     - a BUFx16f at y 199.5 um to the output buffer of a south port at
       y 4.3 um, 195 um of wire with no repeater
   * - ``wire30884/A``
     - 325.3 ps
     - a max-length BUFx24 at (211.1, 186.3) um to a BUFx16f at (62.0,
       91.0) um, 244 um apart

The ECO's slew repair works on estimates with 25% of margin and had left
them; no ECO was run on these nets after the finish.

Project checks that read the top's report, and flat timing:

.. code-block:: text

   flat timing: mode   corner    cells  setup WNS   setup TNS  fails  hold WNS   hold TNS  fails
   flat timing: func   slow     456430      -36.0      -496.5     62       2.5        0.0      0
   flat timing: func   fast     456430      137.5         0.0      0     -27.6    -1761.9    205
   flat timing: shift  slow     456430      209.1         0.0      0       2.0        0.0      0
   flat timing: shift  fast     456430      562.9         0.0      0     -27.0      -73.7      3
   flat timing: FAIL, 3 faults
   ir split: VDD: lane 0.221% + top 1.238% = 1.459% (at most 2%)
   ir split: VSS: lane 0.203% + top 1.170% = 1.373% (at most 2%)
   ir split: VDDA: top 0.414% = 0.414% (at most 2%)
   frame time: parity swapped, 30 x (16 x 67,375 + 63,634) = 34,249,020 cycles over two frames, 17,124,510 a frame (17.125 M) against 17,500,000
   frame time: PASS, 375,490 cycles a frame to spare

Flat timing's PLL lock path has 623.8 ps of setup slack at the slow
corner. Its misses are the top's own.
