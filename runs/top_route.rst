Top routing and GDS
===================

Run T9 took the top from its global route (runs/top_global_route.rst)
through detailed routing, fill, extraction and GDS with the routed lane of
run L10 inside. It is the first routed database of the top and is built by
``make top-gds``. Setup and hold repair were left out of the whole pass
(``SETUP_REPAIR=0``, ``HOLD_REPAIR=0``), so its timing is that of the clock
tree and the wires alone.

Detailed routing on eight threads took 35 minutes and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26995.
   [INFO DRT-0199]   Number of violations = 5077.
   [INFO DRT-0199]   Number of violations = 4234.
   [INFO DRT-0199]   Number of violations = 109.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   report: 5_2_route router markers 0

The final step's timing on its own extraction:

.. code-block:: text

   report: 6_final slow setup WNS -308.4 ps TNS -72012.5 ps, 982 failing
   report: 6_final slow hold WNS -157.4 ps TNS -37741.9 ps, 1001 failing
   report: 6_final fast setup WNS 53.5 ps TNS 0.0 ps, 0 failing
   report: 6_final fast hold WNS -139.0 ps TNS -49534.3 ps, 1919 failing
   report: 6_final utilization 76.2%, 82971 cells, 9991.2 um2, SLVT 0.0%

.. list-table::
   :header-rows: 1

   * - Worst paths (slow setup, fast hold)
     - Slack (ps)
   * - ``u_miss_arbiter.head_select[25]`` to ``gen_pair_spine[2].tile_word[13]``
     - -308.4
   * - ``u_lane_assign.chosen_q[3][1]`` to a ``u_history_16`` entry gate
     - -294.8
   * - ``u_cost_select.winner_valid`` to a ``u_history_32`` entry gate
     - -289.6
   * - ``u_merge_list.first_select[0]`` to ``cfg_lambda_merge[13]/SI`` (hold)
     - -139.0

The sign-off command's netlist checks first stopped on the final netlist:
Yosys refused ``clk_ring_lane_delay_0_0``, which was the name of both a
buffer and its output net. The lane balance step named each delay buffer's
net after the buffer. It now appends ``_net``, and the one net of T9 was
renamed on the routed database by a one-off script ahead of a second run of
the final step, so T9's database is not exactly what make builds from the
committed scripts; the next run of the top is.

The picture was runs/merge_engine/route.png, which now shows run T12q
(runs/top_spine.rst). Still to do on the top: the
history tables' clock gate enables (RTL), the clock net buffers from
placement repair and the skew of the gated branches, then setup and hold
repair with the flow's margins.

Flat timing of T9 with six copies of L10 (``scripts/flat_timing.py``,
457,660 cells, 15 minutes on two sessions) reads the same misses as the
top alone, so none comes from the lanes' own paths:

.. code-block:: text

   flat timing: mode   corner    cells  setup WNS   setup TNS  fails  hold WNS   hold TNS  fails
   flat timing: func   slow     457660     -308.4    -79291.1   1185    -157.4   -31507.0   1047
   flat timing: func   fast     457660       35.7         0.0      0    -139.0   -45049.9   1969
   flat timing: shift  slow     457660      169.4         0.0      0    -126.9    -2612.3     42
   flat timing: shift  fast     457660      494.8         0.0      0    -105.3    -3331.1     88

History table write
-------------------

After T9 the history tables were changed so that each writes its entries in
the cycle after the winner, from the shift, update and clear registered in
the winner cycle. The entry clock gates then take only registered enables.
On the synthesized netlist with ideal clocks and no wires, the worst logic
ahead of a history gate enable fell from 706.0 to 328.2 ps, and the 70-bit
compares end at the new shift registers with 235 ps to spare. The engine's
cells at sign-off's count fell from 50,808 to 50,440, with 11 more flops.
The bench passed 15 of 15 with the same CTU cycles (67,171), coverage
stayed at 99.75% of lines and 99.30% of branches, mutants rose to 27 of 30
(the history table's use-bit mutant is now caught), and the history loop
stays at 9 cycles. The change has not yet been placed or routed, and the
bench never starts a CU in the cycle right after a winner, which is the
one case with new logic (signoff/pending).

Sign-off of T9
--------------

A run of ``signoff run signoff/merge_engine.toml -j 6 --only
lock,design,logic,timing,placement,macros,grid,routing,power,ir,lvs`` on T9
(with L10's views and GDS) passed structure, placement, crossings, grid,
power, parasitics, corners, macros and lvs. It failed or left open:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 50 s
   FAIL  equiv        5 of 6 items passed, 196 s
   FAIL  rtl          4 of 6 items passed, 757 s
   FAIL  electrical   7 of 13 items passed, 2968 s
   OPEN  slack        32 of 42 items passed, 2970 s
   FAIL  ir           2 of 3 items passed, 4895 s
   fail drop/VSS: 9.918 % (at most 1.5), 69.4 mV at u_pll (24.32, 28.356)

Each has a row in signoff/pending with its cause as far as it is known.
The run's remaining checks (clocks, routing and the constraint checks) had
not reported when that run was stopped, and drc, gatesim, bench, coverage
and mutants were left out of it.

The rest of T9's checks were run later on the same database, with L10's
views (``-D lane_views=build/lane_views_L10``, ``--only
routing,antenna,clocks,sdc,constrained,exceptions,frozen,rebuilt,levels,goals,faults,record``,
and ``--only drc,gatesim``):

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 761 s
   PASS  routing      6 of 6 items passed, 4305 s
   PASS  constrained  19 of 19 items passed, 4006 s
   PASS  exceptions   3 of 3 items passed, 4007 s
   PASS  sdc          24 of 24 items passed, 4007 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  clocks       11 of 16 items passed, 4006 s
   fail port_skew/func/SS/clk_core: 0.10658 ns (at most 0.0476), md_result[59]$_DFF_P_/CLK at 0.6461, mean 0.7527; 167 of 419 port registers over
   fail slew/func/TT: 119.69 ps (at most 60), gen_ring_hop[3].head[2]$_DFFE_PP_/CLK; 28 of 10532 pins over

The DRC deck ran on 530 of the die's 2,646 windows in 2.5 hours on three
workers and judged no marker (348,170 markers lie in 18 rules that stock
blocks break too). The check still failed, on one item:

.. code-block:: text

   FAIL  drc          2 of 3 items passed, 9154 s
   fail gds/cells: 1 cells differ between the GDS and the database: merge_lane is not drawn as in its library

T9's GDS holds run L10's lane, while build/merge_lane held L11 when the
check ran, so this item compares two lane runs rather than a fault of T9.

The port registers sit on gated and ungated branches of different depth,
and the ring clock's leaves span the lanes; both stand in signoff/pending
(``merge_engine:clocks``). The goals and record checks could not judge a
partial run: goals found no bench figure, since the bench was not in it,
and runs/signoff.csv has no row for the top until a whole run is recorded.

The scan shift simulation of the routed T9, with the routed lane netlist
of L11, which keeps L10's chains (``scripts/scan_shift.py --level merge_engine --odb build/merge_engine/6_final.odb
--lane-odb build/merge_lane/6_final.odb``) passed:

.. code-block:: text

   scan shift:   scan_ring_in -> scan_ring_out: 675 flops and 60 buffers and inverters, through 6 lane chains, data arrives true
   scan shift:   scan_in[4] -> scan_out[4]: 2580 flops and 1979 buffers and inverters, through 1 lane chain, data arrives true
   PASS: 29 chains of merge_engine shift, longest 2580 flops, limit 3000
