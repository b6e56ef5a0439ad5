Top ECO on the routed database (T16g)
=====================================

T16g is T16f's routed database put through the ECO stage
(``flow/eco_top.tcl``, now a default stage of make) and then the finish. It
was built with ``make build/t16g/5_3_eco.odb TOP_DIR=build/t16g`` on a copy
of T16f's ``5_2_route.odb``, at commit 45d296c of the script.

Causes found on T16f
--------------------

T16f's sign-off left three kinds of miss that no repair before routing
could see.

* The north port registers came late at the fast corner. Their branch
  leaves the column 0 tap through 157 um of wire to ``clk_core_north_feed_0``,
  which took 58 ps at the slow corner and 56 ps at the fast one. Wire delay
  is the same at both corners while cell delay is not, so the north
  registers stood 25 ps after the mean arrival of all registers at the slow
  corner and 38 ps after it at the fast one (``fill_offered`` +9.0 and
  +43.4 ps). The north inputs, whose minimum input delay is 0, then had no
  hold window left: ``ref_fill_valid`` to ``fill_offered`` had 154.6 ps of
  setup slack at SS and needed 112 ps of delay at FF, which is about
  168 ps at SS.
* The tree builder put the north port registers on a leaf net with one
  register 180 um away. Its far registers saw 123 ps of clock slew at SS
  (``u_fill_ready_copy``), and 24 pins broke the 60 ps clock slew limit at
  TT in the clocks check. The ring clock's north and column leaves had the
  same fault at 65 to 80 ps.
* Global route had run without repair_design, so 15 data pins broke the
  0.32 ns slew limit.

.. code-block:: text

   clocks: fail slew/func/TT: 118.96 ps (at most 60), u_fill_ready_copy.q_n$_DFF_PN1_/CLK; 24 of 10606 pins over
   clocks: fail port_skew/func/FF/clk_core: 0.058844 ns (at most 0.0476), u_clock_reset.u_core_out.q_n$_DFF_PN1_/CLK at 0.5689, mean 0.51; 1 of 422 port registers over

The ECO stage
-------------

On the extracted database the stage

* puts a repeater halfway along each clock group feed whose input wire
  takes over 30 ps at the fast corner (``ECO_FEED_WIRE_PS``),
* gives the registers of a leaf net that see over 50 ps of clock slew at
  SS their own buffer at their centre, in groups within 40 um
  (``ECO_CLOCK_SLEW_PS``),
* runs repair_design at the margins of global route,
* repairs setup in the func mode, first with RVT and LVT and then with
  SLVT (``ECO_SLVT``), and then hold in both modes at both corners, with at
  most 3% of the cells as hold buffers,
* legalizes the new and resized cells only, and routes every net again.

.. code-block:: text

   eco: repeater on clk_core_north_feed_0, 55.7 ps of wire at the fast corner
   eco: repeater on clk_ring_north_feed_0, 35.3 ps of wire at the fast corner
   eco: repeater on clk_core_south_feed_0, 39.7 ps of wire at the fast corner
   eco: 3 clock feed repeaters, 15 leaf splits for 12 nets over 50 ps
   [INFO RSZ-0038] Inserted 27 buffers in 28 nets.
   [INFO RSZ-0051] Resized 2307 instances: 182 up, 0 up match, 0 down, 2125 VT
   [INFO RSZ-0051] Resized 1540 instances: 140 up, 0 up match, 0 down, 1400 VT
   [INFO RSZ-0032] Inserted 275 hold buffers.
   report: 5_3_eco pass 1 gained 79.3 ps, 275 hold buffers, 2412 s

.. list-table:: The first run of T16g, before routing (ps)
   :header-rows: 1

   * - Figure
     - Extracted T16f
     - After the clock changes and repair_design
     - After repair
   * - func slow setup WNS (failing)
     - -122.2 (595)
     - -139.7 (683)
     - -60.4 (56)
   * - func slow hold WNS
     - -99.9
     - -24.6
     - +6.1
   * - func fast hold WNS (failing)
     - -112.3 (136)
     - -29.3 (144)
     - -15.2 (136)
   * - shift fast hold WNS
     -
     - -27.5
     - -10.8

Two faults of this first version showed in its log, and both are mended
in the script that make now runs (commit 889bdb4), which T16g did not run:

