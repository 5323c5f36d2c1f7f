r03: scan swap and stitching
============================

r03 added the scan swap after the floorplan and the stitching after the
first global placement. Every flop became its scan twin, 7,640 in the lane
and 14,955 at the top. The lane's four chains came out even (1,910 flops
each) and the lane still placed at 60.7% of its core.

At the top the stitcher is meant to put the flops on the divided AXI clock
on chains of their own, so that no shift path runs between the core clock's
tree and the branch behind the test clock multiplexer. It found only 7 such
flops:

.. code-block:: text

   scan_stitch: 14955 flops, 7 on axi_clk, chains 0,1,2,3,4,5,6,7
   scan_stitch: chain 7, 7 flops

Cause
-----

The stitcher asked the timer for the registers of ``axi_clk``. Most AXI
registers sit behind clock gates, and the timer's answer at that stage left
them out, so 592 AXI flops were spread over the core clock's chains.

Fix
---

The stitcher now finds the AXI domain in the netlist: it follows the output
of the test clock multiplexer through buffers and clock gates to the
registers' clock pins. r04 found all 599 AXI flops and placed them on chain
7. The floorplan check traces every chain from ``scan_out[k]`` back to
``scan_in[k]``:

.. code-block:: text

   check_floorplan: PASS scan_chains: 8 chains of 2050 2051 2051 2051 2051 2051 2051 599 flops (longest 2051)
   check_floorplan: 9 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Top
     - r03
     - r04
   * - Flops on the AXI chain
     - 7
     - 599
   * - Setup slack at placement
     - -7.81 ns
     - -4.56 ns
   * - Placed utilization of the free area
     - not checked
     - 58.5%

The check was also run once on a copy of the r04 layout with three faults
put in by hand (a flop moved into the keep-out, shadow bank 2 set to R0,
lane 3 moved 30 um east). It failed on exactly those three:

.. code-block:: text

   check_floorplan: FAIL keepout_cells: 1 cells or rows in the keep-out {u_clock_reset.u_axi_reset_sync.first_q$_DFF_P_}
   check_floorplan: FAIL macro_orientation: 8 shadow, 4 camera, 4 lanes; 1 faults {u_hub.u_shadow2.u_sram.u_macro R0}
   check_floorplan: FAIL channels: lane channels 20.7 19.78 49.78 um in 1 row (at most 25 um)
   check_floorplan: 6 passed, 3 failed

Shift timing was not run in the flow; the functional constraints leave
``scan_en`` free, so the shift paths were timed and repaired at 9.524 ns.
