r15: the lane signed off again on its GDS view
==============================================

The top's whole sign-off of r12 failed lvs and levels on the lane:

.. code-block:: text

   error inside/smr_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   fail smr_lane: no run of its own has judged this GDS; see 'signoff help levels'

The lane's sign-off of r11 had judged a GDS view whose hash no longer
matched. The lane was built again with an unchanged configuration, and its
netlist, DEF and SPEF came out identical, but the view GDS carried new time
stamps in its header. ``flow/scripts/pin_shapes.py`` now writes it without
time stamps, so an unchanged lane gives the same file (checked by building
the lane twice and by writing the view twice).

``signoff run signoff/smr_lane.toml -j 6`` then passed whole on the new view
in 18 min 38 s (``runs/r15/smr_lane_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS smr_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Its figures equal those of r11 (setup +0.176 ns, hold +0.070 ns, 20.67 mW),
which the record check compared with ``runs/signoff.csv``.
