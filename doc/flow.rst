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
     - metal fill, the final report with each corner on its own extraction
       (``flow/scripts/final_corners.tcl``), ``6_final.def``, ``6_final.v``
       and the GDS
   * - ``make picture-routed``
     - a small picture of the routed level in ``runs/``
   * - ``make detail-route``
     - the level through detailed routing, without the post-route repair
   * - ``make ci``
     - both benches with mutants and coverage, the lane to GDS with its
       views, the top through detailed routing, the floorplan check, the
       gates, early sign-off and equivalence of both levels' last
       netlists
   * - ``make scan-flush``, ``make latency``
     - the scan shift through every chain and the lookup latency, on the
       placed netlists (``SCAN_*_NETLIST``, ``LATENCY_STAGE=6_final`` for
       the routed ones)
   * - ``make extract``
     - each level's routed database extracted once for each corner
   * - ``make flat-timing``, ``make clock-skew``
     - both levels timed together from the routed netlists and each
       corner's parasitics (``Flat timing across both levels``)
   * - ``make signoff``
     - both levels rebuilt to GDS, the sign-off command on each and the
       project's own checks, with one verdict line each, outside CI
       (``Sign-off run``)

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
       0.1 ns, density 0.66 (lane) and 0.62 (top); at the top two free
       sites on each side of every cell in global placement and one in
       detailed placement
     - the stock flow repairs a single corner otherwise; without the
       padding 12% of the top asked for more than detailed routing can
       fill, and its detailed routing took 17.7 minutes against 4.5
       (``runs/r70_r73_relayout.rst``)
   * - Placement regions (top)
     - during global placement only: the front end, AXI registers, control
       and south port buffers in the band east of the lanes, each lane's
       broadcast copy in the band beside its lane, the hub west of the
       lanes; a 30 um channel kept along the lanes' pin faces; no buffers
       kept from timing-driven placement
     - without them the front end spread over 2 mm and setup missed by
       8.5 ns (``runs/r10_regions.rst``)
   * - After global placement (top)
     - a buffer given back to every signal port but the scan ports that
       has none; a placement blockage 10 um wide along the keep-out's west
       edge, around the fixed tap cells
     - ``buffer_ports`` passed over ``s_axi_wstrb[2]``, whose loads were
       two buffers that placement then removed; cells that abut the
       keep-out's met1 obstruction left spacing markers that the router
       cannot mend, and rows cut short at the floorplan gave global
       placement another start (``runs/r59_r63_routing.rst``)
   * - Clock tree
     - the tree first, then the constraints read again with
       ``clock_tree_built`` set, so port budgets follow the tree, then
       setup and hold repair at both corners
     - the budgets count from the mean clock arrival at the registers
   * - Modes (top)
     - every repair that mends hold, from the tree on, times the shift
       mode (``SHIFT_SDC``) beside the functional one, each at both
       corners (``flow/scripts/timing_modes.tcl``)
     - in shift mode the reset pins bypass their synchronizers, a path
       that the functional mode does not have; r66 missed removal there by
       0.436 ns at sign-off
   * - Global routing
     - layer adjustments (``ROUTING_ADJUSTMENTS``) set only for routing:
       0.6, 0.45, 0.2, 0.15 on met1 to met4 in the lane, 0.5, 0.4, 0.15,
       0.1, 0.1 on met1 to met5 at the top; antenna repair with a 30% ratio
       margin; at the top, one more setup round by sizing alone after the
       reroute that follows the setup repair (``GRT_SETUP_AFTER_REROUTE``)
     - congestion shows before detailed routing; the margin covers the
       changes of detailed routing; the reroute leads nets round the
       repair's own congestion (-0.72 to -2.52 ns on r67, -0.77 ns after
       the sizing round)
   * - SRAM pin buffers and lane pin diodes (top)
     - before global routing, a buffer for every SRAM input, kept from
       repair with its net to the pin, and a diode on every lane input
       whose net reaches over 400 um; each beside the face that holds its
       pin, just outside the halo and level with the pin, or in the
       nearest row where that face has none (``flow/scripts/beside_pin.tcl``)
     - a net that came over the macro on met5 broke the via4 antenna rule
       at the pin, where no diode has room (36 nets in r12); the lane's
       abstract has no diode and repair cannot place one inside it
   * - Detailed routing
     - up to three rounds of antenna repair; a free site beside every tie
       cell
     - ``conb_1`` beside some cells breaks the n-well spacing rule
   * - After detailed routing (top)
     - rings of wire opened (``tools/post_detail_route.tcl``), then every
       hole left in a net's own metal under the layer's minimum enclosed
       area filled with that net's metal (``flow/scripts/fill_holes.tcl``);
       the post-route repair does the same after its last routing
     - sign-off of r39 found two met4 holes under the minimum area, which
       the router's check does not report; the ring that left r66's met4
       hole was closed through a via's enclosure, which the opening pass
       does not see
   * - Post-route repair
     - a stage of its own between routing and fill: slew, capacitance,
       setup and hold repair on the extracted routes, each corner on the
       kit's rules for it (``flow/scripts/corner_parasitics.tcl``), and
       only the changed nets routed again. The lane uses
       ``flow/scripts/eco.tcl``; the top ``tools/routed_repair.tcl``: one
       round of slew, capacitance and setup repair, then further rounds
       that are undone where they lose, on the slow corner's rules, with a
       setup margin of 0.1 ns and a bound on the router's time, then hold
       with 0.05 ns in hand in one round on each corner's own extraction,
       then slew and capacitance once more with 20% of the limit in hand,
       and hold again. Ahead of these, the top takes out the weaker buffer
       of each pair of repair buffers that stand within 20 um with one
       driving only the other (``flow/scripts/buffer_pairs.tcl``), and
       trims its clock on the extracted routes
       (``flow/scripts/clock_trim.tcl``): a clock cell, or a chain of up to
       three, at each lane pin whose registers come over 0.1 ns before the
       top's mean, on each clock net whose port registers come over 0.2 ns
       before it, and at each SRAM port and each group of the top's other
       registers on one clock net whose inputs miss setup while their
       outputs have slack, by half the difference up to 1 ns; the cells are
       routed, extracted and sized once more. The hold rounds and the last
       slew round read parasitics extracted as sign-off extracts them, in
       OpenROAD from the routed DEF (``flow/scripts/rcx_parasitics.tcl``);
       the clock trim and the setup rounds read the router's extraction, with
       which the setup repair extracts in its rounds
     - antenna repair adds its buffers and diodes after the last timing
       repair (1,208 slew misses at sign-off in r12); the flow's own
       extraction read 38% less wire resistance than sign-off's
       (``runs/r41_r48_post_route_repair.rst``); each repair round put its
       buffers beside the last one's, so that the core reset reached lane
       3 through 41 buffers (recovery -0.691 ns on r69); the router's
       extraction read 16% less capacitance on a clock trunk net than
       sign-off's, and the registers 0.25 to 0.45 ns earlier
   * - Repair margins (top)
     - setup 0.3 ns, slew 50% before routing and 20% on the global routes,
       capacitance 20%; port buffers kept from repair
     - the flow read 0.3 ns more setup slack than sign-off on r12, and
       repair had removed 27 input ports' buffers
   * - Layers
     - lane met1 to met4, top met1 to met5
     - the specification's layer split
   * - Lane views
     - from the routed lane, one corner a session on that corner's
       extraction, from constraints without the driving cells; input pins get a gate area of 0.06 um2;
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

