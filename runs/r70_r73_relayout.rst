Runs r70 to r73: repair-buffer pairs, sign-off's extraction, skew for failing registers and cell padding
======================================================================================================

r69's sign-off and flat timing left setup, recovery, an output, slew,
capacitance, port skew, the flow's own slack and CI time worse than
release 1.0 (r64). This record gives the causes found on r69's databases,
the four runs made on them (NUM_CORES=8 for every flow step), and the
figures before and after. The lane is the lane of r68: its flow did not
change, and its sign-off was run again on the same database for r73.

What r69 showed
---------------

* **Recovery.** The core reset reached lane 3's reset stage
  ``g_lane_reset[3].u_pipe.rst_q`` through 41 buffers over 3.1 mm (8.8 ns
  from the synchronizer). Their names and places tell how: they stand in
  groups of two or three within 10 um, one buffer of each group from the
  repair at placement (``load_slew1849xx``), one from the repair on the
  global routes (``load_slew2584xx``) and one or two from the post-route
  repair (``load_slew3298xx`` to ``3623xx``). Each repair put a buffer
  beside the last one's and removed none. r69's routed top held 605 pairs
  of repair buffers (``load_slew``, ``rebuffer``, ``wire``) in which one
  drives only the other within 20 um; the lane's routed netlist holds one.
* **The flow's extraction is not sign-off's.** Sign-off writes the routed
  DEF, reads it into OpenROAD and extracts each corner there with the kit's
  rules and the nominal cut resistances. The router's own extraction, with
  the same rules and cuts, reads less capacitance on the same wires:
  0.427 pF against 0.509 pF on the clock trunk net ``clknet_4_1_0_clk``,
  0.235 against 0.254 pF on ``clknet_0_clk``. None of its options
  (coupling reach, context depth) and none of its engine versions changed
  that. On r69's final database the registers came 0.25 to 0.45 ns later
  with sign-off's parasitics than with the flow's (``tile_data[22]``'s
  register at 7.782 against 7.535 ns, the reference register of the output
  budgets at 7.963 against 7.507 ns), and on r68's routes the mean of the
  top's registers 0.41 ns later (7.577 against 7.166 ns). So the flow read
  ``tile_data[22]`` at -0.72 ns and flat timing at -0.790 ns where
  sign-off read -0.219 ns, and the port registers that the clock trim took
  were chosen on arrivals that sign-off does not see
  (``u_hub.u_camera0.data0_q[30]``, 0.84 ns early at sign-off, lay within
  0.2 ns of the flow's mean).
* **A timing of sign-off's kind.** A script outside the repository
  (written for this work, not a check of the project) writes a routed
  database's DEF, extracts it in OpenROAD with
  ``flow/scripts/rcx_extract.tcl`` and times it in OpenSTA with the
  functional constraints read as sign-off reads them. On r69 it gave setup
  -0.55 ns, recovery -0.69 ns, ``tile_data[22]`` -0.22 ns, 210 failing
  endpoints, the worst slew 2.94 ns and fast hold +0.07 ns, each as
  sign-off gave it. The figures marked *sign-off's kind* below come from
  it.
* **Congestion.** On r68's placement, 12% of the die asked for more than
  detailed routing can fill, up to 147% in the spine's middle at
  (1504, 2084) um; the first pass of detailed routing left 111,622
  violations, and the router took 17.7 minutes (24 in CI). The placer
  padded no cell.

The mends
---------

* ``flow/scripts/buffer_pairs.tcl``: at the start of the top's post-route
  repair, in the clock trim's round, the weaker buffer of each such pair
  goes (the later one where both are alike), in passes until none is left.
  Port, pin, antenna, hold and scan buffers stay.
* ``flow/scripts/clock_trim.tcl``: the rule that delays an SRAM port whose
  inputs miss setup while its read data has slack now also takes the top's
  other registers, grouped by the net that clocks them: the group's clock
  comes later by half the difference between the worst slack out of its
  registers and the worst slack into them, at most 1 ns.
* ``flow/scripts/rcx_parasitics.tcl``, ``flow/scripts/rcx_extract.tcl``
  and ``tools/routed_repair.tcl``: the post-route repair reads parasitics
  extracted as sign-off extracts them before each hold round and before a
  new slew round after the hold round, which repairs slew and capacitance
  with 5% of each limit in hand; a second hold round follows. The clock
  trim and the setup rounds keep the router's extraction, with which the
  setup repair extracts in its rounds (r72 against r73 below).
* ``flow/timing.mk``: flat timing, clock arrival and the hand-off extract
  the top as sign-off does. The lane keeps the router's extraction, since
  its timing views, on which the top is laid out, are made from it.
* ``flow/smr_top/config.mk``: two free sites on each side of every cell in
  global placement and one in detailed placement.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Post-route repair
     - Outcome
   * - r70
     - r68's routes
     - buffer pairs out (567), trims on the router's extraction (80 port
       registers on 11 nets, 311 registers in 110 groups), setup rounds,
       hold round (2,182 hold buffers), then a slew round with 20% in hand
       on the router's extraction
     - before the slew round, -0.40 ns and hold +0.10 ns on the router's
       extraction; the slew round put 882 buffers into 799 nets, their
       routing reached the router's time bound (1,500 s) with 1,977
       violations, and the next extraction stopped on 30 shorts. No
       database.
   * - r71
     - r68's routes
     - as r70, with the trims chosen on sign-off's kind of extraction
       (200 registers in 66 groups)
     - the setup rounds began at -1.145 ns, TNS -99.7 ns on the router's
       extraction and ended at -0.499 ns, TNS -80.5 ns (r70: -0.854 and
       -55.2 ns, then -0.397 and -33.2 ns); -0.66 ns on sign-off's kind
       before the hold round (2,671 hold buffers). Stopped before the slew
       round.
   * - r72
     - new: placement to detailed routing with the cell padding
     - as r71, with the slew round of 5% on sign-off's kind of extraction
       (622 pairs out; 68 port registers on 5 nets; 358 registers in 102
       groups)
     - the setup rounds began at -1.682 ns, TNS -370 ns on the router's
       extraction and ended at -0.741 ns, TNS -296 ns; sign-off's kind:
       setup -0.71 ns on 662 endpoints, TNS -148.5 ns; recovery met
       (+0.29 ns); ``tile_data[37]`` -0.01 ns; 120 slew pins, none over
       the capacitance limit; fast hold +0.08 ns
   * - r73
     - r72's routes
     - the committed flow: as r72 with the trims chosen on the router's
       extraction (622 pairs out; 4 lane pins; 64 port registers on 4
       nets; 577 registers in 136 groups)
     - the setup rounds began at -0.822 ns, TNS -157 ns and ended at
       -0.255 ns, TNS -30.7 ns on the router's extraction; -0.38 ns and
       hold -0.52 ns on sign-off's kind before the hold round (1,774 hold
       buffers), -0.38 ns and +0.09 ns after it; the slew round put 32
       buffers into 30 nets and the second hold round 177 hold buffers;
       -0.26 ns and +0.09 ns, 34 slew pins on the router's extraction at
       the end. Signed off below.

