Verden-SMR integration notes
============================

Verden-SMR is the shadow-map terrain renderer of the lander navigation
processor. You place it as one hardened block, ``smr_top``, built on
sky130hd at 105 MHz. It holds four instances of the hardened fragment lane
``smr_lane`` and twelve 512 x 32 SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``).
The ports and registers are specified in the interface specification
(*Verden-SMR interface*), and the design in *Verden-SMR plan*.

The block is not signed off. The generated tables of the layout and the
other figures come from run r73, the latest layout, and its hand-off. The
die is 14.68 mm2, over the
specification's 12.6 mm2; the lane, 1.277 mm2, meets its 1.30 mm2. Take
every size, pin position and strap from the generated tables, which name
their run, and expect them to change with the next hand-off.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed
databases into ``build/handoff/smr_top`` and ``build/handoff/smr_lane``. It
checks them and then writes ``build/handoff/manifest.txt``, with one line a
file: the path, the size in bytes and the SHA-256 sum. A view that is
missing or empty, a pin off its side, a missing keep-out obstruction, a port
without its timing arcs or timing views that are not ordered slow to fast
fail it, and no manifest is written then.

.. list-table:: Views of each level
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the flow's final GDS, SRAMs and lanes included
   * - ``LEVEL.lef``
     - abstract of the routed block, which blocks every layer in use over
       the outline and lists the top's keep-out as an obstruction of its own
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - netlist without cells that have no signal pins, and netlist with
       power pins and every cell
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the block at each corner, each written with only
       that corner loaded, from the functional constraints without input
       drivers
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics extracted with the kit's rules for that corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and scan-shift modes, as applied to the
       routed netlist with propagated clocks

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Cell library
     - Use
   * - slow
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - setup
   * - typical
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - reference
   * - fast
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - hold

The SRAM has a typical view only, which serves every corner with its arcs
derated by 10%. Each timing view of the top times its lanes by the lanes'
own view of the same corner.

``make handoff-table HANDOFF_RUN=r73 HANDOFF_LANE_RUN=r73`` renews the
tables of the next section from a checked hand-off
(``flow/scripts/handoff_table.py``). Give it the runs that built the
databases.

Layout figures
--------------

.. include:: integration_figures.rst

Outline and keep-out
--------------------

The block is a rectangle with its origin at the south-west corner (see the
outline table). The LEF blocks every layer that the block uses, from li1 to
met5, over the whole outline, so nothing of yours may route over the block.

The keep-out is a square in the north-east corner for the radiation and
temperature monitor, which is placed later. The block has no cells and no
met1 to met3 there, and the LEF lists met1 to met3 over the keep-out as an
obstruction of its own. The block's met4 and met5 power straps cross the
keep-out, so met4 and met5 stay blocked there too. The check of
``make handoff`` reads the GDS and fails if any met1 to met3 shape or cut
lies in the keep-out.

Pins
----

The vertex stream, AXI4-Lite, interrupt, ``axi_phase``, clock, resets and
the scan ports of the top's own chains (0 to 15) are on the south edge,
outside the lane column's span. The tile stream is at the south end of the
east edge, and the scan ports of each lane's chains (16 to 47) are on the
east edge beside that lane. The pin table gives the layers and the span of each
edge. No pin lies in the keep-out.

The GDS has its pin shapes on the pin datatype (16) only. If your router's
wires must end on drawn metal, copy the pin shapes to the drawing datatype
(20) first, as the flow does for the lane inside the top.

The LEF gives an antenna gate area on each input pin that drives a gate;
the inputs without one are read by no cell.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (1.8 V). Its pins are
met5 straps in VDD and VSS pairs, whose direction, pitch and extent the
supply table gives. Inside the top, the met5 straps reach the met4
supply pins of the SRAMs and lanes, and met4 straps carry them down to the
rails.

The specification's IR-drop limit is shared between the levels, because
their drops add. It is 2% of 1.8 V at the top and 1% in a lane. The block's
static analysis takes every met5 strap as an ideal supply, so your grid must
join each one, and the drop of your grid up to the straps adds to the
figures below. The straps end inside the outline, where the LEF blocks met5
around them, so extend each strap on met5 in line with it from the block's
edge to its end.

