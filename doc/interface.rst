Verden-SMR interface
====================

Verden-SMR renders a terrain tile twice: once from the sun into a 128 x 64
shadow map and once from the camera into a 64 x 64 tile, which it then streams
out. This page gives everything that can be seen at the ports of ``smr_top``
and of the hardened lane ``smr_lane``. Every number that a testbench needs is
stated here once.

Clocks and resets
-----------------

``clk`` is the core clock (``core_clk``, 105 MHz, 9.524 ns). The AXI4-Lite
port runs on ``axi_clk``, which is ``clk`` divided by two inside the block and
is synchronous to it (19.048 ns). Every AXI input is sampled, and every AXI
output changes, at a rising edge of ``clk`` that is also a rising edge of
``axi_clk``. ``axi_phase`` tells the AXI master which core edges those are.

Both resets are active low and asynchronous at the pins. Each is synchronized
to ``clk`` by two registers, so the logic behind it enters and leaves reset at
a core edge, two core edges after the pin changes. The front end and the
lanes leave the core reset one core edge later, and the crossbar hub and the
memories two edges later, since their resets pass pipeline registers.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 4 core cycles
     - Aborts a render. ``vtx_ready`` and ``tile_valid`` fall at a core edge
       and stay low. The AXI registers keep their values, except that
       ``CTRL.GO`` is cleared and held at 0. The core counters
       (``DISCARDS``, ``FRAGMENTS``, ``CYCLES``) and ``STATUS`` clear. After
       release the block clears both memories (512 cycles, ``STATUS.CLEARING``
       high) and then waits for ``CTRL.GO``: ``CLEARING`` falls at the 517th
       core edge after the pin rises, and the first vertex can be accepted
       at the 518th. The AXI port keeps working.
   * - ``axi_rst_n``
     - 4 core cycles
     - Returns the RW registers to their defaults and clears ``CTRL.GO`` and
       ``STATUS.DONE`` (a DONE set while it is in reset is lost);
       ``DISCARDS``, ``FRAGMENTS``, ``CYCLES``, ``BUSY`` and ``CLEARING``
       keep their values. It stops ``axi_clk`` and holds ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low. A render
       that has started finishes on the configuration that it captured at its
       first vertex, and its vertices keep flowing. The next tile waits for
       ``CTRL.GO``.

Both resets together act as both alone. The vertex source and the tile
receiver must share ``rst_n``, and the AXI master must share ``axi_rst_n``,
since a transfer in flight at a reset is dropped on the block's side: a vertex
beat is either accepted at a core edge before the reset or not at all, a tile
read-out stops and the next tile starts again at beat 0, and an AXI write
between its W and B handshakes gets no response.

Top-level ports
---------------

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives
20 fF.

