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
