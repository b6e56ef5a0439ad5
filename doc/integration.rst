Integration notes
=================

``merge_engine`` is the merge and skip rate-distortion engine of a 4K60 VVC
encoder. The SoC carries two copies, one for each pipeline. Each copy
contains six instances of the hardened partition ``merge_lane`` and the PLL
``core_pll`` (instance ``u_pll``), another team's block for which this
repository writes the views (views/README.rst). The core runs at 1.05 GHz
from that PLL. Function, clocking and budgets are specified in :doc:`plan`,
and every port, register and reset in :doc:`interface`.

The block is not signed off. The lane is, and the top misses setup and
hold on some of its paths. Every figure below comes from release 1.0's
run (runs/release.rst), and `What was run`_ lists the checks and what is
still open.

Outline
-------

The die is 534.816 x 516.510 um, with a core margin of 4.32 um on every
side. The lanes are placed in two rows of three about a horizontal spine
100.2 um tall (y 208.14 to 308.34 um). The south row is unmirrored and the
north row is mirrored about the x axis, so every lane's pin edge faces the
spine. The channels between lanes are 11.664 um wide. A west strip
64.368 um wide holds the PLL in the south-west corner.

.. list-table:: Macros as placed in the release
   :header-rows: 1

   * - Instance
     - Master
     - Lower-left corner (um)
     - Orientation
   * - ``u_pll``
     - ``core_pll``, 40 x 48 um
     - 4.320, 4.320
     - R0
   * - ``u_lane_0``, ``u_lane_1``, ``u_lane_2``
     - ``merge_lane``
     - 64.368, 221.616 and 378.864 at y 4.320
     - R0
   * - ``u_lane_3``, ``u_lane_4``, ``u_lane_5``
     - ``merge_lane``
     - 64.368, 221.616 and 378.864 at y 308.340
     - MX

The lane's outline is 145.584 x 203.818 um. In its own frame all 445
signal pins lie on the north edge, on M3 and M5, and its VDD and VSS pins
are its M6 straps. It blocks M1 to M6 and has a 1 um halo in the top. The
engine routes its signals on M2 to M7 and crosses the lanes on M7 only.

The PLL's 8 um cell keep-out reaches 3.68 um beyond the block's west and
south edges, because the PLL is placed 4.32 um inside them. You must keep
your own cells out of that strip, along the west edge below y 60.32 um and
along the south edge west of x 52.32 um.

.. list-table:: Pin sides of ``merge_engine`` in the release
   :header-rows: 1

   * - Edge
     - Span (um)
     - Layer
     - Ports
   * - North
     - x 209.95 to 221.62, the channel between lanes 3 and 4
     - M3
     - ``ref_*``
   * - West
     - y 208.14 to 308.34, the spine
     - M4
     - ``mc_*``, ``scan_in`` and ``scan_out`` bits 7 to 4 and 19 to 16,
       ``scan_in`` bits 11 to 8 and 23 to 20
   * - East
     - y 208.14 to 308.34, the spine
     - M4
     - ``md_*``, ``scan_out`` bits 11 to 8 and 23 to 20, ``scan_in`` and
       ``scan_out`` bits 15 to 12 and 27 to 24
   * - South
     - x 52.32 to 64.37, between the PLL keep-out and lane 0
     - M3, M5
     - ``clk_ref``, ``clk_ring``, ``clk_scan``, ``clk_core_out``,
       ``rst_core_n``, ``rst_ring_n``, ``rst_core_out_n``, ``test_mode``,
       ``test_scan_enable``, ``ring_in_*``, ``ring_out_*``, ``scan_in[3:0]``,
       ``scan_out[3:0]``, ``scan_ring_in``, ``scan_ring_out``
   * - Top face
     - whole die
     - M9
     - ``VDD``, ``VSS``, ``VDDA`` (see `Power`_)

The block's grid uses every layer up to M9, so you should route no signal
across it. The order of the pins on each edge is listed in
:doc:`pins_merge_engine`, and that of the lane's pins in
:doc:`pins_merge_lane`.

Power
-----

