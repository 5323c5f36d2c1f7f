Mutants: first measurement of both benches
==========================================

Once both benches passed, the sign-off command's mutant check was run on each
level (``--only mutants``, 30 mutants drawn over all modules and 20 more in
control logic). Both levels missed the bar of 26 of 30 in the first draw.

.. code-block:: text

   smr_lane  fail all: 73.333 % (at least 85), 22 of 30 caught
   smr_top   fail all: 80 % (at least 85), 24 of 30 caught (1 set aside)

Cause
-----

The lane bench had no box with an odd left edge that the edges also cover,
no pass-2 depths that differ only in low bits, no planes that step across a
texel boundary between neighbours, no negative sun depths and no check of the
lane's intake rate. The top bench never ran the AXI port in scan mode, never
clamped a pass-2 sun depth above 65,535, never read port 1 of a shadow bank
for one particular pipe, and never ended pass 2 on a single lane's row.

Fix
---

New cases from ``tests/lane_cases.py`` and ``tests/top_cases.py``, whose
expected values come from the reference model, and new runs or checks in the
benches (``doc/verification.rst``). The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``smr_lane``, all
     - 22 of 30
     - 29 of 30
   * - ``smr_top``, all
     - 24 of 30
     - 27 of 30
   * - ``smr_top``, control
     - 15 of 20
     - 16 of 20

The survivors left are argued equivalent or out of reach from the ports in
``doc/verification.rst``; none was proved by the tool. Coverage was not run.
