# Shawville-MRG merge engine

`merge_engine` is the merge and skip rate-distortion evaluation engine of a
4K60 VVC encoder, on ASAP7 at 1.05 GHz (952 ps). For each 32x32 and 16x16 CU
it builds the six-entry merge list, predicts the CU from every candidate in
six copies of the hardened lane partition `merge_lane` (four 256x128 SRAMs
each, 24 in all), and sends the least merge cost and the least skip cost to
mode decision. The core clock comes from `core_pll`, another team's PLL,
delivered here as a black box whose views this repository writes.

![Routed merge_engine, run T17i](runs/merge_engine/route.png)

The specification is [doc/plan.rst](doc/plan.rst) (function, throughput,
clocks, floorplan and budgets) with [doc/interface.rst](doc/interface.rst)
(ports, formats, registers, resets). The SoC team's guide is
[doc/integration.rst](doc/integration.rst), with the pin orders
([doc/pins_merge_engine.rst](doc/pins_merge_engine.rst),
[doc/pins_merge_lane.rst](doc/pins_merge_lane.rst)), the port budgets
([doc/budgets.rst](doc/budgets.rst)) and the PLL views
([views/README.rst](views/README.rst)). The plan's review is in
[doc/design_review.rst](doc/design_review.rst), and every run is recorded
in [runs/](runs/README.rst).

## Status

**The lane is signed off.** Run L11 passes every check of its sign-off
(SIGNOFF PASS, runs/lane_signoff.rst), make rebuilds it with the same
figures, and the release run's lane passed its whole sign-off again
(28 checks, runs/release.rst).

**The top is not signed off.** Its best routed database is T17i: T16's
placement, the clock tree with split-point branches (6a30773), global
route with repair bounded at 150 iterations, detailed route with 0
router markers, and the ECO that keeps the global route of every net it
does not change (c88f97d, runs/top_eco.rst). At sign-off, in groups with their
own `--out` (runs/top_eco.rst), it passes size, equiv, rtl, structure,
crossings, corners, parasitics, sdc, constrained, exceptions, clocks
(port skew 45.7 ps at FF against 47.6 ps, clock slew 44.9 ps at TT),
grid, placement, macros, power, ir and lvs; T17, the same routed database
with the earlier ECO, passed drc and gatesim as well. Each open item
stands in [signoff/pending](signoff/pending):

| Open item | Best figure | Run | Cause |
| --- | --- | --- | --- |
| Setup | -25.6 ps func SS (35 endpoints) | T17i | one-cycle paths of the candidate loop (`u_neighbour_store.fetch_select` into `u_merge_list.b1_same`); the ECO repaired them to +0.1 ps on placement estimates of the nets it changed, and their route took 25.7 ps back |
| Hold | -34.0 ps func FF, -38.4 ps shift FF (136 endpoints) | T17i | the north inputs into their port registers (`ref_req_ready` into `u_request_valid_port`, an asynchronous-reset flop with 25 ps of hold at FF): a hold buffer costs 2.6 times at SS what it gives at FF, so there is no window between setup at SS and hold at FF (runs/top_north_clock.rst) |
| Slew | 4 pins 1.4 ps over 0.32 ns at FF | T17i | the SE pins of `u_history_32`'s entry clock gates on one scan-enable net (BUFx24, 58 loads) |
| Flat timing | -70.7 ps setup, -34.8 ps hold | T16g with L11 | the top's own misses; not run on T17i |

**Release 1.0 has not been made.** `make signoff` runs in a clean
checkout with an empty build/ (outside the repository). Its lane passed
its whole sign-off three times as the run was resumed (SIGNOFF PASS, 28
checks). Its top, built from synthesis with make's defaults, routed with
0 markers and reads -71.1 ps slow setup and -82.9 ps fast hold after its
finish, worse than T17i, whose placement came from T16 (8 threads, before
the two-cycle paths). Its views were being written and its top's sign-off
had not run when this was written (runs/release.rst). No tag is set.

Known weaknesses, besides the open items:

- No proof backs the candidate loop's two-cycle paths; `make multicycle` is a bench assertion over every bench test.
- The release run's placement, made from synthesis by make at 4 threads with the two-cycle paths in its SDC, came out worse after its tree (-85.3 ps) than T16's (8 threads, before those paths), which T17 and T17i use; the cause was not looked into.
- Setup repair at global route runs a last phase after its iteration bound.
- The ECO's SLVT pass leaves no SLVT cell (0% at both levels); not looked into.
- The hand-off SDCs source the sign-off command's `/opt/signoff/sdc.tcl`; the top's func Liberty has no arcs for the north, west and east interfaces (their clock starts inside the block), and there is no shift-mode Liberty.
- The PLL's keep-out reaches 3.68 um outside the block's west and south edges (doc/integration.rst).
- Power and IR figures rest on the typical-only SRAM model and are estimates.

