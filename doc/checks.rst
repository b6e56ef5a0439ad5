Project checks
==============

The project's own checks cover what the sign-off command does not judge. Each
fails when it cannot run: a missing tool, netlist, model, report section or
constraint stops it with ``FAIL``, never with a pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What it judges
     - Tool
   * - Scan shift
     - ``make scan-shift-lane``, ``make scan-shift-top``
     - every chain traced and shifted at gate level
     - Icarus Verilog
   * - Four-state reset
     - ``make four-state``
     - control outputs known after reset from unknown registers
     - Icarus Verilog
   * - Flat timing
     - ``make flat-timing``
     - the routed top with its six routed lanes, every mode at SS and FF
     - OpenSTA
   * - IR drop split
     - ``make ir-split``
     - each level's static drop against its share and their sum
     - report reader
   * - SLVT share
     - ``make slvt-share``
     - SLVT cells of each level's final database
     - OpenROAD
   * - Pending history write
     - ``make history-write``
     - CU starts that read a pending history write
     - Verilator
   * - Multicycle paths
     - ``make multicycle``
     - launch registers steady in each two-cycle capture
     - Verilator
   * - Frame time
     - ``make frame-time``
     - a pipeline's frame time from the bench's CTU figures
     - report reader

``SCAN_STAGE=4_place`` shifts through the placed netlists instead of the
routed ones.

Scan shift
----------

``scripts/scan_shift.py`` reads a level's gate netlist, traces every chain
from its scan input to its scan output and then shifts patterns through all
of them in a gate-level simulation. You give it the netlist or the database
to write it from:

.. code-block:: sh

   python3 scripts/scan_shift.py --level merge_lane --odb build/merge_lane/4_place.odb
   python3 scripts/scan_shift.py --level merge_engine --odb build/merge_engine/4_place.odb \
       --lane-netlist build/merge_lane/6_final.v

A chain is followed from each ``scan_in`` bit and from ``scan_ring_in``
through the ``SI`` and ``QN`` pins of the scan flops, through kit buffers and
inverters (hold and repair buffers among them) and, at the top, through the
matching scan pins of each ``merge_lane`` instance, whose chains are traced in
the lane's netlist first. The trace gives each chain's length and its
polarity. ASAP7's ``SDFHx1`` has only ``QN``, so every flop inverts, and the
polarity is the parity of all inversions along the chain, end cell included.
The trace fails when a chain forks, ends without reaching the scan output of
the same name, reaches a flop twice, or leaves a scan flop or a lane chain
unused, and when a chain is longer than 3,000 flops.

The simulation holds the ports as the shift constraints of the level do
(``set_case_analysis`` on ``test_mode`` and ``test_scan_enable``, both 1) and
clocks the chains on the ports that those constraints name for ``clk_scan``
and ``clk_ring``. The mode is set while both resets are low, as the interface
specification requires, and the resets are then released. Core chains are
shifted first with only the scan clock running, then the ring chain with only
the ring clock, so that a flop on the wrong clock breaks its chain. Each
chain gets a 0011 walk of 32 bits followed by random bits of its own. Every
output bit from the chain's length onwards must equal the bit sent that many
cycles earlier, inverted if the chain inverts, and the output must still be
unknown before that, which shows that no shorter path exists.

The kit's Verilog models give the combinational cells. The flops, latches and
clock gates are modelled from their Liberty functions in the build folder,
with a clock-to-output delay of 50 ps. The netlist has no delays, and without
that delay a flop behind a clock gate takes its neighbour's new value in the
same edge. The SRAMs and the PLL use the models in ``sim/``.

``--break swap`` swaps the scan inputs of two flops on two core chains in a
copy of the netlist, and ``--break enable`` ties one flop's scan enable low.
Both must make the script fail.

Four-state reset
----------------

