Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix that the plan took, and the test or run that covers it. A
second reading of the plan added rows 13 to 15, and the review of the
outline at RTL freeze, which changes the floorplan, rows 16 to 21. Where a test or run does not
exist yet, the row says so.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - At the end of pass 1 a lane still writes banks 0 and 1 while another
       lane's first pass-2 lookup reads bank 0, so the lookup sees the old
       depth. The same happens between pass 2 and the read-out, and between
       the clear and pass 1.
     - high
     - A barrier at every phase change: all four end-of-pass markers and
       eleven quiet cycles before a bank group changes use.
     - bench run ``same_pixel`` with case ``barrier``; the depth pipeline
       model (``doc/models.rst``)
   * - 2
     - Unrotated shadow banks in one row make the die over 3.2 mm wide and
       leave the top's cells at 5 to 8% utilization; ``addr1[8:7]`` was put
       on the wrong face.
     - high
     - Shadow banks in two columns of four rows, unrotated and mirrored in
       pairs, with strips between facing pin faces; camera banks in an east
       column; halos in the area formula; pin faces corrected. The first
       floorplan rotated the banks by 90 degrees instead, and the router
       could not enter their pins (``doc/flow.rst``, outline of the top).
     - placement and routing runs, with ``scripts/check_floorplan``
   * - 3
     - Forwarding matched on address alone mixes banks: requests to bank 0
       and bank 1 at address 0 in successive cycles give the second one the
       first one's depth.
     - medium
     - One window per bank, matched on bank and address, entries leaving by
       age.
     - bench run ``same_pixel``; hub unit test; depth pipeline model
   * - 4
     - A footprint at the map border reads word column 64 or address 512,
       which wrap to the other side of the map.
     - low
     - The lane clamps columns to 0 to 127 and rows to 0 to 63 and issues a
       one- or two-word request.
     - bench run ``border``
   * - 5
     - ``rst_n`` released before ``axi_rst_n`` lets a tile render with default
       matrices; an AXI reset just before the capture edge tears the capture.
     - high
     - Both resets synchronized to ``clk``; ``vtx_ready`` at a tile start
       needs the AXI domain out of reset and ``CTRL.GO``.
     - bench runs ``reset_axi`` and ``reset_both``
   * - 6
     - A reset of one side leaves its partner mid-transfer: the vertex source
       sends the rest of pass 2 as pass 1, the tile receiver takes the next
       tile as the rest of the old one, the AXI master waits for BVALID.
     - high
     - Pass number and tile start in the flags word with discards until the
       next tile start; ``tile_last``; handshake outputs change only at clock
       edges; the partners share the resets (``doc/interface.rst``).
     - bench runs ``reset_core``, ``reset_axi`` and ``realign``
   * - 7
     - A vertex behind the camera makes the interpolated 1/w cross zero, and
       w near 2^-16 leaves the reciprocal's range.
     - high
     - Setup culls a triangle with a vertex nearer than ``W_NEAR``; w is
       clamped to ``W_NEAR`` to ``W_FAR`` before its reciprocal and the
       fragment's 1/w to the matching range; the model matches bit for bit.
     - bench run ``near``
   * - 8
     - With no bias a lit slope compares its nearer texel as shadowed, and the
       reciprocal's error flips the compare on terrain that faces the sun.
     - medium
     - A texel is lit when the fragment's sun depth is at most its depth plus
       ``BIAS`` plus the triangle's slope bias.
     - bench run ``grazing``
   * - 9
     - The passes run in series, so the ideal render takes about 2,450 cycles
       (5.3 fragments a cycle) and one bubble a triangle in a lane brings it
       to 4.4.
     - high
     - Per-pass cycle budget, transform and setup at one a cycle in pass 1,
       and a cycle-level throughput model before the RTL. The first RTL gave
       3.37; the lanes now walk each row's run from a row record, pack pass-1
       pairs across triangles and keep 24 beats, and the hub retries a denied
       lookup itself, which gives 5.04 (``doc/plan.rst``, throughput budget).
     - ``model/throughput.py``; bench run ``workload`` prints
       ``FIGURE fragments_per_cycle``
   * - 10
     - The top needs about 36 multipliers of about 18 bits, so its 30,000-cell
       estimate is too low.
     - medium
     - The plan budgets about 45,000 cells for the top; the first synthesis
       sets the sizes.
     - first synthesis, cells per level in ``runs/runs.csv``
   * - 11
     - The SRAM's address and mask pins carry a 0.04 ns transition limit that
       no cell meets at the slow corner.
     - medium
     - The pins are listed as macro-pin exceptions with the reason, held to an
       SDC transition limit, and the flow uses a run-time copy of the view
       without the 0.04 ns limit.
     - sign-off timing on the first routed top (not run yet)
   * - 12
     - A denied footprint could meet the same rank each time under a
       rotating priority (not shown as a failing trace).
     - not shown
     - A denied request's priority rises with each denial until it is
       granted. Since the hub retries it every second cycle, the tie pointer
       moves only after a cycle with a denial; one that moves every cycle
       starves it when the priority does not rise.
     - crossbar message model (``doc/models.rst``)
   * - 13
     - A write lands at the SRAM edge where a later request to the same word
       reads, the read returns mixed bits (say 0x0000), and the forwarding
       minimum passes them on, so a nearer fragment fails its depth test.
     - high
     - The hub replaces the read data of each written half with the write
       data before the minimum. The project's SRAM model returns X on such
       bits, so a missing replacement shows in simulation.
     - bench run ``same_pixel``; hub unit test; depth pipeline model with the
       replacement switched off
   * - 14
     - An AXI reset during a render clears ``CTRL.GO``, ``vtx_ready`` falls,
       and the render's remaining vertices can never enter.
     - high
     - ``GO`` and the AXI reset gate only a tile's first vertex; inside a
       tile ``vtx_ready`` depends only on the core domain.
     - bench run ``reset_axi``
   * - 15
     - ``GO`` stays set after the first tile, so the next tile can start while
       software is half way through writing its matrices.
     - high
     - ``GO`` is a per-tile commit that the capture clears.
     - bench run ``two_tiles``
   * - 16
     - The top's outline misses the specification: 15.72 mm2 at a width
       over height of 0.55, with the placed cells at 24.6% of the free area
       (r48), because each bank column stacks four banks and the upper
       banks' wires climb in channels free of rows.
     - high
     - Banks in two columns of six whose strips run into a hub spine, the
       lanes in one column between the spine and the front-end band, the
       lane reshaped to a quarter of the column (plan, outline at RTL
       freeze).
     - runs r49 to r51 (``runs/r49_r51_outline.rst``) and
       ``scripts/check_floorplan.tcl``; the die area, aspect and
       utilization targets are missed by all three attempts and stay
       pending
   * - 17
     - A spine of 110 um has about 360 vertical tracks, and across its
       middle the crossbar needs at least 562 nets (lookup returns, requests,
       depth writes and grant terms of the lanes below and above the cut),
       since a lane and an SRAM block met1 to met4 and met5 runs east to
       west.
     - high
     - The spine is sized from the routing of r49 and r50: 550 um on r51.
     - runs r49 to r51, global routing
   * - 18
     - At 12.6 mm2 the free area is 2.82 mm2, so the utilization can be at
       most 52% even with every strip filled, and the front end's 1.1 mm2 of
       cells in a band of 477 um beside the keep-out sits at 72%.
     - high
     - None within this arrangement: the strips and the spine that routing
       needs are free area that the hub does not fill. The band is widened
       to 520 um and the targets stay pending.
     - runs r49 to r51
   * - 19
     - ``addr1[7:8]`` sit on the port 0 face and ``addr1[2:6]`` on the east
       edge, so a bank has 87 signal pins by its port 0 face and 36 by its
       port 1 face; strips shared out by the first estimate give the edge
       strips too little.
     - low
     - Strips shared out by those counts (five units to a port 0 strip, two
       to a port 1 strip, one to an edge strip), with each column starting
       with MX so that the edge strips take port 1 faces.
     - run r50 onwards, strips clear of overflow
   * - 20
     - The lookup schedule still places the lane's registers at its north
       edge and the hub's in the avenue of the outline of r48.
     - low
     - The schedule names the lanes' west faces and the spine.
     - plan, lookup schedule
   * - 21
     - Every bit of the broadcast register drives pins on all four lanes,
       1.5 to 2.9 mm apart, which breaks the slew limit (963 pins, r48) and
       crowds the band's edge along the lanes (r51).
     - high
     - One copy of the broadcast register for each lane, placed beside that
       lane's setup face.
     - front-end unit test (copies equal on every cycle); run r52
