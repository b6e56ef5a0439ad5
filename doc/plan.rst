Merge engine specification
==========================

The merge engine scores the merge and skip candidates of a 4K60 VVC encoder.
For each 32x32 and 16x16 coding unit (CU) it builds the six-entry merge list,
predicts the CU from every candidate, and sends the least merge cost and the
least skip cost to mode decision. The encoder SoC has two pipelines with one
engine each, working on alternate CTU rows.

The engine is built in two levels on ASAP7. The top level ``merge_engine``
holds the candidate logic, six copies of the hardened lane ``merge_lane`` and
a PLL (``core_pll``, instance ``u_pll``) delivered as a black box. The core
runs at 1.05 GHz (952 ps) and is signed off at SS, 0.63 V, 100 C with 5% OCV,
with hold also checked at FF. Ports, transfer formats and registers are in
:doc:`interface`.

Function
--------

CU order
~~~~~~~~

A CTU is 128x128 luma samples. The engine walks each CTU as sixteen 32x32 CUs
in Z order, each followed by its four 16x16 CUs in Z order, so a CTU has 80
CUs, numbered 0 to 79 in this order. CU ``5k`` is the 32x32 CU with Z index
``k`` and CU ``5k + 1 + m`` is the 16x16 CU with Z index ``4k + m``. The Z
index takes its even bits as the column and its odd bits as the row.

A CU is evaluated only if it lies wholly inside the picture (``x + S`` at most
``PIC_WIDTH`` and ``y + S`` at most ``PIC_HEIGHT``). Other CUs are skipped:
they get no collocated record, no source beats and no result. At the bottom
of a 2160-line picture the CTUs are 112 rows tall, so a CTU of the last row
has 12 32x32 and 56 16x16 CUs evaluated.

The 32x32 CUs and the 16x16 CUs form two separate planes. Each plane has its
own history table and its own neighbour store, and a CU's spatial neighbours
inside the CTU are the earlier CUs of its own plane.

Spatial neighbours
~~~~~~~~~~~~~~~~~~

Positions are given in 16x16 areas (granules) relative to the CTU, so the
CTU's own granules are ``(0..7, 0..7)``. For a CU of size S with ``u = S/16``
at plane position ``(cx, cy)``:

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Granule
   * - A1
     - ``(u*cx - 1, u*cy + u - 1)``
   * - B1
     - ``(u*cx + u - 1, u*cy - 1)``
   * - B0
     - ``(u*cx + u, u*cy - 1)``
   * - A0
     - ``(u*cx - 1, u*cy + u)``
   * - B2
     - ``(u*cx - 1, u*cy - 1)``

A granule ``(gx, gy)`` gives:

- with ``gy = -1``: the above-left record for ``gx = -1``, above record
  ``gx`` for ``gx`` in 0 to 7, the above-right record for ``gx = 8``;
- otherwise with ``gx = -1``: left record ``gy`` for ``gy`` in 0 to 7, and
  unavailable for ``gy = 8``;
- otherwise, inside the CTU with ``gx`` and ``gy`` below 8: the merge winner
  of the CU of the same plane that covers the granule, if that CU was
  evaluated earlier in the CTU, else unavailable; outside those bounds,
  unavailable.

A record or winner with ``dir = 0`` is unavailable.

The store that serves this keeps, for each plane with ``n = 8/u`` columns
and rows, a row store ``R[0..n-1]`` (the last winner in each column), a
column store ``C[0..n-1]`` (the last winner in each row) and a corner store
``K[0..n-1]``. Before the winner at ``(x, y)`` is written to ``R[x]`` and
``C[y]``, the old ``R[x]`` is copied to ``K[y]``. Inside the CTU, A1 and A0
then come from ``C``, B1 and B0 from ``R``, and B2 from ``K[cy]``, which
holds the winner at ``(cx - 1, cy - 1)`` because the CU at ``(cx - 1, cy)``
is always the last CU of row ``cy`` before ``(cx, cy)``. One corner entry
for each plane could not serve this order: the CU at ``(1, 3)`` needs
``(0, 2)`` while ``(2, 2)`` still needs ``(1, 1)``.

The engine fetches the five neighbours of the next CU one a cycle while the
CU in flight is scored, and writes the winner of the CU in flight into any
fetched neighbour that it replaces. The copy of the old ``R[x]`` into
``K[y]`` is made when the CU at ``(x, y)`` starts. This gives the same store,
because nothing writes ``R[x]`` between that start and the CU's winner. No
32x32 CU reads the corner entry of 32x32 row 0, so the store has none.

Merge list
~~~~~~~~~~

The list is built in this order until it holds six entries:

#. B1, if available.
#. A1, if available and not identical to an available B1.
#. B0, if available and not identical to an available B1.
#. A0, if available and not identical to an available A1.
#. B2, if the list holds fewer than four entries, B2 is available, and B2 is
   identical to neither an available A1 nor an available B1.
#. The temporal candidate, if the CU's collocated record is available.
#. History entries, newest first, while the list holds fewer than five
   entries, each skipped if it is identical to an available A1 or B1.
#. The pairwise average of entries 0 and 1, if the list holds two to five
   entries.
#. Zero candidates: the k-th zero candidate (k from 0) has zero motion,
   reference index ``k`` if ``k`` is below the reference count (the list 0
   count, or the smaller of both counts with bi-prediction enabled) and 0
   otherwise, in list 0, and also in list 1 if bi-prediction is enabled.

