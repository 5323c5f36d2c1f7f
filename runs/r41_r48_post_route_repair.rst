r41 to r48: slew, recovery and the post-route repair of the top
================================================================

The whole sign-off run of r39 (``runs/r39``) left the top with 1,303 pins
over the 0.75 ns slew limit at the slow corner, setup and recovery misses
in the hub's phase unit, a shift-mode hold miss on ``axi_rst_n``, two
antenna nets and two met4 holes. These runs looked for the causes.

Extraction
----------

An extraction of the routed top of r36 with the kit's rules for the slow
corner (``rules.openrcx.sky130A.max.calibre``), which sign-off takes, read
6.3% more capacitance in all than the flow's extraction with the platform's
rules, and the rules' wire resistance is 38% higher on met1 to met4 (32% on
met5). On the same layout the flow's extraction found 999 pins over the
slew limit, the kit's rules 1,455, and sign-off 1,340. The flow extracted
with the platform's rules, so its repair did not see most misses.

Where the misses are
--------------------

Of the 414 nets behind the 999 pins on r36, 388 had their driver at the top
of the front-end band (y from 500 to 750 um), just under the lanes' south
faces; their half perimeters lay between 250 and 1,500 um, with two or
three loads, driven by the inverters and buffers of setup repair. A
``buf_16`` at (1,028, 702) um drove 14 loads over 1.5 mm along the band to
``u_lane2/bcast_data[359]`` at 1.88 ns (2.38 ns on the kit's rules). The
global router's congestion report of r41 had its largest overflow in the
same strip: every 250 um tile from x = 500 to 2,250 um at y = 500 to
750 um.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - Decision
   * - r41
     - Estimates before routing on the kit's slow rules; one more round of
       slew repair after the setup repair on the global routes
     - Repair at placement added 44,272 buffers against 35,835 on r39;
       the global routes' overflow report grew from 26,218 to 50,090 over
       the repairs, most of it in the front-end band; detailed routing
       stood at 9,618 violations after eight iterations (r39: 1,630 after
       five)
     - Stopped. Estimates keep the platform's values; the extra round is
       off (``GRT_REPAIR_AFTER_TIMING = 0``)
   * - r42
     - Post-route repair as a stage of its own (``tools/routed_repair.tcl``)
       on the kit's slow rules; antenna bridges and ``finish_route`` after
       detailed routing; hold from the reset pins timed in the flow
     - Detailed routing clean in 28 minutes. The repair took setup from
       -0.50 to +0.12 ns and the slew misses from 1,208 to 832 in 23
       rounds, each routed and kept only if it gained. Partial sign-off
       (``runs/r42/top_signoff_partial.txt``): shift hold met (+0.051 ns),
       809 slew pins, setup -0.136 ns on 4 endpoints and recovery
       -0.138 ns on 15 in the phase unit, and 30 antenna nets, 29 at SRAM
       pins on met4 and via4; the routed database before the repair had
       29 of them already
     - The repair stays. Bridges go (below)
   * - r43
     - Nets of the band longer than 300 um (3,733) held to met3 to met5
     - Slew repair on the global routes still found 1,905 misses; detailed
       routing began at 623,975 violations and stood at 436,567 after
       three iterations
     - Stopped, and the setting removed
   * - r44
     - The phase unit's result counters take a reset stage of their own
       (RTL); the post-route repair aims 0.3 ns past zero
     - Synthesis drew 98,565 cells (97,781 before, from the changed text).
       Detailed routing took 3 minutes. The repair stopped after its second
       round for too little gain: setup -0.37 ns, 1,053 slew pins
     - Margin back to 0.1 ns
   * - r45
     - No bridges after detailed routing; repair margin 0.1 ns
     - The repair again stopped after two rounds (-0.38 ns, 1,034 slew
       pins). Partial sign-off (``runs/r45/top_signoff_partial.txt``):
       antenna clean, recovery met, shift hold met, setup -0.688 ns on 16
       endpoints from the phase unit's marker counts to its phase
       registers, 1,017 slew pins. The flow's worst path ran from
       ``rst_n`` to the core reset synchronizer, which placement had put
       1.6 mm from the pin (4.92 ns against the 5 ns bound)
     - Synchronizers beside their pins; barrier decision registered
   * - r46
     - Every round of the repair that gains is kept (``-all_gains``), on
       the routes of r45
     - Rounds 3 and 4 undone; no change (1,034 slew pins)
     - Kept, as it costs nothing where rounds lose
   * - r47
     - Reset synchronizers moved beside their pins after global placement
       (``flow/scripts/reset_sync_at_pins.tcl``)
     - The repair ran 12 rounds: setup +0.10 ns, hold +0.06 ns, 851 slew
       pins on the flow's extraction with the kit's rules
     - Kept
   * - r48
     - The phase barrier's decision registered beside the marker counts
       (RTL, one cycle later; the workload still measures 5.044 fragments
       a cycle)
     - 98,682 synthesized cells; setup +0.11 ns, hold +0.09 ns, 970 slew
       pins in the flow; whole sign-off in ``runs/r48``
     - Signed off as the top of this round

The phase unit
--------------

The recovery miss of r42 ran from ``u_hub.u_phase_reset.rst_q`` at
(2,850, 2,594) um in the avenue to its scan-mode multiplexer at
(2,855, 669) um in the front-end band and back to ``u_hub.u_phase.sweep_q``
at (1,864, 2,788) um, through two wires of 934 and 864 fF. The multiplexer
was drawn into the band by the phase unit's result counters, which the
placement regions hold there beside the AXI registers that read them
(r33), and which shared the phase unit's reset. With a reset register of
their own (``u_hub.u_count_reset``, in the band region), no reset crosses
the lane row twice. The setup miss of r42 ran from the phase register at
(2,877, 2,540) um to the pass-two copies 1 mm away; the post-route repair
read it at +0.12 ns on its own extraction, hence its margin of 0.3 ns.

Antenna
-------

The bridges after detailed routing (``repair_antennas -jumper_only``) left
the router's own count at 69 on r42, and sign-off found 30 nets against 2
on r39, which had no such step; the OpenROAD check of the routed database
of r42 before the post-route repair found 29. Without them (r45) sign-off's
antenna check found none.

What stays open
---------------

About 850 to 1,000 pins still break the slew limit after the repair. Of
the 463 nets behind them on r44, 394 run along the top of the front-end
band under the lanes' south faces, and 69 cross the lane row: 88 nets of
the top join the band to the avenue through the three 20 um channels
between the lanes, which have no rows, so a 1.9 mm wire there gets no
repeater. Rows for repeaters in wider channels between the lanes, and a
copy of the broadcast register for each lane beside its pins, are the
changes this points to; neither was made.
