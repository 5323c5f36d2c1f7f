Runs r65 and r66: per-corner repair, pin diodes beside the faces, register names
================================================================================

Two faults of the routed top's flow (release 1.0, run r64) and one of its
sign-off configuration were mended, and the top was laid out again and
signed off again at both levels (NUM_CORES=8, on this machine).

* The post-route repairs timed the fast corner on the slow corner's
  parasitics. The lane's repair (``flow/scripts/eco.tcl``) and the top's
  (``tools/routed_repair.tcl``) extracted once, with ``RCX_RULES``, and read
  that one SPEF into the slow and the fast corner; so did the flow's final
  report, and the lane's three timing views were written from its one
  SPEF. Each now extracts each corner with the kit's rules for it (max,
  min, nom) and the nominal cut resistances, as the sign-off extraction
  does, and reads each SPEF into its own corner
  (``flow/scripts/corner_parasitics.tcl``). The top's repair of slew,
  capacitance and setup extracts with one rules file for every corner, so
  it repairs no hold; hold follows in a round of its own on the per-corner
  extraction.
* The lane pin diodes stood at the corners of the lanes' faces, up to about
  440 um of wire from their pins, and the SRAM pin buffers of the banks'
  side faces at the corners of the banks. Each now stands beside the face
  that holds its pin, just outside the halo and level with the pin
  (``flow/scripts/beside_pin.tcl``).
* Sign-off's RTL check of the top paired registers of unpacked arrays with
  the wrong bits, and four ``[[retimed]]`` entries hid it (below).

r65
---

r65 ran the flow of commits ``824a9f7`` to ``c48d8d6``. The lane's new
repair and its views on per-corner extraction changed the lane's timing
views, so the top's synthesis came out otherwise (98,738 cells against
99,214) and its placement started anew: placed -0.087 ns, -0.57 ns after
the tree, -2.81 ns and +0.02 ns at global routing. Detailed routing
started from 119,490 violations and after 38 minutes still swung between
70 and 300, 189 of them at its 20th iteration in the keep-out's south-west
corner (x 3,500 to 4,000 um, y 3,250 to 3,600 um, shorts and spacing on
met3 to met5); the run was stopped there.

Sign-off's RTL check with no ``[[retimed]]`` entry, run on r65's floorplan
netlist (``2_floorplan``, before placement), failed on 1,656 of 19,506
registers, the same registers as on the routed top of the beat copies
(commit ``da43309``). So the cause lay before the layout: neither an old
netlist nor a layout step. The check reads the RTL with Yosys and slang,
which takes an unpacked array that is reset or shifted as a whole as one
vector with its first element in the high bits: element 0 of
``entry_valid_q[8]`` drives ``entry_valid_q[7]``, and element k drives
``entry_valid_q[7 - k]`` (a dump of that reading shows ``valid2_q`` on
bit 7). Synthesis named each bit by its element, so the check paired
element k with element 7 - k and found other next states for the depth
window's valid bits, the strip and pass flags of the transform, and,
behind them, ``pending2_q``, ``pick2_q`` and the strip unit's swap state;
the setup's ``token`` pipeline bits (``token[1][4]`` against the check's
``token[39]``) and, behind them, the broadcast copies and ``held_keep``
found no partner. Synthesis moved none of these registers.

Trials on the synthesized netlist of r65's run, each with ``signoff run
--only rtl`` on a DEF of the netlist:

