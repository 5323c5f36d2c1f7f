Runs r59 to r63: the keep-out's edge, layers of long nets and lane clocks
========================================================================

The routed top of r58 left three kinds of miss that the post-route repair
does not reach. Its 8 router markers were all spacing from the band's nets
to the keep-out's met1 to met3 obstruction, whose edge the rows reached. Of
its 265 pins over the slew limit at sign-off, 67 nets ran 1.3 to 1.6 mm
from the spine to the front-end band along the channels between the lanes,
almost all on met1 (``net190317``: 1,603 um of met1, 54 um of met2), and
the next beat's nets to the broadcast copies ran up the band on met1 and
met2. Its 33 antenna nets were mostly SRAM address pins on the banks' side
faces, reached from a buffer in the nearest row up to 200 um away on met4
(``sram_pin_net_150``: 186 um of met4, side-area ratio 4,988 against 2,956
with a diode). Flat timing had lanes 0 and 1 clocked 0.24 ns after the
top's mean.

Changes and trials
------------------

* r59 stopped the rows 10 um short of the keep-out, held nets longer than
  700 um (1,528 nets) to met3 to met5 and the 684 SRAM pin nets to met1 to
  met3 before global routing, and trimmed the lane clock pins on the
  extracted routes toward the mean of the lane view's minimum and maximum
  clock tree paths (3.06 ns).
* r60 held only the nets longer than 1,000 um (296 nets), with the SRAM pin
  nets as on r59, and placed the lanes' registers by the view's maximum
  clock tree path at the pin's slew.
* r61 held only the SRAM pin nets.
* r62 held no net to layers, and kept the keep-out's margin and the lane
  clock changes of r60. It was the first release build, stopped after its
  layout.
* r63 was r62 with the reset synchronizers' test-mode multiplexers moved
  beside the synchronizers, the second release build, stopped in detailed
  routing.

Results
-------

.. list-table:: Routed top, flow's extraction with the kit's slow rules
   :header-rows: 1

   * - Run
     - Detailed routing
     - Markers
     - Antenna nets
     - Setup
     - Hold
     - Slew pins
   * - r58
     - 268 s, from 72,686 violations
     - 8
     - 50
     - +0.009 ns
     - +0.055 ns
     - 222
   * - r59
     - 1,642 s, from 411,733 violations
     - 0
     - 1
     - -0.498 ns
     - +0.054 ns
     - 773
   * - r60
     - stopped after 1,860 s, from 316,886 violations
     - 
     - 
     - 
     - 
     - 
   * - r61
     - 1,790 s, from 86,438 violations
     - 0
     - 1
     - -2.73 ns
     - +0.01 ns
     - 510
   * - r62
     - 648 s, from 90,071 violations
     - 0
     - 0
     - -2.95 ns
     - +0.08 ns
     - 230
   * - r63
     - stopped after 20 minutes, near 700 violations from its 14th
       iteration on
     - 
     - 
     - 
     - 
     - 

From r59 on, with the rows 10 um short of the keep-out, detailed routing
left no marker, and at most one antenna net after its diode rounds, with
or without the holds (r62 held none). Holding the long nets to met3 to met5
made detailed routing start from four to six times the violations of r58,
and holding the SRAM pin nets alone (r61) nearly tripled its time against
r62, which held none. Neither fits the CI time of the flow. On r59 the
held long nets crowded the spine's met4, where most of its 773 slew pins
stand (``rebuffer206419``, 13 loads across the spine at 2.1 ns), and
sign-off of its slack, electrical and clock groups read setup -0.640 ns
(``tile_ready`` to the read-out's clock gate, 261 endpoints), recovery
-0.275 ns on the hub's reset stage, 821 slew pins at the slow corner and
port skew 0.767 ns. Flat timing of r59 found its lanes 0.345 to 0.446 ns
after the top's mean: the trim aimed at 3.06 ns of lane insertion where
the lanes' registers stood 3.45 to 3.47 ns after their pins, which the
view's maximum clock tree path at the pin's slew (0.58 to 0.71 ns behind
the delay cells chosen there) gives within 0.03 ns. r60 was stopped in
its detailed routing's antenna rounds.

r61 and r62 share r59's placement, and their worst path was the core
reset's recovery path to lane 0's reset stage: from the synchronizer at
(3,513, 14) um up the band to its test-mode multiplexer at (3,508, 3,188)
um, where global placement had put it, and down again to (3,518, 430) um,
through 40 buffers (-2.73 ns on r61, -2.95 ns on r62; r59 -0.43 ns through
25). r63 moved both multiplexers beside their synchronizers with the
synchronizers themselves (commit ``194d76a``).

r63 placed at -0.025 ns (r58: +0.410 ns) and read -0.51 ns after the tree
and -1.99 ns at global routing, with the spine's middle at 149% of what
detailed routing can fill near (1,504, 1,656) um. Detailed routing's
violations stayed between 550 and 850 from its 14th iteration, most of
them shorts and spacing in the spine between y = 1,600 and 2,000 um, and
the build was stopped after 20 minutes of it.

Each of these changes gave global placement another start, and none of
the starts came out as well as r58's, whose placement read +0.410 ns and
whose tightest spot was 138% at the band's corner. Each change was run
once, so the release returns to r58's layout flow, with its 8 markers at
the keep-out's edge and its antenna nets at the banks' side faces still
open. The keep-out's margin (commit ``3cb6531``), the lane clock model
fitted to flat timing and the trim on the routes (``49de1e1``,
``91cb3ea``) and the reset multiplexers beside their synchronizers
(``194d76a``) stay in the history for the next outline work. Each needs a
placement whose spine is no more crowded than r58's.

Not run: a whole sign-off of r59, r60 or r61; r59 had sign-off's slack,
electrical and clock groups only.
