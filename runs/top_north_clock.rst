North port registers' clock (T17, T18)
======================================

Cause
-----

In T16f the north group (the north port registers at the top of the
channel between lanes 3 and 4, and the miss arbiter's registers at its
bottom) hung on a feed from tap W: the column's 157 um of trunk wire, then
157 um more to the group's root. Wire delay is the same at both corners
(ASAP7 has one set of RC rules) while cell delay is about 1.6 times larger
at SS than at FF, so a branch with more wire than the rest comes late at
FF once the levelling has balanced it at SS. T16f's north registers stood
25 ps after the mean at SS and 38 ps at FF (runs/top_eco.rst).

Fix, T17
--------

``flow/cts_top.tcl`` (6a30773) gives a group that lies away from its tap a
branch of its own from the split point when its distance from the split
differs from a column's 157 um by less than its distance from its tap: a
branch buffer half way and a tap buffer at the group, the same stages and
the same wire as a column. The north core group (157 um from the split)
and the south one (190 um) take it, and four groups of the ring clock.

T17 is T16's placement with this tree and c35af3e's SDC, built by make
with ``-o`` on the placed stages:

.. code-block:: text

   cts: clk_core group north fed from the split over 156.9 um, its tap 156.5 um away
   cts: clk_core group south fed from the split over 190.1 um, its tap 136.7 um away
   report: 4_cts func slow setup WNS -50.1 ps TNS -5029.0 ps, 331 failing
   report: 4_cts func fast hold WNS -55.5 ps TNS -1443.3 ps, 135 failing
   report: 4_cts shift fast hold WNS -54.5 ps TNS -136.4 ps, 3 failing

.. list-table:: After the tree's repair (ps)
   :header-rows: 1

   * - Figure
     - T16c
     - T17
   * - slow setup WNS (failing)
     - -69.6 (380)
     - -50.1 (331)
   * - fast hold WNS (failing)
     - -84.2
     - -55.5 (135)
   * - shift fast hold WNS
     - -100.7
     - -54.5
   * - insertion at SS, least to most
     - 783 to 876 (tree step)
     - 736 to 805 (clock report)

Part of the setup gain is the first two-cycle paths (runs/top_multicycle.rst).

The north port registers' clock arrival against the mean of all 10,372
top registers, read on T17's ``4_cts.odb`` with placement parasitics
(mean 767.3 ps at SS, 492.2 ps at FF):

.. code-block:: text

   u_request_valid_port  slow  +0.2  fast +22.8
   u_fill_ready_port     slow  +0.3  fast +22.8
   fill_offered          slow  -0.7  fast +21.8
   fill_word[73]         slow  -6.3  fast  +2.1
   ref_req_tile[0]       slow +12.1  fast +13.2

The worst hold left after the tree is ``ref_req_ready`` into
``u_request_valid_port`` (-55.5 ps at FF). That register is an
asynchronous-reset port register (``DFFASRHQNx1``) with 25.1 ps of hold at
FF, against 3 to 8 ps for the scan flops. Its leaf buffer stands 125 um
south of it (43 ps of wire at FF), since the group's tree was built from a
root at the group's mean, near the 113 miss-arbiter registers at the
channel's south end.

Trial, T18: the north ports apart
---------------------------------

T18 split the north group at the middle of the north lanes' height: the
12 sinks at the channel's north end (port registers and their clock gates)
as ``north``, fed from the split over 305 um, and the 115 at its south end
as ``north_channel`` (141 um). Its tree alone (4_cts_tree, no repair), the
same reading (mean 795.9 ps at SS, 514.5 ps at FF):

.. code-block:: text

   u_request_valid_port  slow  +4.4  fast +19.5
   fill_offered          slow  +3.2  fast +18.1
   fill_word[73]         slow +19.2  fast +26.2
   fill_word[0]          slow  -3.6  fast +13.2
   ref_req_tile[0]       slow  +6.6  fast +18.9

The taps came 24 ps later (408 against 384 ps at SS), with two more branch
buffers on the split net, and the whole tree 29 ps later, which costs
every port path about 3 ps of derate. The port registers moved by a few ps
either way, and on placement estimates the 305 um branch (whose trunk rule
those estimates do not model) took back what the shorter leaf saved. The
change was not kept; T17 went on to global route.

The north inputs' window
------------------------

The hold buffers that repair puts on the north inputs are ``BUFx2``, about
37 ps at SS for 14 ps at FF, a ratio of 2.6 where the clock's cells are
about 1.6 and wire is 1. Each buffer that mends 14 ps of hold at FF costs
37 ps of setup at SS, so a north input with 122 ps of hold to mend at FF
(``u_request_valid_port``: 89 ps between its late clock and the early mean,
8 ps of uncertainty and 25 ps of hold) needs more setup than the 620 ps
budget leaves. T16g's ECO showed it: ``ref_fill_data`` setup went to
-70.7 ps while ``ref_req_ready`` hold still missed by 34.8 ps.

T17 routed
----------

