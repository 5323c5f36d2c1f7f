Runs r52 to r54: the front-end band and the broadcast copies
============================================================

After r51 the spine was clear, and global routing overflowed along the
front-end band's west edge, where the lanes' setup faces stand: every bit
of the broadcast register drove pins on all four lanes over 2.7 mm of that
edge. Runs r52 to r54 keep the column layout of r51 and change what stands
in the band.

* r52 takes in the RTL change that gives each lane its own copy of the
  broadcast register (the reason is the slew report of r48), with the
  copies left to the placer, on the outline of r51 (spine 550 um, band
  520 um, 14.76 mm2).
* r53 holds each copy in a strip of 120 um beside its lane, and moves the
  front end's head (the vertex intake, the transform and the AXI
  registers, with the vertex and AXI ports) into the spine's south part,
  which r51 and r52 left empty.
* r54 takes the head back into the band, lets each copy take the band's
  whole width beside its lane, and shares the width out again: a spine of
  450 um and a band of 600 um (14.68 mm2). The scan ports now stand below
  the flops of their own chains, and no port stands below the lanes.

.. list-table:: Placement and global routing
   :header-rows: 1

   * - Run
     - Die
     - Placed setup
     - Global routing
     - Worst spot
   * - r52
     - 4,100.44 x 3,598.56 um, 14.76 mm2
     - +0.289 ns
     - overflow 101,488
     - band's west edge at the middle of the lane column, about 3,000
       nets across the edge of a box round lanes 1 and 2 and the band
       against 2,500 tracks
   * - r53
     - 4,100.44 x 3,598.56 um, 14.76 mm2
     - +0.603 ns
     - overflow 154,529
     - band's west edge by lane 0: the head's nets to the band crossed the
       lanes on met5, about 3,600 nets against 2,700 tracks
   * - r54
     - 4,080.66 x 3,598.56 um, 14.68 mm2
     - -0.061 ns
     - routed; detailed routing with no violation
     - spine at 135% during global routing, cleared by its later passes

On r52 the copies were left free, and the placer spread each copy over the
band (copy 0's registers from x 26 to 1,442 um on a trial run), so the
lanes' faces stayed crowded. On r53 the strips of 120 um took the next
beat's wires to all four copies, and the head's wires to the band used up
the met5 tracks over the lanes. r54 routes: global routing ends without
overflow, detailed routing without violations, and no antenna violation
is left after the diode rounds.