.. list-table:: ``smr_top`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock; also the test clock in scan shift
   * - ``rst_n``, ``axi_rst_n``
     - in
     - 1
     - south
     - core and AXI resets, active low
   * - ``vtx_valid``, ``vtx_ready``
     - in, out
     - 1
     - south
     - vertex stream handshake
   * - ``vtx_data``
     - in
     - 128
     - south
     - vertex beat
   * - ``tile_valid``, ``tile_ready``
     - out, in
     - 1
     - east
     - tile stream handshake
   * - ``tile_data``
     - out
     - 64
     - east
     - four pixels
   * - ``tile_last``
     - out
     - 1
     - east
     - high on the last beat of a tile
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - south
     - AXI write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - south
     - AXI write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - south
     - AXI write response, always OKAY
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - south
     - AXI read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - south
     - AXI read data, always OKAY
   * - ``irq``
     - out
     - 1
     - south
     - ``STATUS.DONE`` and ``CTRL.IRQ_EN``, from a core register
   * - ``axi_phase``
     - out
     - 1
     - south
     - high in the core cycle that ends with a rising edge of ``axi_clk``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - south
     - scan shift enable; test mode (``clk`` replaces the divider and the
       reset pins bypass the synchronizers)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48
     - south (0 to 15), east (16 to 47, beside lane i)
     - scan chains: 0 to 15 are the top's own, 16 + 8i to 23 + 8i are lane i's

Vertex stream
-------------

A beat moves at a rising edge of ``clk`` where ``vtx_valid`` and ``vtx_ready``
are both high. ``vtx_valid`` must stay high, with ``vtx_data`` unchanged, until
the beat moves.

.. list-table:: Vertex beat
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:0
     - x
     - signed, 16 fraction bits
   * - 63:32
     - y
     - signed, 16 fraction bits
   * - 95:64
     - z
     - signed, 16 fraction bits
   * - 96
     - ``STRIP_START``
     - first vertex of a triangle strip
   * - 97
     - ``PASS_END``
     - last vertex of a pass
   * - 98
     - ``PASS``
     - 0 for the sun pass (pass 1), 1 for the camera pass (pass 2)
   * - 99
     - ``TILE_START``
     - first vertex of a tile (with ``PASS`` = 0 and ``STRIP_START`` = 1)
   * - 127:100
     - reserved
     - ignored

A tile is sent twice, as pass 1 and then as pass 2, each as triangle strips.
The reference tile has 16 strips of 34 vertices a pass. Within a strip,
triangle t (counted from 0) uses vertices t, t + 1 and t + 2, with the first
two swapped when t is odd, so every triangle of a strip has the same winding.

The front end expects, in turn, a vertex with ``TILE_START`` = 1 and
``PASS`` = 0, then pass-1 vertices up to the one with ``PASS_END``, then
pass-2 vertices (``TILE_START`` = 0, ``PASS`` = 1) up to the one with
``PASS_END``. A vertex that does not fit that order (wrong ``PASS``, or
``TILE_START`` = 1 inside a tile) is accepted, counted in ``DISCARDS`` and
dropped. While it waits for a tile start, every vertex without
``TILE_START`` is discarded the same way, so the stream realigns at the next
tile start after a reset of either side.

``vtx_ready`` is high when the core domain is out of reset, the memories are
clear, the front end has room, and one of these holds:

* the front end is inside a tile (pass 1 or pass 2 after the tile start was
  accepted), or
* it waits for a tile start, the previous tile's read-out and shadow clear
  have finished, the AXI domain is out of reset and ``CTRL.GO`` is 1.

Accepting a tile start captures the configuration registers (matrices,
``W_NEAR``, ``W_FAR``, ``BIAS``, ``SLOPE_SHIFT``) for the whole render and
clears ``CTRL.GO``. Pass-2 vertices may be accepted while pass 1 drains; the
first pass-2 lookup waits for the pass-1 barrier inside the block.

Tile stream
-----------

After pass 2 the block sends the camera tile in raster order, four pixels a
beat, 1,024 beats. Beat b carries row ``b / 16`` and pixels
``4 (b mod 16)`` to ``4 (b mod 16) + 3``, the lowest x in bits 15:0. Each
pixel is ``{depth[11:0], lit[3:0]}``: the camera depth of the nearest fragment
and its lit fraction (0 to 15). A pixel that no fragment reached reads
``0xFFF0``. ``tile_last`` is high on beat 1,023 only. ``tile_valid`` stays
high, with the beat unchanged, until ``tile_ready`` takes it. The last beat's
move sets ``STATUS.DONE``, at the edge that the register table gives.

AXI4-Lite registers
-------------------

Addresses are byte addresses; bits 1:0 of ``awaddr`` and ``araddr`` are
ignored. ``wstrb`` is honoured per byte. Unlisted addresses, and bits
outside a register's fields, read 0 and ignore writes. Every response is OKAY. The slave takes at most one write (AW and W
together) and one read at a time.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x534D5231
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``GO``: write 1 to set, reads 1 until a tile start captures the
       configuration; [1] ``IRQ_EN``
   * - 0x008
     - ``STATUS``
     - RO/W1C
     - 0
     - [0] ``DONE`` (write 1 to clear); [1] ``BUSY``, from the accepted tile
       start to the last tile beat; [2] ``CLEARING``, memory clear after
       ``rst_n``
   * - 0x00C
     - ``DISCARDS``
     - RO
     - 0
     - [15:0] vertices discarded since ``rst_n``, saturating
   * - 0x010
     - ``W_NEAR``
     - RW
     - 0x00100
     - [17:0] near limit of camera w, unsigned, 8 fraction bits; software must keep 0x100 <= ``W_NEAR`` <= ``W_FAR``
   * - 0x014
     - ``W_FAR``
     - RW
     - 0x1FF00
     - [17:0] far limit of camera w, unsigned, 8 fraction bits
   * - 0x018
     - ``BIAS``
     - RW
     - 0x0020
     - [15:0] shadow compare bias in sun depth codes
   * - 0x01C
     - ``SLOPE_SHIFT``
     - RW
     - 3
     - [3:0] right shift of a triangle's sun depth span for its slope bias
   * - 0x020
     - ``FRAGMENTS``
     - RO
     - 0
     - fragments of the last finished render, both passes
   * - 0x024
     - ``CYCLES``
     - RO
     - 0
     - core cycles of the last finished render, from its first accepted
       vertex to its last depth write (0 if it has none)
   * - 0x040 + 16r + 4c
     - ``SUN[r][c]``
     - RW
     - 0
     - sun matrix, r = 0 to 2, c = 0 to 3
   * - 0x080 + 16r + 4c
     - ``CAM[r][c]``
     - RW
     - 0
     - camera matrix, r = 0 to 3, c = 0 to 3

Matrix registers hold 18 bits and read back sign-extended. Columns 0 to 2 are
signed with 12 fraction bits; column 3 (translation) is signed with 8
fraction bits. ``FRAGMENTS`` and ``CYCLES`` are updated when a render's pass 2
ends, so their ratio is the sustained rate of that render.

``irq`` is high while ``STATUS.DONE`` and ``CTRL.IRQ_EN`` are both 1.

A read returns the value that the register holds at the edge of its AR
handshake; a change at that same edge shows in the next read. Core events
reach the registers at these core edges, counted from the edge at which the
event happens (0 is that edge):

.. list-table:: Core events in the registers
   :header-rows: 1

   * - Event
     - Field
     - Edges
   * - Tile start accepted (its vertex beat moves)
     - ``CTRL.GO`` clears, ``STATUS.BUSY`` sets
     - 1
   * - Last tile beat moves
     - ``STATUS.BUSY`` clears
     - 0
   * - Last tile beat moves
     - ``STATUS.DONE`` sets (and ``irq`` rises)
     - 1
   * - Discarded vertex accepted
     - ``DISCARDS`` counts it
     - 1
   * - End of pass 2 (the read-out starts, five core edges before
       ``tile_valid`` rises for the first beat)
     - ``FRAGMENTS`` and ``CYCLES`` take the render's figures
     - 0
   * - Memory clear after ``rst_n`` rises
     - ``STATUS.CLEARING`` clears
     - 517, counted from the pin (Resets)

Requests that meet
------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Two fragments of one lane on one depth word, any distance apart
     - As if executed one at a time in stream order: the depth kept is the
       smallest, and on equal depths the first fragment's value stays. The
       forwarding window gives this without a stall.
   * - A depth write landing at the SRAM edge where a later request reads the
       same word
     - The read data of each written half is replaced by the write data
       before the forwarding minimum, so the result is as above.
   * - Two lanes' footprints on one shadow word, or more words on a bank than
       it has ports
     - The order of grants between lanes is free, and each lane's requests
       are granted in the order presented. Every lookup reads the same data,
       since the shadow map does not change in pass 2. The hub keeps a denied
       request, and its priority rises with each denial until it is granted.
   * - AXI write and read of one register accepted in the same cycle
     - The read returns the value from before the write.
   * - A register written while a render runs
     - The render keeps the values that it captured at its tile start; the
       new values apply from the next tile start.
   * - A configuration or ``CTRL.GO`` write and a tile start
     - A write accepted before the edge that accepts a tile start applies
       to that tile (a ``GO`` written then is used by that tile, and the
       next tile waits for a new one); one accepted at that edge or later
       applies to the next tile.
   * - ``CTRL.GO`` written while the core domain is in reset
     - The write is ignored and ``GO`` reads 0.
   * - ``STATUS.DONE`` clear and the last tile beat
     - A clear accepted at or before the edge at which the last beat moves
       leaves ``DONE`` set. One accepted at a later edge clears it.
   * - ``CTRL.GO`` set while a tile runs
     - It waits, and lets the next tile start once that tile's turn comes.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1 and ``clk`` runs at 25 MHz
(40 ns). ``scan_in[k]`` enters chain k and ``scan_out[k]`` leaves it, one bit
a rising edge. Chain lengths and the load time are in the integration notes
(*Verden-SMR integration notes*, section Scan).

Lane ports
----------

``smr_lane`` is hardened once and placed four times. The top ties
``lane_id`` to the instance number. P is the lane's number of pipes,
``PIPES_PER_LANE``: 1 or 2, and 2 in ``smr_top``. In the tables, cycle 0 is the cycle in
which the lane's own request register holds a request.

.. list-table:: ``smr_lane`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronized core reset from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - the lane's eight scan chains
   * - ``lane_id``
     - in
     - 2
     - rows y with ``y mod 4 = lane_id`` belong to this lane
   * - ``cfg_bias``
     - in
     - 16
     - ``BIAS`` as captured at tile start; the lane registers the three settings ports each cycle, so they must be stable from the cycle before a tile's first beat
   * - ``cfg_q_min``, ``cfg_q_max``
     - in
     - 31
     - clamp range of the interpolated 1/w (30 fraction bits)
   * - ``bcast_valid``, ``bcast_kind``, ``bcast_data``
     - in
     - 1, 2, 384
     - triangle broadcast beat
   * - ``bcast_ready``
     - out
     - 1
     - the lane can take a beat
   * - ``lookup_open``
     - in
     - 1
     - pass-2 lookups may be issued
   * - ``lk_valid``, ``lk_mask``, ``lk_footprint``
     - out
     - 1, P, 26 P
     - lookup request of a pixel pair, in cycle 0
   * - ``lk_grant``
     - in
     - 1
     - the lane's oldest request not yet granted was granted; cycle 2 of
       that request
   * - ``lk_texels``
     - in
     - 64 P
     - in cycle 5: the four texels of each pipe
   * - ``dp_valid``, ``dp_bank``, ``dp_addr``, ``dp_mask``, ``dp_new``
     - out
     - 1, 1, 9, 2, 32
     - depth request of a pixel pair, in cycle 0
   * - ``dp_old``
     - in
     - 32
     - in cycle 5: the stored word after forwarding
   * - ``wr_valid``, ``wr_bank``, ``wr_addr``, ``wr_mask``, ``wr_data``
     - out
     - 1, 1, 9, 2, 32
     - masked depth write, in cycle 8 of its request
   * - ``lane_eop``
     - out
     - 1
     - one-cycle end-of-pass marker