The temporal candidate takes the collocated vector ``mvCol`` and the scale
factor ``f`` of ``SCALE_L0``. Each component becomes
``p = f * mvCol``, ``m = sign(p) * ((|p| + 127) >> 8)``, clipped to
-32768..32767, with reference index 0. With bi-prediction enabled, list 1 is
formed the same way with ``SCALE_L1``.

The pairwise average takes, for each list, the average of both entries'
vectors if both use the list (with the reference index of entry 0), the one
entry's vector and index if only one uses it, and nothing otherwise. The
average of components ``a`` and ``b`` is ``(s + 1 - (s >= 0 ? 1 : 0)) >> 1``
with ``s = a + b``, which rounds halves toward zero. Its ``dir`` is the OR of
both.

History tables
~~~~~~~~~~~~~~

Each plane has a history table of five entries. After each evaluated CU the
merge winner of that CU (the candidate of least merge cost) updates its
plane's table: an identical entry is removed, or else the oldest entry if the
table is full, and the winner is added as the newest. Both tables are
emptied at reset and after a CTU header with CTU column 0 is taken, before
the first CU of that CTU builds its list. The west port can take the header
while earlier CUs are still in flight, and every CU before that first one
still sees the tables with their entries. The merge
winner, never the skip winner, also updates the neighbour store, so every
later CU sees one defined motion for each earlier CU.

Lane assignment
~~~~~~~~~~~~~~~

Each CU issues one candidate to every lane. The previous CU is the CU
evaluated last before it, of either size and in any CTU. After a core reset
the first CU's entry ``i`` goes to lane ``i``. For every later CU the entries
are taken in list order, and each takes the lowest-numbered lane that scored
an identical entry for the previous CU and has not been taken yet. An entry
that appears n times in the new list and was scored by m lanes therefore
keeps min(n, m) of those lanes in ascending lane number, whatever the order
of the copies in the previous list. The entries left without a lane then
fill the free lanes in list order and ascending lane number. The assignment
moves only tile traffic, and the result does not depend on it. It can be
seen at the ports in each lane's ``MISS_COUNT``, which follows from it and
from the tile cache rules.

Prediction
~~~~~~~~~~

For each list that a candidate uses, with vector ``(mvx, mvy)``, the
reference sample position of the CU's sample ``(i, j)`` is
``xInt = x0 + (mvx >> 4) + i`` and ``yInt = y0 + (mvy >> 4) + j``, and the
phases are ``fx = mvx & 15`` and ``fy = mvy & 15`` (arithmetic shifts). The
8-tap luma filter ``c[f][0..7]`` is the VVC table:

.. list-table::
   :header-rows: 1

   * - Phase
     - Taps
   * - 0
     - 0, 0, 0, 64, 0, 0, 0, 0
   * - 1
     - 0, 1, -3, 63, 4, -2, 1, 0
   * - 2
     - -1, 2, -5, 62, 8, -3, 1, 0
   * - 3
     - -1, 3, -8, 60, 13, -4, 1, 0
   * - 4
     - -1, 4, -10, 58, 17, -5, 1, 0
   * - 5
     - -1, 4, -11, 52, 26, -8, 3, -1
   * - 6
     - -1, 3, -9, 47, 31, -10, 4, -1
   * - 7
     - -1, 4, -11, 45, 34, -10, 4, -1
   * - 8
     - -1, 4, -11, 40, 40, -11, 4, -1
   * - 9
     - -1, 4, -10, 34, 45, -11, 4, -1
   * - 10
     - -1, 4, -10, 31, 47, -9, 3, -1
   * - 11
     - -1, 3, -8, 26, 52, -11, 4, -1
   * - 12
     - 0, 1, -5, 17, 58, -10, 4, -1
   * - 13
     - 0, 1, -4, 13, 60, -8, 3, -1
   * - 14
     - 0, 1, -3, 8, 62, -5, 2, -1
   * - 15
     - 0, 1, -2, 4, 63, -3, 1, 0

The horizontal stage gives
``h(i, r) = (sum over k of c[fx][k] * ref(xInt + k - 3, r)) >> 2`` for the
rows ``r = yInt - 3 .. yInt + 4`` around each output row, a value in
-6138..22506. The vertical stage gives
``p(i, j) = (sum over k of c[fy][k] * h(i, yInt + k - 3)) >> 6``, a 17-bit
signed value in -16880..33247, with no clipping. This one separable form is
exact for every phase, the integer ones included.

A candidate that uses one list predicts ``clip((p + 8) >> 4)``, and one that
uses both predicts ``clip((p0 + p1 + 16) >> 5)``, where ``clip`` limits to
0..1023. The reference samples come from the lane's tile cache, which holds
what the reference-frame cache sent, padding included.

Distortion and cost
~~~~~~~~~~~~~~~~~~~

With ``d = src - pred`` for each sample of the CU:

- SATD: for each 4x4 block aligned to the CU, ``T = H * D * H'`` with the
  4x4 Hadamard matrix ``H`` (rows ``1 1 1 1``, ``1 -1 1 -1``, ``1 1 -1 -1``,
  ``1 -1 -1 1``), and the block's SATD is ``(sum of |T| + 1) >> 1``. The
  CU's SATD is the sum over its blocks.
