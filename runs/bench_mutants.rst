Engine bench against the mutant bar
===================================

Run M1, ``signoff run signoff/merge_engine.toml --only
lock,design,bench,mutants``, caught 22 of the 30 mutants drawn over all
modules (73.3%, at least 85%), and 20 of 20 in control logic. The survivors
showed what no run reached:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run saw it
   * - 0
     - ``vertical_window.sv:48``, bit 1 of ``tail_count + tail_write``
       stuck at 1 (lane 4)
     - The read stage always delivers a tail row one cycle before the
       vertical stage asks for it, so an inflated count never lets the stage
       read an empty queue. It cannot be reached.
   * - 3
     - ``lane_control.sv:77``, ``second_list`` stuck at 1 (lane 2)
     - Changes only the list of the second pass of a one-list candidate,
       which reads the bipred buffer alone. No output changes.
   * - 6
     - ``result_output.sv:67``, bit 9 of the CU count's increment stuck at 0
     - Needs 512 results after one reset. The longest run sends 160.
   * - 15
     - ``merge_list.sv:216``, slot 1 and source A0 in the position compare
     - No CU of any case was won by A0 in list slot 1.
   * - 19
     - ``luma_filter.sv:105``, ``term[0]`` bit 0 stuck at 1 (lane 3,
       vertical filter, column 1)
     - Adds 1 to the vertical sum, which moves a predicted sample about
       once in 2,048, and only when lane 3 decides a result.
   * - 23
     - ``history_table.sv:22``, ``used[1]`` stuck at 1 (32x32 table)
     - Entries stay contiguous from entry 0, so the extra shift copies an
       empty entry onto an empty one. No output changes.
   * - 28
     - ``cost_compare.sv:20``, one equality term of the least-cost compare
     - No case made two lanes' costs tie.

Three directed cases followed (tests/cases/README.rst). ``select`` makes
chosen list entries win, with A0 in each of slots 0 to 3 in turn, and ties
all six candidates in its first CTU, so a cost that any lane gets wrong
moves the winner. ``column`` has the 16x16 CU (0, 7) won by B2 from the
corner store, which a mutant of the reworked neighbour store had left
unchecked. ``filter`` ties all candidates on a reference window built so
that a quarter of the vertical sums sit at 511 or 512 modulo 1024, where one
unit moves the predicted sample, and moves the source one step towards what
a wrong sum gives, so the faulty lane wins a result. Its generator emulates
a sum one unit high or low and mutant 19's fault in each lane and filter
column, and stops unless each one changes every CU's result. The ``ring``
run also sends a record of the wrong kind and checks ``order_error``.

.. list-table::
   :header-rows: 1

   * - Run
     - Caught, all modules
     - Caught, control
     - Survivors
   * - M1, before
     - 22 of 30 (73.3%)
     - 20 of 20
     - 0, 3, 6, 15, 19, 23, 28
   * - M2, ``select`` and the order check
     - 24 of 30 (80.0%)
     - 20 of 20
     - 0, 3, 5, 6, 19, 23
   * - M3, with ``column``, on the reworked candidate loop and lane
     - 25 of 30 (83.3%)
     - 20 of 20
     - 0, 4, 8, 17, 22
   * - M4, with ``filter``
     - 26 of 30 (86.7%)
     - 20 of 20
     - 0, 4, 8, 22
   * - M5, shorter bench, registered arbiter
     - 26 of 30 (86.7%)
     - 20 of 20
     - 0, 4, 8, 22

In M3 to M5 the draw moved with the reworked units, so the numbers are
new for the same four faults: 4 is ``second_list``, 8 the CU count and 22
the history use bit. Two of the four change no output, and the tool's
proof gave no verdict on them within its time limit. The lane's own run
passed with 26 of 30 and 20 of 20.

Bench time
----------

The twelve runs took 54 s of CPU in M3, against the 40 s that the
sign-off asks, because gate-level simulation and mutants repeat them. Ring
accesses were then batched (each reset point reads, rewrites and re-reads
in one batch, and the end-of-case reads run during the final watch), the
ring run's idle register checks run on a 7.5 ns core clock, the workload
runs its first full CTU only, ``backpressure`` runs 6 CUs instead of 10,
and ``cycles`` and ``stalls`` seed 3 were folded into ``resets`` (a second
pass of its last case) and ``ring`` (its case runs under stalls). No
check was dropped, and M5 caught the same mutants.

.. list-table::
   :header-rows: 1

   * - Run
     - CPU before (s)
     - CPU after (s)
   * - workload
     - 12.5
     - 6.0
   * - resets (with the turnaround check)
     - 10.1 + 2.8
     - 7.9
   * - bottom
     - 6.7
     - 6.8
   * - storm
     - 5.2
     - 3.2
   * - ring (with stalls seed 3)
     - 4.6 + 0.9
     - 1.8
   * - backpressure
     - 4.0
     - 3.3
   * - select
     - 2.8
     - 2.2
   * - stalls, seeds 1 and 2
     - 2.9
     - 3.5
   * - testmode
     - 1.7
     - 1.4
   * - all runs
     - 54
     - 36.0

CPU times follow the machine's load by about 20%. The lane's run, which
repeats the same runs through ``u_lane_0``, took between 34.8 and 41 s,
close to the limit.

Coverage
--------

``--only coverage`` after M5 gave 99.85% of lines and 99.41% of branches at
the engine, and 99.65% and 99.02% at the lane, against 90%. The branches
left are the ``default`` arms of ``lane_control`` and ``tile_cache``, which
no input reaches, and five coincidences of timing (a ring access started
while the old acknowledge is seen, a control start while the tile walker is
busy, a tile lookup in the cycle of a fill's tag check, the sequencer
waiting for the next CTU's neighbour records, and one else arm of
``ring_node``). No exclusion is listed.

