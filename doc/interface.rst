Interface specification
=======================

This document gives every port, transfer format and register of
``merge_engine`` and of its lane partition ``merge_lane``, and the outcome
wherever two requests can meet on one address or resource. The function that
these ports carry (list building, prediction and cost) is defined in
:doc:`plan`.

All core-domain ports of the engine are sampled and driven on the rising edge
of ``clk_core``. All numbers are little-endian: bit 0 is the least significant
bit of a field, and a field written ``[15:0]`` occupies those bits of the
port. Signed fields are two's complement. Reserved bits are driven as 0 and
ignored on input.

Engine ports
------------

Every interface except the clocks, resets and test controls uses valid and
ready. A beat is transferred in a cycle in which both are high. Once valid is
raised, the sender holds valid and the data stable until the beat is
transferred.

.. list-table:: ``merge_engine`` ports
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``ref_req_valid``
     - out
     - clk_core
     - Tile request to the reference-frame cache.
   * - ``ref_req_ready``
     - in
     - clk_core
     - The cache accepts the request.
   * - ``ref_req_tile[47:0]``
     - out
     - clk_core
     - Tile request word (see `Tile request`_).
   * - ``ref_fill_valid``
     - in
     - clk_core
     - Fill beat from the cache.
   * - ``ref_fill_ready``
     - out
     - clk_core
     - The engine accepts the fill beat.
   * - ``ref_fill_data[135:0]``
     - in
     - clk_core
     - Fill beat word (see `Fill beat`_).
   * - ``mc_mv_valid``
     - in
     - clk_core
     - Motion record from the motion-context block.
   * - ``mc_mv_ready``
     - out
     - clk_core
     - The engine accepts the motion record.
   * - ``mc_mv_data[95:0]``
     - in
     - clk_core
     - Motion record (see `Motion records`_).
   * - ``mc_src_valid``
     - in
     - clk_core
     - Source beat: two luma samples.
   * - ``mc_src_ready``
     - out
     - clk_core
     - The engine accepts the source beat.
   * - ``mc_src_data[19:0]``
     - in
     - clk_core
     - ``[9:0]`` left sample, ``[19:10]`` right sample (see `Source stream`_).
   * - ``md_valid``
     - out
     - clk_core
     - Result of one CU to mode decision.
   * - ``md_ready``
     - in
     - clk_core
     - Mode decision accepts the result.
   * - ``md_result[127:0]``
     - out
     - clk_core
     - Result word (see `Result`_).
   * - ``ring_in_valid``
     - in
     - clk_ring
     - Ring byte into the engine.
   * - ``ring_in_ready``
     - out
     - clk_ring
     - The engine accepts the ring byte. Low while the ring domain is in reset.
   * - ``ring_in_data[7:0]``
     - in
     - clk_ring
     - Ring byte.
   * - ``ring_out_valid``
     - out
     - clk_ring
     - Ring byte out of the engine.
   * - ``ring_out_ready``
     - in
     - clk_ring
     - The next ring node accepts the byte.
   * - ``ring_out_data[7:0]``
     - out
     - clk_ring
     - Ring byte.
   * - ``scan_in[27:0]``
     - in
     - clk_scan
     - Scan chain inputs. Bits 3 to 0 are the engine's own core chains; bit
       ``4 + 4k + j`` is core chain ``j`` of lane ``k``.
   * - ``scan_out[27:0]``
     - out
     - clk_scan
     - Scan chain outputs, numbered as ``scan_in``.
   * - ``scan_ring_in``
     - in
     - clk_ring
     - Ring-domain scan chain input (engine, then lanes 0 to 5).
   * - ``scan_ring_out``
     - out
     - clk_ring
     - Ring-domain scan chain output.
   * - ``clk_ref``
     - in
     -
     - 100 MHz PLL reference.
   * - ``clk_ring``
     - in
     -
     - 100 MHz ring clock, asynchronous to the core clock.
   * - ``clk_scan``
     - in
     -
     - 100 MHz scan shift clock. Replaces the PLL output while ``test_mode``
       is 1.
   * - ``clk_core_out``
     - out
     -
     - The core clock after the clock mux, for the neighbours of the north,
       west and east interfaces (see `Core clock for the neighbours`_).
   * - ``rst_core_n``
     - in
     - async
     - Core-domain reset, active low.
   * - ``rst_ring_n``
     - in
     - async
     - Ring-domain reset, active low.
   * - ``rst_core_out_n``
     - out
     - clk_core
     - Low while the core domain is in reset, for whatever reason.
   * - ``test_mode``
     - in
     - static
     - 1 in the ``shift`` mode. May change only while ``rst_core_n`` and
       ``rst_ring_n`` are both low.
   * - ``test_scan_enable``
     - in
     - static
     - Scan shift enable. Also held off the SRAM chip enables.

