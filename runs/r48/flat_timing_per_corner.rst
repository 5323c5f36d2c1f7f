r48: flat timing on each level's own extraction for each corner
===============================================================

The flat timing of the routed top of r48 with the lane of r38
(``runs/r48/flat_timing_slow.txt`` and ``flat_timing_fast.txt``) read one
SPEF for each level at both corners. The top's came from the flow's
extraction with the kit's slow rules, and the lane's from the flow's
extraction with the platform's rules. The fast-corner hold figure of
-0.024 ns on 7 endpoints therefore rested on slow-corner wires, and every
figure inside the lanes rested on the platform's values, which read 4% less
capacitance and 15% less resistance on the lane than the kit's slow rules.

Fix
---

``make extract`` now extracts each level's ``6_final.odb`` once for each
corner, in a session of its own, with the kit's OpenRCX rules of that corner
(``max`` for slow, ``nom`` for typical, ``min`` for fast) and the cut
resistances of the kit's nominal technology LEF, as sign-off does. It writes
``build/LEVEL/results/6_final_CORNER.spef`` with the design, corner and
rules in comment lines at the head. The flat timing reads, at each corner,
the top's SPEF of that corner and the lane's SPEF of that corner into every
lane instance, and stops on a SPEF that is missing, of another design, or of
another corner or none. It also stops now when any driver on a clock network
lacks parasitics, where before it allowed 0.1% of all drivers.

The extracted totals show the size of the change:

.. list-table:: Extracted totals, all nets
   :header-rows: 1

   * - Level
     - SPEF
     - Capacitance (pF)
     - Resistance (Mohm)
   * - smr_top
     - flow, kit's slow rules (used before at both corners)
     - 3,041
     - 22.50
   * - smr_top
     - slow
     - 3,041
     - 22.90
   * - smr_top
     - fast
     - 2,369
     - 16.64
   * - smr_lane
     - flow, platform's rules (used before at both corners)
     - 726
     - 6.36
   * - smr_lane
     - slow
     - 755
     - 7.47
   * - smr_lane
     - fast
     - 591
     - 5.89

The top's slow extraction has the same capacitance as the flow's and 1.8%
more resistance, which the cut resistances add.

Before and after
----------------

Worst slack in ns, with the number of failing endpoints where any fail.
Figures marked (estimate) rest on the SRAM's typical-only view.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - slow
     - -0.153 (1)
     - -0.088 (1)
     - -0.006 (1)
     - 0.064
   * - shift
     - slow
     - 14.268
     - 14.189
     - 0.052
     - 0.123
   * - func
     - fast
     - 2.727
     - 2.952
     - -0.024 (7)
     - 0.010
   * - shift
     - fast
     - 18.038 (estimate)
     - 18.205 (estimate)
     - -0.017 (8)
     - 0.022

.. list-table:: Paths across the lane boundaries in func, worst over the four lanes (ns)
   :header-rows: 1

   * - Corner
     - Setup into, before and after
     - Setup out of, before and after
     - Hold into, before and after
     - Hold out of, before and after
   * - slow
     - 0.174, 0.228
     - 0.391, 0.248
     - 1.196, 1.196
     - 0.561, 0.673
   * - fast
     - 3.395, 3.626
     - 6.233, 6.473
     - 0.409, 0.374
     - 0.088, 0.142

The remaining setup miss is the same path as before:

.. code-block:: text

   setup     -0.088      -0.088        1    -0.088  u_hub.u_phase.tile_idle$_DFF_PP0_/Q -> vtx_ready

Its data arrive 0.012 ns later than before (9.793 against 9.781 ns), but the
port budget counts from the mean clock arrival at the registers, and the
lanes' registers, which are most of them, are now clocked later on the kit's
slow rules. The reference of the output delay moved by 0.076 ns, so the
slack rose by 0.065 ns. The fast hold path is also the same
(``scan_in[15]`` to the scan input of ``u_axi_regs.s_axi_bvalid``). Its
data arrival fell by 0.194 ns, and its capture clock, through the top's
tree and the AXI clock divider, fell by 0.228 ns.

Clock arrival
-------------

``make clock-skew`` on the same inputs, func mode, ``core_clk``, register
clock pins, in ns from the clock edge. The figures before are those of the
r48 record, slow corner only.

.. list-table::
   :header-rows: 1

   * - Group
     - Slow min, max, mean
     - Slow mean less top, before and after
     - Fast min, max, mean
     - Fast mean less top
   * - top (17,738)
     - 5.082, 5.514, 5.278
     -
     - 1.813, 1.961, 1.886
     -
   * - u_lane0 (17,296)
     - 4.676, 5.022, 4.837
     - -0.537, -0.441
     - 1.688, 1.822, 1.763
     - -0.123
   * - u_lane1 (17,296)
     - 4.719, 5.065, 4.879
     - -0.488, -0.398
     - 1.694, 1.828, 1.769
     - -0.117
   * - u_lane2 (17,296)
     - 4.748, 5.093, 4.908
     - -0.460, -0.370
     - 1.701, 1.836, 1.776
     - -0.109
   * - u_lane3 (17,296)
     - 4.798, 5.143, 4.958
     - -0.411, -0.319
     - 1.720, 1.854, 1.795
     - -0.091

The skew over all 86,922 registers is 0.837 ns at the slow corner (0.938
before) and 0.273 ns at the fast corner. Every lane is still clocked early
against the top, by 0.32 to 0.44 ns at the slow corner.

Run times
---------

With two threads, each extraction took 8 to 9 s for the lane and 26 to
28 s for the top, and ``make extract`` took 1 min 48 s for all six. A flat
timing session took 48 to 54 s for both modes at one corner, and a clock
skew session 69 to 70 s. ``make flat-timing`` took 1 min 38 s to 1 min 47 s
in all, and ``make clock-skew`` 2 min 20 s.

Checks on bad inputs
--------------------

Each of these was run with ``make flat-timing`` and one changed input. The
session of the slow corner stopped with exit status 1 on each, and make
failed:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - ``FLAT_TOP_SPEF_slow`` set to the top's fast SPEF
     - ``6_final_fast.spef was extracted for the fast corner (rules.openrcx.sky130A.min.calibre), not for slow``
   * - ``FLAT_LANE_SPEF_slow`` set to the top's slow SPEF
     - ``6_final_slow.spef is no SPEF of smr_lane``
   * - ``FLAT_LANE_SPEF_slow`` set to the lane's SPEF from the flow
     - ``6_final.spef has no '// design' line, so its corner is unknown``
   * - the lane's slow SPEF without the net of ``clkbuf_2_0_0_clk``
     - ``parasitics func: 4 drivers on a clock network lack parasitics``

The last case also stopped ``make clock-skew``. A SPEF path with no file
behind it stops make before any session starts.

Not checked
-----------

This extraction reads 7.2% more capacitance and 3.3% less resistance than
sign-off's own extraction of the r38 lane at the slow corner, and 3.4% more
capacitance and 2.7% less resistance on the r48 top (1.4% and 2.1% at the
fast corner), summed over all nets. Its figures are therefore close to, not the same as, sign-off's.
The typical SPEF is written but not timed here. The lane's timing views are
still made from the flow's SPEF.