Lane assignment check (M6)
--------------------------

Run M6 added a check of the lane assignment at the ports. No port shows
which lane took a candidate, but each lane's ``MISS_COUNT`` follows from the
candidates that the lane was given, since slots are handed out round-robin
and misses are decided when the lane accepts a candidate. At the end of
every case the bench reads the six counts and compares them with the
model's figures in ``lane_misses.hex``. The plan did not say which lane a
repeated entry keeps, nor how the miss order runs across the two lists,
and the model read both differently from the RTL; the plan now states the
RTL's reading, the model follows it, and the select and column cases were
regenerated. The check fails on a missing ``lane_misses.hex`` and on an
altered line.

The engine's mutant run then caught 26 of 30 (86.7%, at least 85%) and 20
of 20 in control. The one-hot assignment's lanes-below count
(``lane_assign.sv``) is now caught in the resets run. Four survive:

- The CU count's bit 9 (``result_output.sv``) needs 512 results after a
  reset, about 150,000 core cycles, which the 40 s budget does not allow.
- A history ``used`` bit held at 1 (``history_table.sv``). Used entries
  fill from entry 0 with no gaps, so with entry 1 empty the later ones are
  empty too, and the mutant only copies an empty entry. This is reasoning,
  not a proof: the equivalence prover ran out of time.
- ``second_list`` in ``lane_control.sv`` seems to matter only in the second
  pass of a one-list candidate, which waits for no tile. Not every use of
  the fields it loads was traced.
- A tail count of ``vertical_window.sv`` only feeds ``tail_available``, and
  the horizontal stage never lets the vertical one find the queue empty.

The engine bench ran 36.9 s and the lane's 36.5 s.

Header register under a core reset (M7)
---------------------------------------

A fault that drops the reset of ``header_valid`` in ``motion_input.sv``
(line 174, ``header_valid <= 1'b0;`` made an empty statement) passed every
bench run, the four-state reset simulation and the sign-off's mutant draw.
The register holds the next CTU's header while the sequencer walks the CTU
before it. At the ports the fault shows in two ways: a core reset that comes
while a header is held leaves it held, so the first CTU after the reset
takes the held header's position; and after the power-up reset the register
keeps whatever value it came up with, so a 1 would give the sequencer a CTU
that nobody sent (a reading of the RTL; the four-state step below shows the
register unknown after the power-up reset). No run reached either. The resets
run uses the one-CTU case ``small``, whose header the sequencer takes at
once, so no header was held at any of its resets; the Verilator bench
starts every register at 0; and the four-state simulation offered no record
after its resets, so the unknown register stayed inside ``motion_input``.

Two tests were added, each run on the RTL of main and on a copy with the
fault:

- The resets run (``test=resets``) ends with a step on the two-CTU case
  ``history`` (CTUs (0, 0) and (0, 1)). After a core reset and a restart,
  the bench waits until the west port has taken the second CTU's header,
  resets the core 8 cycles later, and runs the whole case again from the
  start, with every result compared and the end-of-case reads. The step
  fails if the case has one CTU, if the second header is not taken within
  20,000 cycles, or if all results of the first CTU are out before the
  reset; each of these was seen failing in a copy of the bench made to
  break it (case ``small``; traffic stopped; a wait of 200,000 cycles).
- The four-state reset simulation has a step after the power-up: one CTU
  header offered on ``mc_mv_valid``, which must be taken within 64 core
  cycles, then 64 core cycles with no control output unknown
  (doc/checks.rst). Its own failure, a header not taken, was seen in a copy
  of the testbench whose wait never matches the ready (1 of 908 checks
  failed).

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of main
     - With the fault
   * - ``test=resets``
     - passes; at the reset, records 29 of 54 taken and 2 of 16 results out;
       115 us simulated, against 93 us before the step
     - fails: result 0 received as CTU (0, 1) CU 0 size 32, expected CTU
       (0, 0) CU 1 size 16; then requests for tiles outside the case's
       table, no progress for 20,000 cycles, and 4 of 16 results
   * - four-state
     - passes, 908 checks
     - fails: 64 of 908 checks, ``mc_mv_ready`` unknown from 3,046.3 ns in
       the first record step. Without the step the same copy passed its 843
       checks

The documented bad input of the four-state check,
``--drop-reset rtl/top/merge_engine.sv:fill_kept``, still fails (2 of 908
checks).

Run M7 is ``signoff run --only lock,design,bench,coverage,mutants`` at
each level with the new step (engine at -j 8, lane at -j 6, side by side on
this machine):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage, lines and branches
     - Mutants
   * - ``merge_engine``
     - 17 of 17; the runs took 70 s, the resets run 12.6 s of it
     - 99.75% and 99.19%
     - 27 of 30, 20 of 20 in control; the survivors of the earlier runs
       (``vertical_window.sv:48``, ``lane_control.sv:81``,
       ``result_output.sv:67``)
   * - ``merge_lane``
     - 16 of 16; the runs took 51 s, the resets run 10.1 s of it
     - 99.65% and 98.79%
     - 27 of 30, 20 of 20 in control; ``interpolator.sv:101``,
       ``tile_cache.sv:251`` and ``:220`` survive, as before

On the same machine the engine's runs took 68 s before the step, in a
bench-only run. The two-cycle path check (``scripts/multicycle_paths.py``,
every bench run under its assertion bench) passes with 496 list and 976
winner captures and no change, against 477 and 940 before the step. The new step has not run at gate level: no netlist was
built with it, so ``gatesim`` has not seen it.