Supplies and grid
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Net
     - Supply
     - Feeds
     - Pins
   * - ``VDD``
     - core voltage (0.63 V at the slow corner)
     - every standard cell, the lanes and their SRAMs
     - M9 straps over the whole die
   * - ``VSS``
     - ground
     - everything, the PLL included
     - M9 straps over the whole die and over the PLL's east half
   * - ``VDDA``
     - core voltage, 4 mA
     - the PLL alone
     - two M9 straps over the PLL's west half

Like ``VDD`` and ``VSS``, ``VDDA`` appears in the layout alone, as the
block's M9 pins, and it feeds no cell but the PLL. You must join it to its
own bumps and to nothing else.

The grid (flow/pdn_top.tcl) has M1 and M2 rails, M5 and M6 straps, M7
straps 0.544 um wide on a 10.8 um pitch joined to the lanes' M6 pins, and
an M8 mesh 1.6 um wide on a 10 um pitch. On M9 each bump column has a pair
of straps 1.6 um wide and 8 um apart. The VSS columns stand at x 36.32 um
and every 50 um to the east of it, and each VDD column 25 um east of a VSS
column. These M9 straps are the block's VDD and VSS pins. The VDDA pair
stands at x 10.32 and 18.32 um over the PLL only, and reaches the PLL's
four M8 VDDA pins. The first VSS column runs over the PLL's east half.
With a third VSS strap over the PLL's centre its straps there reach the
PLL's three M8 ground pins, so the PLL's return current goes straight up to
the ground bump above it. The grid script makes the column's two straps
over the PLL VSS pins as well (`Power and IR drop figures`_).

Bumps
~~~~~

The grid is designed for bumps 16 um wide on a 50 um pitch for each rail,
in rows 25 um apart that alternate between VDD and VSS, with each VSS bump
25 um from the nearest VDD bump in x. The floorplan step writes the bump
centres to ``bumps.txt`` in the top's build folder (``build/merge_engine/``
unless ``TOP_DIR`` names another), and the feed points that they make on
the M9 straps to ``bump_sources.toml``, six for each bump. The release's top has 110 VDD, 100 VSS and 2 VDDA bumps. Three of them stand
over the PLL:

.. list-table::
   :header-rows: 1

   * - Net
     - Centre (um)
     - Lands on
   * - ``VDDA``
     - 14.32, 16.32
     - both VDDA straps
   * - ``VDDA``
     - 14.32, 40.32
     - both VDDA straps
   * - ``VSS``
     - 36.32, 33.255
     - the ground column's two straps over the PLL's east half

No other bump stands over the PLL or its keep-out.

Power and IR drop figures
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Power on the testbench's workload
   :header-rows: 1

   * - Level
     - Power
     - Run
     - Status
   * - ``merge_lane``
     - 32.4 mW at the typical corner
     - the release run's lane sign-off
     - signed off
   * - ``merge_engine``, six lanes and the PLL included
     - 211.4 mW at the typical corner
     - the release run's top sign-off
     - not signed off
   * - ``core_pll``
     - 2.8 mW on VDDA
     - none, the specified 4 mA at 0.7 V
     - assumed

