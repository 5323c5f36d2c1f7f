r12: routing the top
====================

The top of r10 took its clock tree and timing repair (setup +0.09 ns and hold
+0.10 ns in the flow after repair), then stopped at the start of global
routing:

The router's pin access step found no access point on 806 SRAM pins, the
first of them u_hub.u_shadow1.u_sram.u_macro/dout0[2], and stopped with an
error (message paraphrased).

Cause
-----

Every signal pin of the eight rotated shadow banks (orientations W and FW,
four each) had no access. The SRAM's pins are met4 stubs, 0.38 x 1.06 um, on
its long edges, with met3 obstruction under them. Unrotated, a stub runs
along the met4 tracks and is left on met4 straight out of the macro.
Rotated by 90 degrees it runs across the met4 tracks, a via down lands in
the met3 obstruction, and a via up does not fit, so the router has no way
in. Moving the rotated banks by a fraction of a met3 pitch, to put each
stub's centre on a track, changed nothing (806 pins again).

Fix
---

The shadow banks stand unrotated in two columns of four rows, mirrored in
pairs like the camera column (``flow/scripts/macros.tcl``). The die grew in
height for the four rows, and the supply vias that the rotated banks needed
(``pdn_banks.tcl``) went. Pin access then found every pin
(``#stdCellPinNoAp = 0``).

Congestion
----------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Global routing
     - Change that followed
   * - unrotated banks, front-end band 340 um
     - 2,416 nets across the band under one lane, 1,378 tracks (the global router's congestion report);
       12% of the die over 100%, up to 298% at the lanes' south pins
     - band 540 um; lighter layer derating at the top (met1 0.5, met2 0.4,
       met3 0.15, met4 0.1, met5 0.1); the lane keeps its own
   * - band 540 um
     - 4,605 nets across the edge of the hub area east of the lanes, 4,101
       tracks; up to 260% in the 45 um gap between the lane row and the
       camera column
     - a 100 um channel east of the lanes; placement density 0.55
   * - channel 100 um, density 0.55
     - finished; 8% of the die above 100%, up to 150%, no edge short of
       tracks; setup -0.63 ns after the incremental repair, 83 nets with
       antenna faults left for detailed routing
     - detailed routing

Detailed routing
----------------

A first detailed routing of this layout, which ran to the flow's limit of 64
iterations and three rounds of antenna repair, went from 4,355 violations to
1,045 in seven iterations, then stayed between 640 and 890 up to the 16th,
and reached one violation by about the 24th (47 minutes). Its antenna
repair then found 3,195 antenna violations, and the rerouting after the
first round stood at 634 violations when the run was stopped. The limits
of at most 12 iterations and one antenna round
(``DETAILED_ROUTE_END_ITERATION``, ``MAX_REPAIR_ANTENNAS_ITER_DRT`` in
``flow/smr_top/config.mk``) had been set to keep time for the records,
before the first run's later iterations were read, and the layout of this
record comes from a second run with them. Its violations are therefore many
more than the first run reached. The next run should go back to the flow's
limit of 64 iterations, which the first run shows to converge.

The second run ended its 12 iterations with 459 violations; its antenna
round found 3,203 antenna violations, inserted diodes and rerouted, and
detailed routing then closed with none.

0 violations after detailed routing; the antenna repair could not repair 45
nets, _055589_ among them, all of which lead into blocks, and the antenna
check found the same 45 nets (log lines paraphrased).

.. list-table:: Top after routing (flow figures, slow corner for setup, fast for hold)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS
     - -0.333 ns, -7.13 ns
   * - Hold WNS
     - +0.044 ns
   * - Router violations
     - 0
   * - Nets with antenna violations
     - 45, all into lane or SRAM pins, where no diode found room
   * - Cells (without fill), area
     - 250,945, 1,681,780 um2
   * - Die
     - 3,013.82 x 4,304.64 um

The antenna nets end at pins of the lanes and SRAMs, whose views carry a
gate area of 0.06 um2; the repair needs rows near those pins, which the
halos and the lane's pin channel keep free. Sign-off's own figures for this
layout are in ``runs/r12/``.

Sign-off
--------

``signoff run signoff/smr_top.toml`` was started on this layout and had not
finished when the records were written; the checks that had reported are
in ``runs/r12/smr_top_signoff.txt``. Lock, design, bench, coverage,
equivalence, placement, crossings, gate-level simulation and mutants
passed, and size stayed open on its listed cell count. Two checks failed:

.. code-block:: text

   fail unread_input: 71 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
   fail nets: 36 nets break an antenna rule: _055589_ on via4 at u_hub.u_shadow3.u_sram.u_macro/addr0[4] (ratio 10.67, at most 6.00), ...

The unread inputs and the constant AXI responses are what the interface
specifies, and ``signoff/smr_top.toml`` now lists them under ``[[allow]]``
with the reasons. The antenna faults are the nets into SRAM and lane pins
that the router's repair could not reach (45 in its own count, 36 in
sign-off's). Timing, routing, power, IR drop, DRC and LVS of the top were
not reached in this session.