* The repair timed the nets it changed with no wire at all. The script had
  read the SPEF without any estimate beside it, so each changed net fell
  back to a wire load model that ASAP7 does not have (``EST-0027 no
  estimated parasitics. Using wire load models.``). The figures after
  repair above are therefore optimistic. The script now runs
  ``estimate_parasitics -placement`` before it reads the SPEF, which
  replaces the estimate on every unchanged net: on an edited copy of T16f
  the worst setup read -139.2 ps that way against -139.7 ps without an
  estimate, and -98.6 ps on the placement estimate alone.
* The global route ran while the old wires were still in place, and took
  only the new nets (``GRT-0014 Routed nets: 333``). The other nets were
  routed in detail on their old guides. The wires are now removed first.

Runs
----

The first T16g did not finish. Its detailed route was killed by the
kernel's out-of-memory killer in the router's third pass (``Out of memory:
Killed process 7138 (openroad.bin) ... anon-rss:14818148kB``), while a
timing session of 6 GB, a clean-clone CI run and another placement shared
the 47 GB machine. Its router had come down from 20,391 violations to
3,487 in two passes. T16g was then run again from T16f's routed database
with the mended script (commit 889bdb4), alone with one other flow run.

That second run estimated the changed clock nets with the platform's clock
wire, 51 ohm/um against 19 on M5, where the rest of the flow estimates
clock nets as M5. It also measured the feeds one after another, so that
each later feed was read on the estimate that the first repeater had left
on the tap's net. It repeated four feeds, read the south feed at 83.4 ps
of wire against 39.7 ps on the extracted wires, and came to -157.2 ps of
fast hold before repair. It was stopped, and the script now sets the clock
wire to M5 before the estimate and measures every feed before the first
repeater (commit 2932cdc).

The third run repeated the same three feeds as the first. With the changed
nets timed on placement estimates, the clock changes and repair_design
left the fast hold at -102.7 ps (183 failing) and the slow setup at
-127.8 ps, where the first run, with no wire on those nets, had read -29.3
and -139.7 ps.

.. code-block:: text

   report: 5_3_eco_before_repair func slow setup WNS -127.8 ps TNS -17054.0 ps, 575 failing
   report: 5_3_eco_before_repair func slow hold WNS -115.9 ps TNS -6661.2 ps, 138 failing
   report: 5_3_eco_before_repair func fast hold WNS -102.7 ps TNS -8228.9 ps, 183 failing

Its repair then worked on those estimates for the changed nets and the
extracted wires for the rest:

.. code-block:: text

   [INFO RSZ-0051] Resized 1993 instances: 102 up, 0 up match, 0 down, 1891 VT
   [INFO RSZ-0051] Resized 1599 instances: 133 up, 0 up match, 0 down, 1466 VT
   report: 5_3_eco_pass1_setup func slow setup WNS -47.4 ps TNS -2152.1 ps, 104 failing
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 511 hold buffers.
   report: 5_3_eco_pass1 func slow hold WNS -33.5 ps TNS -637.4 ps, 59 failing
   report: 5_3_eco_pass1 func fast hold WNS -65.6 ps TNS -5052.8 ps, 136 failing
   report: 5_3_eco_pass1 shift fast hold WNS -63.2 ps TNS -177.5 ps, 3 failing
   report: 5_3_eco pass 1 gained 80.3 ps, 511 hold buffers, 2180 s

.. list-table:: The third run of T16g, before routing (ps)
   :header-rows: 1

   * - Figure
     - Extracted T16f
     - After the clock changes and repair_design
     - After repair
   * - func slow setup WNS (failing)
     - -122.2 (595)
     - -127.8 (575)
     - -47.4 (104)
   * - func slow hold WNS (failing)
     - -99.9 (136)
     - -115.9 (138)
     - -33.5 (59)
   * - func fast hold WNS (failing)
     - -112.3 (136)
     - -102.7 (183)
     - -65.6 (136)
   * - shift fast hold WNS
     -
     - -100.3
     - -63.2