- SSE: the sum of ``d * d`` over the CU.

The index cost is ``bits = min(index + 1, 5)`` for merge index 0 to 5. The
merge cost is ``SATD + ((lambda_merge * bits + 8) >> 4)`` and the skip cost
``SSE + ((lambda_skip * bits + 8) >> 4)``, each saturated at 2^32 - 1. The
least merge cost and the least skip cost are chosen separately over the six
candidates, ties going to the lower merge index.

Throughput
----------

Lane schedule
~~~~~~~~~~~~~

A lane predicts a CU in vertical stripes four samples wide, left to right,
each top to bottom. Each stripe takes two passes. Pass 0 predicts the first
list that the candidate uses and keeps the 17-bit values in the bipred
buffer. Pass 1 predicts the second list and averages it with the buffer, or,
for a candidate of one list, reads the buffer alone, and takes the
distortion against the stripe's source. With ``INTERP_PIXELS`` = 2 output
samples a cycle, a pass of S rows takes 2S cycles, a 16x16 CU 256 cycles and
a 32x32 CU 1,024.

A stripe of S output rows needs S + 7 horizontally filtered rows of 11
samples. The horizontal stage filters one whole row of four samples a cycle,
so it delivers at least the 3 samples a cycle that the vertical stage needs
(92 samples for 64 outputs at S = 16) and runs ahead of it. The vertical
stage's seven-row lead-in for the next stripe or pass then overlaps the
current one, and costs no output cycles.

Tile cache
~~~~~~~~~~

Each lane holds 32 tiles, fully associative, in four banks of 256 words of
128 bits. Tile slot ``t`` keeps row ``r`` of word column ``w`` at address
``8t + r`` of bank ``w``, so two horizontally adjacent words are always in two
different banks and are read in one cycle. Tags are in flops. A bi-predicted
32x32 candidate touches at most 24 tiles (two areas of 40 x 40 samples), so
the cache holds every candidate whole.

For each list used, the candidate's tile set is every tile that meets the
rectangle ``xInt - 3 .. xInt + S + 4`` by ``yInt - 3 .. yInt + S + 4`` (with
``i`` and ``j`` at 0), inside the picture or not. When a lane accepts a
candidate it computes the set and sends a miss for each tile of the set that
it does not hold, allocating slots in round-robin order over the 32 slots
and skipping every slot whose tile belongs to the set or whose fill has not
completed. Slot allocation starts at slot 0 after a core reset and after
every drop (below).
Misses go out by the columns of each list's own tile span (the first column
of list 0, then the first column of list 1, then the second column of each
list), and within a column by tile row from the top. The misses of a
candidate, and so each lane's ``MISS_COUNT``, depend on the candidates that
the lane was given since the last reset or drop and also on when fills
complete, because a slot whose fill is still open when allocation reaches it
is skipped.
A miss is marked late when its tile lies in the second tile column of its
list and the first stripe does not read that column, that is unless
``(xInt - 3) mod 48`` is 38 or more. A stripe pass starts only when every tile
that it reads is complete.

When the engine takes a CTU header with CTU column 0, it drops every tile,
so that no tile of one picture is used for the next. The first CU of that
CTU starts only once the miss arbiter holds no request. Before each lane
looks up the tile set of its candidate for that CU, it waits until no fill
of its own is open, then marks every slot empty and restarts allocation at
slot 0. A CU therefore reads only tiles requested after the last such
header, and no fill that was open at the drop lands in a slot after it.

Each lane writes fill beats through one write stage per bank. A beat moves
from the fill buffer into the stage of its bank when that stage is free, and
the stage writes whenever the interpolator does not read its bank, so a beat
that waits for a read holds up only the beats of its own bank. A fill is
complete when its last beat is written. The lane matches the tile of a
fill's first beat against its tags in the cycle after the beat enters the
fill buffer, so the match is ready when the beat reaches the buffer's head.

The lane divides ``xInt - 3`` (biased by 2064) by 12 in one cycle, as the
product with 174,763 shifted right by 21, which is exact for every dividend
below 43,690. Its first miss then leaves about ten cycles after it accepts
the candidate, plus one cycle for each tile of the set.

Fills
~~~~~

The miss arbiter takes the lanes' misses in round-robin order, one a cycle,
into a table of 32 distinct tiles, each with a lane mask. A miss on a tile
already in the table whose fill has not begun joins its mask. Each table
entry sends one north request, and takes one of 16 request tags when the
request is sent. The tag returns to the pool after the fill's last beat.

At most three requests wait for their first beat at any time. The cache may
answer waiting requests in any order, so a short list keeps the fills in
the order in which the arbiter sends them. The arbiter sends an entry that
some lane needs for its first stripe before every entry whose misses are all
late, and otherwise the lowest entry first. Every entry of a CU is sent
before the next CU's candidates arrive, so no entry waits without bound.

A miss is compared with the table in the cycle after the arbiter takes it,
and joins an entry or opens one in the cycle after that. The arbiter takes a
miss only while the table has a free entry for it and for every miss still
on its way to the table.

The mask of an entry is frozen when its fill's first beat is broadcast, and
every beat goes to all lanes with ``fill_keep`` set for the masked lanes
only. A miss that joins the entry in the cycle in which the first beat would
go holds that beat for one cycle, so the joining lane stores the fill. A
miss that arrives after the first beat opens a new entry, whose request is
queued in the cycle after the running fill ends. Each beat advances only
when every masked lane is ready.