.. list-table:: Static IR drop and power on the sustained workload
   :header-rows: 1

   * - Level
     - Limit
     - Drop
     - Power
     - Run
   * - ``smr_top``
     - 2%
     - 0.069% (estimate)
     - 430.26 mW with each lane at its own 30.03 mW (estimate)
     - r73
   * - ``smr_lane``
     - 1%
     - 0.0135%
     - 30.03 mW
     - r73

Clocks
------

``clk`` is the core clock, 105 MHz (9.524 ns). Give it a setup uncertainty
of 300 ps and a hold uncertainty of 50 ps, as the block's constraints do.
The block makes the AXI clock itself. It gates ``clk`` with a divide-by-two
phase register, so ``axi_clk`` (19.048 ns) rises at every second rising
edge of ``clk`` and is high for half a core period. It is
synchronous to ``clk`` and carries 600 ps of setup uncertainty. Your AXI
master runs on the core clock and must change its outputs and sample the
block's only at the core edges where ``axi_clk`` rises. ``axi_phase`` is
high in the core cycle that ends with such an edge. An AXI reset stops
``axi_clk``.

Every port budget counts from the mean clock arrival at the block's own
registers of that clock, which the written constraints give as a reference
pin near the mean. Your registers at the other end of a port must therefore
be clocked at the time the block's registers are, which is later than
``clk`` at the pin by the insertion delay in the table above. The timing
views carry that delay in every arc from ``clk``, so a chip-level analysis
with them and with your clock tree balanced to it gives the budgets back.
The arcs of the worst-arc table include it too, so they are longer than the
paths inside the block alone.

In scan shift (``scan_mode`` and ``scan_en`` high), ``clk`` is the 25 MHz
test clock (40 ns) and also replaces the divided clock.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and asynchronous at the pins, and each is synchronized to ``clk``
by two registers inside the block. Each must stay low for at least 4 core
cycles. The assertion needs no timing relation to ``clk``. The constraints
bound the wire from each reset pin to its first synchronizer stage to
5.0 ns and cut hold from the pins.

A core reset alone aborts a render, drops ``vtx_ready`` and ``tile_valid``
and leaves the AXI port working. An AXI reset alone returns the RW
registers to their defaults and clears ``CTRL.GO`` and ``STATUS.DONE`` (a
DONE set while it is in reset is lost), while ``DISCARDS``, ``FRAGMENTS``,
``CYCLES``, ``BUSY`` and ``CLEARING`` keep their values; it drops every AXI
ready and valid and stops ``axi_clk``, while a started render finishes. The full rules are in the interface
specification (section Clocks and resets). Your vertex source and tile
receiver must share ``rst_n``, and your AXI master must share
``axi_rst_n``, since a transfer in flight at a reset is dropped on the
block's side. In scan mode the reset pins bypass the synchronizers.

Port budgets
------------

The budgets below are the delays outside the block, from the reference
clock arrival at the launching register to the port, or from the port to the
capturing register. The minimum outside delay is 0 ns on every port. Every
input is assumed to be driven by ``sky130_fd_sc_hd__buf_4`` and every output
to drive 20 fF.

.. list-table:: ``smr_top`` budgets, functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input (ns)
     - Output (ns)
   * - Vertex stream
     - ``vtx_valid``, ``vtx_data``, ``vtx_ready``
     - south
     - ``core_clk``
     - 4.3
     - 4.3
   * - Tile stream
     - ``tile_ready``, ``tile_valid``, ``tile_data``, ``tile_last``
     - east
     - ``core_clk``
     - 5.0
     - 5.0
   * - AXI4-Lite
     - ``s_axi_*``
     - south
     - ``axi_clk``
     - 7.6
     - 7.6
   * - Interrupt and AXI phase
     - ``irq``, ``axi_phase``
     - south
     - ``core_clk``
     -
     - 4.3
   * - Scan
     - ``scan_in``, ``scan_out``
     - south
     - ``core_clk``
     - 4.3
     - 4.3
   * - Resets
     - ``rst_n``, ``axi_rst_n``
     - south
     - none
     - asynchronous
     -

In scan shift every port has 10 ns of the 40 ns period outside the block.
The functional views hold ``scan_en`` and ``scan_mode`` low, so these and
the gated ``scan_out`` ports have no arcs there. Inputs that no cell reads
(such as the reserved bits of ``vtx_data``) and the tied AXI responses have
none either.

