Run r69: the clock trim on the routes, mended and extended to the SRAMs
=======================================================================

r69 is r68's routed top (``5_3_fillcell.odb``: r68's placement, tree,
global and detailed routes, made with the flow of commit ``b13c5df``) with
the post-route repair of commit ``b6479fd`` run again, then fill, GDS,
extraction, flat timing, clock arrival, the hand-off views and the whole
sign-off run (``make signoff``) on it. The lane is the lane of r68
(NUM_CORES=8). Only the post-route repair's clock trim changed
(``flow/scripts/clock_trim.tcl``, ``tools/routed_repair.tcl``).

What r68's sign-off and flat timing showed
------------------------------------------

* The tree is balanced on the placement's estimates and misses its routes.
  On r68's ``4_cts.odb`` the top's 19,498 registers lay 6.335 to 6.561 ns
  after the clock on those estimates (standard deviation 0.021 ns, mean
  6.490 ns); on a global routing of the same tree they lay 6.683 to
  8.499 ns (0.326 ns, mean 7.577 ns). On the flow's own global routes
  (``5_1_grt.odb``) the 16,805 registers behind clock gates came 0.33 to
  2.18 ns later than on the estimates (1.44 ns on average), the 2,693 on
  the main tree 0.35 to 2.08 ns (0.98 ns). Holding every clock net to met3
  to met5 on a global routing of the same tree narrowed the spread only to
  0.277 ns (trunk nets alone: no change). The tree repair of the router's tools on the
  routed and on the globally routed tree changed no cell (routed) or took
  the skew from 1,287 to 1,261 ps (global routes). These were experiments
  on r68's databases; none is in the flow.