``scripts/four_state.py`` simulates the RTL of ``merge_engine`` (the files of
``design.json``, the PLL and SRAM models of ``sim/``, and the kit's model of
the clock gate cell) with the testbench ``sim/four_state_tb.sv``. Every
register starts unknown, and the reset ports are unknown until they are
driven. The testbench then applies the resets as the interface specification
gives them, each at its minimum length:

.. list-table::
   :header-rows: 1

   * - Step
     - Reset
     - What is checked
   * - Power-up
     - ``rst_core_n`` and ``rst_ring_n`` low for 30 ns with ``clk_ring``
       running, then a ring write of 0 to ``PLL_CTRL``
     - Core and ring ports low while held. After ``rst_core_out_n`` rises,
       no control output unknown for 256 core cycles, and ``RING_STATUS``,
       ``ENGINE_STATUS`` and each lane's ``LANE_STATUS`` read back defined
   * - First record
     - none: after the power-up, one CTU header (CTU (0, 0)) offered on
       ``mc_mv_valid``
     - The header taken within 64 core cycles, then no control output
       unknown for 64 core cycles, so that a register behind the west port
       that the reset left unknown shows on ``mc_mv_ready``
   * - Core reset
     - ``rst_core_n`` low for 10 ns
     - Core ports low while held and until ``rst_core_out_n`` rises, then
       no control output unknown for 256 core cycles
   * - Ring reset
     - ``rst_ring_n`` low for 30 ns
     - Ring ports low while held, then no control output unknown and a
       defined ``RING_STATUS``

The control outputs are every valid and ready of the engine's ports,
``rst_core_out_n``, ``scan_out`` and ``scan_ring_out``, and the valid and
ready outputs of the six lanes. ``ref_req_tile``, ``md_result`` and
``ring_out_data`` are checked while their valid is high. In the RTL the scan
outputs are tied low, so their check has meaning only on a netlist.

``--drop-reset FILE:REGISTER`` simulates a copy of one RTL file in which the
reset assignment of one register is replaced by an empty statement, and the
script must then fail (for example
``--drop-reset rtl/top/merge_engine.sv:fill_kept``, or
``--drop-reset rtl/top/motion_input.sv:header_valid``, which only the first
record step shows).

Beyond the register reads and the one header, the testbench offers nothing
on the ports: a register that the resets leave unknown and that only source
beats, fill beats or later motion records reach is not seen here.

A run that has not finished after ``--timeout`` seconds (300 by default,
against about 10 for a pass) is stopped and fails. Icarus 13.0 once looped
for ever at time 0 here: it put the words of a function's local unpacked
array into the sensitivity lists of the two ``always_comb`` blocks that
call the function, so each block woke the other. That is why ``count_hot``
in ``lane_assign.sv`` keeps its counts in a packed array.

Flat timing
-----------

The sign-off command times the top with each lane as its Liberty model, so
paths inside a lane and the lane's real clock arrival are never seen
together with the top's. ``scripts/flat_timing.py`` times the whole engine
flat in OpenSTA: the top's netlist and SPEF, each of the six ``merge_lane``
copies from the lane's netlist with the lane's SPEF read at its own path
(``read_spef -path u_lane_0`` and so on), and the PLL by its Liberty view.
Every mode is timed at the slow and at the fast corner, one ``sta`` session
for each mode and corner, two sessions at a time. ``make flat-timing`` runs
it on the routed databases of both levels:

.. code-block:: sh

   python3 scripts/flat_timing.py --out build/flat_timing
   python3 scripts/flat_timing.py --design merge_lane --netlist build/merge_lane/6_final.v \
       --spef build/merge_lane/6_final.spef --copies 0

The second command times the lane alone, with its own constraints. Each
session (``scripts/flat_timing.tcl``) reads the kit's cells of the corner,
``fakeram_256x128`` and the PLL view of that corner, links the design,
reads the parasitics, reads the mode's SDC and then the parasitics again,
because a net's reduced model is kept from the first clock arrival that
the SDC asks for. Clocks are propagated, with on-chip variation and the
recovery, removal and clock gating checks on, as at sign-off. The port
budgets count from the mean clock arrival at the registers, which at the
top's own sign-off leaves out the SRAMs and the lanes. The session hides
the clock pins of the SRAMs and of every register inside a lane from that
measure while the SDC is read, so that the flat run takes its reference
register from the same registers.

