r05: top utilization over target again
======================================

r05 was the first build of everything from an empty build folder, the way
CI runs it. Both benches passed, the lane placed and passed its floorplan
check and early sign-off, and the top failed its floorplan check:

.. code-block:: text

   check_floorplan: FAIL utilization: 60.2% of 2305472 um2 free area (target 55%, within 5 points)
   check_floorplan: PASS scan_chains: 8 chains of 2050 2051 2051 2051 2051 2051 2051 599 flops (longest 2051)
   check_floorplan: 8 passed, 1 failed

Cause
-----

Two things the outline did not count. The rows under the lanes' halos (10 um
at their sides, 5.44 um at their north and south faces) and the row ends
shorter than 20 um are removed, so the free area came out 124,000 um2
smaller than the outline's 2,429,411 um2. The cells also grew more than in
r01: 1,388,610 um2 placed from 1,058,237 um2 of synthesized cells and scan
twins, 31% against 26%, with setup missed by 5.2 ns.

Fix
---

The outline now subtracts the lane row with its halos and channels, and
``CELL_GROWTH`` at the top is 1.31.

.. list-table::
   :header-rows: 1

   * - Top
     - r05
     - r06
   * - Front-end band and avenue
     - 250.24 um each
     - 282.88 um each
   * - Die
     - 2,913.64 x 3,462.56 um
     - 2,913.64 x 3,538.72 um
   * - Free area (rows)
     - 2,305,472 um2
     - 2,526,289 um2
   * - Placed utilization of the free area
     - 60.2%
     - 55.8%
   * - Setup slack at placement
     - -5.23 ns
     - -7.29 ns

The growth follows the setup miss, so the outline will be too large once the
front end meets timing, and it is to be derived again at RTL freeze. The
worse setup of r06 is the same front-end transform path (``vertex0`` to
``high1``), now with about 2.5 ns of buffered wire across the long front-end
band. CI took 829 s on this build with the lane already placed; the full
build from an empty folder in r05 took 876 s without the top's early
sign-off, which adds about 170 s.
