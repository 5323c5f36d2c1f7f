r32 and r33: routing channels between the bank columns
======================================================

r31 (``runs/r26_top_placement.rst``) placed the top with setup met but
failed global routing. A count of the placed nets of r31 (CI build of
commit ``015fd61``) whose pins lie on both sides of a horizontal line gave:

.. list-table:: Nets across horizontal lines, placed top of r31
   :header-rows: 1

   * - Line (um)
     - Where
     - Nets
   * - 3,380
     - foot of the lowest bank row
     - 1,802
   * - 3,900
     - strip between rows 0 and 1
     - 1,390
   * - 4,319
     - strip between rows 1 and 2
     - 1,092
   * - 4,950
     - strip between rows 2 and 3
     - 495

About 72 of them at each line were a shadow bank's own (its controller's
request and lookup words, grant terms and read data), and the rest the
hub's lookup logic and buffers on those buses. An SRAM blocks met1 to met4,
and met2 and met4 are the only vertical layers, so every one of them climbs
in the channels between the bank columns: 240 um across the die, which the
router counted at 1,219 tracks.

r32: channels of 240 um
-----------------------

``BANK_CHANNEL`` (``flow/common.mk``) sets the width between the bank
columns, and the lane's width follows (637.10 x 2,007.36 um); the die grew
to 2,618.78 x 5,148.96 um. The bank controllers stayed fenced beside their
banks.

.. list-table:: r32 (flow figures, slow corner)
   :header-rows: 1

   * - Level, stage
     - Figure
   * - lane, placed
     - WNS -0.229 ns, hold -0.008 ns
   * - lane, routed
     - -0.057 ns (flow); the post-route repair on extracted routes left
       -0.030 ns, on a path launched under a gated branch of the tree
       (``u_fifo.head_data[258]`` to ``u_setup.prep_edge_start[91]``,
       1.76 ns of tree under the gate)
   * - top, placed
     - WNS +0.775 ns, TNS 0, hold +0.066 ns
   * - top, after the tree
     - +0.51 ns setup, +0.10 ns hold
   * - top, utilization
     - 32.9% of 4.31 mm2 of rows

Global routing failed again, with 12.6% of the die over capacity:

* 2,790 nets had to cross the edge of the area from (669.3, 0.0) to
  (1,290.3, 469.2) um, the band under lane 1, against 1,817 tracks.
* The tightest area, at (690.0, 3,091.2) um, asked for 395% of what
  detailed routing can fill.
* Layer use: met1 64.9%, met2 71.2%, met3 63.5%, met4 47.8%, met5 32.2%.

Binned in tiles of 200 um, the overflow lay in two places. In the channel
between the shadow columns (x 600 to 1,000 um, y 3,000 to 4,400 um) it was
vertical, 700 to 6,300 tracks a tile, while the channel beside the camera
column was nearly free: the controllers of both shadow columns sat on its
side. In the front-end band below the lanes it was horizontal, 1,500 to
5,900 tracks a tile over the whole width. The band was sized from the
front end of r14 (0.53 mm2 placed); the front end of the rate RTL has
about 72,000 of the top's 98,500 cells, so the band of 450 um held its
cells at close to 90% of its rows.

r33: controllers in the avenue, channels free of rows, a taller band
--------------------------------------------------------------------

* The bank controllers join the hub in the avenue, so that only the SRAMs'
  pins climb: about 123 nets for each bank above the lowest row and 88 for
  a bank of the lowest row, whose port 0 faces the strip above it; about
  1,300 nets at the foot of the bank rows.
* ``BANK_CHANNEL`` = 340 um, and the channels carry no rows from the foot
  of the lower column's halo to the core's top edge: with the two edge
  halos, 760 um of vertical channel, about 1,900 tracks.
* ``FRONT_END_HEIGHT`` = 700 um.

.. list-table:: r33 (flow figures, slow corner)
   :header-rows: 1

   * - Level, stage
     - Figure
   * - lane, outline
     - 687.24 x 1,860.48 um
   * - lane, placed
     - WNS -0.158 ns, hold -0.153 ns
   * - lane, routed and repaired
     - +0.12 ns setup, +0.10 ns hold
   * - top, die
     - 2,818.88 x 5,252.32 um
   * - top, placed
     - WNS +0.716 ns, TNS 0, hold +0.069 ns
   * - top, after the tree
     - +0.07 ns setup, +0.10 ns hold
   * - top, utilization
     - 34.7% of 4.19 mm2 of rows

Global routing still failed, on half the overflow of r32 and 4.9% of the
die:

* 4,035 nets had to cross the edge of the area from (558.9, 2,559.9) to
  (1,228.2, 3,201.6) um, the avenue under the channel between the shadow
  columns, against 3,528 tracks.
* The tightest area, at (41.4, 3,450.0) um, asked for 164%.
* Layer use: met1 55.0%, met2 57.5%, met3 54.1%, met4 39.4%, met5 24.6%.

