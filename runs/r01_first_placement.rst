r01: first placement of both levels
===================================

Both levels were synthesized from the first complete RTL and placed at
9.524 ns without scan. The outline of each level came from its synthesized
cell area, with the scan twins' area added, at the target utilization.

The lane placed at 55.7% of its core and missed setup by 0.28 ns. The top
placed, but the floorplan check failed on utilization:

.. code-block:: text

   check_floorplan: FAIL utilization: 66.3% of 1822418 um2 free area (target 55%, within 5 points)
   check_floorplan: PASS keepout_cells: 0 cells or rows in the keep-out
   check_floorplan: PASS macro_orientation: 8 shadow, 4 camera, 4 lanes; 0 faults
   check_floorplan: PASS channels: lane channels 20.7 19.78 19.78 um in 1 row (at most 25 um)
   check_floorplan: 7 passed, 1 failed

Cause
-----

The top's cells grew from 970,792 um2 at the floorplan to 1,207,840 um2
after placement. Timing-driven global placement and repair added the
difference while setup was missed by 2.3 ns, the worst path being in the
front end's plane setup (``first_span`` to ``gradient_high``). The outline
had no room for that growth, and it had no room for the scan twins either,
which were not yet swapped in.

Fix
---

The outline now sizes each level for the area expected after placement:
synthesized cells plus scan twins, times a growth factor measured here
(``CELL_GROWTH``, 1.26 at the top and 1.05 in the lane).

.. list-table::
   :header-rows: 1

   * - Top
     - r01
     - r02
   * - Die
     - 2,913.64 x 3,236.80 um
     - 2,913.64 x 3,459.84 um
   * - Front-end band and avenue
     - 174.08 um each
     - 252.96 um each
   * - Free area (rows)
     - 1,822,418 um2
     - 2,314,890 um2
   * - Placed utilization of the free area
     - 66.3%
     - 54.0%

In the run table, slack is the placed design's at the slow corner with OCV
and ideal clocks, overflow is the global placer's final density overflow
(no global routing was run), and area and cells count standard cells and
taps.

Setup at the top got worse in r02 (-4.97 ns), on a new transform stage in
the RTL, not on the floorplan. No clock tree, routing or sign-off timing was
run.
