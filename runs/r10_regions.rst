r10: placed setup of the top, from -8.5 to -1.7 ns
==================================================

The top of r08 placed with setup missed by 8.53 ns. Its worst paths ran
inside the front end's transform, and the path report showed why: half the
arrival was buffered wire, with cells of one adder tree 2 mm apart.

.. code-block:: text

   u_front_end.u_transform.digit[2][1][3][1]$_DFF_P_/Q    (2490.9, 873.1)    0.722
   rebuffer17557/A                                       (2406.7, 1588.5)   1.624
   load_slew60577/A                                      (2168.4, 2643.8)   2.861
   _120012_/SUM                                          (2253.1, 3182.4)   6.696
   _153007_/COUT                                         (2569.1, 2132.5)   9.501
   u_front_end.u_transform.high_sum1[0][21]$_DFF_P_/D    (2898.0, 2399.0)  17.278

The front end holds about two thirds of the top's cells (69,776 of 99,501
when synthesized alone). The band below the lanes and the block below the
camera column were full, and the placer had spread the rest up the 26 um
strips beside the camera banks.

Steps
-----

Each step was a full placement of the top on a copy of the build, judged by
the placed slack and the worst paths. The figures are the flow's placed
setup slack at the slow corner, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Worst paths after the step
   * - r08
     - -8.53
     - -1,421
     - transform adder trees spread over 2 mm
   * - scan chains stitched after global placement instead of before
     - -8.55
     - -1,196
     - unchanged, so the chains were not the cause
   * - front end in a region through legalization
     - -12.1
     - 
     - transform fixed (-1.7); port buffers and repair buffers, which join
       no region, pushed out of the band (lane inputs -11 ns)
   * - region for global placement only, south port buffers in it
     - -3.30
     - -462
     - reset recovery across the die (-3.3), cycle counter (-3.05),
       transform (-1.7)
   * - reset pipeline in the hub, counter split, band 60% of the spare
       height
     - -2.57
     - -460
     - hub depth paths drawn into the corner above the camera column
   * - second region for the whole hub but the banks in the avenue
     - -3.54
     - -606
     - lane inputs: buffers that timing-driven placement kept had joined no
       region and stood on the lanes
   * - 30 um channel along the lanes' pin faces, no buffers kept by
       timing-driven placement, reset stages for the front end and lanes
     - -4.42
     - -824
     - bank controllers held out of the avenue and pushed to the east edge
       (SRAM address pins -4.4)
   * - avenue region for the depth paths only
     - -2.12
     - -851
     - plane products in the front end (-1.9); bank controllers still far
       from their SRAMs
   * - rows up to 10 um from the SRAMs instead of 40
     - -1.89
     - -764
     - plane products (-1.9), where one register of r fed five planes
   * - one copy of r for each plane, scan port buffers
     - -1.69
     - -556
     - shadow SRAM address pins (-1.69), plane r copies (-1.58), depth
       returns, lookup grants

Fixes kept
----------

* ``flow/scripts/regions.tcl`` holds the front end, AXI registers, control,
  clock and reset unit and the south port buffers in the band and the block
  below the camera column, and the hub's depth paths in the avenue, during
  global placement only. ``flow/scripts/regions_end.tcl`` removes both
  before the scan chains are stitched, so repair and legalization are free.
* A 30 um channel stays free along the lanes' pin faces for the buffers of
  the broadcast and lookup buses, and timing-driven placement keeps no
  buffers (``GPL_KEEP_OVERFLOW`` 0).
* Rows come to within 10 um of each SRAM. The strips between the banks then
  hold 86 um of rows instead of 26, for the bank controllers.
* RTL: reset pipeline stages (``smr_reset_pipe``) for the front end, each
  lane and the hub, the render cycle counter in two halves, and one copy of
  the area reciprocal for each plane.

The band's share of the spare height went from 0.5 to 0.6, and the die
stayed at 2,913.64 x 3,530.56 um.

Not reached
-----------

The issue's bar of -0.48 ns placed is not met at the top: -1.69 ns remains,
on paths from the bank controllers to the shadow SRAMs' address pins, on the
plane copies of r (scan flops with enable, whose setup is 0.95 ns), on the
depth returns and on the lookup grants. The clock tree and timing repair
follow in r12. The lane places at +0.21 ns and routes at +0.11 ns (r09).