The channels between the columns were nearly clear. What was left: the
avenue under the shadow columns, horizontal, about a quarter over its
tracks; the 40 um at the die's west edge beside the shadow banks,
vertical; the 20 um channels between the lanes, vertical, where 103 nets
crossed the lane row, 69 of them the hub's result counters on their way
to the AXI registers in the band; and the band beside the lanes' pin
faces, much less than in r32.

r34: wider avenue, edge channels, counters in the band
------------------------------------------------------

* ``AVENUE_HEIGHT`` = 400 um (225.76).
* ``BANK_EDGE`` = 100 um: routing channels, free of rows, between the
  outer bank columns and the die's edges.
* The hub's cycle and fragment counters and their result registers join
  the band, beside the AXI registers that read them.

The first global route of r34 closed within the router's raw capacity
(25,840 tracks over the derated capacity, every gcell edge with a free
track). Its repair on the global routes then found 26,733 nets over the
slew limit less the 50% margin, inserted 24,419 buffers, and the
incremental route that followed failed on congestion.

r35 and r36: slew margin on the global routes, diodes at lane pins
------------------------------------------------------------------

* The repair on the global routes keeps a slew margin of 20%
  (``GRT_SLEW_MARGIN``): 2,066 nets and 2,159 buffers on r35.
* r35 routed with 0 violations, but 47 nets kept antenna faults in the
  router's check, all at lane input pins (44 broadcast bits into the south
  faces), where the repair cannot put a diode. Its post-route repair on the
  extracted routes (768 slew misses) changed 1,260 nets, and detailed
  routing of them stalled at 2,463 violations in the lanes' pin channel; the
  run was stopped and that repair stays off at the top.
* r36 puts a diode in the first row outside the lane's halo beside each lane
  input whose net reaches farther than 400 um (570 diodes,
  ``flow/scripts/lane_pin_diodes.tcl``).

.. list-table:: Top of r36 (flow figures; lane views of r34)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
   * - Placed
     - +0.571 ns, TNS 0
     - +0.077 ns
     - 98,005 cells synthesized; 30.9% of 4.74 mm2 of rows
   * - After the tree
     - +0.40 ns
     - +0.10 ns
     -
   * - Routed
     - +0.267 ns, TNS 0
     - +0.075 ns
     - 0 router violations; 33 nets with antenna faults at lane pins in
       the router's check; 14.4 m of wire; 33 min from RTL to GDS

Sign-off of the top (r36) and the lane
--------------------------------------

The whole sign-off run of the top of r36 (79 minutes, ``runs/r36``) passed
antenna, DRC, RTL, clocks, IR drop (0.069%), hold (+0.058 ns) and power
(420.6 mW). It left open:

.. code-block:: text

   slew/func/ss_100C_1v60: 1340 pins over; worst u_lane2/bcast_data[359] 2.581 ns (at most 0.75)
   setup/func/ss_100C_1v60: -0.23266 ns, u_front_end.u_broadcast.bcast_data[44]$_DFF_P_/Q to
       u_lane3/bcast_data[44]; 7 of 39945 endpoints miss, by 0.4661 ns in all
   cells: 97306 cells (at most 90000), buffers and ties aside

The broadcast bits run from the front end along the lanes' south faces to
all four lanes; their nets reach 0.4 to 0.5 pF between buffers on the
routed top, where the global routes had them within 20% of the limit. The
flow's own report of the routed top counts 971 slew misses (r36) and 933
(r39). A post-route repair of slew alone on r39 (r40) changed 1,275 nets,
and detailed routing of them stalled at 1,784 violations in the lanes' pin
channel, so that extraction refused the layout; the repair stays off.

Sign-off of the lane of r34 failed only on setup, -0.036 ns on the input
path from ``cfg_bias[14]``, whose port drove 0.27 pF of wire to a buffer
by its logic (``runs/r34``). The lane of r38 moves the ``cfg_*`` port
buffers to their pins; that path then reads +2.1 ns in the flow.

The lane's sign-off reads the GDS of its views, which carries the pin
shapes that the top's wires reach. The views are written when the top
needs them, so the sign-off runs of the lanes of r36 and r38, rebuilt
alone, read the GDS of r34 and failed LVS (5,901 and 1,187,240 shapes of
the layout missing from the GDS). The lane's final stage now writes its
views too.

A whole sign-off run of the top of r39 (``runs/r39``), on the lane of r38
with its pass, passed LVS, RTL, clocks, IR drop and power. DRC found two met4 holes
below the 0.2 um2 of rule m4.7, at (766.44, 3,780.31) and (997.07,
3,071.42) um.
It left open 1,303 slew pins, setup -0.288 ns on five endpoints and
recovery -0.110 ns on 17 in the hub's phase unit, the shift-mode hold from
``axi_rst_n`` into its synchronizer (-0.159 ns), and two antenna nets at
SRAM side pins, whose buffers stand at the bank's corner because the
channels beside the banks have no rows. The slack paths differ from those
of r36, on a layout placed from the same flow with the lane views of r38
in place of r34.