The lane's ports are registered on both sides of the wire between the
lane and the hub spine or the front-end band. Of the 9.224 ns left after
the setup uncertainty, about 1.0 ns is given to that wire and each side
gets about 4.1 ns, so every lane port has an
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

The four lanes stand in one column of the top, 20 um apart
(``LANE_CHANNEL``), so the lane's height is set by the top's height and its
width follows from its area. ``LANE_HEIGHT`` gives the lane's die height
*h*, and the core is the largest number of rows that fits inside it less
two rows of margin:

.. math::

   w_{core} = \frac{(A_{cells} + A_{scan}) \cdot g}{0.60 \cdot h_{core}}

where *A*\ :sub:`scan` is the area that the scan twins add to every flop and
*g* = 1.05 is the growth from taps and repair that the first placed run
showed. The synthesis of the lane gives 607,956 um2 with 17,296 flops, and
the scan twins add 108,204 um2. With *h* = 880 um the core is 1,444.86 x
867.68 um and the die 1,454.06 x 878.56 um (1.277 mm2, within the
specification's 1.30 mm2). The lane's setup pins are on its east face and
its crossbar pins on its west face, on met3.

The lane was 717.14 x 1,781.60 um below the three bank columns of r32 to
r48, and 1,510.18 x 845.92 um in the column of r49 and r50, where the top
was too wide for its aspect once the spine had the width that routing
needs.

Outline of the top
------------------

The top is built of these fixed blocks, all placed by query from their
instance and master names (``flow/scripts/macros.tcl``):

* two columns of six banks at the west edge, unrotated, MX and R0 in turn
  from the south, so that port 0 faces meet in the strips above the even
  rows and port 1 faces above the odd rows, and the strips at the core's
  edges take port 1 faces. The shadow banks fill the column beside the
  spine and the middle rows of the outer column, the camera banks its end
  rows;
* the hub spine, east of the banks;
* the four lanes in one column east of the spine, all in orientation R0,
  with their crossbar faces west and their setup faces east;
* the front-end band along the east edge, with the keep-out, 350 x 350 um,
  in the die's north-east corner.

The banks stand unrotated because the SRAM's signal pins are short met4
stubs on its long edges. In a rotated bank they run across the met4 tracks,
the met3 under them is obstruction, and the router found no way into any of
them (806 pins without an access point on the r12 attempt). An SRAM and a
lane block met1 to met4, and met5 runs east to west, so the wires along the
banks' faces run east to west in the strips, and every north-to-south wire
of the crossbar runs in the spine. Each bank keeps a halo of 40 um free of
rows (``MACRO_HALO``); the halos carry the strips' through wires. From the
SRAM's LEF, 87 signal pins lie by a bank's port 0 face and 36 by its port 1
face, so the core height that the banks leave is shared out as five units
to each port 0 strip, two to each port 1 strip between the rows and one to
each edge strip (``flow/scripts/outline.tcl``).

The lane column sets the core's height: four lanes, three channels and the
lanes' halos. The width is the bank block (two banks with their halos and
``BANK_COLUMN_GAP``), the spine (``SPINE_WIDTH``), the lane and the band
(``FRONT_END_WIDTH``). On r49 the die was sized to the specification's
12.6 mm2 with a spine of 100 um and a band of 477 um, and global routing
overflowed across the spine's middle, where the crossbar needs at least 560
nets against about 360 vertical tracks. The spine grew to 300 um (r50) and
550 um (r51), and the overflow moved to the band's edge along the lanes'
setup faces (``runs/r49_r51_outline.rst``).