The top's figure counts each lane at its own sign-off's 32.4 mW and the
PLL at 2.8 mW. Both measured figures count each SRAM at an assumed power
(2.5 mW a bank in the lane's sign-off configuration), so they are
estimates.

The specification allows 2% of static drop on VDD and on VDDA, shared as
0.5% in the lane and 1.5% in the top, and ``VSS`` is held to the same
shares. The top's sign-off feeds each net at the bumps, six points a bump
(signoff/merge_engine.bumps.toml, copied from the grid step's
``bump_sources.toml``), and ``scripts/ir_split.py`` adds the lane's share
to the top's.

.. list-table:: Static IR drop in the release run
   :header-rows: 1

   * - Net
     - Lane
     - Top, at the bumps
     - Sum
   * - ``VDD``
     - 0.300% (2.1 mV)
     - 1.24% (8.66 mV)
     - 1.537%
   * - ``VSS``
     - 0.268% (1.88 mV)
     - 1.28% (8.96 mV)
     - 1.548%
   * - ``VDDA``
     - no net
     - 0.41% (2.90 mV at the PLL's VDDA pins)
     - 0.41%

VDDA is fed by its two bumps over the PLL, and its drop is the PLL's
assumed 4 mA over the straps from those bumps to the PLL's four M8 VDDA
pins. Without the ground column's straps over the PLL as VSS pins, an
earlier top dropped 9.23% on VSS at the PLL (runs/top_gates.rst).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Use
   * - ``clk_ref``
     - input
     - 100 MHz
     - PLL reference
   * - ``clk_core``
     - none, made by ``u_pll``
     - 1.05 GHz (952 ps)
     - core domain of the engine and of every lane
   * - ``clk_core_out``
     - output
     - as ``clk_core``
     - clock for the north, west and east neighbours
   * - ``clk_ring``
     - input
     - 100 MHz
     - register ring, asynchronous to the core
   * - ``clk_scan``
     - input
     - 100 MHz
     - scan shift, in place of the PLL output while ``test_mode`` is 1

The PLL multiplies ``clk_ref`` by 21 and divides it by 2 with the dividers'
reset values. Its output passes a clock mux placed beside the PLL, which
selects ``clk_scan`` while ``test_mode`` is 1, and becomes ``clk_core``. A
trunk of LVT buffers carries it up the west strip and along the spine to
three taps, one for each lane column. The 30 ps of setup uncertainty on
``clk_core`` include 12 ps of PLL period jitter.

The PLL's ``lock`` is asynchronous. The engine synchronizes it into
``clk_ring``, where ``RING_STATUS[0]`` shows it, and into the core reset
logic. Loss of lock resets the core domain at once.

``clk_core_out`` is taken after the clock mux. Because ``clk_core`` is made
inside the engine, you must clock the reference-frame cache, the
motion-context block and mode decision from ``clk_core_out``, and your
clock tree must deliver it to their registers at the mean arrival of
``clk_core`` at the engine's registers. The port budgets of
:doc:`interface` (Port budgets) count from that arrival. In the views of
T20, the top built from the current RTL (:doc:`budgets`, Core clock at the
top), the mean arrival is 774.2 ps at the slow corner, 601.9 ps at the
typical and 501.4 ps at the fast one, and ``clk_core_out`` leaves 90.9 to
103.7 ps after the PLL output at the slow corner, so your tree from
``clk_core_out`` must add about 677 ps at the slow corner (451 ps at the
fast one).

``clk_ring`` has a trunk of its own from its south pin to the lanes. The
ring ports use 4 ns of its 10 ns period outside the block.

In the shift mode ``test_mode`` and ``test_scan_enable`` are 1, and
``clk_scan`` drives the core domain through the clock mux and leaves on
``clk_core_out``. The PLL is then held in reset with its reset dividers,
and the SRAM chip enables are held off. You may change ``test_mode`` only
while ``rst_core_n`` and ``rst_ring_n`` are both low.

PLL pins
--------

The table lists every signal pin of ``u_pll`` as the flat timing of the
release's routed top with six copies of its routed lane saw it (``make
flat-timing`` in the release run), with extracted parasitics and 5% OCV. Each cell gives setup slack, then hold slack, in ps.
Where a check has no slack, the cell gives the timer's reason instead, and
a single entry stands for both checks. The run writes each pin's line for
every mode and corner to ``pll_pins.txt`` in its output folder, with the
start and end of the worst path, and it stops if a pin fits none of these
reasons.

.. list-table:: PLL pins in the flat timing of the release
   :header-rows: 1

   * - Pin
     - Path
     - Constraint
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - ``ref_clk``
     - from port ``clk_ref``, launches ``lock``
     - ``clk_ref``, 10 ns, by ``create_clock`` on the
       port, then as ``lock``
     - 612.2 / false path
     - 756.4 / false path
     - 651.4 / false path
     - 773.6 / false path
   * - ``reset``
     - from ``u_pll_control.reset_bit``
     - none, no check in the view
     - no check
     - no check
     - held at 1
     - held at 1
   * - ``div_ref[3]``
     - from ``u_pll_control.div_ref[3]``
     - none, no check in the view
     - no check
     - no check
     - held at 0
     - held at 0
   * - ``div_ref[2]``
     - from ``u_pll_control.div_ref[2]``
     - none, no check in the view
     - no check
     - no check
     - held at 0
     - held at 0
   * - ``div_ref[1]``
     - from ``u_pll_control.div_ref[1]``
     - none, no check in the view
     - no check
     - no check
     - held at 1
     - held at 1
   * - ``div_ref[0]``
     - from ``u_pll_control.div_ref[0]``
     - none, no check in the view
     - no check
     - no check
     - held at 0
     - held at 0
   * - ``div_fb[6]``
     - from ``u_pll_control.div_fb[6]``
     - none, no check in the view
     - no check
     - no check
     - held at 0
     - held at 0
   * - ``div_fb[5]``
     - from ``u_pll_control.div_fb[5]``
     - none, no check in the view
     - no check
     - no check
     - held at 0
     - held at 0
   * - ``div_fb[4]``
     - from ``u_pll_control.div_fb[4]``
     - none, no check in the view
     - no check
     - no check
     - held at 1
     - held at 1
   * - ``div_fb[3]``
     - from ``u_pll_control.div_fb[3]``
     - none, no check in the view
     - no check
     - no check
     - held at 0
     - held at 0
   * - ``div_fb[2]``
     - from ``u_pll_control.div_fb[2]``
     - none, no check in the view
     - no check
     - no check
     - held at 1
     - held at 1
   * - ``div_fb[1]``
     - from ``u_pll_control.div_fb[1]``
     - none, no check in the view
     - no check
     - no check
     - held at 0
     - held at 0
   * - ``div_fb[0]``
     - from ``u_pll_control.div_fb[0]``
     - none, no check in the view
     - no check
     - no check
     - held at 1
     - held at 1
   * - ``clk_out``
     - to the clock mux (``_79179_``, pin A2)
     - ``clk_core``, 952 ps, by ``create_clock`` on
       the pin in func, none in shift
     - clock source
     - clock source
     - no clock
     - no clock
   * - ``lock``
     - to ``u_clock_reset.u_lock_sync`` and, in func,
       the reset of ``u_clock_reset.u_core_start``
     - ``set_max_delay 952`` and ``set_false_path
       -hold``, both from ``clk_ref``
     - 612.2 / false path
     - 756.4 / false path
     - 651.4 / false path
     - 773.6 / false path

The figures rest on the PLL's abstract views, whose 120 ps lock delay is an
assumed figure, so they are estimates. In the functional mode the worst
``lock`` path ends at the reset pin of the second stage of the core start
synchronizer, on ``clk_core``. In the shift mode
``test_mode`` blocks that path, and the worst path ends at the first stage
of the lock synchronizer on ``clk_ring``. Both are crossings, so no hold
check applies at any PLL pin. ``ref_clk`` gets its reference 21.2 ps after
the port's edge at the slow corner and 11.9 ps at the fast corner, with a
slew of 48.6 and 30.6 ps against the 80 ps that its view allows.

The reset and divider pins are driven from the PLL control registers on
``clk_ring``. The timer sees each as an endpoint without a check, because
the view has none there, and you need none, since the dividers change only
while the PLL is held in reset. ``test_mode`` holds the reset pin at 1 and
the dividers at the reset ratio, 2 and 21. The power-up reset holds the
reset pin at 1 from the moment both reset ports are low, whatever
``clk_ring`` does, and the dividers follow the registers, which the
following ``clk_ring`` edges reset to 2 and 21 with the reset pin held.
``clk_out`` has no arc
in the view, so ``clk_core`` starts there with an ideal edge and a slew of
0 ps, and the delay of the PLL's own output stage is in none of these
figures. In the shift mode no clock is defined on ``clk_out`` and the clock
mux passes ``clk_scan``, so no path reaches it.

Resets
------

Both reset inputs are active low and asserted asynchronously. To start the
block:

#. Hold ``rst_core_n`` and ``rst_ring_n`` low together for at least the
   time in the table below, with ``clk_ring`` running. The PLL's ``reset``
   pin is 1 from the moment both are low, and the following ``clk_ring``
   edges reset the PLL control registers, so the dividers go to 2 and 21
   with the PLL held in reset.
   Set ``test_mode`` now if you are going to test.
#. Release ``rst_ring_n``. The ring domain leaves reset four ``clk_ring``
   cycles later, and ``ring_in_ready`` rises.
#. Release ``rst_core_n``. The core domain stays in reset until the PLL
   locks.
#. For another ratio, write ``PLL_DIV`` (node 0, address 0x01) while
   ``PLL_CTRL[0]`` is still 1. A divider write at any other time is
   ignored. Then write 0 to ``PLL_CTRL`` (address 0x00).
#. Read ``RING_STATUS`` (address 0x02) until bit 0 is 1. The core domain
   is released 128 ``clk_core`` cycles after the later of ``rst_core_n``
   high and lock, and ``rst_core_out_n`` rises. Until then a ring access to
   a core register completes with status 1 and does nothing.
#. Write the core registers whose values differ from their reset values,
   then start traffic. The first transfer can be offered in the first cycle
   after the reset ends.

Every core reset (``rst_core_n`` alone, ``PLL_CTRL[0]`` set, or loss of
lock) resets the core registers, so you must write them again after it.
Through ``rst_core_n`` alone the ring domain and the PLL keep running.
``rst_ring_n`` alone
resets the ring nodes and loses any frame in them, while the PLL and the
core keep running. Leaving test mode takes both resets, so the PLL must be
started again afterwards.

``rst_core_out_n`` is low whenever the core domain is in reset, for any
cause. It falls at once when the core reset asserts and rises on a
``clk_core`` edge, timed with the north budget.

.. list-table:: Minimum reset lengths (:doc:`interface`, Resets)
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_core_n``
     - 10 ns
   * - ``rst_ring_n``
     - 30 ns (3 ring cycles)
   * - both together
     - 30 ns, with ``clk_ring`` running

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Pins on
   * - Engine core chains, four
     - ``clk_scan``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - south edge
   * - Lane core chains, four per lane (chain ``j`` of lane ``k`` on bit
       ``4 + 4k + j``)
     - ``clk_scan``
     - ``scan_in[27:4]``, ``scan_out[27:4]``
     - west and east edges at the spine
   * - Ring chain, the engine then lanes 0 to 5
     - ``clk_ring``
     - ``scan_ring_in``, ``scan_ring_out``
     - south edge

No chain is longer than 3,000 flops. The lane's core chains hold 2,580
flops each, and the longest chain of the top 2,589. The scan shift
simulation of the release passed through the lane's 5 chains and all 29
chains of the top with its six lanes. The flow writes each chain's order, with
every flop's polarity, to ``scan_chains.txt`` in each level's build
folder.

Outside the shift mode you must hold the scan ports still. They are timed
there all the same, with 476 ps outside on bits 3 to 0 and 300 ps on the lanes'
bits, which run to the lane pins with no register between. In the shift
mode every scan port has 4 ns outside.

The port registers and their internal copies (11 flops) and the reset
synchronizers are not scanned, because the kit has no scan flop with an
asynchronous input, so scan does not test them (:doc:`design_review`, D3).

Register ring
-------------

The ring is an 8-bit valid and ready link on ``clk_ring``. It enters at
``ring_in_*`` and leaves at ``ring_out_*``, and you close it through your
own ring nodes. It passes the engine's node 0 and then lanes 0 to 5 as
nodes 1 to 6. An access is a frame of four bytes (operation and node,
address, data high, data low), and the addressed node sends a response
frame in its place. A frame addressed to node 7 passes every node
unchanged. Node 0 holds the PLL control and status and the picture
settings, and each lane has four read-only counters. Frames, registers and
status codes are specified in :doc:`interface` (Ring).

Frame rule
----------

The two engines take alternate CTU rows. A 2160-line picture has 17 CTU
rows, so in each frame one engine gets nine rows, the bottom row among
them, and the other gets eight. You must swap the engines' row parity every
frame, so that the engine that took the even rows of one frame takes the
odd rows of the next. The CTU budget of 68,600 cycles then holds on average
over two frames.

.. list-table:: Frame time of one engine (``make frame-time`` in the release run)
   :header-rows: 1

   * - Figure
     - Cycles
   * - Slowest full CTU
     - 67,171
   * - Bottom CTU
     - 63,804
   * - Nine-row frame, 30 x (8 x 67,171 + 63,804)
     - 18,035,160
   * - Two frames with the parity swapped, per frame
     - 17,078,100
   * - Frame period, 1.05e9 / 60
     - 17,500,000

The nine-row frame ends up to 535,160 cycles (about 510 us) after its frame
period, and the eight-row frame that follows makes the time up. You must
therefore accept that engine's next frame starting up to that much late.
The figures come from the testbench, whose reference cache returns each
fill's first beat 20 to 60 cycles after the request, so they hold for a
cache that answers as fast.

They also hold only for content whose CTUs need few enough fill beats. With
such a cache a CTU takes about 35,900 cycles plus 0.92 cycles for each beat
of the distinct tiles that its CUs miss, as measured at the ports on
near-uniform motion in B pictures (15,712 beats took 49,201 cycles, and
35,968 beats 68,128). The 68,600 cycles therefore hold up to about 35,500
such beats a CTU. Content that needs more misses the budget, and the frame
time with it. In the case of :doc:`plan` (CTU budget), a B picture whose scale
factors lie far from 1, CTU (1,14) needs 38,944 beats and takes 72,491
cycles, and two frames take 36.6 million cycles against 35 million.

What was run
------------

Release 1.0's run built both levels from a clean checkout with ``make
signoff`` and ran the sign-off command at each level.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Lane, whole sign-off, and again with the release bars
     - SIGNOFF PASS, 28 checks, both times
   * - Top, whole sign-off
     - SIGNOFF FAIL, 25 checks pass (drc, lvs, equiv, power, ir
       and routing among them); slack open, clocks failed on port skew
   * - Top timing at sign-off
     - setup -71.1 ps at func SS (105 endpoints); hold -78.4 ps at func FF
       and -83.3 ps at shift FF (137 endpoints, the north inputs); output
       setup -5.5 ps on ``scan_out[3]``
   * - Flat timing across both levels
     - -71.1 ps func slow setup, -78.4 ps func fast hold, -77.1 ps shift
       fast hold; every PLL pin timed or given its reason (`PLL pins`_),
       612.2 ps of setup slack on the lock path
   * - Scan shift, every chain
     - passes, 5 chains of the lane and 29 of the top, longest 2,589
       flops
   * - Frame time
     - 17,078,100 cycles a frame against 17,500,000

The current RTL was built again as the lane L15 and the top T20
(runs/picture_tiles.rst). L15 signs off (SIGNOFF PASS, 29 checks), as L14
did before it. The flow has since gained a check and repair of slew, load
and fanout after the ECO; the lane built with it, L16, has L15's figures,
and no top has been built with it yet (runs/eco_slew.rst). T20's whole sign-off passes 25 checks, drc, lvs, power and
ir among them; every clock item passes (port skew 46.0 ps at FF), and the
clocks group failed only on the pending row that this pass made stale,
since taken out. It reads -36.0 ps of func SS setup on the candidate loop
and -27.6 ps of func FF hold (-33.4 ps in shift) on the same north inputs,
with 3 pins over the slew limit; flat timing with L15 gives the same
misses, and 623.8 ps of setup slack on the PLL's lock path.

The misses of release 1.0 are listed in signoff/pending beside those of
T20 and the figures of T17i, a routed top from an earlier placement with
the same steps, whose setup is better (-25.6 ps; hold -34.0 ps func FF).
The north input hold cannot be closed by hold buffers or by clocking the
north port registers earlier, within setup at SS and the port skew bar;
the record runs/top_north_clock.rst gives the figures.

The SRAM model is typical-only, so paths through an SRAM carry a 10%
derate, and the timing figures of the lane and of every level that contains
it are estimates. The power and IR drop figures are estimates too, because
they rest on the assumed SRAM power. The frame figures come from the RTL
testbench and do not depend on either.
