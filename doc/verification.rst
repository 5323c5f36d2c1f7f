Verden-SMR verification
=======================

Two self-checking testbenches test the design at its ports, written from the
interface specification and not from the RTL. ``tb/smr_tb.sv`` stands in for
the chip around ``smr_top``: a vertex source, a tile receiver and an AXI
master. ``tb/smr_lane_tb.sv`` stands in for the front end and the crossbar hub
around one ``smr_lane``. Both compare what they see with the case files that
the reference model writes into ``tests/cases`` (``model/gen_cases.py``), and
both end every run with the line ``BENCH PASS`` or ``BENCH FAIL``.

Top-level testbench
-------------------

The bench drives ``clk`` at ``+period_ns`` (9.524 ns unless given) and keeps
``scan_mode`` and ``scan_en`` low, with noise on ``scan_in``, except in the
scan-mode part of the ``axi`` run and the prelude of ``reset_both``. Its three port
partners behave as the integration rules ask:

* The vertex source offers the case's stream at full rate or with random
  gaps, holds each beat until ``vtx_ready`` takes it, and fills the reserved
  bits 127:100 with noise. It shares ``rst_n``, so it drops its beat when the
  pin falls and starts again at the first vertex of the aborted tile. With
  ``+pass_gap`` it pauses before the last triangle of each pass.
* The tile receiver takes beats with ``tile_ready`` always high or at random,
  and starts again at beat 0 when ``rst_n`` falls.
* The AXI master runs on the core clock and moves only at AXI edges, which
  are the core edges that end a cycle with ``axi_phase`` high. With
  ``scan_mode`` high, where ``clk`` replaces the divider, every core edge is
  an AXI edge. It shares ``axi_rst_n`` and drops its transfer when the pin
  falls.

Inputs change a tenth of a cycle after the edge at which the bench sampled
the outputs. Every run but ``reset_both`` starts with both reset pins high
for three cycles and then low for six. The pins must fall once in
simulation, because a synchronizer that starts at 0 from a random state
gives the asynchronous resets behind it no falling edge, and a simulator
would then leave the registers behind it at their random values.