During global placement the front end's head (the vertex intake, the
transform and the AXI registers, with the hub's result counters) is held
in the spine's south part below the hub, with the vertex and AXI ports
below it; the rest of the front end, the control and the clock and reset
unit in the band; each lane's copy of the broadcast register in a strip
of 120 um beside that lane's setup face; and the hub west of the lanes
(``flow/scripts/regions.tcl``). Cells that no unit claims join the region
of most of their neighbours. The regions go after global placement, so
repair and legalization are free. Left free in r10, the placer spread the
front end's adder trees about 2 mm from their own registers, and placed
setup was missed by 8.5 ns (``runs/r10_regions.rst``).

After global placement the port buffers move to their pins, and each
lane's reset stage and its test-mode multiplexer move beside the lane's
``rst_n`` pin, east of its setup face, with the buffers on their nets
removed (``flow/scripts/lane_reset_at_pins.tcl``), since the stage has
about 4 ns to reach the lane's own reset tree. The tile pins lie at the
south end of the east edge, and the scan ports of each lane's chains on
the east edge beside that lane, since the functional constraints give
``scan_in`` 4.3 ns and from the south edge the wire to the third lane took
1.43 ns too long (r54). No pin lies below the lane column, where it could
reach nothing.

Clock arrival across the levels
-------------------------------

A lane's registers are clocked at its clock pin's arrival plus the lane's
own tree, whose insertion delay the lane's timing view gives as the
minimum and maximum clock tree paths (2.88 and 3.24 ns at the slow corner
for the lane of r51). After the top's tree is built, each lane pin gets
small clock buffers until its arrival plus the middle of the lane's
insertion delay meets the mean arrival at the top's registers at the slow
corner (``flow/scripts/lane_clock_latency.tcl``), within half a buffer's
delay, about 0.15 ns.