Broadcast
~~~~~~~~~

A lane takes a beat at a rising edge where its ``bcast_valid`` and its
``bcast_ready`` are high. The top raises the lanes' ``bcast_valid`` only when
all four ``bcast_ready`` are high, so all four lanes take each beat together
and none takes a beat twice. ``bcast_ready`` comes from a register in the
lane. Each lane's beat comes from its own copy of the front end's beat
register, and all four copies hold the same beat.
``bcast_kind`` is 0 for a pass-1 triangle (one beat), 1 and 2 for the first
and second beat of a pass-2 triangle, and 3 for an end-of-pass marker, whose
bit 0 of ``bcast_data`` gives the pass (0 or 1). The marker follows the last
triangle of its pass.

.. list-table:: Beat of kind 0 or 1
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0, 13:7
     - ``xmin``, ``xmax``: first and last pixel column of the bounding box
   * - 19:14, 25:20
     - ``ymin``, ``ymax``: first and last pixel row
   * - 26 + 80i + (31:0)
     - edge i (i = 0 to 2): value at the centre of pixel (``xmin``,
       ``ymin``), signed
   * - 26 + 80i + (55:32)
     - edge i: step for x + 1, signed
   * - 26 + 80i + (79:56)
     - edge i: step for y + 1, signed
   * - 297:266, 329:298, 361:330
     - plane A: value at the corner pixel, step for x + 1, step for y + 1
       (pass 1: sun depth; pass 2: 1/w)
   * - 377:362
     - slope bias of the triangle (pass 2), 0 in pass 1
   * - 383:378
     - zero

