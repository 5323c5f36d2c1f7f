Implementation flow
===================

Verden-SMR is implemented at two levels. The fragment lane ``smr_lane`` is
hardened once and placed four times at the top, ``smr_top``, beside twelve
512 x 32 SRAMs. Each level is synthesized, given an outline derived from its
measured cell area, floorplanned, scan-inserted and placed with
OpenROAD-flow-scripts and the project's own Tcl hooks. The top uses the
lane's views from the lane's own placed run. Routing and the hand-off views
are not part of the flow yet; the stage structure is ready for them.

Running a level
---------------

Every target takes ``LEVEL=smr_lane`` or ``LEVEL=smr_top`` (the default).
A stage is redone when the content of its inputs changes, never on a date
alone: each stage keeps a stamp file of the hashes of its sources and
settings under ``build/LEVEL``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``
     - synthesizes the level into ``build/LEVEL/synth/synth.v``
   * - ``make floorplan``
     - derives the outline, then floorplan, macros, pins, taps, power grid
       and the scan flop swap
   * - ``make place``
     - global placement, scan stitching, pin placement, repair and
       detailed placement
   * - ``make check-floorplan``
     - holds the placed layout to the floorplan and scan targets
   * - ``make gate``
     - fails on negative placed slack that ``signoff/pending`` does not list
   * - ``make early``
     - early sign-off (constraints and taps) on the placed DEF
   * - ``make bench``
     - the sign-off command's lock, design and bench checks
   * - ``make picture``
     - a small picture of the placed level in ``runs/``
   * - ``make cts``
     - clock tree, then setup and hold repair with the port budgets read
       again behind the tree
   * - ``make route``
     - global routing with antenna repair, detailed routing and fill cells
   * - ``make final``
     - metal fill, the final report, ``6_final.def``, ``6_final.v`` and the
       GDS
   * - ``make ci``
     - both benches with mutants, the lane to GDS with its views, the top
       through placement, the check, the gate, early sign-off,
       equivalence, the reset check, the scan shift and the lookup latency
   * - ``make scan-flush``, ``make latency``
     - the scan shift through every chain and the lookup latency, on the
       placed netlists (``SCAN_*_NETLIST``, ``LATENCY_STAGE=6_final`` for
       the routed ones)
   * - ``make extract``
     - each level's routed database extracted once for each corner
   * - ``make flat-timing``, ``make clock-skew``
     - both levels timed together from the routed netlists and each
       corner's parasitics (``Flat timing across both levels``)

Making the top builds the lane to GDS first when the lane's views are
missing or out of date, since the top is placed on the routed lane's
abstract and timing views. Results, logs and reports of each level lie in
``build/LEVEL/results``, ``logs`` and ``reports``; every stage saves its
database there, and the floorplan and placement also as DEF.

The tools behind each step are listed in ``tools/README.rst``.