.. list-table::
   :header-rows: 1

   * - Names
     - RTL check, no ``[[retimed]]`` entry
   * - by element (the flow of r64)
     - FAIL, 1,656 of 19,506 registers with other next states or no partner
   * - as the bits of the whole array (synthesis's ``-arrays bits``)
     - FAIL, 705 of 19,110: synthesis joined the rows of the depth window's
       ``entry_value_q``, ``entry_address_q``, ``entry_has_q`` and
       ``entry_bank_q`` and of the read-out's ``bank_q``, which Yosys keeps
       apart, and the depth paths' ``return3_q`` and the read-out's buffer
       followed them
   * - as Yosys with slang names them (``-arrays bits`` and the list of
       ``flow/scripts/register_names.sh``)
     - PASS, 7 of 7 items; 250 of 61,873 points on 20,000 random cycles (the
       setup's plane products and the reciprocals, as with the entries)

The top's synthesis now takes those names (commits ``3f81553``,
``6fa4a9d``), and the ``[[retimed]]`` table is gone (``40fc54e``). The list
keeps 60 unread bits that synthesis removed before (the oldest depth
entry's address, has and bank bits and two row sums of the transform):
99,294 cells and 19,558 registers; the flow's floorplan removes them again
as unused, so the layout holds 19,498 registers as before. The project's
equivalence check of the top writes its reference with the same names;
with element names it found no relation between the registers (exit 2).

r66
---

r66 is the flow of commit ``9a2ef7f`` and the release build's later
commits up to it. The lane is the same as in r65, file for file.

.. list-table:: Top, flow figures
   :header-rows: 1

   * - Stage
     - r64
     - r66
   * - Synthesis
     - 99,214 cells
     - 99,294 cells
   * - Placed setup
     - +0.410 ns
     - +0.422 ns
   * - After the tree
     - -0.20 ns
     - +0.05 ns setup, +0.10 ns hold
   * - Global routing
     - -1.333 ns, -0.276 ns
     - -0.93 ns, +0.03 ns
   * - Detailed routing
     - from 72,686 violations, 268 s; 8 markers, 50 antenna nets after the
       diode rounds
     - from 115,228 violations, 1,174 s while other runs shared the
       machine; 7 markers, 26 antenna nets after the diode rounds
   * - Lane pin diodes
     - at the faces' corners, up to about 440 um from their pins
     - 346 diodes, 160 on east faces and 228 on west faces in r65's count,
       the farthest 8.3 um from its pin after legalization
   * - SRAM pin buffers
     - side-face pins' buffers at the banks' corners
     - 684 buffers, the farthest 266.4 um from its pin: the west-face pins
       of the outer bank column, whose halo meets the core's edge and
       holds no row

All 7 markers are met1 spacing to the keep-out's met1 obstruction at
x = 3,730.66 um, y 3,297 to 3,366 um, where the rows end at the keep-out's
edge (r58 and r64: 8 at the same edge).

The post-route repair of commit ``6fa4a9d`` started from -1.00 ns of setup
(slow corner on the kit's max rules), +0.09 ns of hold (fast corner on the
min rules), 800 slew and 8 capacitance pins. ``repair_routed_timing``
repaired nothing (RCX-0943, the route far from closing): after the
markers, the router rests and only counts until the effort, the rules or
the seed change (DRT-9976). Its hold round then routed 2,096 nets again
and the top ended at -0.99 ns and +0.09 ns with 809 slew pins; the final
report on per-corner extraction read -0.992 ns and +0.095 ns. A first
round of repair_design and repair_timing with its own routing (commit
``a01f315``) made it worse: 625 buffers and 449 resized cells overflowed
incremental global routing by 26,716 tracks, 1,401 nets were routed round
the congestion, 17 markers were left and setup fell to -2.27 ns; it was
stopped and replaced by running the repair at high effort (``9a2ef7f``).

At high effort (commit ``9a2ef7f``) ``repair_routed_timing`` kept seven of
ten rounds: setup from -1.004 to -0.867 ns and the pins at or over a slew
or load limit from 875 to 29 on its own extraction; a last buffering of
nets into the blocks was undone, as it left as many. The hold round on
the per-corner extraction then routed 2,128 nets again, and the finishing
pass left the same 7 markers. The routed top ended at -0.86 ns of setup,
+0.09 ns of hold, 23 slew pins and no capacitance pin; the final report on
the per-corner extraction of ``6_final`` read -0.865 ns (TNS -98.80 ns) and
+0.0947 ns. The worst setup paths are the setup unit's stage 2
(``stage1[48]`` to ``stage2[147]``), the planes' sums and the read-out's
credit and busy registers from ``tile_ready``. This layout's netlist and
placement are another draw than r58's, whose repair started from -0.536 ns
and closed to +0.009 ns.

Hold at the fast corner on the same database
--------------------------------------------

Worst hold slack at ff_n40C_1v95 in the functional mode on r66's routed top:

.. list-table::
   :header-rows: 1

   * - Source
     - Parasitics
     - Hold
   * - Post-route repair, report after its hold round
       (``routed_repair: after``)
     - each corner extracted with its own rules, the fast corner on the
       kit's min rules
     - +0.09 ns
   * - Final report of the flow (``finish__timing__hold__ws``)
     - the same, on ``6_final``
     - +0.0947 ns
   * - Flat timing, both levels linked (``make flat-timing``)
     - each level's own extraction for the fast corner
     - +0.095 ns
   * - Sign-off's slack check (``timing/func/ff_n40C_1v95/hold.rpt``)
     - sign-off's own extraction
     - +0.0932 ns

The four agree within 2 ps. On r64 the repair read +0.055 ns on the slow
corner's parasitics where flat timing read -0.001 ns. The lane agrees as
well: its repair read +0.10 ns, its final report +0.104 ns and its
sign-off +0.102 ns at the fast corner (setup +0.30, +0.299 and
+0.316 ns at the slow corner).

The shift mode is not among these figures: the flow times and repairs the
functional mode only, and in shift mode the reset pins bypass the
synchronizers. Flat timing reads removal from ``rst_n`` and ``axi_rst_n``
to the reset pins at -0.452 ns (slow) and -0.181 ns (fast), and sign-off
-0.436, -0.238 and -0.149 ns at the slow, typical and fast corners; on r64
flat timing read -0.000 ns on them at the fast corner. They stay open in
``signoff/pending`` (smr_top:slack, flat_setup_smr_top).

Sign-off
--------

Sign-off ran on r66 at both levels (``runs/r66``); the lane's run was on
the lane of r65, which is r66's file for file.

.. list-table::
   :header-rows: 1

   * - Check
     - r64 (release)
     - r66
   * - Lane
     - SIGNOFF PASS
     - SIGNOFF PASS, setup +0.316 ns, hold +0.102 ns
   * - Top RTL check
     - PASS with four ``[[retimed]]`` entries
     - PASS with none, 258 of 61,873 points on random cycles
   * - Top antenna
     - 33 nets
     - 12 nets: seven SRAM address pins on the outer column's west faces,
       three clock nets, two address nets of shadow banks 6 and 7
   * - Top slack
     - setup -0.008 ns on one endpoint
     - setup -0.907 ns on 249 endpoints; removal in shift mode -0.436 ns
       (slow) to -0.149 ns (fast); hold met
   * - Top electrical
     - 265 slew pins, one capacitance pin
     - 57 slew pins, no capacitance pin, ``s_axi_wstrb[2]`` without a port
       buffer
   * - Top clocks
     - port skew 0.718 ns on one register, clock slew 156.6 ps
     - port skew 1.087 ns on 86 of 215 port registers, clock slew met
   * - Top routing
     - 8 markers at the keep-out's edge
     - 8 markers at the keep-out's edge
   * - Top LVS
     - clean
     - clean
   * - Top DRC
     - clean
     - one m4.7 marker, a met4 hole under 0.2 um2 in the band that the
       post-route repair's routing left
   * - Flat timing
     - setup -0.193 ns, hold -0.001 ns (func, fast)
     - setup -0.764 ns, hold +0.095 ns (func, fast), shift removal
       -0.452 ns
   * - Clock arrival across the levels
     - lanes +0.237 to -0.081 ns (slow)
     - lanes -0.274 to -0.113 ns (slow)
   * - Lookup latency, scan flush, reset check, equivalence
     - PASS
     - PASS

Not run: a release run from a clean checkout (``make signoff
SIGNOFF_FLAGS=--release``) of this layout, and ``make handoff`` on it; the
hand-off figures of the integration notes stay those of r64.
