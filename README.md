# Shawville-MRG merge engine

`merge_engine` is the merge and skip rate-distortion evaluation engine of a
4K60 VVC encoder, on ASAP7 at 1.05 GHz (952 ps). For each 32x32 and 16x16 CU
it builds the six-entry merge list, predicts the CU from every candidate in
six copies of the hardened lane partition `merge_lane` (four 256x128 SRAMs
each, 24 in all), and sends the least merge cost and the least skip cost to
mode decision. The core clock comes from `core_pll`, another team's PLL,
delivered here as a black box whose views this repository writes.

![Routed merge_engine, T20, from the current RTL](runs/merge_engine/route.png)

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

**Neither main nor release 1.0 is signed off at the top; the lane is.**
After release 1.0 the RTL was mended for five faults shown at the ports,
and the PLL abstract for a sixth (runs/picture_tiles.rst): lanes reused
tiles of the previous picture, tile rows past 511 and CU positions past
4,095 samples wrapped, the PLL pins followed the control registers while
both resets were low, the PLL's dividers changed in the same instant as
its reset pin rose when both resets fell during a run, and the abstract
left M4 to M6 open in a corner of the PLL's body. Each RTL fault has a
bench test that fails on the RTL before the mend.

Main's RTL was laid out by make as the lane L15 and the top T20 (commit
43eaf59), with L15's views in the top, and each level's whole sign-off
(`signoff run`) was run on them (runs/picture_tiles.rst, Both levels from
the current RTL). The flow has since gained a stage, `5_4_drv`, that
checks and repairs slew, load and fanout on the ECO's route at both
levels, and its GDS stream keeps the ends of joined wires
(runs/eco_slew.rst). The lane built with that flow, L17 (make from an
empty build/ at commit 54934e4), gives L15's figures and SIGNOFF PASS.
T20 is the last finished top; no top has been built with the new stage
yet.

| Level | Verdict | Open items |
| --- | --- | --- |
| `merge_lane` | L17, the current flow: SIGNOFF PASS, 29 checks (1,790 s at -j 8); L15, whose views T20 carries: SIGNOFF PASS, 29 checks | none |
| `merge_engine` | T20, commit 43eaf59, before the stage `5_4_drv`: SIGNOFF FAIL, 25 checks pass (drc on 562 windows, lvs, equiv, rtl, gatesim, bench, coverage, mutants, crossings, routing, power, ir among them); slack, electrical, size and record open; clocks fails only on a pending row that T20's pass made stale | setup and hold (slack); 3 slew pins (electrical); the cell count, 51,633 logic cells against the size bar of 48,000 (size); the recorded figures (record) |
| Project checks | on T20 and L15 every check passes but flat timing | flat timing, with the top's own misses |

Each open item of the top stands in [signoff/pending](signoff/pending)
with its figure and cause; the stale clocks row is taken out. The top's
figures beside those of release 1.0 and of T17i, the best routed top
before the mends:

| Item | T20 | Release 1.0 | T17i | Cause |
| --- | --- | --- | --- | --- |
| Setup, func SS | -36.0 ps (62 endpoints), worst `u_neighbour_store.fetch_select[33]` into `u_merge_list.b1_same[3]`; output setup passes | -71.1 ps (105 endpoints) | -25.6 ps (35 endpoints) | one-cycle paths of the candidate loop; the ECO repairs them on placement estimates of the nets it changes, and their new route takes part of that back |
| Hold, FF | -27.6 ps func, -33.4 ps shift (136 endpoints); at TT -15.2 ps func, -23.1 ps shift; -9.1 ps shift SS; func SS passes | -78.4 ps func, -83.3 ps shift (137 endpoints) | -34.0 ps func, -38.4 ps shift | the north inputs into their port registers (`ref_req_ready` into `u_request_valid_port`): the input delays count from a reference register whose clock shares the trunk without reconvergence credit, and no hold buffer or clock shift fits both setup at SS and the port skew bar (runs/top_north_clock.rst) |
| Flat timing with the lane (`make flat-timing`) | func slow setup -36.0 ps (62), fast hold -27.6 ps func and -27.0 ps shift; slow hold passes | -71.1 ps setup, -78.4 ps fast hold | | the top's own misses above |
| Port skew and clock slew (clocks) | pass: port skew 46.0 ps at FF, 32.2 ps at TT, 26.5 ps at SS against 47.6 ps; clock slew 45.3 ps at TT | port skew 88.2 ps at SS | pass, 45.7 ps at FF | |
| Slew (electrical) | 3 pins over 320 ps, the worst the SE pin of the winner clock gate at 363.4 ps (SS), on a test_scan_enable branch with 48 scan flops behind one BUFx16f; two long wires of 195 and 244 um | passes | 4 pins 1.4 ps over at FF | nets that the ECO's slew repair left; the stage `5_4_drv` now checks and repairs them on the ECO's route, and has not run on a top |

