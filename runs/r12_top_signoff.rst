r12: whole sign-off of the routed top
=====================================

``signoff run signoff/smr_top.toml -j 6`` ran whole on the routed top of
r12 (``runs/r12_top_routing.rst``) in 3 h 25 min, both modes and all three
corners. Its status lines and failed items are in
``runs/r12/smr_top_signoff.txt``. Twenty checks passed, among them bench,
coverage, equivalence, crossings, gate-level simulation, mutants,
placement, grid, power (290.1 mW), IR drop (0.07%), routing and every hold
check (+0.027 ns). The verdict is FAIL.

During the run, RTL edits of the next commits were made in the same
checkout, and the rtl and mutants checks ran after the first of them. Both
were run again from a clean checkout of the r12 RTL, with the same result
(rtl failed on 762 registers, mutants passed at 27 of 30 and 16 of 20).

.. list-table:: Failed checks
   :header-rows: 1

   * - Check
     - Report
     - Cause
     - Fix
   * - rtl
     - 762 of 15,755 registers' next states differ from the RTL
     - synthesis joins registers that are equal from reset on, and arrays
       indexed from 3 or 2 were paired with the wrong bits
     - arrays indexed from 0; ``[[retimed]]`` for the rest, which
       ``make equiv`` proves (r14)
   * - antenna
     - 36 nets on via4 at SRAM pins, ratio 10.67 against 6
     - long nets reached the pins over the macros on met5
     - a buffer beside every SRAM input (r13, r14)
   * - electrical
     - 1,208 pins over the 0.75 ns slew limit, 9 drivers over their
       capacitance, 27 input ports without a buffer
     - antenna repair after the last timing repair; repair removed port
       buffers
     - post-route repair (``flow/scripts/eco.tcl``); port buffers kept
       from repair (r14)
   * - slack
     - setup -0.568 ns, 210 endpoints, from ``pass_two`` into the depth
       paths; output setup -0.113 ns at ``scan_out``
     - 1.8 ns of inverter tree behind one phase register; functional
       paths into the scan outputs
     - six copies of ``pass_two``; scan outputs gated with ``scan_mode``
       (r13, r14)
   * - clocks
     - port skew 0.637 ns against 0.5 (one register); clock slew 163 ps
       against 150 at the typical corner (21 pins)
     - the tree's leaf buffers in the front-end band
     - open
   * - drc
     - two met4 holes below 0.2 um2 (m4.7), at (807.03, 3489.62) and
       (1605.30, 723.74)
     - not yet examined
     - open
   * - lvs, levels
     - nothing shows that the lane's GDS is clean
     - the lane's view was written again after its sign-off, with new time
       stamps in the file
     - the view is written without time stamps, and the lane signed off
       again on it (r15); ``--only lvs,levels`` on r12 then passed both
   * - record
     - ``runs/signoff.csv`` has no row for the top
     - the top has not had a passing run to record
     - open

The top's cell count (100,320 by sign-off's count, 90,000 allowed) and the
rate goal (3.374 fragments a cycle against 5.0) stay open, as
``signoff/pending`` lists them.
