Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second reading of the plan added cases
S1 to S5. Rows R10 to R12 are faults of the fill scheme that a trace of the
workload run showed, and S6 one that the first synthesis showed. After the
first full pass the plan was amended in the frame
figure, the distribution of the core clock and the clock budgets, and the
amendment was reviewed in the same way against the requirements and the
first pass's run records. Rows C1 to C5 are its cases. The trunk's detailed
design and the port rule were then reviewed once more against the
requirements and the plan alone, and rows D1 to D7 are those cases. Each row gives the
failing case, its severity, the fix now in :doc:`plan` and :doc:`interface`
or the reason for none, and the test or run that covers it. Bench
runs are named by their plusargs (``test=storm`` is the run
``+test=storm``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile is 32 fill beats and a miss stalls all lanes. With one new
       window per CU, a CTU needs about 45,000 stall cycles and takes about
       77,800 cycles against 68,600, because entry k always went to lane k.
     - high
     - A candidate that was in the previous list keeps its lane. A lane
       requests its whole tile set on accept, and misses of several lanes on
       one tile share one fill. The CTU budget counts fill stalls.
     - ``test=workload``: ``FIGURE ctu_cycles`` and ``FIGURE fill_beats``,
       on a case with reordered lists and temporal and zero candidates.
   * - R2
     - A second lane misses tile T after beat 9 of T's fill, joins the mask,
       stores beats 10 to 31 and marks T complete with stale rows.
     - high
     - The lane mask is frozen at the first beat. A later miss opens a new
       request, sent after the running fill ends.
     - ``test=storm``: a second miss one cycle before, at and after the
       first fill beat.
   * - R3
     - With synchronous functional resets and the PLL in reset there are no
       core clock edges. A port register keeps its old ready after lock and
       accepts a beat that is then cleared.
     - high
     - The core reset is asserted asynchronously and forces every core port's
       valid and ready low at once. It is released 128 core cycles after
       lock. A ring access to the core during reset completes with status 1.
     - ``test=resets`` (access in the first cycle after each reset, PLL
       start-up), ``test=ring`` (status 1), the four-state reset
       simulation.
   * - R4
     - A ring reset mid-CU reset the PLL and the core while the west block
       kept sending, so later source beats were taken out of place.
     - high
     - The PLL control registers are reset only by both reset ports
       together. Every core reset shows on ``rst_core_out_n``. Fill tags
       carry a reset epoch and stale beats are dropped.
     - ``test=resets``: ring reset mid-CU, loss of lock mid-fill, stale fill
       beats after a core reset.
   * - R5
     - Scan shift toggles the PLL control flops, so the PLL reset and divider
       pins change during shift, and leaving test mode starts from a random
       state.
     - high
     - While ``test_mode`` is 1 the PLL is held in reset with its dividers at
       their reset values. ``test_mode`` changes only under both resets.
       SRAM chip enables are held off while ``test_scan_enable`` is 1. A
       divider write is ignored unless the PLL is already in reset.
     - The scan shift simulation (PLL pins still), ``test=testmode``
       (leaves test mode and runs traffic), ``test=ring`` (divider write
       ignored).
   * - R6
     - A stripe of H rows needs H + 7 filtered rows, so a horizontal stage
       at 2 samples a cycle takes 368 cycles for a 16x16 CU instead of 256.
     - medium
     - The horizontal stage filters a whole row of four samples a cycle and
       runs ahead of the vertical stage.
     - ``test=resets``, second pass of its last case: result spacing of
       256 + T and 1,024 + T cycles with fractional motion.
   * - R7
     - Bottom CTUs are 112 rows tall. Evaluating all 80 CUs fetches rows
       that do not exist, and the nine-row pipeline needs 270 CTUs a frame.
     - medium
     - CUs not wholly inside the picture are skipped (68 CUs in a bottom
       CTU). The frame time of the nine-row pipeline is derived from the
       full and bottom CTU figures. C5 replaces this frame rule.
     - ``test=bottom`` (68 results), frame time in :doc:`plan`.
   * - R8
     - Keeping every winner of the CTU costs 6,400 flops, and the top's flops
       fill its cell estimate and four scan chains.
     - medium
     - The neighbour store keeps the frontier only. Broadcast signals are
       registered once per facing pair of lanes. The top's chain count
       follows its flop count.
     - Cell count per unit at the first synthesis (runs/), the floorplan and
       scan target script's chain-length check.
   * - R9
     - With ``INTERP_PIXELS`` = 3 the 20-bit source port cannot feed the
       second pass, and synthesis counts leave out the SRAM hold buffers.
     - medium
     - ``INTERP_PIXELS`` stays 2 unless the first synthesis calls for 3,
       which would need a stripe source buffer. The lane estimate counts the
       hold buffers.
     - Cell counts at the first synthesis (runs/).
   * - R10
     - With fills requested all at once and the cache free to answer them
       in any order, the last lane's first tile column came back near the
       end of each CU's fills, so fills and prediction ran one after the
       other and a full CTU took 78,853 cycles.
     - high
     - At most three requests wait for a first beat. Misses that no first
       stripe reads are marked late and requested after the others.
     - ``test=workload``: ``FIGURE ctu_cycles``.
   * - R11
     - A first beat at the head of the fill buffer waited three cycles for
       its tag match, and a beat for a bank under read held every later
       beat, so the arbiter stalled on ``fill_ready`` for 7,110 cycles a
       CTU.
     - medium
     - The match starts when the beat enters the buffer. Each bank has a
       write stage, and the buffer has sixteen entries.
     - ``test=workload``, ``test=backpressure``, ``test=storm``.
   * - R12
     - A write stage may still hold the last beats of one fill while the
       first beats of the next move in, so the lane could report the older
       fill complete too early or too late.
     - high
     - Each stage entry carries the parity of its fill. A fill is complete
       once its last beat has moved and no stage holds a beat of its parity.
     - ``test=storm`` (fills back to back at latencies 0 to 2),
       ``test=workload`` against the model.
   * - S1
     - ``clk_core`` is made inside the engine and leaves it nowhere, so the
       neighbours of the north, west and east ports cannot be clocked in
       phase with it, and block timing assumes a common clock that does not
       exist.
     - high
     - A ``clk_core_out`` port after the clock mux. The neighbours are
       clocked from it, and the SoC tree delivers it at the mean arrival of
       the core clock at the engine's port registers.
     - Timing of ``clk_core_out`` in the func mode at both corners.
   * - S2
     - One corner entry per plane cannot supply B2 in Z order: CU (1,3) of
       the 32x32 plane needs (0,2) while (2,2) still needs (1,1).
     - high
     - One corner entry per CU row of each plane (36 entries in all). Before
       the winner at (x, y) overwrites row entry x, the old entry is copied
       to corner entry y.
     - ``test=workload`` against the model, which uses the granule rule of
       :doc:`plan` and not the store.
   * - S3
     - Merge and skip can choose different candidates, and "the winner" that
       updates history and neighbours was undefined.
     - high
     - The merge (SATD) winner always updates the history table and the
       neighbour store.
     - ``test=workload`` against the model.
   * - S4
     - The ring had no ready, so bytes sent in the first cycles after a ring
       reset were lost and the node started mid-frame.
     - high
     - ``ring_in_ready`` and ``ring_out_ready``, with the same handshake
       between nodes; ready is low until the node behind it has left reset.
     - ``test=resets`` (a ring access in the first cycle after the ring
       reset), ``test=ring``.
   * - S5
     - A lane outside a fill's mask kept the fill, lowered ready at beat 9,
       and the arbiter, waiting for masked lanes only, moved on, so the lane
       marked the tile complete with a word missing.
     - high
     - A lane stores a fill only when its mask bit is set. Each beat
       advances when every masked lane is ready. Later misses on the tile
       are queued for a new fetch.
     - ``test=storm``, ``test=backpressure``.
   * - S6
     - The first synthesis gave the lane 8,816 flops, so its two core chains
       would be 4,370 flops long against the 3,000 limit.
     - medium
     - Four core chains per lane, ``scan_in[27:4]`` at the engine.
     - The floorplan and scan target script's chain-length check on the
       placed lane.
   * - C1
     - A trunk fed from one end puts taps 157 um apart on a repeated M6
       wire 45 to 82 ps apart at the slow corner. Lane 5's cost register
       (east tap) feeds the least-cost compare at the centre (middle tap),
       so that stage of the history loop loses the tap skew and the OCV
       below the tap, 80 to 118 ps, more than the first pass's 70 ps. The
       ``md_`` port registers under the east tap leave the port skew bar.
     - high
     - The trunk runs up the west strip to the middle lane column and splits
       there east and west, with the three taps matched within about 10 ps.
       The budgets have rows for tap skew and for clock OCV between columns
       (about 40 ps).
     - The closure run's clock record (runs/top_trunk.rst), with the tap
       arrivals and the common-path depth of the worst history-loop,
       lane-to-spine and port paths.
   * - C2
     - Sign-off counts a port delay from the port register's own derated
       arrival, with no common path. A north output then loses 0.1 times
       the insertion, 55 ps at 550 ps (72 ps in the first pass), which
       leaves about 247 ps from pin to flop and not 300. The failing port
       paths (``ref_fill_ready`` at -56.9 ps, ``ref_fill_valid`` to
       ``fill_port_ready`` at -32.8 ps, hold on the fill data) gain only
       about 17 ps from the trunk.
     - high
     - The port budgets count the port clock OCV. Every north, west and
       east output and ``rst_core_out_n`` comes from a flop at its pin with
       no logic after it, on its own balanced branch, and the first flop of
       every north input has no logic before it. Hold delay on a north
       input is sized within the 247 ps.
     - The closure run's clock record (runs/top_trunk.rst), with the north,
       west and east port paths at both corners in both modes, before and
       after.
   * - C3
     - The trunk runs about 660 um from the PLL pin to the farthest lane
       pin. At minimum width with RVT drivers it takes about 0.5 ps/um,
       which gives 620 to 690 ps of insertion with the lane's 317 ps. The
       top's flow built its tree with no wire rule, and global routing
       removes clock rules.
     - medium
     - The trunk's nets carry a rule of 0.16 um width and 0.072 um spacing
       on M6 and M7 (twice the width is not a legal width there), and LVT
       drivers, which the plan now allows on the trunk. The insertion budget of about 550 ps rests on
       both.
     - The closure run's clock record (runs/top_trunk.rst), with the spread
       of insertion and the trunk nets' widths read from the routed
       database.
   * - C4
     - The engine synthesizes to 51,272 logic cells against a bar of
       48,000, and raising its planned figure from 16,000 to 26,000 moves
       the bar to 78,000 after the miss. The size table did not add up
       either. 16,000 + 6 x 26,000 is 172,000, 26,000 for the engine gives
       182,000, and 345,000 synthesized cells are twice the estimate, not
       2.5 times.
     - high
     - The engine's planned figure is the requirements' estimate of 16,000
       cells. Its limit is twice that, 32,000, and the size check's bar is
       1.5 times the limit, 48,000. The release's engine
       synthesizes to 53,133 cells (50,394 of them logic) and misses the
       bar. The lane's 49,038 cells pass its bar of 78,000 but are 1.9
       times its estimate of 26,000, and the whole design's 347,000
       synthesized cells are twice the estimate of 172,000 as placed. The
       miss is listed in signoff/pending.
     - The size check at both levels (``signoff run --only size``), and
       the per-unit cell record (runs/top_cells.rst).
   * - C5
     - The bench's bottom CTU takes 95% of a full CTU's cycles, so a
       nine-row pipeline at 68,600 cycles a CTU needs 18.2 to 18.5 million
       cycles a frame against 17.5 million, and the bench's own figures
       give 18,035,160. Every limit can pass while one frame in two
       misses.
     - medium
     - The per-CTU budget stays, and the plan states the rule that it
       implies. The SoC swaps the pipelines' row parity every frame, so
       each pipeline takes 8.5 rows a frame on average over two frames.
       Without the swap a full CTU would have to take at most about 65,200
       cycles. The interface states the swap.
     - ``scripts/frame_time.py`` (``make frame-time``, one of the project
       checks) on the bench's slowest full and bottom CTU figures.
   * - D1
     - With a release synchronizer for each port side, the east side's
       release can come a cycle after the logic's reset ends. In that cycle
       the internal copy of ``md_valid`` is 1 while the pin is 0, and a
       result is retired that mode decision never sees. On the north side a
       request is counted that the cache never sees, and the arbiter waits
       for its fill for ever.
     - high
     - The per-side release synchronizers are gone. Each port register and
       its internal copy take the same next state, gated by the stage of
       the top's reset tree that releases ``rst_core_top_n``, so the pin,
       its copy and the logic behind it leave reset in the same cycle. The
       port register clears at once from the core's asynchronous reset,
       and its copy clears at the next edge, in which the logic behind it
       takes its own reset.
     - The bench's reset runs in mid-traffic and in the first cycle after
       each reset, and ``make four-state``.
   * - D2
     - A register on ``ref_req_ready`` ahead of any logic shows the
       request valid's register the transfer a cycle late, so the valid is
       still 1 with the same request in the next cycle, and a second ready
       takes it again.
     - high
     - Not taken for the ready input. ``ref_req_ready`` reaches the request
       valid's port register and its copy through one gate, which fits the
       north budget of about 247 ps. ``ref_fill_valid`` and
       ``ref_fill_data`` go straight into registers.
     - The bench's north request checks, and the closure run's north paths
       (runs/top_trunk.rst).
   * - D3
     - The kit has no scan flop with an asynchronous input, so the port
       registers and their internal copies (11 flops) are unscanned, as
       are the reset synchronizers. Their
       faults, and the synchronous reset inputs that the synchronizers
       hold during capture, are not tested by scan.
     - medium
     - None yet. A scan wrapper (a multiplexer ahead of D and the clear
       held off in test mode) would test them. The loss is listed in the
       README.
     - Not covered.
   * - D4
     - The lanes' scan ports were moved to the spine's west and east edges
       to meet the func-mode budget that the project set itself for them.
       The requirements put scan on the south side, with 4 ns on its
       100 MHz clock, where lane 5's 577 um would still leave about 5 ns.
     - medium
     - Not taken. The lane's timing view times its scan inputs whatever the
       scan enable, so the top must give them a func-mode budget
       (``[[timing.port]] scan_*`` in the top's sign-off configuration),
       which the south edge missed by 74.5 ps in run T5.
     - runs/top_scan_pins.rst (runs T5 and T6).
   * - D5
     - The balance target is one number from the lane's slow view. If the
       lane's tree and the top's padding scale differently to the fast
       corner, a 5-point difference gives about 17 ps of skew between the
       top's registers and the lanes' at the fast corner, more than the
       8 ps hold uncertainty.
     - medium
     - The padding uses LVT buffers, and the top repairs hold after the
       tree at both corners in both modes. The fast-corner arrivals of the
       lanes' registers and the top's are recorded, and flat timing with
       the six routed lanes checks the paths between them.
     - The closure run's clock record (runs/top_trunk.rst) and
       ``make flat-timing``.
   * - D6
     - The insertion budget of about 550 ps spends about 0.35 ps/um over
       the whole route, but the clock mux, the pin wire and the 50 um from
       each tap to its lane pins have no wide rule. The ruled trunk must
       then run at about 0.28 ps/um, and at 0.35 ps/um the insertion is
       about 588 ps.
     - low
     - The clock record gives each stage's delay from the PLL pin to the
       lane pins, and the budgets are read against it.
     - runs/top_trunk.rst.
   * - D7
     - A west strip root on the trunk above the split has about 476 ps
       below it, which needs about 450 ps of padding and costs its paths
       about 48 ps of OCV, outside the budget table.
     - low
     - Taken. Every register group hangs on a tap, the west strip's and the
       south channel's on the west column's tap, each with a branch of its
       own.
     - runs/top_trunk.rst.
