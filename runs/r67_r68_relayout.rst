Runs r67 and r68: shift-mode hold, port buffers, keep-out margin, clock trim
===========================================================================

r66 missed several figures that release 1.0 (r64) met or gave. Each cause
was mended in the flow, and the top was laid out again on the same
synthesized netlist as r66 (99,294 cells) and lane views (NUM_CORES=8).

Causes and fixes
----------------

* Removal in shift mode. The flow timed and repaired hold in the
  functional mode only, where case analysis holds ``scan_mode`` low, so the
  test-mode path from ``rst_n`` and ``axi_rst_n`` past the synchronizers to
  the reset pins was never timed. Every repair that mends hold now times
  the shift mode beside the functional one, at both corners
  (``flow/scripts/timing_modes.tcl``): after the tree, on the global routes,
  in the post-route repair, and in the final report. The lane needs no
  change. Its only test input is ``scan_en``, which its functional timing
  already leaves free (``FLOW_SHIFT_PATHS``), so every path of its shift
  mode is timed there.
* The met4 hole. r66's hole was already in ``5_2_route.odb``, before the
  post-route repair, and the ring-opening pass ran last in both stages. The
  ring of ``net308940`` closes through the met4 enclosure of an
  ``M4M5_PR`` via (two short met4 segments, a bar across their tops and
  the via's enclosure below), which that pass does not see. After the
  pass, every hole in a net's own metal under the layer's minimum enclosed
  area is now filled with that net's metal (``flow/scripts/fill_holes.tcl``,
  areas from the kit's technology LEF and its DRC deck). It finds r66's
  hole and a second one on ``5_2_route.odb`` of r66 (``net198907``, met4,
  0.1695 um2).
* ``s_axi_wstrb[2]``. ``buffer_ports`` passed over it, since its loads were
  two buffers of synthesis, and placement then removed those buffers. After
  global placement every signal port but the scan ports now gets a buffer
  back if it has none. r67 and r68 restore exactly that one.
* Router markers. A placement blockage 10 um wide along the keep-out's
  west edge, set after global placement and cut round the fixed tap cells,
  keeps cells off the keep-out's met1 obstruction without giving global
  placement another start, as rows cut short at the floorplan did (r59).
* Setup, port skew and clock arrival. Two flow faults showed on the new
  layout (below): the reroute after the setup repair on the global routes,
  and the lanes' and port registers' clock on the extracted routes.

r67
---

r67 placed at +0.537 ns. Its tree came out much shorter than r66's: latency
2.85 to 6.56 ns against 4.74 to 8.29 ns, and a mean of 6.49 ns at the top's
registers against 8.23 ns, on the placement's estimates. After the tree
setup stood at -0.01 ns and hold at +0.10 ns over both modes (shift-mode
removal +0.62 ns slow, +0.20 ns fast).

On the global routes the flow's setup repair ended its last row at
-0.72 ns, and the reroute that follows it took the top to -2.52 ns:

::

    u_front_end.u_setup.u_recip.r[71] to g_lane[4].u_plane.scaled_sum[15]
    _105637_/COUT (fa_1)   0.09 pF  slew 0.88  1.78 ns
    _162181_/SUM  (fa_1)   0.06 pF  slew 0.66  1.94 ns
    _162208_/COUT (fa_1)   0.11 pF  slew 1.02  2.01 ns
    slack -2.52 (VIOLATED)

The full adders' nets had been led round the congestion that the repair's
5,345 buffers and 4,708 hold buffers made (overflow of 16,203 before the
reroute). One more setup round on the rerouted routes, by sizing alone,
took the same database to -0.77 ns; a round that may also buffer reached
-0.64 ns but raised the band's worst spot from 162% to 185% of what
detailed routing can fill. The flow takes the first
(``GRT_SETUP_AFTER_REROUTE``, ``flow/scripts/post_global_route.tcl``).

r67's detailed routing took 1,904 s from 110,872 violations and left no
marker and no antenna net. The hole fill found five holes on met3 and
met4, and writing the database then stopped on one of them (a fill box
odd in both directions by the database unit). The fill now widens such a
box by one unit into the net's own metal, and r67 went no further.

r68
---

r68 is r67 with the sizing round on the global routes and the mended hole
fill (commits ``f1bb647``, ``d941668`` and ``b13c5df``).

.. list-table:: Top, flow figures
   :header-rows: 1

   * - Stage
     - r66
     - r68
   * - Placed setup
     - +0.422 ns
     - +0.537 ns
   * - After the tree
     - +0.05 ns, hold +0.10 ns
     - -0.01 ns, hold +0.10 ns over both modes
   * - Global routing
     - -0.93 ns, +0.03 ns
     - -2.52 ns in the flow's figures, -0.77 ns after the sizing round;
       hold +0.03 ns over both modes
   * - Detailed routing
     - from 115,228 violations, 1,174 s; 7 markers, 26 antenna nets
     - from 111,622 violations, 1,329 s; no marker, no antenna net, no
       hole
   * - Post-route repair
     - -1.00 to -0.865 ns; hold +0.095 ns (func)
     - -0.86 ns, -1.02 ns after the clock trim, -0.63 ns; hold +0.09 ns
       over both modes
   * - Slew and capacitance pins after it
     - 23 and 0
     - 184 and 2

The clock trim on the extracted routes gave lanes 0 to 3 one cell each,
their pins from 3.48 to 3.64 ns to 3.98 to 4.05 ns against a target of
3.98 ns, and 80 early port registers on 11 clock nets one cell each, their
means from 6.67 to 6.77 ns to 7.08 to 7.25 ns against the top's mean of
7.17 ns. The hold round then added 1,328 hold buffers.

Flat timing of r68, both levels linked, on each level's own extraction
(``runs/r68/flat_timing_summary.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r64
     - r66
     - r68
   * - Func setup (slow)
     - -0.193 ns
     - -0.764 ns, 347 endpoints
     - -0.635 ns (an estimate: into shadow bank 0's address), 586 endpoints
   * - Func hold (fast)
     - -0.001 ns
     - +0.095 ns
     - +0.088 ns
   * - Shift hold (slow, fast)
     - -0.000 ns
     - -0.452 ns, -0.181 ns
     - +0.502 ns, +0.088 ns
   * - Lanes' mean arrival less the top's (slow)
     - up to 0.247 ns
     - -0.274 to -0.113 ns
     - +0.247, +0.263, -0.042, +0.035 ns
   * - The same (fast)
     - up to 0.110 ns
     - -0.121 to -0.064 ns
     - +0.065, +0.067, -0.035, -0.014 ns

Lanes 0 and 1 came out 0.25 ns late where the trim aimed at the mean: the
trim times the new cell's net to the pin without wire, and the cell that
it chose for those two, a ``clkdlybuf4s15_1``, drives the routed wire to
the lane's clock pin more slowly than the estimate. The fast corner now
meets its 0.07 ns.

Sign-off
--------

Sign-off ran on r68 at both levels (``runs/r68``), with the project's
checks. The lane passes. The top's run read ``signoff/pending`` as it
stood before the antenna, routing and DRC rows were taken out, so its
antenna, routing and DRC lines fail only on those rows ("nothing fails
under the pending row"). ``signoff run --only antenna,routing`` on the
same database with the rows gone passes both (antenna 1 of 1 items,
routing 5 of 5, ``runs/r68/recheck_antenna_routing.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - r64 (release)
     - r66
     - r68
   * - Lane
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS, setup +0.316 ns, hold +0.102 ns
   * - Top slack
     - setup -0.008 ns on one endpoint
     - setup -0.907 ns on 249 endpoints; shift removal -0.436 ns
     - setup -0.741 ns on 342 endpoints (an estimate, into shadow bank
       0's address); recovery -0.514 ns on one endpoint (lane 3's reset
       stage); ``tile_last`` -0.053 ns; hold and removal met in both modes
   * - Top electrical
     - 265 slew pins, one capacitance pin
     - 57 slew pins; ``s_axi_wstrb[2]`` without a port buffer
     - 251 slew pins (worst 2.941 ns), 2 capacitance pins; every port
       buffered
   * - Top clocks
     - port skew 0.718 ns on one register, clock slew 156.6 ps on 9 pins
     - port skew 1.087 ns on 86 registers, clock slew met
     - port skew 0.841 ns on 6 registers; clock slew 390 ps (typical) on
       74 pins behind the trim's cells
   * - Top antenna
     - 33 nets
     - 12 nets
     - none
   * - Top routing
     - 8 markers at the keep-out's edge
     - 8 markers at the keep-out's edge
     - no marker
   * - Top DRC
     - clean
     - one m4.7 hole
     - clean (its line fails only on the stale row)
   * - Top LVS
     - clean
     - clean
     - clean
   * - Lookup latency, scan flush, reset check, equivalence
     - PASS
     - PASS
     - PASS

The clock trim chose its cells by delay alone, and the small buffers it
put ahead of 14 to 24 port registers each give those registers' clock
pins up to 390 ps of slew at the typical corner. It also timed each new
cell's net to the pin without wire. Both are open for the next layout.

Not run: a release run from a clean checkout of this layout. CI from a
clean clone of ``b13c5df`` (``.ci/run``) passed in 3,325 s beside the
top's sign-off run; its detailed routing reproduced r68's (no marker).
