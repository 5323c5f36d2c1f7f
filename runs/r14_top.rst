r14: the frozen RTL on the top
==============================

r14 lays out the top on the frozen RTL (commit ``29f0a7b``) with the flow of
commit ``4a2a3aa``: the retimed front end, six copies of ``pass_two``, a
buffer beside every SRAM input, the port buffers kept from repair, a setup
margin of 0.3 ns and slew and capacitance margins of 30% and 20%.

A first attempt stopped in placement, since the port-buffer hook also kept
the supply nets from repair (the database refused the change on VSS). A second one kept the nets
between ports and their buffers as well; the net from ``scan_in[11]`` to its
buffer by the chain's first flop then crossed the die at 0.88 pF and missed
setup by 0.94 ns after the clock tree, and repair stopped short on the front
end's reciprocal paths (-0.59 ns). Only the buffers are kept now.

Placement
---------

.. list-table:: Placed top, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - r12
     - r14
   * - Synthesized cells, registers
     - 99,501, 15,759
     - 96,770, 17,310
   * - Setup WNS, TNS
     - -2.76 ns, -1,170 ns
     - -1.79 ns, -582 ns
   * - Hold WNS
     - +0.092 ns
     - +0.082 ns
   * - Utilization of the rows outside the blocks
     - 22.1%
     - 22.7%

The front end's adder trees no longer lead. The worst placed paths are the
transform's last carry row into ``vertex_data`` (-1.79 ns), the plane
setup's scaled products (-1.67 ns), the hub's lookup grant (-1.51 ns) and
the setup's reciprocal (-1.46 ns), each with 2 to 3 ns of buffers on long
nets across the front-end band. The placed target of -0.48 ns is still
missed.

After the clock tree and repair the flow reads -0.26 ns setup and +0.10 ns
hold, and -0.59 ns and +0.011 ns after global routing. Sign-off's RTL check
on the placed netlist passes the register items with the ``[[retimed]]``
list, and ``make equiv`` proves the placed netlist equal to the RTL in 47 s.
The same check fails on 189 loops through the scan outputs' nets, whose
names the gate hook of this run moved to the chain's end; the hook keeps
them at the port since commit ``bb307aa``.

Routing
-------

Detailed routing reached 0 violations in 52 minutes, after converging last
in the band below the lanes' south pins, as r13 did. Eight nets keep
antenna faults, all into lane pins; no SRAM pin has one, against 35 in r12
and 5 in r13. On the extracted routes the flow reads setup -0.43 ns and
hold +0.06 ns, with 861 slew and 103 capacitance violations behind the
antenna repair's cells.

The post-route repair (``flow/scripts/eco.tcl``) then found those
violations, changed 1,642 nets and routed them again, but its detailed
routing ended with 5,271 violations, again in the band below the lanes, and
the final extraction stopped with an error on 2,945 faults of the layout
and kept no parasitics (message paraphrased).

The repair was therefore run only when ``ECO_smr_top`` named it, and r14 did
not reach GDS or sign-off. The band below the lanes, where the broadcast
buses meet the lanes' pins, is the cause to work on next.