Setup came to within 48 ps, against 60 ps in the first run, whose changed
nets had no wire. The north inputs still miss hold by 65.6 ps at the fast
corner: on placement estimates the feed repeaters and leaf splits took
9.6 ps off the worst fast hold miss, where the wire delays on T16f had
promised 16 to 38 ps, and hold repair stops where the inputs' setup slack
runs out. The routed and extracted figures of this run decide
whether the estimates or the promise were right.

Routed and extracted
--------------------

The third run routed every net again from a new global route (72,353 nets,
no overflow) with 0 router markers, and the finish extracted it. These are
the flow's own figures from ``6_final`` in the func mode; no sign-off of
T16g has been run.

.. code-block:: text

   report: 5_3_eco router markers 0
   report: 6_final slow setup WNS -101.7 ps TNS -5260.1 ps, 256 failing
   report: 6_final slow hold WNS -1.7 ps TNS -1.7 ps, 1 failing
   report: 6_final fast hold WNS -39.8 ps TNS -2700.6 ps, 129 failing
   report: 6_final utilization 71.3%, 89430 cells, 10481.4 um2, SLVT 0.0%

.. list-table:: T16f and T16g after the finish, flow figures (ps)
   :header-rows: 1

   * - Figure
     - T16f
     - T16g
   * - slow setup WNS (failing)
     - -122.2 (593)
     - -101.7 (256)
   * - slow setup TNS
     - -17,184
     - -5,260
   * - slow hold WNS
     - -60.3
     - -1.7
   * - fast hold WNS (failing)
     - -88.6
     - -39.8 (129)
   * - cells
     - 88,757
     - 89,430

Routing took back 54 ps of the setup that the repair had gained on
estimates: the worst path is again the candidate loop,
``u_lane_assign.chosen_q[4][0]`` to ``u_merge_list.eligible[3]``
(-101.7 ps) and ``a1_same[3]`` (-100.1 ps). The worst fast hold is a north
input, ``ref_req_ready`` into ``u_request_valid_port`` (-39.8 ps), where
T16f's sign-off read -112.0 ps on ``ref_fill_valid``. The report shows no
SLVT cell, so the second setup pass swapped to LVT only; why was not
looked into.

The clock report of the finished T16g (``make top-clock
CLOCK_STAGE=6_final``) against T16f's, in ps:

.. code-block:: text

   T16f clk_core slow top registers  least   751.2  median   791.2  most   859.1  (10372)
   T16g clk_core slow top registers  least   733.5  median   773.1  most   840.6  (10372)
   T16f clk_core fast top registers  least   490.2  median   507.3  most   568.9  (10372)
   T16g clk_core fast top registers  least   474.9  median   493.9  most   577.3  (10372)
   T16f clk_core slow lane pins       least   462.6  median   481.7  most   490.5  (6)
   T16g clk_core slow lane pins       least   441.4  median   451.0  most   468.9  (6)

The whole tree came about 18 ps earlier at the slow corner, the lane pins
by 21 to 31 ps, since the ECO routed the clock nets again as well. The
latest register at the fast corner came 8.4 ps later than in T16f.

Not run on T16g: the sign-off (slack, clocks, electrical and the rest), the
shift mode after the finish, flat timing and the views. The clock slew and
port skew that the feed repeaters and leaf splits were meant to mend are
therefore not yet measured.

Run T17i: the ECO that keeps the global route
---------------------------------------------

T16g's and T17's ECOs routed every net again from a new global route, and
their routes took back what the repair had gained (T17: -56.2 ps before,
+0.1 ps after repair on the extracted wires, -54.9 ps after the route and
-53.2 ps func FF hold at sign-off, runs/top_north_clock.rst). Commit
c88f97d keeps the guides of every net that the ECO does not change: they
are saved from the database after the repair, the global route runs as
before so that the changed nets get guides among the others, and the saved
guides are put back before every net is routed again in detail inside its
guides. A first try (T17i's first run) kept the global route by
``global_route -start_incremental`` before the edits; setup repair then
stopped with

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

after 100 iterations, like T14's ECO with RSZ-0074, and was given up.

T17i is the ECO stage on T17's routed database (``build/t17i``, the earlier
stages linked from ``build/t17``; ``make ... build/t17i/5_3_eco.odb`` with
them held by ``-o``). Its repair made the same edits as T17's, and:

