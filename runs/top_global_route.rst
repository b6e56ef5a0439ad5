Top global route
================

Run T8 started the global route of the top on the clock tree of run T7. It
was still in the router's overflow passes four hours later, when it was
stopped, and wrote no result. Its log shows the cause: every time the
passes end with overflow, the router takes the non-default rule off one
clock net and starts its 50 passes again.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 42/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_ring
   [INFO GRT-0102] Start extra iteration 27/50

The tree builder had given 349 clock nets the double-spacing rule. A probe
on the same database, with every rule taken off and three overflow passes,
finished in two minutes and showed where the overflow lies:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1979399        387050           19.55%             6 /  1 / 4097
   M3             2478065        433889           17.51%             1 /  8 / 878
   M4             1895559        382046           20.15%             5 /  1 / 3339
   M5             1822463        154962            8.50%             1 /  5 / 274
   M6             1181551        194939           16.50%             4 /  0 / 656
   M7             1164733         27798            2.39%             0 /  3 / 25
   Total         10521770       1580684           15.02%            17 / 18 / 9269

Summed over 40 x 20 um bins, almost all of the horizontal overflow lies in
the spine between x = 120 and 280 um, up to 1,100 per bin, where the merge
list, the history tables and the lane assignment sit next to the channel
that brings the north ports down. The vertical overflow lies in the same
place. M7 carries almost nothing, so the shortage is in the spine's
horizontal tracks on M2 and M4. The plan had sized the spine at 44 um for
the lanes' port wires alone, and the top's own logic at the centre needs
tracks of its own. The placement also packs the west and middle of the
spine and leaves its east third nearly empty (runs/merge_engine/place.png).

Three changes follow, for the next run of the top:

* The global route step takes the non-default rules off all clock nets,
  and the top's tree is built with ``-apply_ndr none``.
* The spine is at least 66 um tall, which gives its centre half as many
  horizontal tracks again. The die grows by 22 um in height.
* Global placement of the top is routability-driven
  (``PLACE_ROUTABILITY=1``), so that it spreads cells where the router's
  estimate is crowded.

A full 50-pass global route of the T7 database without the rules was
started and stopped after five passes in ten minutes, once the changes
above had been made. Whether the spine of 66 um routes is judged on the
next run's global route.

Run T9
------

Run T9 placed the top again with the 66 um spine and routability-driven
global placement (die 534.8 x 482.5 um) and built its clock tree without
non-default rules. A three-pass probe of its tree's database left 1,544 of
overflow, none of it in the spine's centre:

.. code-block:: text

   M2             2304548        388333           16.85%             1 /  0 / 998
   M4             2212404        360060           16.27%             3 /  0 / 543
   Total         12273353       1505785           12.31%             5 /  0 / 1544

What remained lay in straight rows across lanes 0, 1 and 3, on six nets
between buffers that placement's ``repair_design`` had put in the west
strip and in the channels between lanes (for example ``wire30656`` at
x = 62.7 um and ``wire30655`` at x = 211 um, 25 um apart in y, with lane 0
between them). The lanes block M2 to M6, so such a net must go round
through the spine. The step's full run found those detours and ended with
no overflow on any layer, in 34 minutes on four threads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2304548        405751           17.61%             0 /  0 /  0
   M3             2891029        426987           14.77%             0 /  0 /  0
   M4             2212404        358974           16.23%             0 /  0 /  0
   M5             2127362        147791            6.95%             0 /  0 /  0
   M6             1377575        162959           11.83%             0 /  0 /  0
   M7             1360435          8957            0.66%             0 /  0 /  0
   Total         12273353       1511419           12.31%             0 /  0 /  0

   report: 5_1_grt slow setup WNS -261.2 ps TNS -64665.8 ps, 961 failing
   report: 5_1_grt fast hold WNS -146.5 ps TNS -59513.0 ps, 2003 failing
   report: 5_1_grt utilization 76.2%, 82971 cells, 9991.2 um2, SLVT 0.0%

Setup and hold repair were left out of this first pass (``SETUP_REPAIR=0``,
``HOLD_REPAIR=0``), so the misses are those of the tree plus the routed
wires and the detours. Seven clock leaf buffers were sized up. The buffers
that placement repair puts on the clock nets and in the far ends of the
channels are still to be kept out: both lengthen nets that have to go round
the lanes.