The beat of kind 2 holds four planes of 96 bits each, in the same
value, x-step, y-step order: u/w at bits 95:0, v/w at 191:96, d/w at 287:192
and screen depth z at 383:288. The formats are in ``doc/plan.rst``.

Lookup
~~~~~~

A footprint always spans adjacent texels: ``x1`` is ``x0`` or ``x0 + 1``
and ``y1`` is ``y0`` or ``y0 + 1``. ``lk_footprint`` holds, for pipe p (pixel x + p of the pair) at bits
``26p + 25 : 26p``, the clamped footprint ``{y1[5:0], y0[5:0], x1[6:0],
x0[6:0]}`` (x0 in the low bits). ``lk_mask`` marks the pipes with a fragment.
The hub grants the whole request or denies it. ``lk_texels`` holds pipe p's
texels at ``64p + 63 : 64p`` in the order (x0, y0), (x1, y0), (x0, y1),
(x1, y1), lowest first, three cycles after each ``lk_grant``, and has no
meaning in other cycles.

A lane presents a lookup only while ``lookup_open`` is high, and only with a
credit. It has ``LK_CREDITS`` (4) credits after reset, spends one on each
request and gets one back in the cycle after each ``lk_grant``, so in any
cycle it has presented at most four requests more than it has seen granted
two cycles before. The hub keeps each lane's requests in the order presented
and grants them in that order, so every ``lk_grant`` answers the lane's
oldest request that has not been granted, and the lane never presents a
request twice.