* The worst setup path at sign-off, ``terms_q[13]`` into shadow bank 0's
  ``addr1[1]`` (-0.741 ns), lost 1.39 ns to that skew: the SRAM's clock pin
  came 1.4 ns before the register that drives its address. On the routes
  before the post-route repair, every shadow bank had a port whose inputs
  missed setup (-0.02 to -0.68 ns on the flow's extraction) while the
  paths out of its read data kept 0.41 to 2.56 ns.
* The trim of r68 sized its cells by delay alone, so 74 clock pins behind
  its small cells had 390 ps of slew at the typical corner; and it timed
  a new cell without its wire to the pin, so lanes 0 and 1 came out
  0.25 ns late at the slow corner (the lane's own insertion delay also
  grows with the slew at its pin).

The mend
--------

``flow/scripts/clock_trim.tcl`` now puts a chain of up to three clock cells
ahead of each lane pin, each group of early port registers and each shadow
SRAM port whose inputs miss setup. Each cell of a chain is sized, among
thirteen buffers and delay cells, to bring the pins' mean arrival nearest
its target while the slew at the pins stays within the tree's own aim of
0.2 ns at the slow corner. The cells stand beside a macro's clock pin or at
the centre of the port registers. An SRAM port is clocked later by half the
difference between the slack of its read data and that of its inputs, at
most 1 ns. After the cells' nets are routed and extracted, the first cell of
each chain is sized once more on its wires, in a second round of its own
(``tools/routed_repair.tcl``).

On r69 the trim put in 3 lane chains (lane 3 was within 0.1 ns), 11 chains
for 80 port registers and 14 for SRAM ports (shadow banks 0 to 3, 6 and 7
on both ports, 4 and 5 on port 1). Sized again on their routes, the lanes'
pins stood at 3.973 to 3.994 ns against a target of 3.979 ns, with 0.10 ns
of slew.

.. list-table:: Top, post-route repair (flow's extraction, kit's rules per corner)
   :header-rows: 1

   * - Step
     - r68
     - r69
   * - Before the repair
     - setup -0.86 ns, hold +0.09 ns, 858 slew and 5 capacitance pins
     - the same routes and figures
   * - After the trim
     - -1.02 ns
     - -0.855 ns
   * - After the setup rounds
     - -0.635 ns
     - -0.74 ns (worst ``tile_data[22]`` at its port)
   * - Hold round
     - 1,328 hold buffers
     - 1,861 hold buffers (the SRAMs' inputs at the later clock)
   * - After the repair
     - -0.635 ns, hold +0.088 ns, 184 slew and 2 capacitance pins
     - -0.74 ns, hold +0.09 ns, 239 slew and 2 capacitance pins; no marker,
       one small hole filled

Flat timing and clock arrival of r69
------------------------------------

Both levels linked, each level's own extraction per corner
(``runs/r69/flat_timing_summary.rst``, ``runs/r69/clock_skew.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r64
     - r68
     - r69
   * - Func setup (slow)
     - -0.193 ns
     - -0.635 ns (into shadow bank 0's address), 586 endpoints, TNS
       -138.4 ns
     - -0.790 ns (``tile_data[22]`` at its port), 447 endpoints, TNS
       -82.5 ns
   * - Func hold (fast)
     - -0.001 ns
     - +0.088 ns
     - +0.088 ns
   * - Shift hold (slow, fast)
     - -0.000 ns
     - +0.502, +0.088 ns
     - +0.497, +0.088 ns
   * - Lanes' mean arrival less the top's (slow)
     - up to 0.247 ns
     - +0.247, +0.263, -0.042, +0.035 ns
     - +0.020, +0.024, +0.036, +0.034 ns
   * - The same (fast)
     - up to 0.110 ns
     - +0.065, +0.067, -0.035, -0.014 ns
     - +0.022, +0.027, +0.008, -0.014 ns

No SRAM path is among the worst any more. The read-data capture registers
of the trimmed banks now stand 0.24 to 1.10 ns before their SRAM's clock
pin, which those paths' slack paid for. The worst paths are now the
read-out's outputs and the reset of lane 3:

* ``tile_data[22]``: the path from the read-out's output register to the
  tile pin takes 4.46 ns from the register's clock pin (0.77 ns clock to
  output, then six buffers, one of which drives 0.305 pF of wire), where
  the 5.0 ns output budget and 0.3 ns of uncertainty leave 4.22 ns from
  the clock arrival at the reference register.
* The core reset synchronizer to lane 3's reset stage (recovery, -0.74 ns
  on the flow's extraction): on r68's routes, 41 buffers of about 0.2 ns
  each over 3.1 mm, where the best wire would take 0.6 ns.

An experiment on r69's repaired routes (not in the flow) trimmed the 40
worst registers of the top whose outputs had slack in the same way as the
SRAM ports (port registers left out): the flat TNS went from -82.5 to
-66.7 ns and the failing endpoints from 447 to 408, with 213 more hold
buffers, and the worst path (``tile_data[22]``) did not move.

Sign-off
--------

The whole sign-off run (``make signoff``) ran on r69 at both levels, with
the project's checks (``runs/r69``).

.. list-table::
   :header-rows: 1

   * - Check
     - r64 (release)
     - r68
     - r69
   * - Lane
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS, setup +0.316 ns, hold +0.102 ns (the same lane)
   * - Top setup (func, slow)
     - -0.008 ns on one endpoint
     - -0.741 ns on 342 endpoints, TNS -64.62 ns (into shadow bank 0's
       address)
     - -0.552 ns on 207 endpoints, TNS -23.36 ns (``token[3]`` into the
       broadcast copy ``g_copy[0].beat_data[72]``, whose clock comes about
       1 ns before the launch)
   * - Top recovery
     - met
     - -0.514 ns on one endpoint
     - -0.691 ns on the same endpoint (lane 3's reset stage)
   * - Top output setup
     - met
     - -0.053 ns on 4 of 106 outputs (``tile_last``)
     - -0.219 ns on 1 of 106 (``tile_data[22]``)
   * - Top hold and removal
     - met in the functional mode
     - met in both modes
     - met in both modes (hold +0.074 ns)
   * - Top electrical
     - 265 slew pins, one capacitance pin
     - 251 slew pins (worst 2.941 ns), 2 capacitance pins
     - 303 slew pins (worst 2.937 ns, the same pin), 3 capacitance pins
   * - Top clocks
     - port skew 0.718 ns on one register, clock slew 156.6 ps on 9 pins
     - port skew 0.841 ns on 6 registers, clock slew 390 ps on 74 pins
     - port skew 0.838 ns on 6 registers (``u_hub.u_camera0.data0_q[30]``),
       clock slew met
   * - Top DRC, LVS, routing, antenna
     - DRC and LVS clean; 8 router markers; 33 antenna nets
     - clean
     - clean
   * - Flat timing
     - setup -0.193 ns
     - setup -0.635 ns
     - setup -0.790 ns (``tile_data[22]``)
   * - Clock arrival across the levels
     - lanes 0 and 1 at +0.237 and +0.247 ns (slow)
     - lanes 0 and 1 at +0.249 and +0.265 ns (slow)
     - within budget: at most +0.038 ns (slow) and +0.028 ns (fast)
   * - Lookup latency, scan flush, reset check, equivalence
     - PASS
     - PASS
     - PASS

Power is 432.56 mW and the static IR drop 0.069% (both estimates, since
the SRAM has no power model). The setup line, the clock slew and the
lanes' clock arrival are better than on r68, and the lanes' arrival and
the clock slew are now met; recovery, the outputs, slew, capacitance and
flat setup are worse than r68's, and port skew is unchanged. None of the
timing lines is back at r64's figures.

The post-route repair's hold round added 1,861 hold buffers against r68's
1,328, with the SRAMs' inputs now timed at their later clock. Where those
buffers stand was not counted, and the extra slew pins at sign-off (303
against 251) and the 0.18 ns that lane 3's reset path lost have not been
traced to them or to another cause.
The flow's extraction reads the outputs worse than sign-off does
(``tile_data[22]`` -0.74 ns against -0.219 ns): the flow keeps the port
budgets' reference register that the constraints chose on the placement's
estimates after the tree, which the routes clock 0.32 ns before the top's
mean (``u_hub.u_shadow4.port1_read_data[1]``), while sign-off chooses its
own on its extraction. Reading the constraints again on the extracted
routes changed the flow's figure for ``tile_last`` by 0.03 ns only
(experiment on r68's routes), so that alone does not explain the gap.

Next steps, by these figures: place the read-out's output registers
nearer the tile pins or buffer their paths anew; buffer lane 3's reset
path anew (on r68's routes its 41 buffers took 8.8 ns where the best
wire would take about 0.6 ns); give the tree's balance the routes' delays rather than the
placement's estimates; and bring the placement's congestion back to what
r58 routed in five minutes, for CI's time.

Not run: a release run from a clean checkout of this layout. CI from a
clean clone of commit ``ca0f015`` (``.ci/run``, alone on the machine)
passed in 2,745 s, over its half hour; CI on the landing of commit
``2f6cbf1`` had passed in 3,008 s.
