r11: lane sign-off
==================

The routed lane of commit ``20e1f05`` passed the sign-off command whole, in
both modes and at the slow, typical and fast corners (``signoff run
signoff/smr_lane.toml -j 4 --record``, 20.5 minutes). The verdict and check
lines are in ``runs/r11/smr_lane_signoff.txt``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 602 s
   PASS  drc          3 of 3 items passed, 924 s
   PASS  lvs          8 of 8 items passed, 591 s
   PASS  mutants      2 of 2 items passed, 1029 s
   SIGNOFF PASS smr_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

First run
---------

The first whole run, on the lane of the same day before ``d793cc7``, failed
two checks:

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3], scan_in[4], scan_in[5]
   fail setup/func/ss_100C_1v60: -0.26535 ns (at least 0), bcast_valid to u_fifo.g_entry[0].u_gate.u_cell/GATE

The scan inputs were connected after the flow had buffered the ports, so
the stitch script now puts a buffer on each scan port. The broadcast
handshake leaves the lane 2.2 ns, and ``bcast_valid`` reached the queue's
entry clock gates, whose clock arrives before the registers' clock. The
free entry now loads whenever the queue has room, and ``bcast_valid`` only
counts it in.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - r11
   * - Setup slack, slow corner (ns)
     - -0.265
     - +0.176
   * - Hold slack, fast corner (ns)
     - +0.081
     - +0.070
   * - Ports without a buffer
     - 4
     - 0
   * - Clock latency, slow corner (ns)
     -
     - 2.92, skew 0.27, port skew 0.13
   * - Power on the reference tile, typical (mW)
     - 20.3
     - 20.7
   * - Static IR drop
     -
     - 0.011% (0.19 mV), limit 1%
   * - Lines and branches covered
     - 
     - 100%, 100%
   * - Mutants caught
     -
     - 29 of 30, control 20 of 20

The IR drop is that of the lane's own grid, fed at its met4 supply pins; the
top's drop is judged in its own run.