T17's global route ran with its setup repair bounded at 150 iterations
(``TOP_SETUP_ITERATIONS=150`` on make's command line: at the default 800,
110 iterations had taken 15 minutes) and reached -51.1 ps slow setup and
-29.4 ps fast hold, with 224 hold buffers (the stage's share). Detailed
routing ended with 0 markers:

.. code-block:: text

   report: 5_1_grt slow setup WNS -51.1 ps TNS -5532.2 ps, 369 failing
   report: 5_1_grt fast hold WNS -29.4 ps TNS -1006.7 ps, 134 failing
   report: 5_2_route router markers 0

T17r is that routed database finished without the ECO (``TOP_ECO=0``),
to be read on its own:

.. code-block:: text

   report: 6_final slow setup WNS -56.2 ps TNS -2070.6 ps, 124 failing
   report: 6_final slow hold WNS 16.8 ps TNS 0.0 ps, 0 failing
   report: 6_final fast hold WNS -31.8 ps TNS -1584.3 ps, 136 failing
   report: 6_final utilization 71.3%, 89477 cells, 10469.7 um2, SLVT 0.0%

On the extracted wires the trunk's rule shows: the mean register arrival
fell from 767.3 to 724.7 ps at SS (469.4 ps at FF), and the north port
registers now stand before the mean at SS and after it at FF by about
12 ps each way, a swing of 24 ps where T16f's was 13 ps late to 38 ps late:

.. code-block:: text

   u_request_valid_port  slow -12.5  fast +11.8
   fill_offered          slow -13.2  fast +11.1
   fill_word[73]         slow  +8.4  fast +11.3
   ref_req_tile[0]       slow +26.2  fast +22.5

T17r at sign-off (``signoff run signoff/merge_engine.toml -D
top=build/t17r --only slack,electrical -j 1``, 377abda's SDC):

.. list-table:: Routed tops at sign-off (ps)
   :header-rows: 1

   * - Figure
     - T16g (with the ECO)
     - T17r (no ECO)
   * - func SS setup WNS (endpoints, TNS)
     - -70.7 (200, -3,685)
     - -56.2 (108, -2,001)
   * - func FF hold WNS (endpoints)
     - -34.8 (124)
     - -33.1 (136)
   * - shift FF hold WNS
     - -39.7
     - -38.0
   * - output setup
     - -3.3 (scan_out[3])
     - passes (+3.1, ref_req_tile[41])
   * - pins over the slew limit at SS
     - 2
     - 11 (no repair_design since global route)

T17r's worst setup path is a one-cycle path of the candidate loop,
``u_history_16.g_entry[1].stored[12]`` into ``u_lane_assign.match_q_n``;
its worst hold is ``ref_req_ready`` into ``u_request_valid_port`` as before.

T17's ECO
---------

The ECO stage on T17's routed database (``make build/t17/5_3_eco.odb``,
8df361f's script with 25% slew margin) found no clock feed over 30 ps of
wire, split 11 leaf nets, and in one pass of 2,264 s took setup from
-56.2 ps to +0.1 ps on the extracted wires, with 20 hold buffers; the north
inputs' hold stayed, as repair would not trade their setup:

.. code-block:: text

   eco: 0 clock feed repeaters, 14 leaf splits for 11 nets over 50 ps
   report: 5_3_eco_before_repair func slow setup WNS -56.2 ps TNS -2206.1 ps, 121 failing
   report: 5_3_eco_pass1 func slow setup WNS 0.1 ps TNS 0.0 ps, 0 failing
   report: 5_3_eco_pass1 func slow hold WNS 12.2 ps TNS 0.0 ps, 0 failing
   report: 5_3_eco_pass1 func fast hold WNS -34.6 ps TNS -2060.3 ps, 136 failing
   report: 5_3_eco_pass1 shift fast hold WNS -34.6 ps TNS -102.5 ps, 3 failing

These figures come before the ECO's new route of every net, which took
54 ps of setup back in T16g. The new route of every net ended clean:

.. code-block:: text

   report: 5_3_eco router markers 0

Its finish was stopped at the end of a working session and run again
(``make build/t17/6_final.odb`` with the earlier stages held by ``-o``,
commit 334fe9d, whose changes do not reach the finish). Extracted, the new
route of every net took the setup gain back, and the north inputs' hold
came out 15 ps worse than before the route:

.. code-block:: text

   report: 6_final slow setup WNS -54.9 ps TNS -1125.0 ps, 93 failing
   report: 6_final slow hold WNS 0.9 ps TNS 0.0 ps, 0 failing
   report: 6_final fast setup WNS 143.0 ps TNS 0.0 ps, 0 failing
   report: 6_final fast hold WNS -49.2 ps TNS -1962.3 ps, 136 failing
   report: 6_final utilization 71.3%, 89605 cells, 10499.5 um2, SLVT 0.0%

Against T17r's finish (-56.2 ps setup, 124 failing; -31.8 ps fast hold),
the ECO gained 1.3 ps of setup and halved the setup TNS, and lost 17.4 ps
of fast hold. The new route of every net is the cause: the repair's gain
of 56.3 ps stood on the extracted wires of the old route, and a new global
route gives every net a new path. 

T17 with its ECO at sign-off (``signoff run ... -D top=build/t17``, groups
with their own ``--out``; commit 55d7aa9's SDC and configuration):

.. list-table::
   :header-rows: 1

   * - Figure
     - T17r (no ECO)
     - T17 (ECO, every net routed again)
   * - func SS setup WNS (endpoints)
     - -56.2 (108)
     - -54.9 (81), ``u_miss_arbiter.request_pick[25]`` into ``ref_req_tile[17]``
   * - output setup
     - passes
     - -6.3 ps (``ref_req_tile[41]``, 2 endpoints)
   * - func FF hold WNS (endpoints)
     - -33.1 (136)
     - -53.2 (136)
   * - shift FF hold WNS
     - -38.0
     - -58.1
   * - pins over the slew limit at SS
     - 11
     - 2 (``wire32159/A`` 0.398 ns)
   * - port skew, registers over 47.6 ps
     - not run
     - 5 at FF (``u_core_out`` 76.7 ps), 4 at SS (``u_fill_ready_port`` 49.3 ps)
   * - clock pins over 60 ps at TT
     - not run
     - 8 (``gen_ring_hop[1].count[1]`` 62.0 ps)

corners, parasitics, sdc, constrained and exceptions pass; so do size,
equiv, rtl, structure, crossings, lvs, gatesim (22 runs), lock, design and
levels; goals and record stopped with an error in that group, since they
read figures that only a whole run measures. placement passed; the rest of its layout group (macros, grid,
routing, power, ir) was stopped by the machine's out-of-memory killer
beside other runs and was not run again, since T17i replaced T17. drc passed,
the first drc verdict on a routed top, in 8,993 s at ``-j 4``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8993 s
           note: the deck ran on 562 of the die's 2808 windows; --seed draws others
           note: 351835 markers lie in 18 rules that stock blocks break too, and are not judged

The ECO as it stood made T17 worse in hold (20 ps), in output setup and in
its clocks, for 1.3 ps of setup. It is changed to keep the global route of
every net that it does not touch (T17i, below).

T17i's north inputs on the extracted wires
-------------------------------------------

The worst hold path of T17i, ``ref_req_ready`` into
``u_request_valid_port``, was read in two OpenROAD sessions with one
corner each (T17i's ``6_final.odb`` and ``6_final.spef``, the func SDC,
``report_checks -format full_clock_expanded``). The input delays count from
a reference pin that the procedure ``at_mean_arrival`` of the sign-off
command's SDC library picks at the mean arrival of ``clk_core`` at the
registers, so the launch clock runs down the same trunk as the capture
clock:

.. code-block:: text

   FF hold, launch:   clk_core_trunk_2/Y  171.2   g_entry[17].entry[19]/CLK  437.0
   FF hold, capture:  clk_core_trunk_2/Y  195.8   u_request_valid_port/CLK   529.9
                      clock reconvergence pessimism 0.0, hold 11.9, slack -30.9
   SS setup, launch:  clk_core_trunk_2/Y  281.8   g_entry[17].entry[11]/CLK  775.4
   SS setup, capture: clk_core_trunk_2/Y  246.3   u_request_valid_port/CLK   697.7
                      setup 27.5, uncertainty 30.0, slack +10.6

Two causes add up at FF:

- The timer gives no reconvergence credit between an input delay's
  reference pin and the capture clock, so the 5% OCV applies to the common
  trunk as well: 24.6 ps at ``clk_core_trunk_2`` alone.
- Without the derates, the port register comes 45 ps after the reference
  at FF and 4 ps before it at SS. The reference register's clock passes ten
  buffers and a clock gate after its column tap, mostly cell delay (1.61
  times as slow at SS as at FF), while the north register's clock has more
  wire (1.46 times).

The three hold buffers (``BUFx2``) on the path give 47 ps at FF and cost
110 ps at SS. Without them the path would read about -78 ps of hold at FF
and +115 ps of setup at SS. A fix must find 78 ps at FF for at most
115 ps at SS. The port skew check bounds a clock shift as well: T17i's
latest port register at SS (``u_fill_ready_port``, beside
``u_request_valid_port``) stands 25.4 ps after the port registers' mean,
so the north registers can move at most about 73 ps earlier at SS.

.. list-table:: Ways to find 78 ps of hold at FF (ps, from the figures above)
   :header-rows: 1

   * - Fix
     - Cost at SS
     - Bound that it breaks
   * - ``BUFx2`` hold buffers (2.6 times at SS)
     - 203
     - setup (115)
   * - north port registers clocked earlier by removing cells (about 1.6 times)
     - 125
     - setup (115) and port skew (73)
   * - north port registers clocked earlier by removing wire (1 time)
     - 78
     - port skew (73); the feed has only about 80 ps of wire after
       ``clk_core_trunk_2``, and most of it is needed to reach the north edge
   * - wire delay on each north input (a detour)
     - about 78
     - none, if the detour adds wire and no cells

Only a detour of wire on each input fits both bounds. It was not tried,
since the router has no way to ask for a given wire delay and 135 north
inputs would each need about 78 ps of it. This is the cause of the open
hold item.