The RTL was frozen at commit fabdc8e. Two changes have followed it, each
with a run's report as its reason: clock gate enables from registers
beside the gates (T12), and every north, west and east handshake output
and `rst_core_out_n` driven by a port register with nothing after it, with
the north fill inputs going straight into registers (T14). The port
registers and their copies (11 flops) clear asynchronously and are not
scanned, since the kit has no scan flop with an asynchronous input
(doc/design_review.rst, D3).

| Target | Limit | Measured | Run | Recorded at |
| --- | --- | --- | --- | --- |
| Bench on the RTL | every run passes, 40 s in all | all pass at both levels (16 and 14 items) | `signoff --only bench` | fabdc8e |
| Mutants caught, merge_lane | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | L9 | ad8ed7e |
| Mutants caught, merge_engine | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | port register change, runs/top_gates.rst | 117e3b7 |
| Coverage, lines and branches | 90% each | engine 99.75% and 99.30%, lane 99.65% and 99.02% | runs/top_gates.rst, runs/bench_mutants.rst | 117e3b7 |
| CTU cycles, slowest full CTU | 68,600 | 67,171 | B3, runs/bench_ctu_cycles.rst | f7440d5 |
| Frame time, two frames with the row parity swapped | 17.5 million cycles a frame | 17,078,100 (the nine-row frame alone: 18,035,160) | `make frame-time` on B3 | f7440d5 |
| History loop | 10 cycles | 9 | `make history-loop` | b458635 |
| Two-cycle paths of the functional SDC | launch registers stable in every capture | 339 list and 664 winner captures, no change | `make multicycle` | 377abda |
| Lane routed and extracted, slow setup and fast hold | 0 | +7.1 ps and +7.8 ps at sign-off, 0 router markers | L11, runs/lane_signoff.rst | ad8ed7e |
| Lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, power 32.4 mW; again on the rebuilt L11, 29 checks | L11 | ad8ed7e, 687ceb4 |
| Lane outline, utilization | aspect 1.4, 52%, at most 29,700 um2 | 145.584 x 203.818 um (29,673 um2), 52.5% | L11 | ad8ed7e |
| Cells, synthesized | lane 52,000 planned; engine's own 52,000 planned; 78,000 at most each | lane 49,038; engine 51,272 logic cells | L9, T14 | 117e3b7 |
| Top placed setup WNS | -48 ps at placement | +0.4 ps | T16, runs/top_closure.rst | 812f6b8 |
| Top after its tree and repair, slow setup and fast hold | 0 | -50.1 ps and -55.5 ps | T17, runs/top_north_clock.rst | 6a30773 |
| Top routed and extracted, slow setup and fast hold | 0 | -56.2 ps and -33.1 ps at sign-off (shift FF hold -38.0 ps), 0 router markers, no ECO | T17r, runs/top_north_clock.rst | 8df361f |
| Top after the routed-database ECO, slow setup and fast hold | 0 | -25.6 ps (35 endpoints) and -34.0 ps at sign-off (shift FF hold -38.4 ps), 0 router markers; output setup passes | T17i, runs/top_eco.rst | c88f97d |
| Flat timing across both levels | 0 | func -70.7 ps setup, -1.7 ps slow and -34.8 ps fast hold; shift -32.8 ps fast hold; PLL lock +584.2 ps setup | `make flat-timing` on T16g with L11 | 377abda |
| Static IR drop, top's share, fed at the bumps | 1.5% | T17i: VDD 1.24%, VSS 1.25%, VDDA 0.41% (2.9 mV), ir and power pass (the group's report with the power figure had not been written when this was recorded); T16g: VDD 1.237%, VSS 1.256%, VDDA 0.414% on 211.1 mW with each lane at its own run's 32.37 mW; estimates, since the SRAM power is assumed | `signoff --only ...,power,ir` on T17i and T16g | c88f97d, 377abda |
| Size, equiv, structure, rtl, crossings, corners, parasitics, sdc, constrained, exceptions, lvs of the routed top; placement, drc, gatesim | pass | pass on T17i (the first eleven, and placement); placement, drc (562 of 2,808 windows, the first drc verdict on a top) and gatesim (22 runs) on T17, the same routed database with the earlier ECO | `signoff --only ...`, runs/top_north_clock.rst, runs/top_eco.rst | 55d7aa9, c88f97d |
| Static IR drop, lane and top together | 2% | VDD 1.537%, VSS 1.523%, VDDA 0.414% (`scripts/ir_split.py` on L11's and T16g's sign-off folders) | L11 and T16g | 377abda |
| Top whole sign-off | SIGNOFF PASS | not run in one piece: T17i's groups were run apart (open: slack, electrical); the release run's whole sign-off had not run when this was written; T12q gave SIGNOFF OPEN | T17i; T12q, runs/top_spine.rst | c88f97d |
| Top clocks, port skew and clock slew | 47.6 ps; 60 ps at TT | pass: 45.7 ps at FF (`u_core_out`), 33.0 ps at TT, 25.4 ps at SS, 0 of 422 port registers over; clock slew 44.9 ps at TT | `signoff --only clocks` on T17i | c88f97d |
| PLL pins in flat timing | every pin listed | 15 pins; lock +584.2 ps setup (func slow), hold a false path; the rest untimed with reasons | `make flat-timing` on T16g with L11, doc/integration.rst | 377abda |
| Scan chain length | 3,000 flops | 2,580 (lane), 2,590 (engine, T15) | L4, T15 | 5e27542 |
| Scan shift, every chain | passes | passes on the routed lane (L11) and on T12q with L11 (29 chains) | `make scan-shift-lane`, T12q | 47defe9 |
| Four-state reset | passes | passes, 843 checks | `make four-state` | 5832722 |
| SLVT share | 35% of cells | 0% at both levels | `make slvt-share` | 47defe9 (T12q, L11) |
| CI | 20 minutes, every check | 1,165 s, the CI run of `.ci/run` on landing 8ea9c74; 2,939 s at 6 threads beside three flow runs and two sign-off runs | clean clone, empty HOME | 8ea9c74, 6a30773 |