CTU budget
~~~~~~~~~~

At 4K60 with two pipelines on alternate CTU rows, a picture has 30 x 17 CTUs,
255 for each pipeline on average, so each pipeline must finish a CTU in
1.05e9 / 60 / 255 = 68,627 cycles. The target is 68,600. Prediction takes 16 x 1,024 + 64 x 256 = 32,768 cycles
a CTU, and each of the 80 CUs adds one turnaround of lane latency and
history loop. The turnaround ``T`` is the lane's latency from accepting a
candidate to its first pass (about 16 cycles), from the last source beat to
its cost (about 20), and the history loop (at most 10). It is held to at most
64 cycles, so that 80 turnarounds take at most 5,120 cycles. With every tile
resident, consecutive results of 16x16 CUs are therefore at most 256 + 64
cycles apart, and of 32x32 CUs 1,024 + 64. The rest, about 30,700 cycles, is
left for fill stalls that the early whole-set requests and the reuse of tiles
across CUs do not hide.

The figures rest on the workload case of the testbench and on its reference
cache, which returns each fill's first beat 20 to 60 cycles after the
request, picking among due requests in any order. Fill beats still cost
about 30,000 cycles a CTU, because each CU's tiles become known only when
its candidates are issued, and the first tile column of every lane must be
complete before its first stripe. The run record runs/bench_ctu_cycles.rst
gives the measured figures.

A CTU's time therefore follows the fill beats that it needs. Measured at the
ports on twelve full CTUs of near-uniform motion in B pictures, with the
cache answering each first beat in 20 to 60 cycles, a CTU takes about 35,900
cycles plus 0.92 cycles for each beat of the distinct tiles that its CUs
miss:

.. list-table:: CTU time against fill volume
   :header-rows: 1

   * - Beats of distinct missed tiles
     - Cycles
   * - 15,712
     - 49,201
   * - 35,968
     - 68,128

The 68,600 cycles therefore hold up to about 35,500 such beats a CTU, and
content that needs more misses the budget. Temporal candidates far from the
spatial ones need more. In a B picture (``REF_CONFIG`` 0x10) 256 samples
wide and 2160 tall, with vectors near (23, -49) in 1/16 sample (each
component within 12), 30% of the neighbours bi-predicted, 5% unavailable
and a collocated record near the same vector for 90% of the CUs,
``SCALE_L0`` 0x116D (-14.6) and ``SCALE_L1`` 0x0E60 (14.4) put the temporal
candidates about 50 samples from the others. CTU (1,14) then needs 38,944
beats and takes 72,491 cycles from the last result of CTU (0,14) to its own
last result. With scale factors near 1 the same motion takes 45,000 to
50,000 cycles.

Of the 17 CTU rows of a picture, 16 are full and the bottom row has CTUs of
112 lines with 68 CUs each (12 x 1,024 + 56 x 256 = 26,624 cycles of
prediction). The 255 CTUs above are 8.5 rows, which a pipeline takes only on
average over two frames. The SoC must therefore swap the pipelines' row
parity every frame, so that each pipeline takes the nine rows with the bottom
row in one frame and eight full rows in the next (:doc:`interface`, CTU rows
of each engine). With ``T_full`` the cycles of the slowest full CTU and
``T_bottom`` those of a bottom CTU, two frames of one pipeline take
``30 x (16 x T_full + T_bottom)`` cycles, which must be at most twice the
frame period of 1.05e9 / 60 = 17.5 million cycles.

The nine-row frame alone takes ``30 x (8 x T_full + T_bottom)`` cycles and
may end after its frame period. The eight-row frame that follows makes the
time up. Without the swap a full CTU would have to take at most about 65,200
cycles, with the bottom CTU at 95% of a full one as on the bench
(17.5 million / 30 / 8.95).

.. list-table:: Frame time on the bench's figures (run B3)
   :header-rows: 1

   * - Figure
     - Cycles
   * - ``T_full``, slowest full CTU
     - 67,171
   * - ``T_bottom``
     - 63,804
   * - Nine-row frame
     - 18,035,160, 535,160 over the frame period
   * - Eight-row frame
     - 16,121,040
   * - Two frames with the parity swapped, per frame
     - 17,078,100, against at most 17,500,000

``scripts/frame_time.py`` checks the rule on the bench's figures
(:doc:`checks`).

History loop
~~~~~~~~~~~~

The history loop runs from the cycle in which the last lane presents its
cost at its output port to the cycle in which every lane has accepted the
next CU's candidate at its input port. The target is at most 10 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Lane cost port to top capture register
     - 1
   * - Least-cost compare over six lanes, in pairs and then over the three
       pair winners into a one-hot winner register
     - 2
   * - History compare and neighbour write, from the lane motion selected by
       the one-hot winner (the history entries are written in the next
       cycle, under the list build)
     - 1
   * - List build (pruning, pairwise average, compaction)
     - 3
   * - Lane assignment against the previous list
     - 1
   * - Issue register to lane input register
     - 1
   * - Total
     - 9

