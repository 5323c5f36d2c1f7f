r07: supply pins of the rotated banks
=====================================

A power-grid check on the r06 top (``check_power_grid`` on both supply
nets) failed. Every supply shape of the eight rotated shadow banks was
unconnected, while the camera banks and the lanes were joined.

The grid check reported an unconnected met4 shape on VDD from
(75.184, 2061.500) to (482.204, 2063.240) um, and failed connectivity on
VDD and on VSS (messages paraphrased).

The floorplan check had no supply item then, so r01 to r06 passed it with
this fault. It now has one, which fails on the r06 layout:

.. code-block:: text

   check_floorplan: FAIL supply: nets with unconnected shapes: VDD VSS

Cause
-----

Two faults in turn. The met5 offset was computed for the strap's lower edge,
but the grid builder places the strap's centre at the offset, so each strap
overlapped its pin by only 0.87 um. With the offset corrected to the pin's
centre, the straps lay inside the pins, and the grid builder then dropped
every via of the overlap, since strap and pin run in the same direction.

The grid generator removed 258 vias between met4 and met5 at
(278.695, 2097.050) um on VSS, with a warning (paraphrased).

Fix
---

``flow/scripts/pdn_banks.tcl`` runs after the grid and adds a met4 to met5
via every 10 um along the ground and power pins of each rotated bank, 640 in
all. Both nets then pass:

.. list-table::
   :header-rows: 1

   * - Top
     - r06
     - r07
   * - Unconnected supply shapes
     - 64
     - 0
   * - Vias on the rotated banks' pins
     - 0
     - 640
   * - Floorplan check
     - 9 of 9 (no supply item)
     - 10 of 10

The vias were not checked against the router's design rules or the kit's
DRC deck; that comes with routing. Static IR drop was not run.
