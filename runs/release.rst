Release 1.0
===========

Release 1.0 is commit e322021, tagged ``v1.0``. Its release run is
``make signoff`` in a clean clone with an empty build/, outside the
repository, and a run of the sign-off command with the release bars at the
lane's level. The design is not signed off: the lane passes every check,
and the top has the open items listed below.

The run began at commit 6a30773 (16:01 on the machine's clock, the day
before the tag) and was resumed in the same clone as the flow changed.
Each time the clone was brought to a later commit of main and ``make
signoff`` was started again. Make keeps a stage whose inputs have the same
content and runs again any stage whose inputs changed, so every stage was
built from the files of the commit that was checked out when it ran:

.. list-table:: Commits of the release clone
   :header-rows: 1

   * - Commit
     - What changed for the flow
     - Stages run at that commit
   * - 6a30773 (8df361f pulled in before the top began)
     - none, the start
     - the lane to its views and its sign-off, the top to its tree
   * - 334fe9d
     - setup repair at global route bounded at 150 iterations
     - the tree's repair again (it had not ended), global and detailed
       route, the ECO's repair with 8df361f's script
   * - c88f97d
     - the ECO keeps the global route of every net that it does not change
     - the ECO, finish, GDS, the views of both levels, the lane's sign-off
   * - e322021
     - signoff/pending only
     - the top's sign-off and the project checks, the lane's release run

Between c88f97d and e322021 only documents, run records and
signoff/pending changed, so the stages of a run from e322021 with the same
thread counts would have the same inputs.

Lane
----

The lane was built at 6a30773 in 5,322 s of steps, global and detailed
route 3,884 s of them, and came out as L11 to the ps with 0 router markers.
``make signoff`` ran its sign-off beside the top's build, and again each
time the run was resumed. Its last run (c88f97d):

.. code-block:: text

   SIGNOFF PASS merge_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars were then applied in a run of their own at e322021