The winner's motion and costs are selected from the lanes after the one-hot
winner register. In the winner cycle each history table compares the winner
with its five entries and registers the shift that follows from it, and the
entries are written in the next cycle. A clear at a CU start is registered
and written one cycle late in the same way. The entry clock gates therefore
take only registered enables, and the 70-bit compares end at flop inputs.
The lane motion must hold through the cycle after the winner cycle, when
entry 0 takes it. It does, because the next CU starts in the winner cycle at
the earliest and takes its list three cycles later.

The list still sees each table as if it were written in the winner cycle. A
start in the winner cycle reads the table before the write and follows the
winner's update through the shift, as before. The list's gather reads both
history tables directly, with the CU's plane folded into its registered
selects, from the second cycle after the start, when the write is done. A
start in the cycle after the winner takes the table's use bits, which count
the write still to come. No neighbour fetch starts in the winner cycle or in
the cycle before it, so no fetched A1 or B1 is compared with a table that is
still to be written.

Clocks and test
---------------

``clk_ref`` (100 MHz) feeds ``u_pll``, whose output becomes ``clk_core``
through a clock mux that selects ``clk_scan`` while ``test_mode`` is 1. The
PLL runs with reference divider 2 and feedback divider 21, so
100 MHz / 2 x 21 = 1.05 GHz. Its control pins come from the ring-domain
registers ``PLL_CTRL`` and ``PLL_DIV`` of node 0. They change only while the
PLL is held in reset, so they are static for timing. ``lock`` is
asynchronous and is synchronized into ``clk_ring`` for ``RING_STATUS`` and
into the core reset logic.

``clk_ring`` (100 MHz) is asynchronous to the core clock. Every crossing
between the two goes through a two-flop synchronizer or is data held stable
by a synchronized handshake, and is bounded to one core period (952 ps) by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Core clock
~~~~~~~~~~

The core clock leaves the PLL at its north-east corner and passes the clock
mux, which is placed beside that corner so that ``clk_out``, ``clk_scan``
and ``test_mode`` reach it over short wires. ``clk_core_out`` is taken after
the mux. From the mux a trunk of LVT buffers carries the clock to three taps
on the spine, one for each lane column. Each tap drives the ``clk_core``
pins of the two lanes of its column and the engine's registers in its
stretch of the spine, so a path between a lane and the spine registers
beside it shares its clock path down to their tap.

The trunk runs north on M7 up the west strip, between the PLL's keep-out
and lane 0 (x about 54 um), to the middle of the spine's height (y about
258 um). It then runs east on M6 along the spine to the middle lane column
(x about 294 um) and splits there into three branches. The west and east
branches mirror each other, 157 um each to tap W (x 137.1 um) and tap E
(x 451.6 um). The middle branch has the same number of buffer stages over a
short wire to tap M (x 294.4 um). Repeaters (LVT ``BUFx12f`` and
``BUFx16f``) stand about every 100 um. After the trunk is built the three
tap arrivals are measured, and the early branches are padded or sized until
the taps lie within about 10 ps of each other.

.. list-table:: Core clock trunk
   :header-rows: 1

   * - Segment
     - Layer
     - Length
   * - PLL pin (43.2, 52.0) to the clock mux
     -
     - about 11 um
   * - Up the west strip to the spine's mid-height
     - M7
     - about 206 um
   * - Along the spine to the split point
     - M6
     - about 240 um
   * - Split point to tap W or tap E
     - M6
     - 157 um
   * - Tap to a lane's ``clk_core`` pin (y 207.9 or 308.5 um)
     -
     - about 50 um
   * - PLL pin to the farthest lane pin
     -
     - about 660 um

The lane pins lie at the middle of the lanes' spine edges. The spine is
divided between the taps at the channel centres (x 215.8 and 373.0 um),
and each tap drives the roots of the local trees of the engine's registers
in its stretch. The other groups of registers have their own branches,
balanced to the same target:

- the north port registers at the top of the channel between lanes 3 and 4,
  from the split point, with a branch buffer and a tap buffer over the same
  157 um of wire as a column's, so that they keep the columns' mix of wire
  and cell delay at every corner (fed from tap W over a further 157 um, they
  stood 25 ps after the mean at the slow corner and 38 ps at the fast one)
- the few registers in the south channel, from the split point in the same
  way (190 um)
- the west strip's registers (motion input, clock and reset logic), from
  tap W over a further 115 um
- the registers at the east end (result output and the ``md_`` ports) lie
  in tap E's stretch and hang on it

A group takes the split point's branch when its distance from the split
differs from a column's 157 um by less than its distance from its tap.

Every register of the engine is balanced to the lanes' register arrival,
which is the arrival at a lane's ``clk_core`` pin plus the lane's own tree
latency from its timing view (317 ps in the first full pass). A chain of
buffers of about 20 ps each at every group root brings the group's median
register to that target. The stock tree builder builds each group's tree
from the group's root net and the output nets of its clock gates. It does
not balance the gated branches against the ungated registers when it is
given the nets, so every leaf buffer or clock gate whose registers come
early is then given buffers ahead of it, up to the group's 90th percentile
register. A last pass levels every leaf to the lanes' register arrival
itself. A buffer that drives registers and further buffers, and a group
root with registers of its own, take their buffers at those registers'
pins, so that nothing below them moves. A leaf more than 20 ps late is
moved up one level of its local tree where the net above is driven by one
of the builder's BUFx8 or BUFx12 and has room for the load.

