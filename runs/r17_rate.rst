r17 to r22: the rate RTL on a new outline
=========================================

The rate changes (commit ``2b82215``) raise the workload to 5.044 fragments
a cycle and the lane from 36,645 to 53,434 cells, of which the 24-beat FIFO
takes most of the 9,550 new registers. At the old lane width of 514 um the
lane would have been 2.49 mm tall, and the old top 15.4 mm2 with under 20%
of its free area used. The lane row now spans the three bank columns (lanes
of 557 um, 2.29 mm tall), and the top is 2,298.62 x 5,431.84 um
(``doc/flow.rst``, Outline of the top).

Lane
----

The first whole sign-off of the new lane (r17) failed on two checks:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
     fail recovery/func/ss_100C_1v60: -0.31829 ns, rst_n to u_lookup.retire5$_DFF_PN0_/RESET_B
     fail setup/func/ss_100C_1v60: -0.39921 ns, u_fifo.head_data[355]$_DFF_P_/Q to u_setup.plane_a_start[17]$_DFF_P_/D
   FAIL  electrical   10 of 13 items passed
     fail port_buffers: 1 ports meet logic with no buffer or pad between: bcast_valid

The reset's budget of 5.4 ns left too little for a reset tree 2.3 mm tall,
although the top drives each lane's ``rst_n`` from a register of its own,
so it now has 2.5 ns outside the lane. The FIFO head register sat behind
its clock gate's own subtree, 1.7 ns after the setup registers it feeds,
so the tree is now bounded in skew, and setup repair keeps 0.15 ns. The
lane's port buffers are kept from repair after the placement resize.

With these (r18), sign-off passed every check it reached but two:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
     fail slew/func/ss_100C_1v60: 2 pins over; worst input404/A 1.507 ns (at most 1.5)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: bcast_valid
   FAIL  slack        41 of 42 items passed
     fail setup/func/ss_100C_1v60: -0.046365 ns, bcast_valid to u_fifo.stored[1]$_DFF_PN0_/D

The run was stopped before drc, lvs and levels, since the next layout was
on its way. The slew miss is the 933 um net from ``cfg_bias[10]`` to its
buffer, with an antenna diode on it, and timing-driven placement had put
two inverters in place of the buffer of ``bcast_valid``.

Three placements tried to mend the port buffers, each judged at placement:

.. list-table:: Placed lane, slow corner, ideal clocks
   :header-rows: 1

   * - Run
     - Port buffers
     - Setup WNS
   * - r18
     - kept after the placement resize
     - -0.46 ns
   * - r19
     - moved to their pins after global placement
     - -1.57 ns
   * - r20
     - inserted and kept before placement
     - -1.39 ns
   * - r21
     - as r20, and placement keeps none of its own buffers
     - -2.07 ns

A buffer at its pin puts the late ``bcast_valid`` (2.2 ns inside the lane)
behind a millimetre of wire to the FIFO control, so the lane keeps its
buffers by their logic, as in r18, and an input that placement left without
a buffer gets one back (83 in r22). The routed r22 then missed by 0.58 ns
on ``bcast_valid`` into ``u_fifo.stored``. That port and ``bcast_ready``
now share their 4.4 ns inside the lane as 2.7 ns and 1.7 ns, since
``bcast_ready`` leaves a register; the FIFO's count, stored count and
ready are formed ahead of the push (commits ``cb78085``, ``5401941``).

Top
---

The first placement on the three-column floorplan stopped in global
placement:

Global placement stopped with an error: the cells outside the regions came
to 102.953% of the area left to them (message paraphrased).

The regions barred the band and the avenue to the rest of the hub, which
then had only the strips between the banks. The hub but its bank
controllers is now held in the avenue. The next placement missed setup by
13.45 ns at ``tile_data[61]``, whose kept buf_1 stood far from its pin with
0.99 pF on the port net, so the top's port buffers now move to their pins
after global placement, and kept buffers are buf_4.

.. list-table:: Placed top, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - r14 (old floorplan)
     - r17
   * - Die
     - 3,013.46 x 4,305.76 um
     - 2,298.62 x 5,431.84 um
   * - Synthesized cells
     - 96,770
     - 97,712
   * - Setup WNS, TNS
     - -1.79 ns, -582 ns
     - -4.76 ns, -678 ns
   * - Hold WNS
     - +0.082 ns
     - +0.106 ns
   * - Utilization of the free area
     - 22.7%
     - 44.7%

The worst placed path of r17 runs from a lane's lookup queue head
(``u_hub.u_lookup.g_queue[0].head_data[11]``) through the arbiter to the
grant terms that each bank controller registers (``terms_q``), up to 2 mm
away in the top shadow row, with about 20 levels of logic. After the clock
tree the flow reads -3.44 ns. The queue is new with the rate changes, and
the path needs its conflict terms formed a cycle ahead, without changing the
7-cycle lookup schedule. The top was therefore not routed.

With the FIFO control held in a strip along the lane's south edge, the
placed lane of r24 read -0.10 ns, and +0.19 ns routed. Its whole sign-off
passed slack, drc, lvs, antenna and every other check but these:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
     fail slew/func/ss_100C_1v60: 2 pins over; worst output6647/X 2.213 ns (at most 1.512)
     fail capacitance/func/ss_100C_1v60: 2 pins over; worst output6647/X 531.3 fF (at most 353.4)
   FAIL  clocks       8 of 10 items passed
     fail slew/func/tt_025C_1v80: 174.63 ps (at most 150), u_fifo.head_copy[1]$_DFF_P_/CLK; 55 of 17272 pins over
   SIGNOFF FAIL

The two output buffers are those given back to ``scan_out[6]`` and
``scan_out[7]``, which stood by the chain ends 2 mm from their pins; a
restored output buffer now goes to its pin. The tree is now bounded in slew
at register pins as well (166 ps at the slow corner in r25).

The lane of r25 (commit ``1502e58``) passes the whole sign-off:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical
   SIGNOFF PASS smr_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   figures: synth_cells=53121 ... setup_slack_ns=0.06407 hold_slack_ns=0.0937

The equivalence check passes, but 769 of its 51,963 compare points (high
bits of the fragment pipes' partial products) rest on 20,000 random cycles
rather than a proof. The summary and the worst paths are in ``runs/r25/``.
