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