The trunk's nets, about ten from the mux output to the taps, carry a
non-default rule on M6 and M7 of 0.16 um width, the kit's next legal width
after the minimum, at the wide-wire spacing of 0.072 um. Global route keeps
the rule where it puts a net on those layers, and the detailed router may
move a short stretch down at the default width to reach a pin, so the
widths are read back from the routed database. The insertion budget rests
on that rule and on the LVT drivers (see `Budgets`_). Every other clock net is
routed without a rule, because the spine is short of tracks. The SLVT share
counts SLVT cells alone, so the trunk's LVT buffers do not enter it.

The ring clock is distributed in the same way from the ``clk_ring`` port on
the south edge (x about 64 um), with a trunk up the west strip, a split at
the middle column and three taps for the lanes' ``clk_ring`` pins and the
ring registers of each stretch. Its nets have no wide rule. The scan clock
enters through the clock mux and takes the core trunk.

The first full pass hung the engine's registers and the six lanes on
separate trees from the clock mux, which placement had put near the middle
of the die. The engine's registers sat 700 to 750 ps after the PLL pin at
the slow corner, and a path between a lane and the spine lost about 70 ps
to OCV before any logic, because its two clock paths parted at the mux.
The trunk moves that parting down to the tap or the split point. The run
records keep the pass's figures, and the lengths and delays given here are
planned until a run of the trunk measures them.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In ``shift`` mode ``test_mode`` and
``test_scan_enable`` are 1, the core domain shifts on ``clk_scan`` and the
ring domain on ``clk_ring``, in separate chains. The PLL is held in reset
with its divider pins at their reset values, and the SRAM chip enables are
held off. ``test_mode`` may change only while both reset ports are low.
Clock gates (ASAP7 ICG behind the ``clock_gate`` wrapper) take
``test_scan_enable`` on their SE pin. A gate's clock pin sits ahead of its
registers by the depth of its gated branch, about 265 ps on the top's tree
(run T12), so a gate enable gets that much less than a period. The top's
enables therefore start on registers near their gates: the neighbour
store's entry gates take seven copies of the winner's valid, one for each
four entries, each loaded from the cost select's ``costs_complete`` as the
winner's valid is, and the miss arbiter's tile gates take the lowest free
entry, so that a free entry's tile word follows the match and holds it
from its allocation on (only valid entries' tile words are read). Reset synchronizer and port
register flops are not scanned, because their asynchronous inputs have no
scan twin in the kit.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - Engine core chains, four
     - clk_scan
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - Lane core chains, four per lane
     - clk_scan
     - ``scan_in[27:4]``, ``scan_out[27:4]``
   * - Ring chain, engine then lanes 0 to 5
     - clk_ring
     - ``scan_ring_in``, ``scan_ring_out``

No chain is longer than 3,000 flops. The engine's four chains hold up to
12,000 flops against about 10,500 at the first synthesis. The lane has 8,816
flops at the first synthesis, more than the two chains of the first plan can
hold (6,000), so it has four chains of about 2,200. With the sixteen-entry
fill buffer the lane has 10,396 flops and its chains up to 2,580.

Each chain begins at the scan flop nearest its ``scan_in`` pin and ends at
the scan flop nearest its ``scan_out`` pin, and the flops between them are
ordered in columns across the chain's own slice of the die. In the ``func``
mode the engine's own scan ports have the lane port budget of 476 ps
outside, so the first and last flops must sit next to the pins. The lanes'
chains pass from their ports to the lane pins with no register between,
and the lane takes 476 ps of the period inside, so their ports (bits 27 to
4) have 300 ps outside, which leaves 176 ps for the wire to the lane. With
476 ps outside they missed by 46 ps after the tree (run T11). For the same reason each
lane's scan ports lie on the side edge nearest that lane's scan pins, in the
spine: those of lanes 0 and 3 and the inputs of lanes 1 and 4 on the west
edge, the rest on the east edge. From the south corner, lane 5's scan inputs
were 577 um away and missed the budget by 74.5 ps at placement (run T5). A chain never ends on the
first stage of a synchronizer, because both stages of every ``sync_bit``
enter the chain together, first stage first.

Lane clock tree
~~~~~~~~~~~~~~~

The lane's clock tree is built from ``clk_core`` at the middle of the spine
edge. Most lane flops sit behind clock gates (114 ``clock_gate`` instances),
and the tree builder puts the gates on a tree of their own and the free
flops on a second one, balanced against each other with delay buffers. The
four SRAM clock pins are taken off ``clk_core`` before the tree is built and
each is then joined to the leaf net of the register tree whose buffer lies
nearest, so that a bank is clocked with the flops around it rather than on a
macro tree of its own. Clock nets are estimated as M5 wires (19 ohm/um)
during the tree and repair, because the tree routes on M4 to M6. The clock
buffers are LVT (BUFx4 to BUFx12), which shortens insertion delay and with it
the share of the 5% derate that the tree takes from every path.

After the tree the lane SDC is read again with ``::clock_tree_built`` set, so
that every port delay counts from the registers' mean clock arrival. Hold is
repaired at both corners with a margin of 10 ps, which covers the 4 to 6 ps
by which flat timing across both levels reads hold inside the lane worse than
the lane alone.

Floorplan
---------

Lane
~~~~

The lane outline is a rectangle with height over width 1.4 at 52%
utilization, where utilization is standard cells (taps included) plus macros
over the core area, measured on the routed database without fill or decap.
With ``A_cells`` the cell area after repair (synthesis plus the SRAM hold
buffers, about five on each of the 552 SRAM inputs, plus repair) and
``A_sram`` = 4 x 16.72 x 84 = 5,618 um2, the core area is
``(A_cells + A_sram) / 0.52``, its width ``sqrt(area / 1.4)`` and its height
1.4 times that. The first estimate of 3,900 um2 of cells gives 18,300 um2, or
114 x 160 um. The figure from the first synthesis is recorded in runs/.

In the lane's own frame the spine edge is the north edge, and every signal
pin lies there on M5 and M3. The four SRAMs (16.72 x 84 um, pins on their
west edge on M4) sit along the south edge in two back-to-back pairs: bank 0
mirrored (pins east), a channel of about 20 um, bank 1 unmirrored (pins
west), then bank 2 mirrored, a second channel, and bank 3 unmirrored. The
channels hold the bank read alignment and the SRAM hold buffers. The
interpolator sits above the SRAMs, and the distortion, cost and tag logic lie
between it and the port edge. The lane routes on M2 to M6. Its grid has M1
and M2 rails, M5 and M6 straps and a macro grid over the SRAMs, and its M6
straps are its VDD and VSS pins.

The lane is routed on M2 to M6, with its clock on M4 to M6. Its hand-off
views are written from the routed and filled database: the abstract LEF, the
netlist, the extracted SPEF and a Liberty model for each of the slow, typical
and fast corners, each model in a session with that corner alone loaded and
from a copy of the functional SDC without ``set_driving_cell``.

Top
~~~

The lanes sit in two rows of three about a horizontal spine. The south row
(``u_lane_0`` to ``u_lane_2``, west to east) is unmirrored and the north row
(``u_lane_3`` to ``u_lane_5``) is mirrored about the x axis, so every lane's
port edge faces the spine and lane k faces lane k+3 across it. Channels
between lanes in a row are 12 um. A west strip 64 um wide holds the PLL,
40 x 48 um, at the die's south-west corner with its 8 um cell keep-out. A
first outline is 64 + 3 x 114 + 2 x 12 + 10 = about 440 um wide and
2 x 160 + 44 + 8 = about 372 um tall. With the lane at 145.6 x 203.8 um and
the spine at 100.2 um, the die is 534.8 x 516.5 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Spine, 100 um tall
     - ``merge_list``, ``history_table``, ``cost_select`` at the centre;
       ``source_broadcast``, ``miss_arbiter`` and the lane port registers
       along it; ``result_output`` at the east end with the ``md_*`` pins on
       the east edge
   * - West strip
     - ``motion_input`` with the ``mc_*`` pins on the west edge at the
       spine's height; ``core_pll``, the clock mux and the reset
       synchronizers at the south; the south pins east of the keep-out;
       the core and ring clock trunks between the keep-out and lane 0
   * - Channel between lanes 3 and 4
     - ``ref_*`` pins on the north edge, and the registers that drive them
       or take them first, at the channel's north end (x 210 to 221.6 um,
       y about 496 to 512 um)
   * - West edge at the spine
     - the port registers of ``mc_mv_ready`` and ``mc_src_ready``, within
       10 um of their pins
   * - East edge at the spine
     - the port register of ``md_valid``, within 10 um of its pin
   * - South edge
     - the port register of ``rst_core_out_n``, within 10 um of its pin

