r13: scan output gates and SRAM pin buffers
============================================

The routed top of r12 failed three things that its layout alone caused.
Flat timing failed only from the lanes' last chain flops into ``scan_out``
in functional mode (-0.806 ns at the 4.3 ns output budget). Sign-off found
36 nets that break the via4 antenna rule at SRAM input pins:

.. code-block:: text

   fail nets: 36 nets break an antenna rule: _055589_ on via4 at u_hub.u_shadow3.u_sram.u_macro/addr0[4] (ratio 10.67, at most 6.00), ...

The drivers of these nets stood on the far side of their SRAM, in the
narrow column between the two shadow columns or east of them, so the router
came over the macro on met5 and dropped onto the met4 pin. A pin's gate area
of 0.06 um2 gives any via4 cut a ratio of 10.67, and no diode fits beside a
pin inside the halo. Detailed routing of r12 had also been cut to 12
iterations and one antenna round.

Changes
-------

* Every ``scan_out`` port is driven through an AND gate with ``scan_mode``
  and a port buffer beside the port (``flow/scripts/scan_out_gate.tcl``).
* Before global routing, SRAM inputs get a buffer in the first row outside
  the halo (``flow/scripts/sram_pin_buffers.tcl``). In this run only the 558
  pins whose driver stood more than 40 um away got one.
* Detailed routing runs to the flow's limits again (64 iterations, three
  antenna rounds).

Results
-------

Flow figures of the routed top, slow corner for setup and fast for hold.
r13 was not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Setup WNS, TNS after global routing
     - -0.63 ns
     - -0.29 ns
   * - Setup WNS, TNS at the end
     - -0.333 ns, -7.13 ns (scan outputs worst)
     - -0.290 ns, -8.73 ns (105 endpoints, none a port)
   * - Hold WNS
     - +0.044 ns
     - +0.092 ns
   * - Router violations
     - 0 (12 iterations)
     - 0 (25 iterations and three antenna rounds, 1 h 41 min)
   * - Nets with antenna faults in the router's check
     - 45 (35 at SRAM pins)
     - 17 (5 at SRAM pins, 12 at lane pins)
   * - Standard cells without fill
     - 250,945
     - 255,815

The five SRAM nets left were pins whose driver had stood within 40 um at the
start of global routing, and which repair then drove from beside the macro
again. Every SRAM input now gets its buffer, kept from repair, with its short
net to the pin. The twelve lane nets break the met2 and met3 side-area rules
against the lane view's gate area of 0.06 um2, which lies below that of the
lane's real port buffers.

A post-route repair on this layout
----------------------------------

Sign-off of r12 also failed slew and capacitance behind the buffers and
diodes of antenna repair (``runs/r12_top_signoff.rst``). A first post-route
repair on r13 with the flow's margins (30% slew, 20% capacitance, 0.3 ns
setup) inserted 3,958 buffers, left 15,430 nets to route again, and detailed
routing stood at 93,470 violations after five iterations when it was
stopped. Without the margins it inserted 637 buffers and resized 434 cells
for the 863 slew and 2 capacitance violations, and left 1,986 nets to route
again. Its detailed routing started at 44,098 violations, all in the band
below the lanes, and stood at 5,052 after about 55 minutes on four threads,
when it was stopped.