## Building

You need the machine's tools: Yosys with read_slang, OpenROAD, Verilator
5.046, Icarus Verilog, Python 3 with NumPy and pytest, KLayout's Python
module (`$PYTHON_EXE`) for the GDS, OpenROAD-flow-scripts' ASAP7 platform
under `$FLOW_HOME`, and the sign-off command `signoff`, which is the
project's sign-off and judges every level. `build/` holds all output. A
stage runs again only when the content of one of its inputs changes, so a
fresh checkout reuses what `build/` already holds.

| Command | What it does |
| --- | --- |
| `make ci` | The test command, in parts side by side with their logs in `build/ci/logs/`: model checks, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the pending history write check, the lane flow through placement, the top's synthesis, floorplan with its port regions, power grid and scan swap on the placed lane's views, `signoff run --early` at both levels (the lane's placed database, the top's netlist), and the floorplan and scan target check |
| `make lane-place`, `make lane-check` | Lane synthesis, floorplan, grid, scan swap, placement, and the floorplan and scan target check |
| `make lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-gds` | Lane clock tree, global and detailed routing, finish (antennas, fill, extraction) and GDS |
| `make lane-views`, `make lane-views-placed` | The lane's hand-off views (LEF, Liberty per corner, netlist, SPEF) from the routed lane, or LEF and Liberty of the placed lane for an early top |
| `make top-place`, `make top-check` | Top synthesis through placement with the lanes as macros (the routed lane's views, or `TOP_LANE_VIEWS=build/merge_lane/views_placed` for an early top), and the top's floorplan and scan target check |
| `make top-cts`, `top-grt`, `top-route`, `top-final`, `top-gds` | Top clock trunk and local trees (balanced to the lanes' registers) with repair in both modes, global and detailed routing, finish and GDS with the lane's GDS inside; a timing ECO on the routed database (`flow/eco_top.tcl`, runs/top_eco.rst) goes before the finish unless `TOP_ECO=0` |
| `make top-clock CLOCK_STAGE=4_cts` | The clock report of a built top stage: insertion spread, trunk arrivals and rule, and the worst paths between lanes and spine and at the ports |
| `make views` | The hand-off views of both levels from their final databases in `build/views/`: GDS, abstract LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and the SDC of each mode |
| `make pin-orders`, `make budgets` | Regenerate doc/pins_merge_engine.rst, doc/pins_merge_lane.rst and doc/budgets.rst; `pin-orders-check` and `budgets-check` compare the committed tables |
| `make signoff-bumps` | Copy the grid step's bump feed points into signoff/merge_engine.bumps.toml, which the top's sign-off reads as its power sources; `signoff-bumps-check` compares them |
| `make signoff` | Both levels to GDS with their views, the hand-off views, `signoff run` at each level (the lane's beside the top's build), and every project check below; every part runs and any miss fails the target |
| `make project-checks` | Flat timing across both levels, the IR drop split and the SLVT share (doc/checks.rst) |
| `make scan-shift-lane`, `make scan-shift-top`, `make four-state` | The scan shift simulation through every chain and the four-state reset simulation (doc/checks.rst) |
| `make history-loop`, `make history-write` | The history loop in cycles, and the count of CU starts that read a pending history write (doc/checks.rst) |
| `make multicycle` | The functional SDC's two-cycle paths: their launching registers checked stable in every capture cycle of every bench test (doc/checks.rst) |
| `python3 model/make_cases.py` | Regenerates the test cases under tests/cases/ |
| `python3 scripts/design_files.py` | Regenerates the file lists of design.json and designs/merge_lane.json |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog: common wrappers, lane, top and the PLL stub |
| sim/ | Behavioural models of the PLL and of fakeram_256x128 |
| views/ | PLL LEF and Liberty (slow, typical, fast) and their assumptions |
| tb/ | The self-checking top-level testbench |
| model/ | Python reference model and case generator |
| tests/cases/ | Generated test cases |
| constraints/ | SDC per level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | Analysis and the project's own checks |
| signoff/ | Sign-off configuration, locked limits and the pending list |
| runs/ | Run table, run records, layout pictures and report excerpts |