Stages and settings
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Settings
     - Reason
   * - Synthesis
     - slow corner (ss, 1.60 V, 100 C), register names and polarity kept,
       no scan flops or ungated latches
     - timing closes at the slow corner; sign-off pairs registers by name;
       the scan swap expects plain flops
   * - SRAM views
     - run-time Liberty without the 0.04 ns pin limit, LEF with an input
       gate area of 0.06 um2
     - no cell meets the limit and repair stops on it; the kit's LEF has no
       antenna data
   * - Outline
     - ``TARGET_UTILIZATION`` 0.60 (lane), 0.55 (top), ``CELL_GROWTH``
     - the specification's utilization targets, on the area expected after
       placement
   * - Floorplan
     - ``MACRO_HALO`` 40 um, ``SRAM_ROW_HALO`` 10 um, ``LANE_CHANNEL`` 20 um,
       ``KEEPOUT_SIZE`` 350 um
     - banks stand two halos apart with rows up to 10 um from them;
       channels stay under 25 um
   * - Power grid
     - met1 rails, met4 straps (27.14 um pitch); top only: met5 pairs
       (27.2 um pitch)
     - the lane keeps to met1 to met4 and the top's met5 joins its met4
       pins
   * - Scan
     - swap after the floorplan, stitch after global placement
     - chains follow the placement and do not pull on it
   * - Placement
     - slow and fast corners, timing- and routability-driven, hold margin
       0.1 ns, density 0.66 (lane) and 0.55 (top)
     - the stock flow repairs a single corner otherwise
   * - Placement regions (top)
     - during global placement only: the front end, AXI registers, control
       and south port buffers in the band and the block below the camera
       column; the hub's lookup, depth and phase logic in the lower part of
       the avenue; a 30 um channel kept along the lanes' pin faces; no
       buffers kept from timing-driven placement
     - without them the front end spread over 2 mm and setup missed by
       8.5 ns (``runs/r10_regions.rst``)
   * - Clock tree
     - the tree first, then the constraints read again with
       ``clock_tree_built`` set, so port budgets follow the tree, then
       setup and hold repair at both corners
     - the budgets count from the mean clock arrival at the registers
   * - Global routing
     - layer adjustments (``ROUTING_ADJUSTMENTS``) set only for routing:
       0.6, 0.45, 0.2, 0.15 on met1 to met4 in the lane, 0.5, 0.4, 0.15,
       0.1, 0.1 on met1 to met5 at the top; antenna repair with a 30% ratio
       margin
     - congestion shows before detailed routing; the margin covers the
       changes of detailed routing
   * - SRAM pin buffers (top)
     - before global routing, a buffer in the first row outside the halo
       for every SRAM input, kept from repair with its net to the pin
     - a net that came over the macro on met5 broke the via4 antenna rule
       at the pin, where no diode has room (36 nets in r12)
   * - Detailed routing
     - up to three rounds of antenna repair; a free site beside every tie
       cell
     - ``conb_1`` beside some cells breaks the n-well spacing rule
   * - After detailed routing (top)
     - rings of wire opened (``tools/post_detail_route.tcl``)
     - sign-off of r39 found two met4 holes under the minimum area, which
       the router's check does not report
   * - Post-route repair
     - a stage of its own between routing and fill: slew, capacitance,
       setup and hold repair on the extracted routes, and only the changed
       nets routed again. The lane uses ``flow/scripts/eco.tcl``; the top
       ``tools/routed_repair.tcl``, in rounds that are undone where they
       lose, with the kit's extraction rules for the slow corner, a setup
       margin of 0.1 ns and a bound on the router's time
     - antenna repair adds its buffers and diodes after the last timing
       repair (1,208 slew misses at sign-off in r12); the flow's own
       extraction read 38% less wire resistance than sign-off's
       (``runs/r41_r48_post_route_repair.rst``)
   * - Repair margins (top)
     - setup 0.3 ns, slew 50% before routing and 20% on the global routes,
       capacitance 20%; port buffers kept from repair
     - the flow read 0.3 ns more setup slack than sign-off on r12, and
       repair had removed 27 input ports' buffers
   * - Layers
     - lane met1 to met4, top met1 to met5
     - the specification's layer split
   * - Lane views
     - from the routed lane, one corner a session, from constraints
       without the driving cells; input pins get a gate area of 0.06 um2;
       pin shapes copied to the drawing datatype in the GDS
     - with several corners loaded the fast view gets slow delays; the
       abstract has no antenna data; the top's wires must reach drawn metal

Constraints
-----------

Constraints stand in ``flow/sdc``, one file per level and mode:
``smr_top.func.sdc``, ``smr_top.shift.sdc``, ``smr_lane.func.sdc`` and
``smr_lane.shift.sdc``. The flow runs on the functional files with
``FLOW_SHIFT_PATHS`` set. Sign-off's functional mode holds ``scan_en`` at 0;
the flow leaves it free and takes only the enable's own paths out of timing,
so that it also times the shift paths at the functional period and repairs
their hold. Port budgets
count from the mean clock arrival at the registers, through sign-off's
``at_mean_arrival``. The divided AXI clock is created on the output of the
divider's clock gate, as a pulse on edges 1, 2 and 5 of the core clock.