Every valid and ready output of the north, west and east interfaces, and
``rst_core_out_n``, is driven by a port register with nothing after it. The
register is a flop with an asynchronous clear behind the ``port_register``
wrapper, and it is not scanned. It clears at once when the core reset
asserts, from the same signal that clears the core release synchronizer,
and its input is the handshake's next state gated by the release. The
release therefore has a whole cycle to reach the port registers, and one
flop, the first stage of the top's reset tree, serves every side. The logic
inside reads a copy of each port register with the same input. Where the
output itself fed internal loads, placement put their buffers between the
gate and the pin, and run T14 missed by 56.9 ps on ``ref_fill_ready`` after
its tree (runs/top_gates.rst).

``ref_fill_valid`` and ``ref_fill_data`` go straight into registers at their
pins. The fill word's clock gate takes the copy of ``ref_fill_ready`` as its
enable, so the word loads only in a cycle in which a beat can be taken, and
keeps a beat that the full two-beat buffer behind it cannot take yet. A
transfer is seen one cycle late, so the ready stays low while the buffer
could not take the beat that may still be on its way. A pop always leaves
that room, so the engine still takes a fill beat in every cycle in which the
miss arbiter takes one. ``ref_req_ready`` reaches the request valid's port
register and its copy through one gate, because the valid must fall in the
cycle after the request is taken.

The spine height follows from the wires that run along it. At the cut
between the west and middle lane columns about 660 signals cross: the
candidates of two lanes (266), their costs (134) and misses (50), one fill
broadcast (153) and one source broadcast (21) for the facing pair, and the
ring. The lanes block M1 to M6, so east-west wiring stays in the spine on
M2, M4 and M6. M4 (48 nm pitch) and M6 (64 nm) give 36 tracks per um, and at
half of them for these wires 660 signals need about 36 um. The top's own
logic at the spine's centre needs tracks of its own as well: the first
global route of a 44 um spine overflowed on M2 and M4 there (run T8,
runs/top_global_route.rst), and that of a 66 um spine with the second
pass's logic overflowed at the cut between the west and middle lane
columns, where the top's logic is densest (run T11q). The spine is 100 um
tall, placed at a target density of 0.45, which brings the peak from 36.9
to 25.4 nets crossing per um of spine (runs/top_spine.rst). North-south wiring
may cross the lanes on M7. The engine routes on M2 to M7.

