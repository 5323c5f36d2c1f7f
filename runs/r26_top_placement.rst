r26 to r31: top placement on the three-column outline
=====================================================

The retimed arbiter (grant terms formed a cycle ahead) brought the placed
top from -4.76 ns (r17) to -3.71 ns (r26), but the worst paths were then
wires, not logic:

.. code-block:: text

   -3.71  rst_n to the reset pipes' test-mode multiplexers (5 ns bound, 8.7 ns of wire)
   -2.30  scan_in[14] to its first flop, 5 mm away at the top of the die
   -2.11  u_shadow0 grant terms to its SRAM's addr0[7], 3.4 ns of it in buffers
   -1.34  tile_data[42] to its pin, 2.2 mm from the read-out

Every bank controller sat in the open rows beside the keep-out, up to
1.5 mm from its bank. The macro placer leaves soft blockages over the halos
and over the strips between the banks, which global placement keeps out
of, and the controllers, which share their request buses, went together to
the largest free area left. The placement hook now removes those
blockages and holds each bank controller, with the logic in front of its
SRAM's pins, in the rows round its own bank; cells that no unit claims join
the region of most of their neighbours. A region must hold whole rows: the
first fences, cut at half a halo beside each bank, failed with
the placer's error for a region without whole rows, and so did row-by-row fences while the soft blockages stood.

The tile pins now lie on the east edge beside the avenue, the top's scan
chains run up and down columns with their ports at the column's foot, the
lanes' reset stages move below the lanes' ``rst_n`` pins after global
placement, and the reset pins' 5 ns bound covers only the synchronizers'
first stages, since case analysis holds the bypass multiplexers off in
functional mode and the shift constraints time them.

The remaining misses were logic, and each had a register that drove a
whole word through a chain of repair buffers: the strip's order and slot
selects, the intake's read pointer, and the reciprocal's offset, which fed
both of its products. Each now has copies for groups of bits. The bank's
lookup selects are formed beside the grant, since a lead lane is always
granted and its main word follows from the registered words alone. The
front end's reciprocals take a gated clock instead of enable flops.

Last, the top's placement hook runs setup repair with ideal clocks before
detailed placement, with the settings of the repair behind the tree.

.. list-table:: Placed top, slow corner, ideal clocks (flow figures)
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Cells
   * - r26
     - arbiter retimed
     - -3.71
     - -264
     - 98,378
   * - r27
     - bank regions, pins, scan columns, reset bound; four copies of the strip's selects and gated reciprocal clocks
     - -2.36
     - -50
     - not kept
   * - r28
     - lane reset stages at their pins
     - -1.51
     - -44
     - not kept
   * - r29
     - eight copies of the strip's selects, intake pointer copies, bank selects beside the grant
     - -0.60
     - -22
     - 97,862
   * - r30
     - reciprocal and slot select copies
     - -1.34
     - -53
     - 98,489
   * - r31
     - setup repair before detailed placement
     - +0.35
     - 0
     - 98,489

r30 read worse than r29 on the same kind of paths (the front end's
reciprocal, -1.09 ns, and a bank's address, -1.34 ns): placement moved them,
not the RTL change. After the tree and its repair, r31 reads +0.30 ns setup
and +0.10 ns hold in the flow. The lane of r30 reads -0.009 ns placed.

Global routing of r31 failed with congestion, which no earlier run of this
outline had reached:

* 2,880 nets had to cross the edge of the area from (0.0, 3,387.9) to
  (2,298.6, 4,319.4) um, the two lower bank rows, against 1,219 tracks.
* The tightest area, at (814.2, 3,394.8) um, asked for 1,785%, and 22.4%
  of the die was over its capacity.
* Layer use: met1 80.8%, met2 87.0%, met3 75.5%, met4 58.9%, met5 49.0%.

The request and read buses of the upper banks climb the bank columns, and
an SRAM obstructs met1 to met4, so they have only the channels between the
columns, about 240 um in all across the die. The three-column outline
cannot route as it stands; the shadow banks need an arrangement with fewer
banks above one another, or wider channels, which is open.