The routes, extracted with the kit's slow rules, delay the top's long tree
more than the short way to each lane pin, so the post-route repair trims
the pins once more on the extracted routes (``flow/scripts/clock_trim.tcl``).
Each lane whose registers come over 0.1 ns before the top's mean gets a
clock cell beside its clock pin, or a chain of up to three, of the sizes
among thirteen buffers and delay cells that bring it nearest while the
slew at the pin stays within the tree's own aim of 0.2 ns at the slow
corner (the lane's insertion delay grows with that slew). Port registers
more than 0.2 ns early get the same on each clock net that drives them,
placed at their centre, since port budgets count from the top's mean and
sign-off allows 0.5 ns of port skew. Late ones are left. The new cells'
nets are routed and extracted, and the first cell of each chain is sized
again on its wires.

The same trim spends skew on the shadow SRAMs, whose clock pins the routed
tree reaches up to 1.4 ns before the registers that drive their addresses
(r68). A port whose inputs miss setup while the paths out of its read data
keep more slack is clocked later by half the difference, at most 1 ns, so
that both sides keep the same slack; the hold repair that follows times the
SRAM's inputs at the fast corner with the later clock.

The budget for the offset between a lane's mean register arrival and the
top's follows from the paths that cross the lane's boundary. On r48, with
the lanes 0.32 to 0.44 ns early, the worst of them kept 0.228 ns of setup
into the lanes and 0.248 ns out of them at the slow corner, and 0.142 ns of
hold out of the lanes at the fast corner (``runs/r48/flat_timing_per_corner.rst``).
An offset moves setup into and out of a lane in opposite directions by the
same amount, so the budget is 0.15 ns at the slow corner, half the
smaller setup margin with the uncertainty's share left aside, and 0.07 ns
at the fast corner, half the hold margin. ``make clock-skew`` reports each
lane's offset.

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
both levels' own wires. ``make extract`` extracts the routed layout of
each level once for each corner, in a session of its own, with the kit's
OpenRCX rules for that corner and the cut resistances of the kit's nominal
technology LEF. The top is extracted as sign-off extracts it, in OpenROAD
from its routed DEF (``flow/scripts/rcx_extract.tcl``): the router's own
extraction of r69's top read 16% less capacitance on a clock trunk net,
and flat timing found ``tile_data[22]`` 0.790 ns late where sign-off found
0.219 ns. The lane is extracted by the router from ``6_final.odb``, since its
timing views, on which the top is laid out, are made from these files:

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
each target. A failing line names its key in ``signoff/pending``, and the
check fails only on a failure that the file does not list, or on anything
that it cannot measure.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - die_area, die_aspect
     - the die area and its width over height against the goals of the
       level's limits file
   * - utilization
     - at the top, placed cell area (taps included) over the die less the
       lanes, the SRAMs with their 40 um halos and the keep-out, at least
       55%; in the lane, over the core, at least 60%
   * - layers, layer_shapes
     - the flow routes on met1 to met4 (lane) or met5 (top), and no shape
       lies above
   * - supply
     - every shape of both supply nets, macro pins included, joined to the
       grid
   * - pin_sides
     - the lane's setup pins on one edge and its crossbar pins on the
       opposite one; at the top ``tile_*`` and the scan ports of the lanes'
       chains east, every other pin south
   * - scan_chains
     - every flop is a scan flop on a chain traced from ``scan_out[k]`` back
       to ``scan_in[k]``, through buffers and the gates that ``scan_mode``
       opens
   * - keepout_cells, keepout_routing
     - no cell or row in the keep-out; a placement blockage and met1 to
       met3 routing blockages over it, and no supply shape on those layers
   * - sram_orientation, lane_orientation
     - every bank unrotated, all lanes in one orientation
   * - channels
     - facing lanes at most 25 um apart

``make check-floorplan-bad`` plants four faults (``tests/floorplan/bad_inputs.py``):
one scan output gate of the placed top moved from ``scan_mode`` to
``scan_en``, a lane moved 40 um away from its neighbour, a cell in the
keep-out, and a lane pin on the wrong face. It passes only if the check
fails on each fault's own item. CI runs it.

Figures that rest on the SRAM's typical-only timing, and every figure of the
top that rests on the lane's views from placement, are estimates.

Sign-off run
------------

``make signoff`` rebuilds both levels from a clean checkout and judges them
as the hand-off is judged. It runs outside CI, because it takes about two
hours on this machine. Its steps run one at a time, in this order, with
the times of the release run r64:

.. list-table::
   :header-rows: 1

   * - Step
     - What runs
     - Time (r64)
   * - Layout
     - ``make final LEVEL=smr_lane`` (GDS and views), then
       ``make final LEVEL=smr_top``
     - 3 minutes for the lane and 22 for the top
   * - Timing
     - ``make extract``, ``make flat-timing`` and ``make clock-skew``
     - 4 minutes
   * - Sign-off
     - ``signoff run signoff/LEVEL.toml`` on the lane, then on the top
     - 19 minutes for the lane and 67 for the top
   * - Checks
     - ``make check-floorplan`` on each level, ``make latency``,
       ``make scan-flush``, ``make xcheck`` and ``make equiv``
     - 3 minutes

The two sign-off runs never overlap, because one run of the top takes
about 17 GB of memory: r58's whole run of the top was stopped by the
out-of-memory killer while CI and the hand-off ran beside it.

A failed step does not stop the run. A step whose inputs failed is not run
and counts as failed, so a failed lane layout is not built again for the
top. The floorplan check reads the placed layout that the run left and
never places a level again. Each step writes its output to
``build/signoff/steps/STEP.log`` and its exit status beside it. The sign-off
command writes its reports to ``build/signoff/LEVEL``.

At the end the run prints one line per level and check, and exits with an
error unless every line is a pass::

   signoff: smr_lane PASS
   signoff: flat timing FAIL setup -0.193 ns func slow (14 endpoints)

The lines and what each needs to pass:

.. list-table::
   :header-rows: 1

   * - Line
     - Passes when
   * - ``smr_lane layout``, ``smr_top layout``, ``extraction``
     - the step ends without error
   * - ``smr_lane``, ``smr_top``
     - the last line of the sign-off command's output that begins with
       ``SIGNOFF`` reads ``SIGNOFF PASS`` for that level. An output without
       such a line fails as ``no verdict``. ``OPEN`` and ``PARTIAL`` are not
       a pass.
   * - ``smr_lane floorplan``, ``smr_top floorplan``
     - every item of the floorplan check passes. An item that fails but is
       listed in ``signoff/pending`` gives ``OPEN``, which is not a pass.
   * - ``flat timing``
     - every setup and hold slack of both modes at the slow and fast corners
       in ``build/flat/6_final_summary.rst`` is 0 or more, with no failing
       endpoint. A slack printed as -0.000 was negative before rounding and
       fails.
   * - ``clock skew``
     - in every mode, each lane's mean register arrival less the top's lies
       within the budget of ``Clock arrival across the levels`` at each
       corner, in either direction
   * - ``lookup latency``, ``scan flush``, ``reset check``, ``equivalence``
     - the check ends without error

A missing or unreadable log, summary or result fails its line.

``SIGNOFF_CORES`` (10 by default) sets the sign-off command's ``-j``, and
``SIGNOFF_FLAGS`` is added to its command line, for example
``make signoff SIGNOFF_FLAGS=--release`` for the release or ``--record`` to
record the figures. Run it with the default build folder, since the sign-off
configurations and several checks read ``build/`` by name.

Each stage can also be run alone: ``make signoff-layout``,
``make signoff-runs``, ``make signoff-checks`` and ``make signoff-verdicts``.
The last one only reads logs and results, so you can point it at another
build folder, for example ``make signoff-verdicts BUILD=build/r58``.
``scripts/signoff_verdicts.py`` reads every line's verdict, and
``make signoff-verdicts-bad`` holds it to clean and planted inputs in
``tests/cases/signoff``. It passes only if the clean inputs pass and each
of these fails: a negative hold slack, a slack of -0.000, a lane 0.163 ns
from the top at the slow corner, a summary and a skew result cut short, a
sign-off output without its verdict line and a floorplan check with a miss
listed as pending.