## Release 1.0

Release 1.0 (tag `v1.0`, commit e322021) is `make signoff` in a clean
clone with an empty build/, with the lane's sign-off run again under the
release bars (runs/release.rst). Its lane gave SIGNOFF PASS (28 checks),
also with `--release`. Its top gave SIGNOFF FAIL with 25 checks passing
(drc, lvs, equiv, power, ir and routing among them): slack was open,
clocks failed on port skew, record failed on the figures of an older run,
and electrical failed only on a pending row that its pass made stale.
Every project check passed except flat timing.

The release contains the RTL of both levels, the constraints of each mode,
the flow that builds both levels to GDS with the ECO and the finish, the
sign-off configuration with the specification's limits, the testbench and
its cases, the project's checks, and the documents: the specification
([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the
integration notes with the pin orders and port budgets, the PLL views with
their assumptions ([views/README.rst](views/README.rst)) and the run
records. `make views` builds the hand-off views of both levels from the
final databases; no built view is committed.

Signed off: `merge_lane`, with every check of the sign-off command passing
at the release bars. Open: the top's timing and port skew, as in the
table of the status above. The timing causes
are known: the north input hold needs wire delay on each input, and the
candidate loop's one-cycle paths need a register stage in the RTL. The
port skew of the release's tree was not looked into. The design is handed
over with those misses stated.

Known weaknesses, besides the open items:

- No proof backs the candidate loop's two-cycle paths; `make multicycle` is a bench assertion over every bench test.
- The release's top placement (make's default of 4 threads, with the two-cycle paths in its SDC) came out worse after its tree than T16's (8 threads, before those paths), which T17 and T17i use; the cause was not looked into.
- Setup repair at global route runs a last phase after its iteration bound.
- The ECO's SLVT pass leaves almost no SLVT cell (4 in the release's top, none in the lane); not looked into.
- The hand-off SDCs source the sign-off command's `/opt/signoff/sdc.tcl`; the top's func Liberty has no arcs for the north, west and east interfaces (their clock starts inside the block), and there is no shift-mode Liberty.
- The PLL's keep-out reaches 3.68 um outside the block's west and south edges (doc/integration.rst).
- Power and IR figures rest on the typical-only SRAM model and are estimates.
- The CTU budget misses on content whose CTUs need more than about 35,500 beats of distinct missed tiles, such as temporal candidates far from the spatial ones (doc/plan.rst, CTU budget).
- Three of the lane's mutants on main survive because no input that the interface allows reaches them (`interpolator.sv:101`, `tile_cache.sv:251` and `:220`; runs/picture_tiles.rst gives each reason). They have no test.
- The first CU after each CTU header of column 0 waits until every tile request has been filled. Only the bench's workload measures the effect on throughput (67,375 cycles a CTU on main).
- The four-state reset simulation offers one CTU header on the west port after the power-up and nothing else on the ports besides register reads, so a register that the resets leave unknown and that only source beats, fill beats or later records reach is not seen (doc/checks.rst). The Verilator bench, and with it the mutant runs, starts every register at 0.
- The lane ECO routes every net again, clock leaves included, so a leaf's clock slew can come out higher than before the ECO.
- Where the stage `5_4_drv` changes a net, it routes every signal net again, which takes about as long as the first detailed route.
- `make signoff` takes longer than one working session (about 6 hours of steps for the top and 3 for its sign-off). The release run was resumed four times, and the top's sign-off was started three times: the machine's memory stopped the first and its disk the second (runs/release.rst).

The RTL was frozen at commit fabdc8e. Three changes have followed it, each
with a run's report or a bench test as its reason: clock gate enables from
registers beside the gates (T12), every north, west and east handshake
output and `rst_core_out_n` driven by a port register with nothing after
it, with the north fill inputs going straight into registers (T14), and,
after release 1.0, the tile drop at each CTU header of column 0, the wider
tile and position fields, and the PLL's reset pin held from the power-up
reset with its dividers changing only under it (runs/picture_tiles.rst). The port
registers and their copies (11 flops) clear asynchronously and are not
scanned, since the kit has no scan flop with an asynchronous input
(doc/design_review.rst, D3).

## Targets

Every figure below comes from the release run at e322021 (runs/release.rst)
unless the row names another run. Figures marked main are those of the
current RTL; L15 and T20 are its lane and top, built by make
(runs/picture_tiles.rst).