A request that is denied arbitrates again two cycles later, and its priority
is the number of its own denials, saturating at 7; the hub serves higher
values first. The lookup schedule of ``doc/plan.rst`` then runs from that
arbitration, so a request's cycle 0 is two cycles before its ``lk_grant``. A
request granted at its first arbitration sees ``lk_grant`` in its cycle 2.

Depth
~~~~~

In pass 1 ``dp_bank`` selects shadow bank ``2 lane_id + dp_bank`` and the
halves are 16-bit sun depths; in pass 2 the lane's camera bank is
``lane_id``, ``dp_bank`` is 0 and each half is ``{depth[11:0], lit[3:0]}``.
``dp_old`` returns, for each half, the smallest of the stored half and the
``dp_new`` halves of this lane's masked requests to the same bank and address
issued in the eight cycles before, compared as 16-bit sun depths in pass 1
and as 12-bit camera depths in pass 2, the earliest value on a tie. The lane writes
the halves whose depth test passed (new depth strictly less than old) through
``wr_*`` in cycle 8. ``lane_eop`` pulses once per pass, after the end-of-pass
marker and after the lane's last depth request of that pass.

The lane issues its depth requests in the order of the reference model's
pixel pairs, one request a pair, with one exception in pass 1. When a
triangle's run in a row ends with a pair that covers one pixel, and the next
triangle's run in the lane starts in the same row with the same pair and
covers the other pixel, the lane may send both as one request. Its mask is
11 and each half holds the depth of its own triangle. Whether it does so
depends on timing, so a bench must accept both forms. The two fragments lie
on different pixels, so the outcome is the same either way. At one pipe the
lane sends one depth request a fragment, with ``dp_mask`` 01 or 10, and
never joins two triangles in one request.