(``signoff run signoff/merge_lane.toml --release -j 3``, 4,244 s beside the
top's sign-off), and passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1322 s
   PASS  clocks       16 of 16 items passed, 2837 s
   PASS  drc          3 of 3 items passed, 3942 s
   PASS  mutants      2 of 2 items passed, 4235 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=32.367 period_ns=10 setup_slack_ns=0.007069 hold_slack_ns=0.007761 ...
   SIGNOFF PASS merge_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: The lane in the release run
   :header-rows: 1

   * - Figure
     - Result
   * - func SS setup, func FF hold
     - +7.1 ps, +7.8 ps
   * - power on the bench's workload
     - 32.4 mW (21.9 mW of it the four SRAMs, assumed)
   * - static IR drop
     - 0.30% (2.1 mV)
   * - port skew, clock slew at TT
     - 37.7 ps, 53.5 ps
   * - lines and branches covered
     - 99.65%, 99.02%
   * - mutants caught, all and control
     - 86.7%, 100%
   * - outline, utilization
     - 145.584 x 203.818 um, 52.5%
   * - router markers, drc
     - 0; drc passes

The lock check is not applicable in the clean clone, since the locked
limits are kept outside the repository; the main checkout's runs of the
same lane pass it.

Top
---

The top was built from synthesis by make with its defaults (4 threads up
to the tree, 8 for detailed routing). Its steps, at the commits above:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - 1_synth to 4_place
     - 2,961
     - +0.2 ps slow setup
   * - 4_cts_tree, 4_cts
     - 617, 5,036
     - -85.3 ps slow setup (379 failing), -62.0 ps fast hold
   * - 5_1_grt
     - 4,010
     - -66.3 ps slow setup (522 failing), -36.4 ps fast hold, no overflow
   * - 5_2_route
     - 1,979
     - 0 router markers; extracted, -100.7 ps slow setup, -38.1 ps fast
       hold
   * - 5_3_eco
     - 6,305
     - repair to 0.0 ps slow setup on the nets' estimates, 161 hold
       buffers, 5,080 nets changed and 66,920 kept; 0 router markers
   * - 6_final, 6_gds
     - 1,202, 60
     - -71.1 ps slow setup (108 failing), -49.0 ps slow hold, -82.9 ps
       fast hold; 89,070 cells, 71.2% utilization

The steps took 22,170 s in all, about 6.2 hours. Then the views of both
levels were written, each Liberty corner in a session of its own.

The top's whole sign-off ran at e322021 (``signoff run
signoff/merge_engine.toml``, 10,263 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5034 s
   FAIL  electrical   13 of 14 items passed, 6830 s
           fail pending/*: nothing fails under the pending row merge_engine:electrical: remove the row
   OPEN  slack        34 of 42 items passed, 6833 s
           fail setup/func/SS: -0.071124 ns (at least 0), u_request_valid_copy.q_n$_DFF_PN1_/QN to u_miss_arbiter.request_pick[5]$_SDFF_PN0_/D; 105 of 23215 endpoints miss
           fail output_setup/func/SS: -0.005476 ns (at least 0), u_ring_node.u_request_sync.q$_SDFF_PN0_/QN to scan_out[3]; 1 of 221 endpoints miss
           fail hold/func/FF: -0.078445 ns (at least 0), ref_req_ready to u_request_valid_port.q_n$_DFF_PN1_/D; 137 of 23213 endpoints miss
           fail hold/shift/FF: -0.083323 ns (at least 0), ref_req_ready to u_request_valid_port.q_n$_DFF_PN1_/D; 137 of 23213 endpoints miss
   PASS  ir           3 of 3 items passed, 6851 s
   FAIL  clocks       13 of 16 items passed, 9300 s
           fail port_skew/func/SS/clk_core: 0.088167 ns (at most 0.0476), u_clock_reset.u_core_out.q_n$_DFF_PN1_/CLK at 0.6689, mean 0.7571; 5 of 422 port registers over
           fail port_skew/func/FF/clk_core: 0.059391 ns (at most 0.0476), u_fill_ready_port.q_n$_DFF_PN1_/CLK at 0.5534, mean 0.494; 4 of 422 port registers over
   PASS  routing      6 of 6 items passed, 10263 s
   FAIL  record       13 of 18 items passed, 0 s
   figures: ... synth_cells=53133 ... power_mw=211.41 ... setup_slack_ns=-0.071124 hold_slack_ns=-0.083323 ... exceptions=25 excepted_endpoints=6612 ... multicycles=3
   SIGNOFF FAIL merge_engine (not signed off): 25 passed; failed: clocks, electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

Passing, besides those above: size, design, equiv, structure, bench,
coverage, placement, rtl, gatesim, mutants (27 of 30 and 20 of 20), grid,
lvs, power (211.4 mW with each lane at its own sign-off's power), macros,
crossings, parasitics, corners, constrained, exceptions, sdc, levels and
goals.

- Slack is open on the pending row's items: setup at func SS, the north
  inputs' hold at every corner, and one output.
- Electrical passes on the design. It failed on signoff/pending, whose
  electrical row described T17i's four slew pins; the release's top has
  none, and the row is removed.
- Clocks failed on the port skew of five port registers at SS and four at
  TT and FF. T17i passed it. The release's tree, built on its own
  placement, was not looked into.
- Record compares with runs/signoff.csv, which holds T12q's figures.

The top is worse than T17i at every stage (T17i at sign-off: -25.6 ps
setup, -34.0 ps func FF hold, port skew and slew passing). Its placement
differs from T16's, which T17 and T17i use, in the thread count (make's 4
against 8) and in the SDC's two-cycle paths, and which of the two gave the
worse tree was not looked into.

Project checks
--------------

.. list-table:: The project's checks in the release run (e322021)
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - ``scan-shift-lane``
     - PASS, 5 chains, longest 2,580 flops
     - about 230
   * - ``scan-shift-top``
     - PASS, 29 chains, longest 2,589 flops
     - 1,890
   * - ``four-state``
     - PASS, 843 checks
     - 21
   * - ``history-loop``
     - PASS, 9 cycles (at most 10)
     - 384
   * - ``history-write``
     - PASS, 11 of 16 CU starts read a pending history write
     - 361
   * - ``multicycle``
     - PASS, 339 list and 664 winner captures with stable launch registers
     - 367
   * - ``lane-check``, ``top-check``
     - PASS
     - 4, 4
   * - ``signoff-bumps-check``, ``pin-orders-check``
     - PASS
     - 1, 3
   * - ``flat-timing``
     - FAIL, 5 faults: func slow setup -71.1 ps (106), hold -43.9 ps slow
       and -78.4 ps fast; shift hold -50.0 ps slow and -77.1 ps fast. PLL
       lock +612.2 ps (func slow), +756.4 ps (func fast), +651.4 ps and
       +773.6 ps (shift)
     - 1,110
   * - ``slvt-share``
     - PASS, lane 0%, engine 0.01% (4 of 71,055 cells)
     - 33
   * - ``ir-split``
     - PASS: VDD 0.300% + 1.237% = 1.537%, VSS 0.268% + 1.280% = 1.548%,
       VDDA 0.414%, each at most 2%
     - a few
   * - ``frame-time``
     - PASS, 17,078,100 cycles a frame against 17,500,000
     - a few

The static drop at the top is 8.66 mV on VDD at ``u_lane_4``, 8.96 mV on
VSS at a clock leaf split in the north channel, and 2.9 mV on VDDA at the
PLL's pins, fed by VDDA's two bumps; these rest on the assumed SRAM and
PLL power and are estimates.

VDDA and the PLL pins
---------------------

The top's sign-off feeds VDD, VSS and VDDA at the bumps (110, 100 and 2,
six points each). VDDA feeds the PLL alone, from its two bumps over the
PLL down the two VDDA straps at x 10.32 and 18.32 um to the PLL's four M8
pins, and carries the PLL's assumed 4 mA. The sign-off's drop and the
split against the lane's share (``make ir-split``):

.. code-block:: text

   ir split: top VDD: 1.2367 % (at most 1.5), 8.66 mV at u_lane_4 (294.408, 411.901)
   ir split: top VSS: 1.2799 % (at most 1.5), 8.96 mV at clk_leaf_split_033545 (219.888, 500.04)
   ir split: top VDDA: 0.414 % (at most 1.5), 2.9 mV at u_pll (24.32, 28.356)
   ir split: VDD: lane 0.300% + top 1.237% = 1.537% (at most 2%)
   ir split: VSS: lane 0.268% + top 1.280% = 1.548% (at most 2%)
   ir split: VDDA: top 0.414% = 0.414% (at most 2%)

The flat timing of the routed top with its six routed lanes
(``make flat-timing``, 462,388 cells) gives every PLL pin its slack or the
reason that it has none; doc/integration.rst (PLL pins) has the whole
table. The lines for the clock, reset, one divider bit and lock pins:

.. code-block:: text

   flat timing: pin               dir        func slow setup     func slow hold    func fast setup     func fast hold   shift slow setup    shift slow hold   shift fast setup    shift fast hold
   flat timing: u_pll/ref_clk     input                612.2         false path              756.4         false path              651.4         false path              773.6         false path
   flat timing: u_pll/reset       input             no check           no check           no check           no check            const 1            const 1            const 1            const 1
   flat timing: u_pll/div_ref[3]  input             no check           no check           no check           no check            const 0            const 0            const 0            const 0
   flat timing: u_pll/div_fb[0]   input             no check           no check           no check           no check            const 1            const 1            const 1            const 1
   flat timing: u_pll/clk_out     output        clock source       clock source       clock source       clock source             no arc             no arc             no arc             no arc
   flat timing: u_pll/lock        output               612.2         false path              756.4         false path              651.4         false path              773.6         false path


Interruptions
-------------

The run was stopped or broken five times. None changed a built stage:

- At the end of two working sessions (in the tree's hold repair, and in
  the ECO's route with 8df361f's script). Make ran each unfinished step
  again from its start.
- The top's first whole sign-off was stopped by the machine's
  out-of-memory killer (its process at 21.7 GB), beside sign-off groups of
  T17i that ran on the same machine.
- Its second was stopped 5,440 s in, when the disk filled (``No space
  left on device``, with the lane's release run beside it). Every later
  check then failed at once: ``openroad exited with 1: no output``. The
  old run folders of the main checkout were removed, and the top's
  sign-off and the lane's release run were started again from their
  beginning.
- To end within the working session, the project checks were started
  beside the top's third sign-off, in three chains, rather than after it
  as ``make signoff`` does; ``ir-split`` and ``frame-time``, which read
  the top's sign-off report, ran after it.

Earlier attempt
---------------

A first release run was started in a clean clone of d4c0168. Its lane came
out as L11 and passed its whole sign-off (28 checks), and its top repeated
T16c's tree (-76.8 ps slow setup after a repair bounded at 800 iterations,
-84.2 ps fast hold). It was in the global route's repair (-63.8 ps after
853 iterations) at the end of its session. The design changed after it
(the candidate loop's two-cycle paths and the split-point branches of the
tree), so it was not resumed, and the run above began in a new clone.