The script fails when:

- a netlist, SPEF, SDC or Liberty file is missing, or a session does not
  finish
- the number of ``merge_lane`` copies is not six
- a driver with a load has no or only partial parasitics
- an SDC query matches nothing, or OpenSTA reports a cell or object as not
  found
- the setup or hold WNS of any mode and corner is below ``--margin``
  (0 ps by default, ``FLAT_MARGIN`` in make)

It prints setup and hold WNS, TNS and failing endpoints for every mode and
corner, and the worst setup and hold path through the pins of ``core_pll``.
``summary.txt``, each session's log and a report of its ten worst setup and
hold paths are written to the ``--out`` folder.

The routed lane alone (run L8's ``6_final.v`` and ``6_final.spef``) gave
these figures with the current lane constraints, and the script passed:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - slow
     - 7.2
     - 23.0
   * - func
     - fast
     - 187.5
     - 1.5
   * - shift
     - slow
     - 31.2
     - 30.1
   * - shift
     - fast
     - 219.1
     - 9.7

The func figures equal those of the lane's first sign-off run to 0.1 ps.
With the shift constraints of that run (commit 230e8ca) the script failed
at -3,492.8 ps on ``rst_core_n`` into the ring node's core reset
synchronizer, where sign-off read -3,485.1 ps. The sign-off command
extracts its own parasitics, so its figures can differ from this script's
by a few ps.

The first routed top (run T9) was run flat with six copies of the routed
lane (runs/top_route.rst). Before that, the plumbing was tried on the placed
top (run T5), written from
``4_place.odb`` with its placement parasitics (``estimate_parasitics
-placement -spef_file``) and linked with the six routed lanes: 442,823
leaf cells, about ten minutes for each func session and six for each
shift session on that input. The runs below each failed, as they must:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Placed top with no top SPEF
     - ``missing build/merge_engine/6_final.spef``
   * - Placed top, netlist with tap cells, estimated SPEF, which has no
       ``clk_pll`` net
     - ``module TAPCELL_ASAP7_75t_R not found`` and ``no parasitics at
       u_pll/clk_out``
   * - Placed top without tap cells, ``clk_pll`` added to the SPEF
     - all drivers annotated, func slow setup WNS -20,538.2 ps, because
       the placed top has no clock tree (1,470 loads on the core clock)
   * - Lane with ten nets taken out of its SPEF
     - ``10 loaded drivers have no or partial parasitics``
   * - Lane SDC with ``set_load 10 [get_ports cost_dataa*]`` added
     - ``get_ports cost_dataa* matches nothing``

The PLL's lock path was timed in every mode of the placed top, at 857.1 ps
of setup slack (func, slow) from ``u_pll/lock`` into the lock
synchronizer. No hold path through the PLL is constrained, because the
lock path is a crossing with no hold check and the reset and divider pins
have no check in the PLL's view.

IR drop split
-------------

The specification gives 2% of static drop on ``VDD`` and ``VDDA``, shared
as 0.5% in the lane and 1.5% in the top. Each level's sign-off run judges
its own share (``ir_drop_pct`` in its limits). ``scripts/ir_split.py``
reads the ``ir`` check of both levels' ``report.json`` and adds them up
(``make ir-split``, or with ``SIGNOFF_DIR`` for another folder):

.. code-block:: sh

   python3 scripts/ir_split.py --lane build/signoff/merge_lane/report.json \
       --top build/signoff/merge_engine/report.json

The ``ir`` check gives one item for each supply net that feeds a cell or
a macro, named ``drop/NET``, with the worst drop in percent of the supply,
in mV, and the instance where it occurs. The figure ``ir_drop_pct`` is the
worst of those nets. ``VDDA`` feeds only ``u_pll``, so at the top it gets
its own ``drop/VDDA`` item, measured at the PLL's pins with the 2.8 mW of
``macro_mw.core_pll`` drawn through the ``VDDA`` straps from its sources
(the bumps of ``power.sources``, or else the net's block pins). The lane
has no ``VDDA``, so the top's figure is the whole ``VDDA`` sum.

.. list-table::
   :header-rows: 1

   * - Net
     - Lane
     - Top
     - Sum
   * - ``VDD``
     - at most 0.5%
     - at most 1.5%
     - at most 2%
   * - ``VSS``
     - at most 0.5%
     - at most 1.5%
     - at most 2%
   * - ``VDDA``
     - no net
     - at most 1.5%
     - at most 2%

``VSS`` is held to the same shares, since the lane's ground drop adds to
the top's in the same way. A missing report, a report without the ``ir``
check, or a net without its item fails the script.

The lane's first sign-off run gives 0.244% on ``VDD`` and 0.262% on
``VSS``. The top has not had a sign-off run, so ``make ir-split`` fails
for now with ``merge_engine/report.json is missing``. With reports made up
for the purpose, the script passed at 1.2% (``VDD``), 1.1% and 0.4% at the
top, failed when ``drop/VDDA`` was taken out, and failed at a lane of
0.62% with a top of 1.45% on ``VDD`` (level 0.62% over 0.5%, and a sum of
2.07%).

SLVT share
----------

The specification allows at most 35% of SLVT cells.
``scripts/slvt_share.py`` counts the kit's cells of each level by their
names (``_ASAP7_75t_R``, ``_L`` and ``_SL``) in the final database or in
a flat gate netlist. Tap, fill and decap cells are left out, and so are
the SRAMs, the PLL and the lanes, which are listed as not counted. ``make
slvt-share`` reads both levels' ``6_final.odb``:

.. code-block:: sh

   python3 scripts/slvt_share.py --level merge_lane build/merge_lane/6_final.odb \
       --level merge_engine build/merge_engine/6_final.odb

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Cells
     - SLVT
   * - ``merge_lane``
     - routed, run L8
     - 62,832
     - 0
   * - ``merge_engine``
     - placed, run T5
     - 65,806
     - 4 (0.01%)

A missing database, a netlist with more than one module, and a level with
no standard cell fail the script. A copy of the routed lane netlist with
RVT cells renamed to SLVT failed it at 77.55%.

Pending history write
---------------------

The history tables are written in the cycle after a CU's winner, so a CU
that starts in that cycle must read the pending write. The bench's
``history`` case holds each CU's last source beat until every lane waits
for it and takes results at the east port so that, from the sixth CU on,
every CU starts in the cycle after the previous winner, and seven of its
results depend on the pending write. ``make history-write`` runs that case
under the probe bench ``tb/history_write_tb.sv``, which counts in the RTL
the starts that fall in the cycle after a winner of the same plane. The
script fails when the bench fails, when the count is zero, or when the run
gives no count or verdict.

.. code-block:: text

   history write: 16 CU starts, 11 in the cycle after a winner, 11 of them in its plane
   PASS: 11 CU starts read a pending history write

A run of the ``stalls`` test on the ``small`` case (``--case small --test
stalls --plusargs "+cus=6 +seed=2"``) reaches no such start and failed the
script. With the bypass of the pending write removed from a copy of
``history_table.sv`` (``used_after`` set to ``used``), the sign-off bench
failed the ``history`` run alone, at result 5 (merge index 2 received, 3
expected).

Multicycle paths
----------------

The functional SDC gives two groups of paths in the candidate loop two core
cycles for setup, with the hold check left at the launch edge:

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Why two cycles hold
   * - ``u_merge_list.third_select``
     - ``u_lane_assign.match_q_n``
     - written at the end of the list build's first cycle, captured at the
       end of its third; a CU starts only while none is in flight
   * - ``u_lane_assign.chosen_q``, ``entry_q_n``
     - the list's ``a1_same``, ``b1_same``, ``eligible`` and ``pruned``;
       the neighbour store's entries and held neighbours; the history
       tables' ``shift_q`` and entries
     - reached only through ``winner_motion``, which these registers take
       only in the winner cycle (the history entries in the cycle after
       it), long after the lanes took their candidates

``make multicycle`` (``scripts/multicycle_paths.py``) runs every bench test
of ``design.json`` under the probe bench ``tb/multicycle_tb.sv``. In each
cycle in which a capture depends on a launching register (``list_valid``
for the first group; ``winner_valid`` and the cycle after it for the
second), the probe compares the launching registers with their values a
cycle earlier. The script fails on any change, on a failed bench run, on a
run that gives no count or verdict, and when either group was never
checked. A self-test run first adds a comparison that is known to change
(``match_q_n`` in the cycle after ``list_valid``) and must fail; it flagged
77 of 80 captures. On commit 377abda:

.. code-block:: text

   PASS: 339 list captures and 664 winner captures saw stable launch registers

The check covers the bench's stimuli, not every input sequence: it is a
bench assertion, not a proof.

Frame time
----------

The CTU budget holds a pipeline to 8.5 CTU rows a frame on average, with
the SoC swapping the pipelines' row parity every frame (:doc:`plan`, CTU
budget). ``scripts/frame_time.py`` takes the slowest full CTU and the bottom
CTU that the bench measured and fails when two frames of one pipeline,
``30 x (16 x T_full + T_bottom)`` cycles, take more than 17.5 million
cycles a frame. It also reports the nine-row and the eight-row frame, which
are not judged. ``make frame-time`` reads the top's sign-off report, or the
one under another ``SIGNOFF_DIR``, and ``--log`` reads the logs of the
bench's workload and bottom runs instead:

.. code-block:: sh

   python3 scripts/frame_time.py --report build/signoff/merge_engine/report.json
   python3 scripts/frame_time.py --log run.test=workload,case=workload,ctus=1.log \
       run.test=bottom,case=bottom.log

In the report the figures are ``bench_max_ctu_cycles`` and
``bench_max_bottom_ctu_cycles``, which the sign-off command takes from the
bench's ``FIGURE ctu_cycles`` line (workload run) and ``FIGURE
bottom_ctu_cycles`` line (bottom run). The script also fails when the
report or a log is missing or cannot be read, when the bench check did not
pass or a log has no ``BENCH PASS``, and when a figure is missing or is not
a positive whole number.

On the bench of the current RTL (``signoff run --only design,bench``, the
figures of run B3) the script passed:

.. code-block:: text

   frame time: slowest full CTU 67,171 cycles, bottom CTU 63,804 cycles
   frame time: nine rows, 30 x (8 x 67,171 + 63,804) = 18,035,160 cycles (18.035 M), +535,160 against one frame period
   frame time: parity swapped, 30 x (16 x 67,171 + 63,804) = 34,156,200 cycles over two frames, 17,078,100 a frame (17.078 M) against 17,500,000
   frame time: PASS, 421,900 cycles a frame to spare

Each of these inputs failed it, as it must:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - No report
     - ``report.json missing``
   * - Report cut off in its figures
     - ``Expecting ',' delimiter``
   * - Report without ``bench_max_bottom_ctu_cycles``
     - ``has no figure bench_max_bottom_ctu_cycles``
   * - Report whose bench check failed
     - ``the bench check is fail, so its figures are not used``
   * - Log with ``FIGURE ctu_cycles 67,171``
     - ``ctu_cycles is not a number ('67,171')``
   * - Workload log alone
     - ``no FIGURE bottom_ctu_cycles line``
   * - Report with a full CTU of 69,000 cycles
     - 17,517,060 cycles a frame, 17,060 over