Port budgets
~~~~~~~~~~~~

The outside logic uses 620 ps of the 952 ps period on the north interface,
430 ps on the west and 380 ps on the east, in both directions. The ring and
scan ports use 4 ns of their 10 ns clocks. These delays count from the mean
arrival of the core clock at the engine's port registers. The north, west
and east outputs and ``rst_core_out_n`` are driven straight from registers
at their pins, and the north inputs go straight to registers (:doc:`plan`,
Ports). Outside the
``shift`` mode the scan ports must be held still. They are still timed
there, with 476 ps outside on bits 3 to 0 of ``scan_in`` and ``scan_out``
and 300 ps on the lanes' bits.

Port registers
~~~~~~~~~~~~~~

Every valid and ready output of the north, west and east interfaces, and
``rst_core_out_n``, comes straight from a register. ``ref_fill_valid`` and
``ref_fill_data`` go straight into registers, and ``ref_req_ready`` passes
one gate to a register. The engine sees a fill transfer one cycle after it
happens, so ``ref_fill_ready`` is high only while the engine can take both
that beat and one more. It takes a beat in every cycle while the lanes take
fill beats at that rate.

Core clock for the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` is made inside the engine, so the reference-frame cache, the
motion-context block and mode decision must be clocked from ``clk_core_out``.
The SoC clock tree must deliver it to their registers at the mean arrival of
the core clock at the engine's port registers, within the skew that the SoC
budget allows. The engine reports the insertion delay from the PLL output to
``clk_core_out`` and to its port registers in its timing views.

CTU rows of each engine
~~~~~~~~~~~~~~~~~~~~~~~

The encoder's two engines take alternate CTU rows of a picture. A 2160-line
picture has 17 CTU rows, so in each frame one engine gets nine rows, the
bottom row among them, and the other gets eight. The SoC must swap the two
engines' rows every frame: the engine that took the even rows of one frame
takes the odd rows of the next. The CTU budget of :doc:`plan` holds only
with this swap, because it gives each engine 8.5 rows a frame on average
over two frames. The engine with nine rows may finish its frame after the
frame period, by the overrun that :doc:`plan` derives (CTU budget), and
makes it up in its eight-row frame. The SoC must therefore accept that
engine's next frame starting up to that overrun late.

Tile request
~~~~~~~~~~~~

A tile is 48 samples wide and 8 rows tall. Tile ``(tx, ty)`` of a reference
picture holds the samples ``x = 48*tx .. 48*tx + 47`` and
``y = 8*ty .. 8*ty + 7``. A tile that lies partly or wholly above, below or
beside the picture is requested as it is, and the engine never clamps a
position to the picture. Sample positions outside the picture take the
value of the nearest sample inside it (padding), which is the cache's job.
``tx`` covers the samples -24,576 to 24,575 and ``ty`` the rows -16,384 to
16,383. Both ranges hold every position that a 16-bit vector reaches from a
CU of a picture up to 8,191 samples wide and tall.

.. list-table:: ``ref_req_tile`` and the 25-bit tile identifier
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - ``tx``, signed 10-bit tile column
   * - ``[21:10]``
     - ``ty``, signed 12-bit tile row
   * - ``[23:22]``
     - reference index within the list
   * - ``[24]``
     - reference list (0 or 1)
   * - ``[28:25]``
     - tag: request tag, one of 16, free again after the fill's last beat
   * - ``[32:29]``
     - tag: reset epoch
   * - ``[47:33]``
     - reserved

Bits ``[24:0]`` form the tile identifier that is also used on the lane ports.
The identifier names no picture. The lanes drop every tile at each CTU
header with CTU column 0 (:doc:`plan`, Tile cache), so no reset is needed
between pictures.

Fill beat
~~~~~~~~~

The cache answers each request with exactly 32 beats in ascending beat
order. It may leave cycles without a beat inside a fill, but no beat of
another fill may come between them. The fills of different requests may
come back in any order. Beat ``b`` carries row ``b >> 2`` of the tile and
word ``b & 3`` of that row, where word ``w`` holds the twelve samples
``x = 48*tx + 12*w .. 48*tx + 12*w + 11``.

.. list-table:: ``ref_fill_data``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[119:0]``
     - twelve 10-bit samples; sample ``i`` (leftmost is 0) in ``[10*i+9:10*i]``
   * - ``[124:120]``
     - beat index ``b``
   * - ``[132:125]``
     - tag, as sent in the request (``[128:125]`` slot, ``[132:129]`` epoch)
   * - ``[135:133]``
     - reserved

A fill whose epoch differs from the engine's current epoch was requested
before a core reset. Its beats are accepted and dropped.

Motion records
~~~~~~~~~~~~~~

Motion is carried in a 70-bit motion field, used on ``mc_mv_data``, on the
lane candidate port and in the engine's stores.

.. list-table:: Motion field
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - ``mv0x``, list 0 horizontal motion, signed, in 1/16 sample
   * - ``[31:16]``
     - ``mv0y``, list 0 vertical motion
   * - ``[47:32]``
     - ``mv1x``, list 1 horizontal motion
   * - ``[63:48]``
     - ``mv1y``, list 1 vertical motion
   * - ``[65:64]``
     - ``ref0``, list 0 reference index
   * - ``[67:66]``
     - ``ref1``, list 1 reference index
   * - ``[69:68]``
     - ``dir``: bit 0 uses list 0, bit 1 uses list 1; 0 means unavailable
       (not inter-coded, or outside the picture)

The engine keeps every motion field in canonical form: the ``mv`` and ``ref``
fields of an unused list are zero. It puts incoming records into this form
before it uses them. Two motion fields are identical when all 70 bits are
equal.

A record on ``mc_mv_data`` is a motion field in bits ``[69:0]`` and a kind in
bits ``[95:93]``. Bits ``[92:70]`` are reserved.

.. list-table:: Record kinds
   :header-rows: 1

   * - Kind
     - Record
     - Content
   * - 0
     - CTU header
     - ``[7:0]`` CTU column, ``[15:8]`` CTU row; other bits reserved
   * - 1
     - left neighbour
     - motion of the left CTU's 16x16 area in its last column, rows 0 to 7
   * - 2
     - above neighbour
     - motion of the above CTU's 16x16 area in its last row, columns 0 to 7
   * - 3
     - above-right neighbour
     - motion of the above-right CTU's 16x16 area in its last row, column 0
   * - 4
     - above-left neighbour
     - motion of the above-left CTU's 16x16 area in its last row, last column
   * - 5
     - collocated
     - collocated motion of one CU: ``mv0x`` and ``mv0y`` hold the collocated
       vector, and ``dir`` must be 1 if it is available and 0 if not. The
       other fields are ignored.

For each CTU the motion-context block sends, in this order: one header, eight
left records (rows 0 to 7), eight above records (columns 0 to 7), one
above-right record, one above-left record, and one collocated record for each
CU that the engine evaluates, in coding order. That is 19 + 80 records for a
full CTU and 19 + 68 for a CTU on the picture's last row. The engine takes
records in this order. A record whose kind does not match its place sets the
sticky ``order_error`` status bit and is used as if it matched.

Source stream
~~~~~~~~~~~~~

The west port carries the source samples of each evaluated CU, CU by CU in
coding order. Within a CU of size S at picture position ``(x0, y0)`` the
samples come in vertical stripes four samples wide, stripe ``s`` covering
``x0 + 4s .. x0 + 4s + 3``, stripes left to right. Within a stripe the rows
come top to bottom, each row as two beats: first ``(x0+4s, y)`` and
``(x0+4s+1, y)``, then ``(x0+4s+2, y)`` and ``(x0+4s+3, y)``. A CU therefore
takes ``S*S/2`` beats.

Result
~~~~~~

One result is sent for each evaluated CU, in coding order.

.. list-table:: ``md_result``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - CTU column
   * - ``[15:8]``
     - CTU row
   * - ``[22:16]``
     - CU number within the CTU in coding order, 0 to 79 (skipped CUs keep
       their numbers)
   * - ``[23]``
     - CU size: 0 for 16x16, 1 for 32x32
   * - ``[26:24]``
     - merge index of the least merge cost
   * - ``[29:27]``
     - merge index of the least skip cost
   * - ``[61:30]``
     - least merge cost
   * - ``[93:62]``
     - least skip cost
   * - ``[95:94]``
     - ``dir`` of the merge winner
   * - ``[127:96]``
     - reserved

Lane ports
----------

All signal ports of ``merge_lane`` lie on its spine edge. Every one is
registered inside the lane, and every top signal to or from a lane is
registered in the engine's spine.

.. list-table:: ``merge_lane`` ports
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``cand_valid``
     - in
     - clk_core
     - Candidate for the next CU.
   * - ``cand_ready``
     - out
     - clk_core
     - High while the lane is out of reset and has no candidate in hand.
   * - ``cand_data[132:0]``
     - in
     - clk_core
     - Candidate word (see `Candidate`_).
   * - ``src_valid``
     - in
     - clk_core
     - Source beat, as on ``mc_src_data``.
   * - ``src_ready``
     - out
     - clk_core
     - Credit-style ready (see `Lane flow control`_).
   * - ``src_data[19:0]``
     - in
     - clk_core
     - Two source samples.
   * - ``miss_valid``
     - out
     - clk_core
     - Tile request.
   * - ``miss_ready``
     - in
     - clk_core
     - Credit-style ready from the engine's miss arbiter.
   * - ``miss_tile[25:0]``
     - out
     - clk_core
     - ``[24:0]`` tile identifier, ``[25]`` late: the candidate's first
       stripe does not read the tile.
   * - ``fill_valid``
     - in
     - clk_core
     - Fill beat, broadcast to all lanes.
   * - ``fill_ready``
     - out
     - clk_core
     - Credit-style ready.
   * - ``fill_keep``
     - in
     - clk_core
     - This lane's bit of the fill's lane mask: store the beat.
   * - ``fill_tile[24:0]``
     - in
     - clk_core
     - Tile identifier of the fill.
   * - ``fill_beat[4:0]``
     - in
     - clk_core
     - Beat index.
   * - ``fill_data[119:0]``
     - in
     - clk_core
     - Twelve samples, as on ``ref_fill_data``.
   * - ``cost_valid``
     - out
     - clk_core
     - One-cycle pulse with the candidate's costs. The engine always takes it.
   * - ``cost_data[66:0]``
     - out
     - clk_core
     - ``[2:0]`` merge index, ``[34:3]`` merge cost, ``[66:35]`` skip cost.
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[7:0]``
     - in, out, in
     - clk_ring
     - Ring bytes from the previous node.
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[7:0]``
     - out, in, out
     - clk_ring
     - Ring bytes to the next node.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - clk_core
     - The lane's four core scan chains.
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - clk_ring
     - The lane's ring scan chain.
   * - ``node_id[2:0]``
     - in
     - static
     - The lane's ring node number, tied to ``k + 1`` for lane ``k`` by the
       engine.
   * - ``test_mode``, ``test_scan_enable``
     - in
     - static
     - As at the engine.
   * - ``clk_core``, ``clk_ring``
     - in
     -
     - Clocks. In the ``shift`` mode ``clk_core`` carries ``clk_scan``.
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - clk_core, clk_ring
     - Synchronous resets, active low, from the engine's registered reset
       trees.

Candidate
~~~~~~~~~

.. list-table:: ``cand_data``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[8:0]``
     - CU column in the picture, in units of 16 samples
   * - ``[17:9]``
     - CU row in the picture, in units of 16 samples
   * - ``[18]``
     - CU size: 0 for 16x16, 1 for 32x32
   * - ``[21:19]``
     - merge index, 0 to 5
   * - ``[91:22]``
     - motion field
   * - ``[107:92]``
     - ``lambda_merge``, unsigned, 4 fraction bits
   * - ``[131:108]``
     - ``lambda_skip``, unsigned, 4 fraction bits
   * - ``[132]``
     - drop: 1 for the first CU after a CTU header with CTU column 0. The
       lane drops every tile before it looks up this candidate's tiles
       (:doc:`plan`, Tile cache).

The 9-bit CU column and row give every CU position of a picture up to 8,191
samples wide and tall.

Lane flow control
~~~~~~~~~~~~~~~~~

The source, fill and miss channels between the spine and a lane cross two
register stages each way, so their ready is a credit: the receiver drives a
registered ready that is high only while at least six entries of its input
buffer are free, and it accepts every beat that arrives with valid. The
sender may send one beat in each cycle in which the ready that it sees is
high. A fill beat is sent only when the ready of every lane whose
``fill_keep`` is set is high; the other lanes ignore it.

The engine sends a lane one candidate for each CU, and only after it has
received that lane's cost for the previous CU and sees ``cand_ready`` high.

Ring
----

The ring carries bytes through the engine's own node (node 0) and then lanes
0 to 5 (nodes 1 to 6), each node a register stage with valid and ready. Bytes
form frames of four.

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``[7:6]`` operation (1 write, 2 read, 3 response, 0 reserved),
       ``[5:3]`` node, ``[2:0]`` status (responses only)
   * - 1
     - register address
   * - 2
     - data ``[15:8]``
   * - 3
     - data ``[7:0]``

A node passes on unchanged every frame that is not a request addressed to
it. For a request addressed to it, the node carries out the access and sends
a response frame in its place, with the same node and address, the read data
or, for a write, the data as received (0xFFFF written to ``PIC_WIDTH``
answers 0xFFFF, while the register keeps 0x1FFF), and the status. Frames
leave a node in the order in which they entered. A node holds the frame, with its ready low, while an
access to a core-domain register is in progress. A frame addressed to node 7
passes through every node unchanged.

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - core in reset: the register is in the core domain, which is in reset
       or has no clock; nothing was read or written, and the data is zero.
       While the core domain is in reset, every access to node 0 at address
       0x10 and above and every access to nodes 1 to 6 completes with this
       status, even where status 2 would apply otherwise.
   * - 2
     - no such register, or a write to a read-only register; nothing was
       written, and the data is zero

Registers of node 0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Domain
     - Reset
     - Fields
   * - 0x00
     - ``PLL_CTRL``
     - ring
     - 0x0001
     - ``[0]`` ``pll_reset``: 1 holds the PLL in reset. Reset only at
       power-up.
   * - 0x01
     - ``PLL_DIV``
     - ring
     - 0x1502
     - ``[3:0]`` reference divider, ``[14:8]`` feedback divider. A write is
       ignored (status 0) unless ``pll_reset`` is already 1. Reset only at
       power-up. You may use any dividers whose core clock, 100 MHz times
       the feedback divider over the reference divider, is at most 1.05 GHz
       and inside the PLL's output range. The engine also works at lower
       core clocks, slower than ``clk_ring`` included.
   * - 0x02
     - ``RING_STATUS``
     - ring
     - read-only
     - ``[0]`` PLL locked, ``[1]`` core domain in reset, ``[2]``
       ``test_mode``
   * - 0x10
     - ``PIC_WIDTH``
     - core
     - 3840
     - ``[12:0]`` picture width in luma samples
   * - 0x11
     - ``PIC_HEIGHT``
     - core
     - 2160
     - ``[12:0]`` picture height in luma samples
   * - 0x12
     - ``LAMBDA_MERGE``
     - core
     - 0x0100
     - ``[15:0]`` lambda for the merge cost, 4 fraction bits
   * - 0x13
     - ``LAMBDA_SKIP_LO``
     - core
     - 0x1000
     - ``[15:0]`` of the 24-bit lambda for the skip cost
   * - 0x14
     - ``LAMBDA_SKIP_HI``
     - core
     - 0x0000
     - ``[7:0]`` bits ``[23:16]`` of that lambda
   * - 0x15
     - ``SCALE_L0``
     - core
     - 0x0100
     - ``[12:0]`` signed distance scale factor for the list 0 temporal vector
   * - 0x16
     - ``SCALE_L1``
     - core
     - 0x0100
     - ``[12:0]`` the same for list 1
   * - 0x17
     - ``REF_CONFIG``
     - core
     - 0x0010
     - ``[1:0]`` list 0 reference count minus 1, ``[3:2]`` list 1 reference
       count minus 1, ``[4]`` bi-prediction enabled (B picture)
   * - 0x18
     - ``CU_COUNT``
     - core
     - read-only
     - results put on the east port since reset, modulo 65536. A result
       counts when ``md_valid`` rises with it, before mode decision takes
       it.
   * - 0x19
     - ``FILL_COUNT``
     - core
     - read-only
     - fill beats accepted since reset, modulo 65536
   * - 0x1A
     - ``ENGINE_STATUS``
     - core
     - read-only
     - ``[0]`` ``order_error`` (sticky), ``[1]`` a CU is in progress, from
       its start until the last of its six lane costs is back

``PIC_WIDTH``, ``PIC_HEIGHT``, ``SCALE_L0``, ``SCALE_L1`` and ``REF_CONFIG``
may be written only between pictures, once mode decision has taken every
result. A write to ``LAMBDA_MERGE``, ``LAMBDA_SKIP_LO`` or
``LAMBDA_SKIP_HI`` may come at any time, and each CU then uses either the
old or the new value of that register.

Registers of nodes 1 to 6
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has the same registers, all read-only and in the core domain.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Fields
   * - 0x00
     - ``LANE_STATUS``
     - ``[0]`` a candidate is in hand, from its arrival until its cost
       leaves the lane, ``[1]`` a stripe pass waits for a tile that is not
       complete
   * - 0x01
     - ``CAND_COUNT``
     - candidates scored since reset, modulo 65536
   * - 0x02
     - ``MISS_COUNT``
     - tile requests sent since reset, modulo 65536
   * - 0x03
     - ``FILL_COUNT``
     - fill beats stored since reset, modulo 65536

Ring access to the core domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring node reaches a core-domain register through a four-phase handshake:
the ring side raises a request with the address and data held, the core side
sees it through a two-flop synchronizer, carries out the access and raises an
acknowledge with the read data held, the ring side sees the acknowledge
through a synchronizer, takes the data and drops the request, and the core
side then drops the acknowledge. The ring side starts a new access only after
it has seen the acknowledge low.

Each ring node also keeps a synchronized copy of the core domain's reset. A
request that reaches a node while that flag shows the core in reset completes
at once with status 1. If the core domain enters reset during an access, the
ring side completes the frame with status 1 as soon as its flag shows it,
drops the request and waits for the acknowledge to be low before its next
core access. The core domain stays in reset long enough for the dropped
request to reach it first (see `Resets`_), so an access that the ring side
reported with status 1 is never carried out later.

Resets
------

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Effect
   * - ``rst_core_n`` and ``rst_ring_n`` low together (power-up)
     - Everything is reset, and the reset epoch returns to 0. The PLL's
       ``reset`` pin is 1 from the moment both are low, whatever
       ``clk_ring`` does. Its divider pins follow the PLL control
       registers, which the following ``clk_ring`` edges reset to 2 and 21
       while ``reset`` is held, so the dividers change only while the PLL
       is already in reset. ``reset`` follows ``PLL_CTRL[0]`` again once
       the power-up reset is released on ``clk_ring``.
   * - ``rst_core_n`` low alone
     - The core domain of the engine and of all lanes is reset: candidate
       and list logic, history tables, neighbour stores, tile tags, fill
       state, counters and the core-domain registers. The ring domain and the
       PLL keep running. The reset epoch advances by one. Two pulses so close
       that the second comes before the core domain leaves reset may
       advance it once or twice.
   * - ``rst_ring_n`` low alone
     - The ring nodes of the engine and the lanes are reset and any frame in
       them is lost. The PLL control registers keep their values, so the PLL
       and the core domain keep running. An access to a core register that
       was in progress may or may not have been carried out.
   * - ``pll_reset`` set, or loss of lock
     - The core clock may stop. The core domain is reset as by
       ``rst_core_n``.
   * - A CTU header with CTU column 0 taken
     - Before the first CU of that CTU, both history tables are emptied and
       every lane drops its tiles (:doc:`plan`, History tables and Tile
       cache).

The core domain's reset is asserted asynchronously, at once, by
``rst_core_n`` low, by ``pll_reset`` and by loss of lock. While it is
asserted, every core port's valid and ready (``ref_req_valid``,
``ref_fill_ready``, ``mc_mv_ready``, ``mc_src_ready``, ``md_valid``) is low
and ``rst_core_out_n`` is low. It is released 128 cycles of ``clk_core``
after the later of ``rst_core_n`` high and lock, synchronously to
``clk_core``. Those cycles clear the registered reset tree to the lanes and
every pipeline, and outlast the ring side's reaction to the reset (four ring
cycles, 40 ns, against 122 ns).

The ring domain's reset is asserted asynchronously by ``rst_ring_n`` low and
released four cycles of ``clk_ring`` after ``rst_ring_n`` rises. While it is
asserted, ``ring_in_ready`` and ``ring_out_valid`` are low.

No port accepts a transfer while the logic behind it is in reset. The first
transfer can be offered in the first cycle after the reset ends.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_core_n``
     - 10 ns
     - asserts the core reset asynchronously; the engine stretches it to the
       release rule above
   * - ``rst_ring_n``
     - 30 ns (3 ring cycles)
     - covers the reset synchronizer's two stages with a cycle of margin
   * - both together
     - 30 ns, with ``clk_ring`` running
     - resets the PLL control registers in the ring domain

Shared resources
----------------

.. list-table:: Outcome where requests meet
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more lanes miss on the same tile, and their requests reach the
       miss arbiter before the tile's first fill beat
     - One north request. The fill's lane mask holds every such lane, and
       each stores the fill.
   * - A lane misses on a tile whose fill has already sent its first beat
     - The lane mask was frozen at the first beat, so the lane does not
       store that fill. The arbiter queues a new request for the tile, sent
       after the running fill ends, and the lane stores that second fill.
   * - A fill beat arrives for a lane outside its lane mask that has the
       tile in its own set
     - The lane ignores it (``fill_keep`` is 0) and waits for its own fill.
   * - All six lanes miss at once, on different tiles
     - The arbiter takes one miss per cycle in round-robin order, lane 0
       first after reset, and keeps one table entry per distinct tile. It
       sends the entries that some lane needs for its first stripe before
       those whose misses are all late, and otherwise the lowest entry
       first, with at most three requests waiting for a first beat. Fills
       are served in the order they arrive.
   * - A fill for a slot whose tile a lane still reads
     - Cannot happen: a lane allocates a slot only among those whose tile is
       not in the set of the candidate in hand and whose fill has completed.
   * - A fill is open when a CTU header with CTU column 0 is taken
     - The fill lands in its slot before the lanes drop their tiles, and
       no CU reads it after the drop (:doc:`plan`, Tile cache).
   * - A fill beat and an interpolator read want the same bank in one cycle
     - The read wins. The beat waits in the write stage of its bank, and
       beats for the other banks move on. Behind the stages the lane has a
       sixteen-entry fill buffer, and ``fill_ready`` falls when fewer than
       six of its entries are free.
   * - A lane needs a tile for its first stripe, and another lane needs the
       same tile late
     - One north request, sent with the first-stripe requests.
   * - The east port held not ready
     - Results wait in a four-entry result queue. When it is full the engine
       stops issuing candidates, and the west ports stop accepting records
       and source beats once their buffers fill. No result is lost.
   * - Ring access to a core-domain register while the core domain is in
       reset or its clock is stopped
     - Completes at once with status 1. Nothing is written.
   * - Ring access to a ring-domain register while the core is in reset
     - Completes normally.
   * - A divider write while ``pll_reset`` is 0
     - Ignored, with status 0; the dividers keep their values.
