Release run
===========

The release run is one ``make signoff`` in a clean checkout with an empty
build/. It was started at commit d4c0168, at 10:13 on the machine's clock.
Two later commits of the ECO script (889bdb4 and 2932cdc) were pulled into
the checkout while its lane was being built, before the top reached that
stage, so that the run builds the ECO as committed. Nothing else changed
under it.

Lane
----

The lane took 81 minutes to its views (4,856 s of steps) and came out as
L11 to the ps, with 0 router markers. Its sign-off ran beside the top's
build and passed.

.. code-block:: text

   report: 5_2_route router markers 0
   report: 6_final slow setup WNS 15.2 ps TNS 0.0 ps, 0 failing
   report: 6_final fast hold WNS 7.8 ps TNS 0.0 ps, 0 failing
   SIGNOFF PASS merge_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in that checkout, because it has no copy
of the locked limits to compare with. The main checkout's whole run of the
same lane passes it (29 checks).

Top
---

The top's steps repeated T16's, with setup repair now bounded at 800
iterations after the tree:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - 1_synth to 4_place
     - 2,782
     - +0.4 ps slow setup, 83,040 cells, as T16
   * - 4_cts_tree
     - 511
     - T16c's tree
   * - 4_cts
     - 2,416
     - -76.8 ps slow setup (T16c, unbounded: -69.6 ps), -84.2 ps fast hold,
       1,337 hold buffers
   * - 5_1_grt, before repair
     -
     - -111.5 ps slow setup, -88.7 ps fast hold

The run was in global route's repair (-63.8 ps after 853 iterations) when this was written. Its detailed
route, ECO, finish, the top's sign-off, the views and the project checks
had not run, so the release has no verdict at the top yet.

Second release run (6a30773)
----------------------------

The first run was stopped at the end of its session, and the design
changed after it (the two-cycle paths and the split-point branches of the
tree), so ``make signoff`` was started again in a new clean checkout of
6a30773 with an empty build/, at 16:01 on the machine's clock. One later
commit, 8df361f (the ECO's slew margin), was pulled into the checkout
while its lane was being built, before the top's build began; the lane's
inputs are the same in both commits.

The lane came out as L11 again and passed its whole sign-off beside the
top's build:

.. code-block:: text

   SIGNOFF PASS merge_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its steps took 5,332 s to the views (global route 2,184 s and detailed
route 1,700 s of them, beside other runs on the machine).

The top, built from synthesis on the new SDC: the placement reads +0.2 ps
slow setup, and after its tree the setup repair reached -89.1 ps slow
setup (393 failing), against T17's -50.5 ps from T16's placement with the
same tree. T16's placement was made at 8 threads, the make default is 4,
and the SDC has the two-cycle paths since; which of the two moved the
placement was not looked into.

The run was stopped at the end of that session in the tree's hold repair,
and resumed in the same checkout at 334fe9d, whose only flow change bounds
setup repair at global route at 150 iterations; make reran the tree's
repair from its saved tree, since the step had not ended. Its steps and
results:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - 4_cts
     - 5,036
     - -85.3 ps slow setup (379 failing), -62.0 ps fast hold
   * - 5_1_grt
     - 4,010
     - -66.3 ps slow setup (522 failing), -36.4 ps fast hold
   * - 5_2_route
     - 1,979
     - 0 router markers; extracted, -100.7 ps slow setup (326 failing),
       -37.4 ps slow hold, -38.1 ps fast hold

Its ECO with 8df361f's script (every net routed again from a new global
route) had repaired setup to 0.0 ps on estimates when T17i showed that a
new global route of every net gives the gain back. The run was stopped
in that ECO's route, the checkout was brought to c88f97d (the ECO that
keeps the unchanged nets' global route; nothing else in the flow
changed), and ``make signoff`` was started again there. The lane's
sign-off, which make runs again each time, passed each time. The new
ECO's repair made the same edits:

.. code-block:: text

   report: 5_3_eco_pass1 func slow setup WNS 0.0 ps TNS 0.0 ps, 0 failing
   report: 5_3_eco_pass1 func slow hold WNS -35.7 ps TNS -88.6 ps, 7 failing
   report: 5_3_eco_pass1 func fast hold WNS -65.7 ps TNS -2880.3 ps, 136 failing
   report: 5_3_eco pass 1 gained 95.7 ps, 161 hold buffers, 2216 s
   eco: 2150 cells new, resized or moved, 5080 nets changed
   eco: global route of 66920 unchanged nets kept

The stage took 6,305 s (detailed route 41 minutes, 18.2 GB at its peak)
and routed with 0 markers. Its finish (1,202 s):

.. code-block:: text

   report: 6_final slow setup WNS -71.1 ps TNS -2361.6 ps, 108 failing
   report: 6_final slow hold WNS -49.0 ps TNS -111.6 ps, 3 failing
   report: 6_final fast setup WNS 143.6 ps TNS 0.0 ps, 0 failing
   report: 6_final fast hold WNS -82.9 ps TNS -2818.4 ps, 137 failing
   report: 6_final utilization 71.2%, 89070 cells, 10419.2 um2, SLVT 0.0%

The GDS followed (60 s), and the hand-off views were being written when
this was written; the top's sign-off and the project checks had not run,
so the release has no verdict at the top yet, and no tag is set.

This top is worse than T17i at every stage (T17i after its finish:
-25.6 ps setup, +19.5 ps slow hold, -31.5 ps fast hold). Its slow-corner
hold misses (-49.0 ps, 3 endpoints), which T17i does not have, and its
fast hold (-82.9 ps) were not looked into. Its placement differs from
T16's, which T17 and T17i use, in two ways: the thread count (make's
default of 4 against T16's 8) and the SDC's two-cycle paths; which of the
two gave the worse tree was not looked into.