The grid has M7 straps over the whole die joined to the lanes' M6 pins, and
an M8 and M9 mesh. The bumps are VDD and VSS pads 16 um wide on a 50 um pitch
per rail, given to sign-off as feed points on M9. The PLL's ``VDDA`` pins lie
on M8 over its body. ``VDDA`` has its own M8 and M9 straps and two bumps over
the PLL's west half, each fed by at least two M8 straps 1.6 um wide, and the
ground is shared. The ground bump of the first VSS column stands over the
PLL's east half, on the PLL grid's own VSS straps, so that the PLL's return
current goes straight up. The drop analysis takes the PLL's return
current in at the PLL's centre, on its middle ground pin, and joins it to
the grid's nearest node: with that bump alone the node lay 7.3 um along the
pin and the ground dropped 9.9% there (runs T9 and T12q). A third VSS strap
on M9 therefore crosses the PLL's centre, with its via on the middle ground
pin, and the grid draws M8 over each of the PLL's ground pins, so that the
pins' metal joins those vias to the ground column's straps
(``flow/pdn_top.tcl``).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - Period
     - 952 ps
     - 1 / 1.05 GHz, with 30 ps of setup uncertainty (12 ps of PLL period
       jitter included), 8 ps of hold uncertainty and 5% OCV
   * - Core clock insertion, slow corner
     - about 550 ps
     - About 230 ps from the PLL pin to a lane's ``clk_core`` pin and
       317 ps in the lane's own tree (first full pass). The 230 ps over
       about 660 um need 0.35 ps/um, where minimum width with RVT drivers
       gives 0.5 ps/um, so the trunk needs its wide rule and LVT drivers.
   * - Skew between column taps
     - about 10 ps
     - set by padding or sizing the early branches
   * - Clock OCV, lane to spine
     - about 35 ps within a column, about 40 ps between columns
     - see `Clock OCV`_
   * - Port register skew
     - at most 47.6 ps from the mean
     - 5% of the period, the sign-off bar for registers on port paths
   * - North pin to first flop
     - about 247 ps
     - 952 - 620 - 30 - 0.1 x 550, before the flop's setup time
   * - West and east pin to flop
     - about 437 ps and 487 ps
     - 952 - 430 - 30 - 55 and 952 - 380 - 30 - 55
   * - Lane ports
     - 476 ps each side
     - both ends registered, so half the period outside the lane
   * - Crossings
     - 952 ps
     - one core period, the locked ``max_delay_ns``
   * - Static IR drop
     - 0.5% lane, 1.5% top
     - the 2% limit shared, because the drops of the two levels add, on VDD
       and VDDA
   * - SLVT
     - at most 35% of cells
     - RVT is the base library. LVT and SLVT are used only in repair, and
       LVT also on the clock trunk, which the share does not count.
   * - History loop
     - 10 cycles
     - planned 9 (see `History loop`_)
   * - CTU
     - 68,600 cycles
     - see `CTU budget`_

Clock OCV
~~~~~~~~~

Sign-off derates the launch clock late and the capture clock early by 5%
each and gives back the part of the two clock paths that they share. A
register-to-register path therefore loses about 0.1 times the clock delay
below the point where its two clock paths part. Both sides carry about the
same delay below that point, because every register is balanced to the
lanes' register arrival.

.. list-table::
   :header-rows: 1

   * - Path
     - Clock paths part at
     - Delay below
     - Loss
   * - Lane to spine, same column
     - the column's tap
     - about 340 ps (about 20 ps to the lane pin, 317 ps in the lane)
     - about 35 ps
   * - Lane to spine, other column (lane 5's cost into the least-cost
       compare)
     - the split point
     - about 400 ps
     - about 40 ps, and up to 10 ps of tap skew
   * - Port path
     - no common path
     - about 550 ps
     - about 55 ps
   * - First full pass, lane to spine
     - the clock mux
     - about 700 ps
     - about 70 ps

Ports
~~~~~

Sign-off counts a port delay from the port register's own derated arrival,
with no common path to give back, so a port path loses 0.1 times its
register's insertion delay, 55 ps at 550 ps. The trunk helps it only by a
tenth of the insertion that it saves, so the north, west and east port
paths are fixed at the ports themselves:

- Every north, west and east output and ``rst_core_out_n`` is driven by a
  flop placed at its pin with no logic after it. Internal loads that need
  the same value take their own copy of the flop.
- The first flop of every north input has no logic before it, and any hold
  delay on a north input is sized within the 247 ps.
- The port registers have their own branches of the core clock, balanced
  to the same target as the rest (see `Core clock`_), so that they stay
  within the port skew bar.

A shorter lane tree would help every path, since the lane's 317 ps is more
than half of every register's insertion.

The SRAM views are typical-only, so their paths carry a 10% derate, and the
figures that rest on them are estimates.
