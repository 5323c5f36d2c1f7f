Runs r55 to r58: setup paths of the routed top of r54
=====================================================

The routed top of r54 ended the post-route repair at -1.43 ns of setup on
the flow's extraction with the kit's slow rules. The worst endpoints fall
into five groups (slow corner, func mode, from a timing session on the
repaired routes):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack
     - Cause
   * - ``u_lane3/scan_in[5..7]``, ``u_lane2/scan_in[1]``
     - -1.43 ns
     - the scan inputs of the lanes' chains come from ports on the south
       edge, and the functional constraints give them 4.3 ns of input
       delay; lane 3 stands 2.7 mm north of them
   * - ``g_copy[0].beat_data[*]``
     - -1.26 ns
     - 5.3 ns of the plane's corner sum in the next beat, then 2.6 ns of
       buffers to copy 0, with copy 0's clock 1.2 ns before the plane's
       registers
   * - shadow banks 2 and 3, ``addr0[0]``
     - -1.16 ns
     - 5 ns of logic after the bank port register in the spine, then 2.3 ns
       of buffers to the SRAM's pins
   * - the read-out's clock gates and counters
     - -1.06 ns
     - ``tile_ready`` (5.0 ns of input delay) crosses the lanes from the
       east edge to the read-out in the hub with 2.4 ns of buffers
   * - setup's plane clock gates
     - -1.08 ns
     - the four lanes' ``bcast_ready`` joined and spread to every clock gate
       of the front end over the band's height

Four runs tried placement regions against the last four groups, each from
the placed top of r54:

* r55 held each bank controller, with the logic between its registers
  and its SRAM's inputs, in the strip on its bank's port 0 face, held the
  broadcast's next beat at the middle of the band and the read-out's
  output side beside the tile pins. Global routing overflowed at the
  spine's middle, with about 6,500 nets across a box of 2,730 x 650 um
  against 5,450 tracks: the controllers' request and lookup buses, about
  260 nets a bank, are wider than the SRAM's own pins.
* r56 kept the next beat at the band's middle and the read-out beside the
  tile pins, without the bank regions. Setup after the tree improved from
  -0.33 to +0.14 ns, but detailed routing did not converge (158,766
  violations in its second pass, against 38,978 on r54) and the run was
  stopped.
* r57 moved only the read-out's output registers and clock gates beside
  the tile pins, without their fan-in, and put the scan ports of the
  lanes' chains on the east edge beside their lanes. Setup after the tree
  was +0.30 ns and -1.37 ns at global routing, but detailed routing
  settled at about 900 violations after ten passes, and the run was
  stopped.
* r58 put only the lanes' scan ports on the east edge. Setup after the
  tree was -0.20 ns and -1.33 ns at global routing; detailed routing left
  8 markers and 50 antenna nets after its diode rounds. The post-route
  repair started from -0.536 ns on the extracted routes, against -1.533 ns
  on r54, and ended at +0.007 ns of setup and +0.054 ns of hold, with 222
  pins over the slew limit and one over the capacitance limit.

.. list-table:: Routed top, flow's extraction with the kit's slow rules
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Slew pins
     - Router markers
     - Antenna nets
   * - r54
     - -1.426 ns
     - +0.039 ns
     - 34
     - 0
     - 0
   * - r58
     - +0.009 ns
     - +0.055 ns
     - 222
     - 8
     - 50

r58 goes to sign-off, since the setup misses of r54 need RTL changes while
the markers, antenna nets and slew pins of r58 are repair work on the
routed database. The next beat's long path and the SRAM address path
still need a register nearer their loads before the repair has margin, and
the markers and antenna nets must be mended on the routes.
