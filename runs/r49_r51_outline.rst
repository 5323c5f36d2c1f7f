Runs r49 to r51: the top's outline at RTL freeze
================================================

The specification fixes the top's outline at RTL freeze to at most 12.6 mm2
with a width over height of 0.87 to 1.15, and asks for 55% of the free
area. The outline of r48 (15.72 mm2, 0.549, 24.6% of the free area as the
specification measures it) stacked four banks in each of three columns
above a row of lanes, so the upper banks' wires climbed in channels free
of rows. Runs r49 to r51 replace it with the layout of the plan's section
"Outline at RTL freeze": two columns of six banks whose strips run east
into a hub spine, the four lanes in one column east of the spine with
their crossbar faces west, and the front-end band east of the lanes with
the keep-out in its corner. Each run was judged at placement and global
routing; none went on to detailed routing.

The three attempts differ in how the width is shared out:

* r49 sizes the die to the specification's 12.6 mm2 with the lane of
  847 um (1,510.18 x 845.92 um). What the banks, lanes and halos leave is
  a spine of 100 um and a band of 477 um.
* r50 follows the review of the outline and the congestion of r49: the
  spine goes to 300 um, the band to 600 um, the gap between the bank
  columns to 30 um beyond the halos, and the strips are shared out by the
  SRAM's pin counts (87 signal pins by the port 0 face, 36 by the port 1
  face), with the edge strips taking port 1 faces.
* r51 widens the spine to 550 um from the overflow of r50 and makes the
  lane taller (880 um, 1,454.06 x 878.56 um) to keep the aspect within
  1.15, with a band of 520 um.

.. list-table:: Placement and global routing
   :header-rows: 1

   * - Run
     - Die
     - Aspect
     - Free area used (placed)
     - Placed setup
     - Global routing
   * - r48
     - 2,938.94 x 5,350.24 um, 15.72 mm2
     - 0.549
     - 24.6%
     - +0.673 ns
     - routed
   * - r49
     - 3,633.54 x 3,468.00 um, 12.60 mm2
     - 1.048
     - 50.2%
     - -0.853 ns
     - overflow 373,296 (met2 at 101%), 27% of the die over capacity
   * - r50
     - 3,986.82 x 3,468.00 um, 13.83 mm2
     - 1.150
     - 34.8%
     - -0.108 ns
     - overflow 181,133, 17% of the die over capacity
   * - r51
     - 4,100.44 x 3,598.56 um, 14.76 mm2
     - 1.139
     - 28.6%
     - -1.243 ns
     - overflow 83,080, 9.5% of the die over capacity

On r49 global routing found about 5,300 nets that had to cross a
horizontal cut through the middle of the die, east of the outer bank
column, against about 3,200 tracks; the worst spot lay in the spine at
(1,463, 1,021) um at 18 times its capacity. A lane and an SRAM block met1
to met4 and met5 runs east to west, so every north-to-south wire of the
crossbar must run in the spine, in the gap between the bank columns or in
the band, and the spine of 100 um has about 360 vertical tracks against
the 560 or more nets that the crossbar needs across its middle (the review
of the outline, row 17 of ``doc/design_review.rst``).

On r50 the strips were clear, and the overflow sat in the spine's middle,
where the lookup arbiter gathers the requests of all four lanes and the
returns of all eight shadow banks: about 3,200 nets had to leave a box of
520 x 720 um round it against 2,200 tracks.

On r51 the spine was clear. The overflow moved to the front-end band's
west edge along the lanes' setup faces, from the die's south edge to the
third lane: about 1,800 nets had to cross the edge of the band's lower
half against about 1,500 tracks. Each bit of the broadcast register drove
pins on all four lanes along 2.7 mm of that edge, and the south ports and
the scan ports below the lanes crowd its south end.

The die area and utilization targets are missed by all three attempts,
since the spine and the band that routing needs come on top of the blocks'
own width: the lane column, the bank block and its halos take 3,147 um of
a square die's 3,550 um. The outline of r51 goes on to closure with the
changes of r52 (``runs/r52_top.rst``), and the die area, aspect and
utilization stay in ``signoff/pending`` with the figures above.