The lanes are timed inside the top by one set of budgets that holds for
all four instances. They matter to you only if you time the block flat.

.. list-table:: ``smr_lane`` budgets, functional mode, ``core_clk``
   :header-rows: 1

   * - Ports
     - Input (ns)
     - Output (ns)
     - Reason
   * - ``cfg_*``, ``bcast_kind``, ``bcast_data``, ``lookup_open``,
       ``lk_grant``, ``lk_texels``, ``dp_old``, ``scan_in``
     - 5.4
     -
     - registered at both ends, with 1.0 ns of the 9.224 ns for the wire
       between the lane and the spine or the band and 4.1 ns for each side
   * - ``lk_*``, ``dp_*``, ``wr_*``, ``lane_eop``, ``scan_out``
     -
     - 5.4
     - as above
   * - ``bcast_valid``
     - 6.5
     -
     - the top joins the four ``bcast_ready`` into every ``bcast_valid`` in
       the same cycle
   * - ``bcast_ready``
     -
     - 7.5
     - as above
   * - ``rst_n``
     - 2.5
     -
     - driven by a reset pipeline register of the lane's own at the top
   * - ``lane_id``
     - 0.5
     -
     - tied to constants at the top

Scan
----

The block has 48 scan chains, full scan. ``scan_en``, ``scan_mode`` and
``scan_in`` and ``scan_out`` of chains 0 to 15, the top's own, are on the
south edge; those of chains 16 + 8i to 23 + 8i, lane i's, are on the east
edge beside lane i.
``scan_out`` is gated by ``scan_mode`` and is low in functional mode. A
load takes as many ``clk`` cycles as the longest chain, 86.5 us at 25 MHz
on run r73.

.. list-table:: Chain lengths, routed netlists of run r73
   :header-rows: 1

   * - Chains
     - Registers each
     - Clock
   * - 0 to 14
     - 1,259 (chain 0) or 1,260
     - ``clk``
   * - 15
     - 599
     - ``clk`` through the test clock multiplexer (AXI registers)
   * - 16 to 47
     - 2,162
     - ``clk``

All 48 chains were shifted without a mismatch on the routed netlists of run
r73 (``make scan-flush``).

Lookup latency
--------------

A shadow-map lookup must take at most 7 cycles from a lane's address
register to its compare input, the same for all eight banks. It was
measured on the routed netlists of run r73 (``make latency
LATENCY_STAGE=6_final``) by counting register stages, and in both benches.

.. list-table:: Lookup latency in cycles, routed netlists of run r73
   :header-rows: 1

   * - Lane
     - Banks 0 to 7
   * - 0
     - 7 for every bank
   * - 1
     - 7 for every bank
   * - 2
     - 7 for every bank
   * - 3
     - 7 for every bank

Estimates and open items
------------------------

The SRAM has a typical-only timing model and no power model. Every figure
that rests on it is an estimate: the timing of paths into and out of the
banks, whose read data follow the falling edge of the clock, the top's
power and its IR drop.

The following is open on run r73, each with its figure in
``signoff/pending``:

- The die is 14.68 mm2 against 12.6 mm2, and 30.5% of its free area holds
  cells against 55%.
- Setup misses by 0.23 ns at the slow corner on 49 endpoints (worst a
  shadow bank's read data into its capture register; 30 from the setup
  unit's reciprocal into the lanes' plane units). Recovery, removal, hold
  and every output are met in both modes at every corner. Flat timing of
  both levels misses setup by 0.231 ns on 64 endpoints, worst from
  ``tile_ready`` into the read-out's credit, and by 0.050 ns out of lane 0
  and 0.067 ns into lane 3.
- 118 pins over the 0.75 ns slew limit at the slow corner, 32 at the
  typical and 5 at the fast, worst 2.55 ns on a ``scan_mode`` net; none
  over the capacitance limit.
- Port skew of 0.703 ns on 5 of the 217 port registers against 0.5 ns, and
  1.282 ns on 8 of 1,680 in shift mode against 1.2 ns; clock slew of
  173.4 ps at the typical corner on 5 register clock pins against 150 ps.
- Lane 3's mean clock arrival is 0.153 ns after the top's at the slow
  corner, against the 0.15 ns that the lane's views allow for.
- The timing views have not been compared with flat timing of the block.
- No chip-level placement, routing, DRC or LVS with these views was run.