Trims chosen on sign-off's kind of extraction and then repaired on the
router's (r71, r72) left the setup repair far more to mend on its own
extraction, and r72 ended with a larger total at sign-off's kind than it
began with: TNS -148.5 against -95.5 ns and 662 against 495 failing
endpoints, the worst -0.71 against -0.84 ns.
The committed flow therefore chooses the trim on the router's extraction.

Cell padding
------------

.. list-table:: Top, placement to detailed routing (flow's figures)
   :header-rows: 1

   * - Figure
     - r68 (no padding)
     - r72 (padding 2 and 1 sites)
   * - Die share over what detailed routing can fill
     - 12%, up to 147% at (1504, 2084) um
     - 8%, up to 140% at (1339, 1808) um
   * - Violations after the first pass of detailed routing
     - 111,622
     - 57,340
   * - Detailed routing to convergence
     - 17.7 minutes (24.3 in CI)
     - 4.5 minutes
   * - Setup after the tree; on the global routes
     - -0.01 ns; -0.77 ns after the sizing round
     - -0.58 ns; -0.56 ns
   * - Recovery before the post-route repair (sign-off's kind)
     - not timed
     - -0.46 ns (camera reset 2), -0.13 ns (lane 3)

The padding spreads the front-end band: on r72's routes, 287 of the 662
failing endpoints at sign-off's kind run from the setup unit's reciprocal
``u_recip.r`` into the four lanes' plane units and 166 within those units
(r69 at sign-off: 13 and 66).

Sign-off of r73
---------------

r73's routed top went through fill, GDS, extraction, flat timing, clock
arrival, the hand-off views and the sign-off command's whole run on the
top, then the project's checks (``runs/r73``). The lane's sign-off ran
again on the lane's database beside the top's post-route repair. The
comments of ``tools/routed_repair.tcl``, ``flow/scripts/rcx_parasitics.tcl``
and ``flow/scripts/rcx_extract.tcl`` were corrected after the repair had
read them (their other lines are those the repair ran), and the stage's
content stamp was taken again.

.. list-table::
   :header-rows: 1

   * - Line
     - r64 (release 1.0)
     - r69
     - r73
   * - Lane
     - SIGNOFF PASS
     - SIGNOFF PASS, +0.316 ns, +0.102 ns
     - SIGNOFF PASS, +0.316 ns, +0.102 ns (the same lane)
   * - Top setup (func, slow)
     - -0.008 ns on 1 of 42,275
     - -0.552 ns on 207, TNS -23.36 ns
     - -0.23 ns on 49, TNS -1.891 ns (worst shadow bank 3's ``dout1[15]``
       into ``port1_read_data[15]``; 30 of the 49 from ``u_recip.r`` into
       the lanes' plane units)
   * - Top recovery
     - met
     - -0.691 ns
     - met, +0.299 ns (camera reset 2)
   * - Top output setup
     - met
     - -0.219 ns (``tile_data[22]``)
     - met, +0.368 ns (``vtx_ready``); ``tile_data[22]`` met
   * - Top hold and removal
     - met in the functional mode
     - met in both modes, +0.074 ns
     - met in both modes, +0.086 ns (func, fast), +0.084 ns (shift, fast)
   * - Top slew (slow, typical, fast)
     - 265, 41, 8 pins, worst 2.39 ns
     - 303, 115, 22 pins, worst 2.937 ns
     - 118, 32, 5 pins, worst 2.55 ns at ``_122312_/S`` on a ``scan_mode``
       net
   * - Top capacitance
     - 1 pin
     - 3 pins
     - none
   * - Top port skew (func, slow)
     - 0.718 ns on 1 of 215
     - 0.838 ns on 6 of 215
     - 0.703 ns on 5 of 217 (``u_hub.u_camera0.data0_q[15]``)
   * - Top port skew (shift, slow; 1.2 ns allowed)
     - met
     - met
     - 1.282 ns on 8 of 1,680 (``u_hub.u_phase.fragment_total_q[13]``)
   * - Top clock slew (typical; 150 ps allowed)
     - 156.6 ps on 9 pins
     - met
     - 173.4 ps on 5 of 19,498 pins (``u_recip.linear_q[9]``)
   * - Top DRC, LVS, routing, antenna
     - DRC and LVS clean; 8 router markers; 33 antenna nets
     - clean
     - DRC, LVS and antenna clean; the routing check finds 2 met4 spacing
       markers
   * - Flat timing (func setup, slow)
     - -0.193 ns on 14
     - -0.790 ns on 447, TNS -82.5 ns
     - -0.231 ns on 64, TNS -3.902 ns (``tile_ready`` into the read-out's
       credit), the top extracted as sign-off extracts it
   * - Lanes' clock arrival less the top's (slow; fast)
     - up to 0.247 ns; up to 0.110 ns
     - up to +0.038 ns; up to +0.028 ns
     - +0.025, +0.008, -0.013, +0.153 ns (lane 3 over 0.15 ns);
       +0.004, -0.002, +0.002, +0.037 ns
   * - Flow slack after the post-route repair
     - +0.009 ns
     - -0.74 ns
     - -0.26 ns on the router's extraction
   * - Lookup latency, scan flush, reset check, equivalence
     - PASS
     - PASS
     - PASS

What r73 leaves open, and the causes as far as they were traced:

* Setup: the worst paths are shadow banks' read data, whose SRAM port the
  clock trim delays for its address by half the gap, and the setup unit's
  reciprocal fanning out to the four lanes' plane units, which the padding
  spreads over the band (r72's analysis: 287 such endpoints before the
  setup rounds chose better trims).
* Slew: the worst pins lie on the ``scan_mode`` nets, which a chain of
  repair cells (inverters of size 1 among them) drives. Case analysis holds
  ``scan_mode`` constant in both modes, and the flow's timing then gives
  those nets no slew at all: on r72's routes, with the functional
  constraints and the parasitics of the sign-off kind, the router's slew
  report listed 489 pins and none of them on these nets, where the
  analysis of the sign-off kind listed 44 scan-out gate pins among 562.
  So neither the flow's counts (45 slew pins before r73's slew round, on
  parasitics of the sign-off kind) nor its repairs see them.
* Port skew in shift mode and clock slew: the trim of failing register
  groups leaves out the functional mode's port registers only, and it
  sizes its cells within 0.2 ns of slew at the slow corner, which came to
  173 ps at the typical corner on 5 pins (the tree builder aims at 0.16 ns).
* Lane 3's clock arrival: the lane pins are trimmed on the router's
  extraction, which reads the clock 0.25 to 0.45 ns earlier than sign-off,
  and not by the same amount at the lane pins as at the top's registers.
* Routing: sign-off's routing check found two met4 spacing markers
  between ``_000538_`` (lane 1's ``wr_data[20]`` to its hold buffer) and
  ``net289990`` (a repair buffer's net to a hold buffer and two antenna
  loads) at (1956.47, 962.04) um, west of lane 1. Global routing passed
  over ``net289990``, whose guides it had, in every incremental round of
  the post-route repair from the first on; the router counted no
  violation after its last round. Not traced further.
* CI: ``.ci/run`` from a clean clone of commit ``6f0ea9e`` passed in
  2,138 s with the top's sign-off running beside it (r69's layout: 2,745 s
  alone). The top's detailed routing took 9.5 minutes there, beside the
  early sign-off of the placed top that CI runs with it, against 4.5
  minutes in this session's build. A second clean clone, with only the
  sign-off's DRC beside it, reached the top's fill step after 29 minutes
  and stopped there when the disk filled. A third, of commit ``0123bdf``
  (which changes documents only) with nothing else on the machine, passed
  in 1,889 s, 89 s over the half hour; the top's detailed routing took
  8.7 minutes of it, beside the early sign-off.