For every tile the bench writes the whole configuration register set (the
case's writes applied over the register defaults) and then sets ``CTRL.GO``.
It splits the vertex stream into tiles by the front end's order rules, so it
knows which accepted vertex starts a tile and how many vertices must be
discarded.

These checks run in every test:

.. list-table:: Standing checks
   :header-rows: 1

   * - Check
     - Rule in the interface specification
   * - Every tile beat equals ``expected.hex``; ``tile_last`` only on beat 1,023;
       a beat held by ``tile_ready`` low stays unchanged
     - Tile stream
   * - No vertex is accepted and ``vtx_ready`` and ``tile_valid`` are low from
       the second core edge after ``rst_n`` falls to the second edge after it
       rises
     - Clocks and resets
   * - ``s_axi_awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are
       low over the same window of ``axi_rst_n``
     - Clocks and resets
   * - A tile starts only if ``CTRL.GO`` was written since the last tile start
       and since the last reset of either domain, and never with the AXI
       domain in reset
     - Vertex stream, per-tile commit
   * - AXI: BVALID and RVALID held until taken with unchanged payload, BRESP
       and RRESP OKAY, no response without an accepted request, at most one
       write and one read at a time, and the bench's own requests held until
       taken
     - AXI4-Lite registers
   * - Every AXI output changes only at a core edge that ends a cycle with
       ``axi_phase`` high, and ``axi_phase`` alternates while the AXI domain
       is out of reset
     - Clocks and resets, ``axi_phase``
   * - ``irq`` is low unless a finished tile has set ``STATUS.DONE`` with
       ``CTRL.IRQ_EN`` set, and falls within 8 cycles of either being cleared
     - ``irq``
   * - After each tile: ``STATUS.DONE`` set, ``STATUS.BUSY`` clear with no tile
       running, ``FRAGMENTS`` equal to the case's count, ``CYCLES`` between
       ``FRAGMENTS`` / 8 and the cycles from the tile start to the first tile
       beat, then write 1 to clear
     - Registers, tile stream
   * - ``DISCARDS`` and the bench's own count of discarded vertices equal the
       case's count, and the case's count equals what the order rules give
     - Vertex stream

.. list-table:: Runs of ``smr_tb``
   :header-rows: 1

   * - Run
     - Cases
     - What it does
     - Covers
   * - ``workload``
     - ``reference``
     - Renders the reference tile at full rate with ``tile_ready`` high and
       prints the figures below. Its activity is the power workload.
     - throughput budget (review finding 9)
   * - ``two_tiles``
     - ``two_tiles``, ``border``
     - Three tiles. Tile 1's configuration is written while tile 0 renders and
       its ``CTRL.GO`` set before tile 0 ends. Tile 2's configuration is
       written after tile 1 has ended, while tile 2's first vertex waits on
       the port. Between tiles every configuration register is first written
       with random values, which the running tile must not see. A write 1 to
       clear ``STATUS.DONE`` is placed on the AXI edge where the last beat
       moves, and ``DONE`` must stay set.
     - per-tile commit; register written while a render runs; ``CTRL.GO`` set
       while a tile runs; ``STATUS.DONE`` cleared at the last beat's edge
   * - ``stalls``
     - ``reference``
     - Random gaps on ``vtx_valid`` (30%), ``tile_ready`` low 40% of the
       cycles, random AXI delays.
     - back-pressure on both streams
   * - ``axi``
     - ``border``
     - Reset value of every register; write and read-back of every writable
       register; random byte strobes; read-only registers and read-only bits;
       address bits 1:0 ignored; every unmapped word of the 4 KiB space read
       as 0 and written without effect; AW and W in either order with late
       BREADY and RREADY; a read and a write of one register offered at
       offsets that bring them to the same AXI edge (the read must return the
       old value); requests held only in the core cycle between two AXI
       edges, which must be ignored; then a render for ``STATUS``, write 1 to
       clear and ``irq`` against ``CTRL.IRQ_EN``. Last, with ``scan_mode``
       high and ``scan_en`` low, six writes and twelve reads back to back
       with a handshake at every core edge, each read returning the value
       written or ``ID``.
     - AXI4-Lite registers; read and write of one register in one cycle;
       ``axi_phase``; ``clk`` as the AXI clock in test mode
   * - ``reset_core``
     - ``border`` twice
     - ``rst_n`` alone for 4 cycles in mid pass 2 (with ``CTRL.GO`` already
       set again) and in mid read-out at beat 400. After each: ``STATUS``
       reads ``CLEARING`` only, ``CTRL.GO`` 0 with ``IRQ_EN`` kept, the
       counters 0 and the configuration unchanged; ``GO`` is set during the
       clear, and the tile start must come no earlier than 512 cycles after
       the pin rose. A ``GO`` written during a longer ``rst_n`` must read 0
       and start nothing. Each tile is then rendered again from beat 0 and
       must match.
     - review finding 6; minimum reset length; memory clear
   * - ``reset_axi``
     - ``border`` twice
     - ``axi_rst_n`` alone for 4 cycles in mid pass 1: a read in the first AXI
       cycle after it, every register at its default, the render finishes
       and matches, and the next tile waits for ``CTRL.GO``. Then
       ``axi_rst_n`` between the W and B handshakes of a write: no BVALID
       afterwards, the written register at its default, and a write in the
       first AXI cycle after the reset. A second tile then renders.
     - review findings 5 and 6
   * - ``reset_both``
     - ``border``
     - Drives every input at random for 40 to 80 cycles, reset pins included,
       then shifts random data through every scan chain for 1,500 cycles.
       The first resets from that state come in the order that ``+seed``
       picks (``seed mod 3``: together, ``rst_n`` then ``axi_rst_n``, or the
       reverse), followed by a read in the first AXI cycle, every register
       at its default, and a render. Then each of the three reset kinds
       falls in each of the 12 core cycles that follow the start of a
       ``CTRL.GO`` write, with the tile's first vertex waiting on the port,
       so that both phases of ``axi_clk``, the capture edge and the write's
       response are all hit. After each reset ``CTRL.GO`` must read as the
       reset left it and the configuration as the reset kind left it, and
       the render, restarted or continued, must match.
     - resets alone and together from a random start, in each cycle of a
       transfer between the clocks; review finding 5
   * - ``border``
     - ``border``
     - Footprints beyond the map edges.
     - review finding 4
   * - ``near``
     - ``near``, ``clamps``, ``far_clamp``
     - Triangles across and at ``W_NEAR``. Then a tile whose vertices lie
       beyond both ends of the sun-depth and camera-depth ranges, with sun u
       beyond 256 texels either way and fragment u below -128 texels, so
       that every clamp of the arithmetic acts. Last, a plane at camera
       w = 100 with ``W_FAR`` at 83, whose fragments all take 1/w =
       ``q_min``, with ``BIAS`` one code below their d, so that every
       fragment in every lane is in shadow. ``tests/top_cases.py`` writes
       ``far_clamp``.
     - review finding 7; ``q_min`` in every lane
   * - ``grazing``
     - ``grazing``, ``sun_limit``
     - A lit slope under a grazing sun. Then, with ``BIAS`` 0, a pass-2 slope
       on its own pass-1 texels, so that d falls within a few codes of the
       texel depth, and a pass-2 plane whose d exceeds 65,535 over texels at
       65,400, which must stay in shadow. The source pauses 600 cycles
       before the last triangle of each pass, and pass 2 ends on one row of
       lane 0, so the other lanes end the pass while lane 0 has not started
       on it. ``tests/top_cases.py`` writes ``sun_limit``.
     - review finding 8; d clamp; texel compare without bias; pass-2 end
       waits for every lane
   * - ``same_pixel``
     - ``same_pixel``, ``barrier``
     - Back-to-back depth writes to one word, then a tile whose first pass-2
       footprint covers the last pass-1 texel and whose read-out follows the
       last pass-2 write, in one run.
     - review findings 1, 3 and 13
   * - ``realign``
     - ``realign``
     - A stream with vertices out of order, which must be discarded and
       counted.
     - review finding 6; ``DISCARDS``

Figures
~~~~~~~

The ``workload`` run prints these lines. Only ``FRAGMENTS`` and ``CYCLES``
come from the block; the rest are counted at the ports.

.. list-table:: Figures of the ``workload`` run
   :header-rows: 1

   * - Figure
     - Source
   * - ``fragments_per_cycle``
     - ``FRAGMENTS`` / ``CYCLES``, the sustained rate of the render
   * - ``cycles``, ``fragments``
     - the two registers
   * - ``pass1_intake_cycles``
     - from the accepted tile start to the accepted last pass-1 vertex
   * - ``pass2_intake_cycles``
     - from the first to the last accepted pass-2 vertex
   * - ``drain_cycles``
     - from the last accepted vertex to the first ``tile_valid``
   * - ``readout_cycles``
     - from the first ``tile_valid`` to the last beat

A per-pass rate cannot be measured at the ports: pass-2 vertices are taken
while pass 1 drains, and the end of pass 1 inside the block is not visible.
The intake figures show where the vertex stream was held back. When the
lanes limit pass 1, ``pass1_intake_cycles`` is close to the pass-1 time.

Lane testbench
--------------

The bench drives the broadcast from ``bcast.hex`` with random gaps and, as
the top does, raises ``bcast_valid`` only while ``bcast_ready`` is high and
the three other lanes (drawn at random) are ready. It answers the lane with
the fixed schedule of the interface specification, counted from the cycle in
which a request is on the lane's port (cycle 0):

.. list-table:: Hub schedule in the bench
   :header-rows: 1

   * - Cycle
     - Bench
   * - 2
     - ``lk_grant`` for the oldest waiting lookup, granted in cycle 1 (0 in
       every other cycle)
   * - 3
     - SRAM read of the depth request, after the writes that land at or before
       this edge
   * - 5
     - ``lk_texels`` from ``shadow.hex``, three cycles after ``lk_grant``,
       and ``dp_old``, both random in every other cycle and for pipes
       outside the mask
   * - 8
     - write of the depth request, checked against the depth test
   * - 11
     - the write lands in the bench's memory

``dp_old`` is, for each half, the stored half lowered by the new halves of
this lane's masked requests to the same bank and address of the eight cycles
before, compared as 16-bit sun depths in pass 1 and as 12-bit camera depths
in pass 2, the earliest value on a tie.

The bench raises ``lookup_open`` 10 to 60 cycles after reset in a pass-2
case. The lane samples it at the edge that loads its request register, so a
lookup may still be presented in the cycle after it falls, but never in a
cycle that follows one with ``lookup_open`` low. In the ``gaps`` run it falls
for 1 to 8 cycles at random once open, so that some denials fall in cycles
with lookups closed.

The bench keeps the lane's lookups in a queue, as the hub does. The oldest
arbitrates in each cycle after the one in which it was presented, and two
cycles after each of its denials; the bench grants or denies it at random.
It checks that every lookup is presented once and in order, and only with a
credit: at most four presented beyond the grants that reached the lane two
cycles before.

These checks run in every lane test: each depth request and each lookup
against ``expected_dp.hex`` and ``expected_lk.hex`` in order, where in pass 1
one request may also stand for the next two expected ones, packed on one
pair with a pixel of each (``doc/interface.rst``, Depth); no lookup
after a cycle with ``lookup_open`` low; footprints of adjacent texels inside
the map; ``dp_bank`` 0 in pass 2; each write in cycle 8 with exactly the halves that
pass the depth test against the returned ``dp_old`` and the new data; no write
without a request eight cycles before; ``lane_eop`` one cycle long, once per
pass, after the end-of-pass marker and after the last depth request; and the
bench's memory after the pass equal to the requests applied one at a time in
order.

The front end sends a pass-1 triangle every cycle and a pass-2 triangle every
two cycles, so a lane must take a beat in every cycle while each triangle
holds at most one pixel pair in its rows. The ``rate`` run offers such
triangles back to back, opens lookups at reset, grants every lookup and fails
on any cycle in which a beat waits with ``bcast_ready`` low.

The cases ``lane_pass1`` and ``lane_pass2`` are lane 0 of the reference tile.
``tests/lane_cases.py`` writes the other lane cases: it builds triangle beats
field by field and takes every expected request from the reference model.
Run it from the repository root after a change to the model.

.. list-table:: Lane cases of ``tests/lane_cases.py``
   :header-rows: 1

   * - Case
     - Lane
     - Contents
   * - ``lane_corners1``
     - 1
     - Pass 1: boxes with odd ``xmin`` whose edges cover the pixel left of
       the box; sun depths below 0; planes with a step of 1
       that cross a depth code between neighbouring pixels; a wide box over
       many rows.
   * - ``lane_corners2``
     - 2
     - Pass 2: the same odd boxes; u/w, v/w, d/w and z planes with a step of
       1 that cross a texel, lit or depth boundary between neighbouring
       pixels; u and v of 32,766 to 32,769 and -32,767 to -32,770 before the
       clamp; 1/w from 0x300000 to 0x3C00000 with u and v on a texel
       boundary; depths just under a stored depth with bit 4 set (0x410 then
       0x40F) and under a cleared word; depths below 0 and above 4,095; a
       wide box over many rows.
   * - ``lane_rate``
     - 3
     - Pass 2: 64 triangles of at most one pixel pair in lane 3, a fifth of
       them with no row in it.
   * - ``lane_clamps1``, ``lane_clamps2``
     - 0, 3
     - Pass 1 and pass 2 of the top's ``clamps`` tile, written by
       ``model/gen_cases.py``: sun depths above 65,535 and below 0, camera
       depths beyond 4,095, u and v beyond the map.

.. list-table:: Runs of ``smr_lane_tb``
   :header-rows: 1

   * - Run
     - Case
     - What it does
   * - ``pass1``
     - ``lane_pass1``
     - Pass 1 with 20% broadcast gaps; ``lookup_open`` stays low.
   * - ``pass2``
     - ``lane_pass2``
     - Pass 2 with ``lookup_open`` raised after a random delay and 25% of the
       oldest lookups denied.
   * - ``alternate``
     - ``lane_pass2``
     - The first lookup denied nine times, then every other decision a
       denial.
   * - ``stalls``
     - ``lane_pass2``
     - 70% broadcast gaps and half of the decisions denials.
   * - ``gaps``
     - ``lane_pass2``
     - 40% of the decisions denials and ``lookup_open`` low for 1 to 8 cycles
       at random. At least five denials must fall in cycles with lookups
       closed.
   * - ``corners1``
     - ``lane_corners1``
     - Pass 1 with 20% broadcast gaps.
   * - ``corners2``
     - ``lane_corners2``
     - Pass 2 with 20% broadcast gaps and 25% denials.
   * - ``rate``
     - ``lane_rate``
     - No broadcast gaps, no denials, and the full-rate check above.
   * - ``clamps1``, ``clamps2``
     - ``lane_clamps1``, ``lane_clamps2``
     - Pass 1 and pass 2 with 20% broadcast gaps.

Running the benches
-------------------

``tests/run_bench.sh`` builds a bench in Verilator (``--binary --timing
-O2``) and runs it there and in the simulator (tools/ gives its command),
printing each run's verdict and a closing count. It fails when any run fails
or a build fails.

.. code-block:: sh

   tests/run_bench.sh top                 # the twelve runs of smr_tb
   tests/run_bench.sh lane                # the ten runs of smr_lane_tb
   tests/run_bench.sh top reset_core      # one run
   SIMULATORS=sim tests/run_bench.sh top  # one simulator only

Verilator runs start from random register contents
(``+verilator+rand+reset+2``, seed from ``SEED``). Logs are in
``build/tb/``. The sign-off command runs the same plusargs from
``design.json`` and ``designs/smr_lane.json``.

Building ``smr_tb`` in Verilator takes 10 to 12 minutes on four threads,
almost all of it in the C++ compiler, and ``smr_lane_tb`` about 10 s. Once
built, the runs are short:

.. list-table:: Run times on the RTL, in seconds
   :header-rows: 1

   * - Bench
     - Verilator
     - Simulator (with its compile)
   * - ``smr_tb``, all twelve runs
     - 8.7, of which ``reset_both`` 5.7
     - 11.7, of which ``reset_both`` 3.2
   * - ``smr_lane_tb``, all eight runs
     - 0.12
     - 1.7

Every top-level run also passed from five random register starts in
Verilator and in the simulator.

``tests/rate/run.sh`` runs the ``workload`` run in the simulator with a probe
bound into the bench (``tests/rate/smr_rate_probe.sv``). The probe reads lane
and hub registers by name, so it stays out of the bench, which also runs on
netlists. For each pass it prints the cycles and fragments, the front end's
stalls, and for each lane the cycles that issue a pair, that the scout spends
without one, that the pipe holds a pair, that wait for the setup register or
an empty FIFO, and the lookup requests, grants and denials.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the run
   * - ``+seed=N``
     - the bench's random choices (1 unless given)
   * - ``+case=A,B``
     - other cases than the run's own, rendered one after the other
   * - ``+cases=DIR``
     - the folder of the cases (``tests/cases``)
   * - ``+watchdog=N``
     - core cycles before the run is stopped as failed (400,000 at the top,
       200,000 in the lane)
   * - ``+offsets=N``
     - core cycles of the ``CTRL.GO`` write swept by ``reset_both`` (12)
   * - ``+pass_gap=N``
     - core cycles that the source pauses before the last triangle of each
       pass (0)

Mutants
-------

The sign-off command counts a mutant as caught when a bench run fails or
hangs. Only the benches that its configurations list count, so a mutant
that a unit test catches still survives there. The top's
whole sign-off run of r48 caught 27 of 30 mutants and 17 of 20 in control.
Each of its six survivors was applied to a copy of the RTL and passed all
twelve top runs in the simulator. The table gives what now answers each.

.. list-table:: Survivors of r48 at the top
   :header-rows: 1

   * - Mutant
     - Behaviour
     - Answer
   * - 24, ``u_lane1.q_min_q[8]`` inverted
     - A fragment's 1/w is clamped to ``q_min``, the q of ``W_FAR`` by the
       vertex formula (plan, Fragments).
     - The ``far_clamp`` tile of the ``near`` run. On the mutant 4 of 1,024
       beats differ (lane 1's fragments lit 15 instead of 0). It passes on
       the RTL.
   * - 9, the row compare of lane 0 pipe 0 and lane 1 pipe 0 on bank 3
       through row y1 stuck at "different"
     - Requests for the same word are merged onto one port, so a bank with
       at most two distinct words grants every request (plan, Pass-2
       arbitration).
     - The hub unit test's shared words on the second row, for every bank
       and every pair of pipes. On the mutant 274 checks fail (seed 1). It
       passes on the RTL in both simulators. At the top's ports the mutant
       only adds denials and so moves the end of a render, which the
       interface specification leaves free, so it survives the top bench.
   * - 5, bit 17 of the pass-1 carry row set in the transform
     - None. It is equivalent in every state reachable from reset.
     - In pass 1 stage 7 keeps bits 13:0 of each product, which an added
       2^17 cannot change. The carry register loads together with the
       stage-6 register and its token, so a pass-2 vertex never sees a pass-1
       carry.
   * - 98, ``state == FULL`` inverted in lane 3's setup ``free``
     - None. It is equivalent in every state reachable from reset.
     - The mutant also frees the setup register in its half state, but a
       load there needs a head that is not a second beat. The front end
       sends the second beat of a pass-2 triangle in the broadcast slot
       after the first (the coverage exclusion of ``smr_lane_setup``).
   * - 103, ``done_pulse`` of the phase unit without reset
     - None. It is equivalent in every state reachable from reset.
     - It differs only at the edge at which the core reset asserts. The same
       edge clears ``STATUS.DONE`` and ``irq`` and holds them until the
       release, and from the next edge the read-out, whose ``tile_valid`` is
       reset, keeps it low.
   * - 108, camera bank 3's reset stage without reset
     - None. It is equivalent in every state reachable from reset.
     - The bank's port registers keep following their inputs in reset, so a
       write pending at the reset edge still lands and the clear value is
       written at address 0. The 512-cycle clear after every core reset
       overwrites every word before the camera banks are read.

The equivalences rest on these arguments and were not proved formally.
The sign-off command's own proof did not finish on them, so they stay
survivors in its count. With the new tests the top's mutants check gives
28 of 30 and 17 of 20 in control on the same draw (bars 26 and 14). The
lane's counts are unchanged (28 of 30, 20 of 20).

You can run the hub unit test with ``tests/unit/hub/run.sh``, which builds
it in Verilator and runs it there and in the simulator (``SIMULATOR``
names the simulator's command). It is not part of CI.

Not checked
-----------

* Scan: ``scan_out`` is not observed, and the random scan shift of
  ``reset_both`` reaches registers only in a netlist, where the chains are
  stitched. Test mode is checked only at the AXI port, with the core idle
  and both reset pins high.
* The per-pass throughput, and ``STATUS.BUSY`` and ``STATUS.CLEARING``
  between the points where the bench reads them.
* Arbitration between lanes and the crossbar's forwarding inside
  ``smr_top``, which the top-level bench sees only through the tile.
* ``DISCARDS`` saturation, ``W_NEAR`` or ``W_FAR`` outside the range that
  software must keep, and unused vertex encodings other than the case files'.
* The lane with ``lk_grant`` high while it has no request waiting, and under
  reset in mid-pass.
* The lane's intake rate in pass 1, and in pass 2 for triangles with more
  than one pixel pair in its rows.
* Mutants that survive (see Mutants above), and in the lane bench bit 0 of
  the last pair's mask held at 1 when a packed pair takes the left pixel of
  its run (``u_raster.behind_last_mask``), not yet analysed, and bit 0 of
  the fragment's upper clamp constant (32,767 against 32,766), which only a
  product of exactly 32,767 tells apart.
* The hub's priority saturation at 7, which now lies inside the hub: no
  run of either bench or of the hub unit test was checked to deny one lookup
  more than seven times.
