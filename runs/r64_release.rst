Run r64: release 1.0
====================

Release 1.0 is commit ``6e87999``. Its layout flow is r58's, and the run
repeats the lane of r54 and the top of r58 figure for figure: the same
placed setup (+0.410 ns), the same 8 router markers at the keep-out's
edge, the same post-route repair result (+0.009 ns setup, +0.055 ns hold,
222 slew pins on the flow's extraction) and the same flat timing.

From a clean checkout, ``make signoff SIGNOFF_FLAGS=--release`` ran for 118
minutes. The lane passed the sign-off command with the release bars, with
every recorded figure equal to ``runs/signoff.csv``. The top failed it on
routing, antenna, slack, clocks, electrical, the die-area goal and the
record, with DRC and LVS clean, which r58 had not judged. Their pending
rows were removed. The project's checks gave:

.. list-table::
   :header-rows: 1

   * - Line
     - Verdict
   * - floorplan check
     - lane PASS, top OPEN on die area and utilization
   * - flat timing
     - FAIL, setup -0.193 ns (func, slow, 14 endpoints), hold -0.001 ns
       (func, fast) and -0.000 ns (shift, fast)
   * - clock skew
     - FAIL, lanes 0 and 1 at +0.237 and +0.247 ns (slow, budget 0.15 ns)
       and +0.106 and +0.110 ns (fast, budget 0.07 ns)
   * - lookup latency, scan flush, reset check, equivalence
     - PASS

``make handoff`` then built all 24 views from the same build, and
``doc/integration_figures.rst`` was generated from them. CI passed from a
clean clone of the same commit in 957 s, with the release run beside it.

The reports are excerpted in ``runs/r64``. Nothing of the run was left
unchecked, but every figure with an SRAM path rests on the SRAM's
typical-only model and is an estimate.