| Target | Limit | Release run | Other run |
| --- | --- | --- | --- |
| Bench on the RTL | every run passes | all pass at both levels (16 and 14 items); the top's runs took 50.2 s, over the 40 s past which the tool notes that gatesim and mutants slow down | main (runs/picture_tiles.rst): 17 and 16 items pass, with the picture, reach, wide and tall cases, the PLL pin test and, in the lane's bench, the resident case; the top's runs took 42 s. Main with a core reset while a CTU header is held, at the end of the resets run (runs/bench_mutants.rst, M7): 17 and 16 items pass; the runs took 70 s and 51 s on a slower machine (68 s for the top's before the step); not yet run at gate level |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 86.7% and 100%; engine 90% (27 of 30) and 100% | main: engine 27 of 30 (M7 also); lane 27 of 30 with the resident case, whose run catches `interpolator.sv:266`, and the other three out of reach of legal input |
| Coverage, lines and branches | 90% each | lane 99.65% and 99.02%; engine 99.75% and 99.30% | main: engine 99.75% and 99.19%, lane 99.65% and 98.79% |
| CTU cycles, slowest full CTU | 68,600 | 67,171 on the bench's workload; the budget holds up to about 35,500 beats of distinct missed tiles a CTU, and content that needs more misses it (doc/plan.rst, CTU budget) | main: 67,375 on the workload; **Missed** at the ports on a B picture with `SCALE_L0` -14.6 and `SCALE_L1` 14.4: 72,491 cycles for CTU (1,14) with 38,944 beats, and 36.6 million cycles for two frames against 35 million |
| Frame time, two frames with the row parity swapped | 17.5 million cycles a frame | 17,078,100 (the nine-row frame alone: 18,035,160) | main (T20's sign-off report): 17,124,510 (the nine-row frame alone: 18,079,020) |
| History loop | 10 cycles | 9 | main: 9 |
| History write pending at a CU start | counted | 11 of 16 CU starts | main: 11 of 16 |
| Two-cycle paths of the functional SDC | launch registers stable in every capture | 339 list and 664 winner captures, no change | main: 477 list and 940 winner captures, no change; with the resets run's new step (M7): 496 and 976, no change |
| Lane routed and extracted, slow setup and fast hold | 0 | +7.1 ps and +7.8 ps, 0 router markers | L11, the same figures; L14 and L15 (main): +0.4 ps and +6.9 ps in the flow, +2.8 ps and +6.9 ps at sign-off, 0 router markers; L16 and L17 (main's flow): +0.4 ps and +6.9 ps in the flow, 0 router markers; L17 +2.8 ps and +6.9 ps at sign-off |
| Lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and with `--release`; 32.4 mW | L14: SIGNOFF PASS, 29 checks; 32.4 mW; again at 2b5ccf9 with the resident case: SIGNOFF PASS, 29 checks, mutants 90%; L15 (main): SIGNOFF PASS, 29 checks, 32.4 mW; L16 (main's flow): no verdict on record; L17 (main's flow, commit 54934e4): SIGNOFF PASS, 29 checks, 32.4 mW |
| Lane outline, utilization | aspect 1.4, 52%, at most 29,700 um2 | 145.584 x 203.818 um (29,673 um2), 52.5% | L14 and L15: 145.584 x 203.818 um, 52.3% |
| Cells, synthesized | the requirements' estimates: lane about 26,000, engine's own about 16,000, about 172,000 in all as placed (limits of twice the estimates, held by the size check at 1.5 times: 78,000 and 48,000) | **miss**: lane 49,038 (1.9 times its estimate, within its bar); engine's own 53,133, 50,394 of them logic (3.3 times its estimate, over its bar of 48,000); about 347,000 synthesized cells in all (twice the estimate) | **miss** on main after the tile drop and wider fields (runs/picture_tiles.rst): lane 50,059; engine's own 54,565, 51,633 of them logic; about 355,000 in all |
| Top placed setup WNS | -48 ps at placement | +0.2 ps | T16: +0.4 ps; T20: +0.9 ps |
| Top after its tree and repair, slow setup and fast hold | 0 | -85.3 ps and -62.0 ps | T17: -50.1 ps and -55.5 ps; T20: -52.9 ps and -80.6 ps |
| Top routed and extracted, before the ECO | 0 | -100.7 ps and -38.1 ps, 0 router markers | T17r: -56.2 ps and -33.1 ps at sign-off; T20: -63.6 ps and -78.1 ps, 0 router markers |
| Top at sign-off, func SS setup and FF hold | 0 | -71.1 ps (105 endpoints) and -78.4 ps (137); shift FF hold -83.3 ps; output setup -5.5 ps | T17i: -25.6 ps and -34.0 ps, shift FF -38.4 ps; T20: -36.0 ps (62) and -27.6 ps (136), shift FF -33.4 ps; output setup passes |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | pass | T17i: 4 pins 1.4 ps over at FF; T20: 3 pins over 320 ps, the worst 363.4 ps at SS; L16 and L17: none over, in the flow's check after the ECO and at sign-off |
| Top clocks, port skew and clock slew | 47.6 ps; 60 ps at TT | fail: port skew 88.2 ps at SS, 60.1 ps at TT, 59.4 ps at FF; clock slew passes, 56.2 ps at TT | T17i: pass, 45.7 ps at FF, 44.9 ps at TT; T20: pass, 46.0 ps at FF, 45.3 ps at TT |
| Flat timing across both levels | 0 | func slow setup -71.1 ps (106 endpoints), hold -43.9 ps slow and -78.4 ps fast; shift hold -50.0 ps slow and -77.1 ps fast; the top's own misses | T20 with L15: func slow setup -36.0 ps (62), hold passes slow and -27.6 ps fast; shift hold passes slow and -27.0 ps fast |
| PLL pins in flat timing | every pin listed | 15 pins; lock +612.2 ps setup at func slow, hold a false path; the rest untimed with their reasons (doc/integration.rst) | T20: 15 pins; lock +623.8 ps |
| Static IR drop, top's share, fed at the bumps | 1.5% | VDD 1.24% (8.66 mV), VSS 1.28% (8.96 mV), VDDA 0.41% (2.90 mV at the PLL), on 211.4 mW with each lane at its own sign-off's 32.4 mW; estimates, since the SRAM power is assumed | T20: VDD 1.24% (8.66 mV), VSS 1.17% (8.19 mV), VDDA 0.41% (2.90 mV), on 211.2 mW |
| Static IR drop, lane's share | 0.5% | VDD 0.30%, VSS 0.27% | L14 and L15: VDD 0.22%, VSS 0.20% |
| Static IR drop, lane and top together | 2% | VDD 1.537%, VSS 1.548%, VDDA 0.414% (`make ir-split`) | T20 with L15: VDD 1.459%, VSS 1.373%, VDDA 0.414% |
| drc, lvs, equiv, rtl, gatesim, crossings, structure, placement, grid, macros, power, ir, corners, parasitics of the routed top | pass | pass; drc on 562 of 2,808 windows | T20: pass; drc on 562 of 2,808 windows |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 checks pass; failed clocks, electrical (a stale pending row), record; open slack; 10,263 s | T20: SIGNOFF FAIL, 25 checks pass; failed clocks (a stale pending row); open slack, electrical, size, record; 7,538 s at -j 8 |
| Scan chain length | 3,000 flops | 2,580 in the lane, at most 2,589 in the top | 2,601 in L15, at most 2,634 in T20 |
| Scan shift, every chain | passes | passes: 5 chains of the lane, 29 of the top (with six lanes), longest 2,589 flops | passes, 5 chains of L15 and 29 of T20, longest 2,634 flops |
| Four-state reset | passes | passes, 843 checks | main: passes, 843 checks; with one CTU header offered after the power-up (runs/bench_mutants.rst, M7): passes, 908 checks |
| SLVT share | at most 35% of cells | lane 0%, engine 0.01% (4 of 71,055 cells) | L15 0%, T20 0.01% (7 of 71,661 cells) |
| CI | 20 minutes, every check | 1,650 s, the CI run of `.ci/run` on landing e322021; 1,542 s in a clean clone of 3289a9b with an empty HOME, where the chain lane placement, lane views, top synthesis and top scan (1,542 s) is the longest | 1,165 s on landing 8ea9c74; main: a clean clone of c954436 with an empty HOME passed in 3,296 s at CI_THREADS=6, beside a lane ECO and the top's build; the function parts grew with the series run (lane 2,086 s there); a clean clone of 2fc4372 passed in 3,190 s at CI_THREADS=6 beside the top's build; the CI run on landing 43eaf59 passed in 1,267 s |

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
| `make lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-gds` | Lane clock tree, global and detailed routing, an ECO on the routed lane (slew, load, setup and hold repaired on the extracted wires, every net routed again, flow/eco_lane.tcl), a check of slew, load and fanout on the ECO's new route in both modes with a repair of the nets over the limits, only those routed again (flow/eco_drv.tcl), finish (antennas, fill, extraction) and GDS |
| `make lane-views`, `make lane-views-placed` | The lane's hand-off views (LEF, Liberty per corner, netlist, SPEF) from the routed lane, or LEF and Liberty of the placed lane for an early top |
| `make top-place`, `make top-check` | Top synthesis through placement with the lanes as macros (the routed lane's views, or `TOP_LANE_VIEWS=build/merge_lane/views_placed` for an early top), and the top's floorplan and scan target check |
| `make top-cts`, `top-grt`, `top-route`, `top-final`, `top-gds` | Top clock trunk and local trees (balanced to the lanes' registers) with repair in both modes, global and detailed routing, finish and GDS with the lane's GDS inside; a timing ECO on the routed database (`flow/eco_top.tcl`, runs/top_eco.rst) and the check and repair of slew, load and fanout on its new route (`flow/eco_drv.tcl`) go before the finish unless `TOP_ECO=0` |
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