.. code-block:: text

   report: 5_3_eco pass 1 gained 56.3 ps, 20 hold buffers, 2311 s
   eco: 1339 cells new, resized or moved, 3288 nets changed
   eco: global route of 69244 unchanged nets kept
   eco: guides of 69244 unchanged nets put back
   report: 5_3_eco router markers 0

The stage took 5,798 s (detailed route 33 minutes, 17.2 GB at its peak).
Its finish:

.. code-block:: text

   report: 6_final slow setup WNS -25.6 ps TNS -319.9 ps, 53 failing
   report: 6_final slow hold WNS 19.5 ps TNS 0.0 ps, 0 failing
   report: 6_final fast setup WNS 140.4 ps TNS 0.0 ps, 0 failing
   report: 6_final fast hold WNS -31.5 ps TNS -1273.9 ps, 136 failing

Against T17 from the same repair (-54.9 ps setup, -49.2 ps fast hold),
keeping the guides kept 30.6 of the 56.3 ps that the repair had gained,
and the fast hold of the north inputs stayed where the routed database
had it. What the route still took back lies in the changed nets, which the
repair timed on placement estimates.

T17i at sign-off (``signoff run signoff/merge_engine.toml -D top=build/t17i
--only ...``, groups with their own ``--out``, commit c88f97d's
configuration):

.. code-block:: text

   OPEN  slack        37 of 42 items passed
           fail setup/func/SS: -0.025589 ns, u_neighbour_store.fetch_select[1] to u_merge_list.b1_same[2]; 35 of 23215 endpoints miss
           fail hold/func/TT: -0.016824 ns, ref_fill_valid to fill_offered; 26 endpoints miss
           fail hold/func/FF: -0.034034 ns, ref_req_ready to u_request_valid_port; 136 endpoints miss
           fail hold/shift/TT: -0.023484 ns, ref_fill_valid to fill_offered; 90 endpoints miss
           fail hold/shift/FF: -0.038394 ns, ref_req_ready to u_request_valid_port; 136 endpoints miss
   OPEN  electrical   11 of 13 items passed
           fail slew/func/FF: 4 pins over; worst u_history_32.g_entry[1].u_entry_gate.u_icg/SE 0.3214 ns (at most 0.32)
   PASS  parasitics, corners
   PASS  size, equiv, structure, rtl, crossings
   PASS  lvs

Output setup, which T17 missed by 6.3 ps, passes. The four slew pins are
the SE pins of ``u_history_32``'s entry clock gates, on one scan-enable
net that a BUFx24 drives to 58 loads; SS and TT pass.

The clocks group passes on T17i, the first routed top to pass it, and its
only failure is that signoff/pending still listed it (the row is dropped):

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 5744 s
           fail pending/*: nothing fails under the pending row merge_engine:clocks: remove the row
   port_skew/func/SS/clk_core  0.025433 ns (at most 0.0476), u_fill_ready_port at 0.7461, mean 0.7207
   port_skew/func/TT/clk_core  0.033035 ns (at most 0.0476), u_clock_reset.u_core_out at 0.5929, mean 0.5598
   port_skew/func/FF/clk_core  0.045657 ns (at most 0.0476), u_clock_reset.u_core_out at 0.5118, mean 0.4662
   slew/func/TT                44.87 ps (at most 60), gen_ring_hop[1].count[1]

T17's ECO, which routed the clock nets again from a new global route, left
5 port registers over the bar at FF (``u_core_out`` 76.7 ps) and 8 clock
pins over 60 ps at TT; keeping the unchanged clock nets' global route left
``u_core_out`` 1.9 ps inside the bar. sdc, constrained and exceptions pass
as well (5,731 s at ``-j 1``).

T17i's layout group (``--only placement,macros,grid,routing,antenna,power,ir
-j 2``): grid, placement, macros, power and ir pass; antenna is not
applicable (the kit has no antenna rules). The drop analysis printed, for
each supply fed at the bumps:

.. code-block:: text

   VDD   Worstcase IR drop: 8.66e-03 V   Percentage drop  : 1.24 %
   VSS   Worstcase IR drop: 8.77e-03 V   Percentage drop  : 1.25 %
   VDDA  Worstcase IR drop: 2.90e-03 V   Percentage drop  : 0.41 %

The routing check and the group's report (with the power figure) had not
ended when this was recorded, and drc on T17i's GDS was still running.