The lane's ports are registered on both sides of the hub avenue. Of the
9.224 ns left after the setup uncertainty, about 1.0 ns is given to the
avenue's wire and each side gets about 4.1 ns, so every lane port has an
outside budget of 5.4 ns. ``lane_id`` is tied to constants at the top and
gets 0.5 ns. The broadcast handshake is the exception: the top joins the four
lanes' ``bcast_ready`` and returns the result on every lane's ``bcast_valid``
in the same cycle, with no register between. A lane gets 2.7 ns for
``bcast_valid`` into its FIFO control (an outside budget of 6.5 ns) and
1.7 ns for ``bcast_ready``, which leaves a register (7.5 ns), and the top
4.8 ns for the join and the wires in both directions. With 2.2 ns for each,
the routed lane of the rate RTL, 2.3 mm tall, missed by 0.58 ns on
``bcast_valid`` (r22). One set of budgets
serves all four instances.

Outline of the lane
-------------------

The lane row stands below three bank columns (two of shadow banks and the
camera column, see the top's outline), each an unrotated bank of 683.1 um,
with routing channels of *b* = 340 um between the columns and *e* = 100 um
at the die's edges (``BANK_CHANNEL``, ``BANK_EDGE``), and is as wide as
they are: four lanes and three channels of width *c*:

.. math::

   w_{lane} = \frac{3 \cdot 683.1 + 2e + 2b - 3c}{4}

With *c* = 20 um this gives 717.33 um, which rounds to a die of 717.14 um.
The height comes from the cell area:

.. math::

   h_{core} = \frac{(A_{cells} + A_{scan}) \cdot g}{0.60 \cdot w_{core}}

where *A*\ :sub:`scan` is the area that the scan twins add to every flop and
*g* = 1.05 is the growth from taps and repair that the first placed run
showed. The synthesis of the lane (r38) gives 607,956 um2 in 53,254 cells
with 17,296 flops, and the scan twins add 108,204 um2. The core is then
707.94 x 1,770.72 um and the die 717.14 x 1,781.60 um. The lane was
557.06 x 2,290.24 um on the bank row of r17 to r31, whose columns stood
only two halos apart, and 513.82 x 1,425.28 um (36,645 cells) on the frozen
RTL before the rate changes. The lane's setup pins are on
its south face and its crossbar pins on its north face, on met2 and met4.

Outline of the top
------------------

The top is built of these fixed blocks, all placed by query from their
instance and master names (``flow/scripts/macros.tcl``):

* four lanes in one row, 20 um apart, above the front-end band;
* three bank columns above the lanes and the hub avenue, each as wide as an
  unrotated bank (683.1 x 416.54 um), with routing channels between them
  and at the die's edges: two columns of four shadow banks and one of four
  camera banks, all mirrored in pairs (MX, R0), so that facing port faces
  share a strip of *s* = 26 um;
* the keep-out, 350 x 350 um at the north-east corner of the die, above the
  camera column.

The banks stand unrotated because the SRAM's signal pins are short met4
stubs on its long edges. In a rotated bank they run across the met4 tracks,
the met3 under them is obstruction, and the router found no way into any of
them (806 pins without an access point on the r12 attempt). An SRAM blocks met1 to
met4, and met2 and met4 are the only vertical layers, so every wire to a
bank above the lowest row climbs in the channels beside the columns. With
halos of 40 um there (80 um between columns), global routing of r31 found
1,802 nets across the foot of the bank rows against 1,219 tracks, and with
240 um channels and the bank controllers beside their banks (r32) the
channel between the shadow columns still overflowed
(``runs/r32_bank_channels.rst``). The channels are now *b* = 340 um between
the columns and *e* = 100 um at the die's edges, and carry no rows from the
foot of the lower column's halo to the core's top edge; the bank
controllers stand in the avenue, so that only the SRAMs' pins climb. Round
each bank, rows are removed within 10 um; the strips between facing banks
hold about 86 um of rows, where the buffers beside the SRAMs' pins stand.

The lane row is as wide as the bank row (``Outline of the lane``):
3 x 683.1 + 2e + 2b = 2,929.3 um of core. The height is the front-end band
*f*, the lane row with its halos, the hub avenue *a* below the camera
column, and the camera column of four rows of 416.54 + 80 + *s* um under the
keep-out. The shadow columns stand at the core's top edge, so the avenue
below them is taller by the keep-out. The band holds the front end, the AXI
registers, the control and the hub's result counters: the front end of the
rate RTL has about 72,000 of the top's 98,500 cells, and the band of 450 um
held them at close to 90% of its rows and overflowed global routing across
its width (r32), so *f* = 700 um, of which a channel of 30 um along the
lanes' pin faces is kept for repair buffers. The avenue holds the hub with
the bank controllers, and at 225.76 um its horizontal tracks overflowed by
about a quarter (r33): *a* = 400 um.

From r12 to r14 the lanes (514 um wide) stood below the shadow columns and
the camera column stood beside them, east of a channel of 100 um, with the
front end in a band of 540 um and in the block below the camera column.
That die was 3,013.46 x 4,305.76 um, and only 22.7% of its free area was
used (r14). The lane of the rate RTL would have made it 15.4 mm2.

During global placement the front end, the AXI registers, the control, the
clock and reset unit, the lanes' reset stages and the hub's result counters
are held in the band, and the hub with its bank controllers in the avenue
(``flow/scripts/regions.tcl``). Cells that no unit claims join the region
of most of their neighbours. Left free in r10, the placer spread the front
end's adder trees up the strips beside the camera banks, about 2 mm from
their own registers, and placed setup was missed by 8.5 ns
(``runs/r10_regions.rst``). From r27 to r32 each bank controller was held in
the rows round its own bank, which placed timing liked, but its request and
lookup words then climbed the channels (``runs/r32_bank_channels.rst``).

After global placement the regions go, the port buffers move to their
pins, and each lane's reset stage and its test-mode multiplexer move below
the lane's ``rst_n`` pin, with the buffers on their nets removed
(``flow/scripts/lane_reset_at_pins.tcl``), since the stage has about 4 ns
to reach the lane's own reset tree. The tile pins lie on the east edge
beside the avenue, where the read-out ends.

.. list-table:: Outline of the top (r39 synthesis)
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cell area, flops (scan twins add)
     - 992,506 um2, 18,334 (114,731 um2)
   * - Expected placed area (31% growth for taps, tree and repair)
     - 1,450,480 um2
   * - Strips, front-end band, avenue
     - 26.00, 701.76, 402.56 um
   * - Channels between the bank columns and at the die's edges
     - 340 and 100 um, free of rows
   * - Die
     - 2,938.94 x 5,350.24 um (15.72 mm2)
   * - Rows outside the blocks and their use when placed
     - 4.74 mm2, 30.9% (target 55%)

Power grid
----------

Both levels have met1 rails and met4 straps of 1.6 um every 27.14 um. The
lane's supply pins are its met4 straps. The top adds met5 pairs of 1.6 um,
ground first and power 1.8 um above it, every 27.2 um. The SRAMs and the
lanes are reached where the met5 pairs cross their met4 supply pins. The keep-out has no rows, so no met1 rail runs through it.

Scan
----

After the floorplan, ``flow/scripts/scan_swap.tcl`` replaces every flop by
its scan twin under the same name and ties its scan enable to ``scan_en``.
After global placement, ``flow/scripts/scan_stitch.tcl`` orders the flops
and cuts them into the level's chains: eight in a lane, along serpentine
bands, and sixteen at the top, of which the AXI-clock flops behind the test
clock multiplexer get their own. At the top (``SCAN_COLUMNS``) each chain
runs up one half of a column of the die and down the other, so that both
its ends lie in the front-end band, and its two ports are placed at the
foot of that column. Chains in bands of the whole die began up to 5 mm from
their ports (-2.3 ns on ``scan_in[14]`` in r26). Each chain runs from ``scan_in[k]`` through
a port buffer to the flops and through another to ``scan_out[k]``, and no
chain ends on a synchronizer's first stage. At the top, every ``scan_out``
port, the lanes' chains included, is driven by an AND gate with
``scan_mode`` beside the port (``flow/scripts/scan_out_gate.tcl``), so the
ports stay low in functional mode and the chain ends, which toggle with the
logic, have no path to a port there. The chains hold 2,162 flops in the
lane (r30) and 1,182 or 1,183 at the top (599 on the AXI chain, r31).

``make scan-flush`` traces every chain of the placed netlists from
``scan_out[k]`` back to ``scan_in[k]`` (``tests/scan/trace_chains.tcl``)
and shifts a pattern through it in the simulator. The tracer passes a
scan-out gate only where its other input comes from ``scan_mode`` through
buffers or an even number of inverters: the top's setup repair before
detailed placement puts inverter pairs on the ``scan_mode`` net, which the
tracer of r29 took for the end of 37 of the 48 chains (CI of commit
``015fd61``). ``make scan-trace-gate`` runs the tracer on two small
netlists, one with an inverter pair (must trace) and one with a single
inverter (must fail).

Flat timing across both levels
------------------------------

The hand-off is accepted on timing of the routed top with its four lane
instances linked, so every path that crosses a lane boundary is timed on
both levels' own wires. ``make extract`` extracts the routed database of
each level (``6_final.odb``) once for each corner, in a session of its own,
with the kit's OpenRCX rules for that corner and the cut resistances of the
kit's nominal technology LEF, as sign-off does:

.. list-table::
   :header-rows: 1

   * - Corner
     - Rules
     - Written to
   * - slow
     - ``rules.openrcx.sky130A.max.calibre``
     - ``build/LEVEL/results/6_final_slow.spef``
   * - typical
     - ``rules.openrcx.sky130A.nom.calibre``
     - ``build/LEVEL/results/6_final_typical.spef``
   * - fast
     - ``rules.openrcx.sky130A.min.calibre``
     - ``build/LEVEL/results/6_final_fast.spef``

A corner is extracted again only when the content of the database, the
rules or the script changes. Each file begins with comment lines that name
its design, corner, rules and database, because the SPEF header names no
corner.

``make flat-timing`` times both modes at the slow and fast corners, one
session a corner. Each session reads the top's SPEF of its corner, and the
lane's SPEF of the same corner into every lane instance
(``read_spef -path u_laneN``). It stops when a SPEF is missing, belongs to
another design, or names another corner or none, when a lane is not linked,
when more than 0.1% of the drivers or any driver on a clock network lacks
parasitics, and when an endpoint is unconstrained. The summary in
``build/flat/6_final_summary.rst`` gives the worst slack of each mode and
corner, and for each lane the worst setup and hold slack of the paths into
and out of it. The log quotes each lane on one line, for example::

   flat_timing: slow func u_lane0 crossings: setup into 0.336, out of 0.248; hold into 1.225, out of 0.852 (ns)

``make clock-skew`` reads the same inputs with propagated clocks and reports
the clock arrival at the register clock pins, counted from the clock edge,
for the top's own registers and for each lane instance, with each lane's
mean less the top's mean::

   clock_skew: slow func core_clk u_lane0: 17296 registers, arrival min 4.676, max 5.022, mean 4.837, mean less top -0.441 (ns)

It also stops when a mode has no clock on a pin or port, or when no clock
reaches a register of the top or of a lane. Set ``TIMING_THREADS`` to bound
the threads of every session. With ``FLAT_STAGE=3_place`` both targets read
the placed netlists and the placer's wire estimates, which carry no corner.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the placed DEF and prints one line for
each target:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - utilization
     - cells and taps over the rows, which cover exactly the free area:
       60% in the lane and 55% at the top, each within 5 points
   * - layers
     - the flow routes on met1 to met4 (lane) or met5 (top), and no shape
       lies above
   * - supply
     - every shape of both supply nets, macro pins included, joined to the
       grid
   * - pin_sides
     - lane setup pins south, crossbar pins north; at the top ``tile_*``
       east and every other pin south
   * - scan_chains
     - every flop is a scan flop on a chain traced from ``scan_out[k]`` back
       to ``scan_in[k]``, through buffers and the gates that ``scan_mode``
       opens
   * - keepout_cells, keepout_routing
     - no cell or row in the keep-out; a placement blockage and met1 to
       met3 routing blockages over it, and no supply shape on those layers
   * - macro_orientation
     - every bank unrotated, shadow banks mirrored in pairs, all lanes in
       one orientation
   * - channels
     - the lanes in one row, at most 25 um apart

``make check-floorplan-bad`` moves one scan output gate of the placed top
from ``scan_mode`` to ``scan_en`` (``tests/floorplan/bad_inputs.py``) and
passes only if the check then fails on ``scan_chains``. CI runs it.

Figures that rest on the SRAM's typical-only timing, and every figure of the
top that rests on the lane's views from placement, are estimates.
