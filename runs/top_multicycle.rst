Two-cycle paths in the candidate loop (T16g signed off again)
=============================================================

Cause
-----

T16f and T16g missed setup by over 100 ps on three consecutive stages of
the candidate loop, whose slacks added up to about -258 ps:
``u_merge_list.third_select`` to ``u_lane_assign.match_q_n`` (-122.2 ps on
T16f), ``match_q_n`` to ``chosen_q`` (-26.1 ps) and ``chosen_q`` to the
list's ``a1_same``, ``b1_same`` and ``eligible`` (-109.8 ps; -101.7 ps in
T16g's flow figures). No skew or repair closes a chain of stages like that.

Reading the RTL showed that two of the three stages never need a single
cycle:

* ``third_select`` is written at the end of the list build's first cycle
  (``build_valid``) and ``match_q_n`` captures at the end of its third
  (``list_valid``). A CU starts only while none is in flight, so no other
  ``build_valid`` comes between.
* ``chosen_q`` and ``entry_q_n`` hold the lanes' candidates from the list's
  assignment until the next list. They reach the history-follow and prune
  flags, the neighbour store and the history tables only through
  ``winner_motion``, which those registers take only in the winner cycle
  (the history entries in the cycle after it). That cycle comes after
  every lane has taken its candidate and given its cost.

Fix
---

``constraints/merge_engine_func.sdc`` gives both groups two cycles for
setup and leaves their hold check at the launch edge, each with its reason
(commits c35af3e, then 377abda, which widened the second group's capture
list to every register that takes ``winner_motion`` after T16g's first
sign-off with the narrow list showed the prune flags, the neighbour store
and the history shift next). ``make multicycle`` checks the condition in
every bench test (doc/checks.rst):

.. code-block:: text

   multicycle: selftest: 80 list captures, 160 winner captures, 77 changes; BENCH FAIL: 77 multicycle captures saw a register that changed at the edge before
   PASS: 339 list captures and 664 winner captures saw stable launch registers

T16g signed off with the new SDC
--------------------------------

The routed T16g (runs/top_eco.rst) was timed again by the sign-off command
with each SDC, on the same database (``signoff run signoff/merge_engine.toml
-D top=build/t16g --only slack,electrical``; build/so_t16g_timing with
c35af3e's SDC, build/so_t16g_timing2 with 377abda's):

.. list-table:: T16g at sign-off, func (ps)
   :header-rows: 1

   * - Figure
     - flow, old SDC
     - c35af3e
     - 377abda
   * - slow setup WNS
     - -101.7
     - -70.7
     - -70.7
   * - slow setup endpoints missing
     - 256
     - 259
     - 200
   * - slow setup TNS
     - -5,260
     - -4,504
     - -3,685
   * - fast hold WNS
     - -39.8
     - -34.8
     - -34.8

With the loop taken out, T16g's worst setup is a north input:
``ref_fill_data[123]`` into ``fill_word[123]`` at -70.7 ps (84 endpoints).
These are the hold buffers that T16g's ECO put on the north inputs, on
placement estimates of the clock nets that it had changed; hold on the
same inputs still misses at FF (``ref_req_ready`` into
``u_request_valid_port``, -34.8 ps), so T16g has no window there. The next
groups are real one-cycle paths of the loop, each under 60 ps:

.. code-block:: text

   count  worst (ps)  launch -> capture
      84    -70.7 ref_fill_data -> fill_word
       3    -59.2 u_neighbour_store.fetch_select -> u_merge_list.b1_same
       2    -43.1 u_miss_arbiter.request_pick -> ref_req_tile
       3    -41.5 u_cost_select.merge_win_q -> u_merge_list.eligible
       4    -35.9 u_merge_list.third_select -> u_lane_assign.early_match_q
      13    -30.7 u_neighbour_store.g_held -> u_lane_assign.match_q_n
      23    -29.2 u_merge_list.second_select -> u_merge_list.pair_q

The electrical check on T16g finds two pins over the 320 ps slew limit,
``wire32159/A`` (405.5 ps) and the output port buffer ``output31505/A``
(365.8 ps), where T16f had 15.

Flat timing of T16g with the routed L11 (``make flat-timing
TOP_DIR=build/t16g``, 377abda's SDC) agrees: func slow setup -70.7 ps
(205 endpoints), func fast hold -34.8 ps, shift fast hold -32.8 ps; the
PLL's lock pin +584.2 ps setup at the slow corner.

The other groups on T16g
------------------------

Each group ran with its own ``--out`` (build/so_t16g_*), the timing ones
with 377abda's SDC:

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict on T16g
   * - size, equiv, structure, rtl, crossings
     - pass (53,133 synthesized cells; equivalence of all six items)
   * - placement, grid, macros, routing
     - pass (antenna not applicable in the kit)
   * - power, ir
     - pass: 211.1 mW at TT with each lane at its own run's 32.37 mW;
       static drop VDD 1.237%, VSS 1.256%, VDDA 0.414% (at most 1.5%)
   * - corners, parasitics
     - pass
   * - sdc, constrained, exceptions
     - pass, with the two-cycle paths (25 exceptions, 6,612 excepted
       endpoints)
   * - clocks
     - open: clock slew passes (T16f: 24 pins over 60 ps at TT, mended by
       the ECO's leaf splits); port skew 1 of 422 over 47.6 ps,
       ``u_clock_reset.u_core_out`` (``rst_core_out_n``) 82.7 ps after the
       mean at FF and 69.4 ps at TT (T16f: 58.8 ps)
   * - slack, electrical
     - open, above
   * - lvs
     - pass
   * - drc
     - see runs/README.rst

``scripts/ir_split.py`` with the lane's sign-off run: VDD 0.300% + 1.237% =
1.537%, VSS 0.268% + 1.256% = 1.523%, VDDA 0.414%, all within 2%.
