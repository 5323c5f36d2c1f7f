Verden-SMR plan
===============

Verden-SMR is the shadow-map terrain renderer of the lander navigation
processor. It takes a terrain tile as a vertex stream, renders it from the sun
into a 128 x 64 map of 16-bit depths, renders it again from the camera into a
64 x 64 tile, and streams that tile out. Each camera pixel holds a 12-bit depth
and a 4-bit lit fraction, the bilinear share of a 2 x 2 shadow-texel footprint
that sees the sun. The block is built on sky130hd at 105 MHz and is handed to
chip integration as one hardened top, ``smr_top``, that holds four instances
of the hardened fragment lane ``smr_lane`` and twelve 512 x 32 SRAMs
(``sky130_sram_2kbyte_1rw1r_32x512_8``).

The ports and registers are in ``doc/interface.rst``. This page gives the
function exactly, then the microarchitecture, the clocks, the floorplan and
the budgets.

Function
--------

A render has two passes over the same triangle strips. Pass 1 transforms each
vertex with the sun matrix, rasterizes every triangle into the shadow map and
keeps the nearest sun depth per texel. Pass 2 transforms each vertex with the
camera matrix and the sun matrix, culls triangles that face away or come
nearer than ``W_NEAR``, rasterizes them into the camera tile with
perspective-correct sun-space coordinates, filters four shadow texels per
fragment, and keeps the nearest fragment per pixel. The read-out then streams
the tile.

All arithmetic is on two's-complement integers. ``a >> n`` is an arithmetic
shift right (it rounds towards minus infinity), ``clamp(a, lo, hi)`` saturates,
and ``sat18(a)`` is ``clamp(a, -2^17, 2^17 - 1)``. The reference model
(``model/smr_model.py``) computes exactly the steps below, and the RTL matches
it bit for bit.

Reciprocal
~~~~~~~~~~

One reciprocal serves the vertex (1/w), the triangle (1/area) and the fragment
(1/(1/w)). It is the polynomial method of *Function Evaluation on FPGAs Using
On-Line Arithmetic Polynomial Approximation*, section on polynomial
approximation with signed-digit coefficients, evaluated in parallel rather
than digit-serially. For an integer ``x >= 1``::

    p = floor(log2(x))                    # position of the leading one
    m = (x << 15) >> p                    # mantissa, 2^15 <= m < 2^16
    s = (m >> 12) & 7                     # segment, midpoint c = 1 + (2s + 1)/16
    t = (m & 0xFFF) - 2048                # offset from the midpoint, signed
    r = K0[s] - ((K1[s] * t) >> 15) + ((K2[s] * ((t * t) >> 15)) >> 15)
    r = clamp(r, 2^15, 2^16)              # 2^16 / (x / 2^p), 16 fraction bits

so ``1/x`` is about ``r / 2^(16 + p)``. The coefficients are the sparse
signed-digit constants of the table, near 2^16/c, 2^16/c^2 and 2^16/c^3 (at
most seven, six and four non-zero digits):

.. list-table:: Reciprocal coefficients
   :header-rows: 1

   * - s
     - K0
     - K1
     - K2
   * - 0
     - 61681
     - 58052
     - 54784
   * - 1
     - 55188
     - 46472
     - 39168
   * - 2
     - 49932
     - 38044
     - 28992
   * - 3
     - 45590
     - 31715
     - 22016
   * - 4
     - 41943
     - 26844
     - 17184
   * - 5
     - 38836
     - 23016
     - 13568
   * - 6
     - 36158
     - 19949
     - 11008
   * - 7
     - 33825
     - 17458
     - 9024

Over every 16-bit mantissa the relative error is at most 2.2e-4 (2^-12.2),
measured by the model's own sweep.

Vertex transform
~~~~~~~~~~~~~~~~

Each coordinate of the vertex beat becomes ``sat18(x >> 8)``, a signed value
with 8 fraction bits. A matrix row (m0, m1, m2, t), with m in signed 6.12 and
t in signed 10.8 format, gives::

    row(v) = sat18((m0*vx + m1*vy + m2*vz + (t << 12)) >> 12)     # 8 fraction bits

Pass 1 takes ``su, sv, sd`` from the three sun rows, and::

    X = su >> 4                      # pixel column, 4 fraction bits
    Y = sv >> 4
    a = clamp(sd, 0, 65535) << 14    # sun depth code, 14 fraction bits

Pass 2 takes ``cx, cy, cz, cw`` from the four camera rows and ``su, sv, sd``
from the sun rows. A vertex is near when ``cw < W_NEAR``. Then::

    (r, p) = recip(clamp(cw, W_NEAR, W_FAR))
    q  = r << (22 - p)                              # 1/w, 30 fraction bits
    X  = clamp((cx * q) >> 34, -8192, 8191)
    Y  = clamp((cy * q) >> 34, -8192, 8191)
    z  = clamp((cz * q) >> 14, 0, 2^24 - 1)         # screen depth, 24 fraction bits
    uq = (clamp(su, -65536, 65535) * q) >> 16       # u/w, 22 fraction bits
    vq = (clamp(sv, -65536, 65535) * q) >> 16
    dc = clamp(sd, 0, 65535)
    dq = (dc * q) >> 16                             # d/w, 14 fraction bits

``W_NEAR`` must be at least 1.0 (0x100), so ``q <= 2^30``.

Triangle setup
~~~~~~~~~~~~~~

Triangles come from the strips as stated in ``doc/interface.rst``. With the
screen positions (X, Y) of vertices 0, 1, 2 in 4-fraction-bit units::

    D = (X1 - X0)*(Y2 - Y0) - (X2 - X0)*(Y1 - Y0)

Pass 1 drops a triangle with D = 0 and swaps vertices 1 and 2 when D < 0.
Pass 2 drops a triangle with D <= 0 (back-facing or empty) or with a near
vertex. The bounding box is::

    xmin = max(0,  ceil((min(X) - 8) / 16))      ymin = max(0,  ceil((min(Y) - 8) / 16))
    xmax = min(XW, floor((max(X) - 8) / 16))     ymax = min(YH, floor((max(Y) - 8) / 16))

with (XW, YH) = (127, 63) in pass 1 and (63, 63) in pass 2. A triangle whose
box is empty is dropped. The corner pixel centre is
``(Xc, Yc) = (16 xmin + 8, 16 ymin + 8)``.

Edge i runs from vertex j = (i + 1) mod 3 to vertex k = (i + 2) mod 3. With
``dX = Xk - Xj`` and ``dY = Yk - Yj``::

    top_left = (dY < 0) or (dY == 0 and dX > 0)
    ex = -16 * dY                                    # step for x + 1
    ey =  16 * dX                                    # step for y + 1
    ec = dX * (Yc - Yj) - dY * (Xc - Xj) - (0 if top_left else 1)

A pixel is covered when all three edge values are at least 0.

A plane for per-vertex values a0, a1, a2 is::

    (r, p) = recip(D)
    Gx = (a1 - a0)*(Y2 - Y0) - (a2 - a0)*(Y1 - Y0)
    Gy = (a2 - a0)*(X1 - X0) - (a1 - a0)*(X2 - X0)
    px = (Gx * r) >> (12 + p)                        # step for x + 1
    py = (Gy * r) >> (12 + p)                        # step for y + 1
    pc = a0 + ((px * (Xc - X0)) >> 4) + ((py * (Yc - Y0)) >> 4)

Each of pc, px and py is then kept as 32 bits (wrapped). Pass 1 has one plane,
the sun depth a. Pass 2 has five: q, uq, vq, dq and z. Its slope bias is
``clamp((max(dc) - min(dc)) >> SLOPE_SHIFT, 0, 65535)`` over the three
vertices.

Fragments
~~~~~~~~~

Lane l owns the rows y with ``y mod 4 = l``. It walks its rows of the box
upwards, and in each row the pixel pairs (x, x + 1), x even, from
``xmin & ~1`` to ``xmax``. A pixel is a fragment when it lies inside the box
and is covered. A pair with no fragment is skipped. In pass 1 the pair that
ends a triangle's run in a row may also carry the first fragment of the next
triangle's run, when that fragment is the pair's other pixel, so a pair can
hold fragments of two consecutive triangles. Edge and plane values at
pixel (x, y) are ``value + step_x (x - xmin) + step_y (y - ymin)``, wrapped to
32 bits.

In pass 1 a fragment's depth is ``clamp(a >> 14, 0, 65535)``.

In pass 2, with the planes' values q, uq, vq, dq and z at the fragment::

    (r, p) = recip(clamp(q, q_min, q_max))
    u  = clamp((uq * r) >> p, -32768, 32767)        # texel units, 8 fraction bits
    v  = clamp((vq * r) >> p, -32768, 32767)
    d  = clamp((dq * r) >> p, 0, 65535)             # sun depth code
    depth = clamp(z >> 12, 0, 4095)

where ``q_min`` and ``q_max`` are the q of ``W_FAR`` and of ``W_NEAR`` by the
vertex formula. The footprint is::

    su = u - 128                     sv = v - 128
    bu = su >> 8                     bv = sv >> 8
    fu = (su >> 4) & 15              fv = (sv >> 4) & 15
    x0 = clamp(bu, 0, 127)           x1 = clamp(bu + 1, 0, 127)
    y0 = clamp(bv, 0, 63)            y1 = clamp(bv + 1, 0, 63)

With the texel depths T00 at (x0, y0), T10 at (x1, y0), T01 at (x0, y1) and
T11 at (x1, y1), and ``b = BIAS + slope bias``, a texel is lit when
``d <= T + b``, compared without overflow. Then::

    L   = (16 - fu)(16 - fv) lit00 + fu (16 - fv) lit10 + (16 - fu) fv lit01 + fu fv lit11
    lit = (15 L + 128) >> 8

Depth test and read-out
~~~~~~~~~~~~~~~~~~~~~~~

Every memory word starts cleared: 0xFFFF per texel and ``{0xFFF, 0}`` per
camera pixel. A fragment replaces the stored half when its depth is strictly
less than the stored depth (16 bits in pass 1, the 12-bit depth in pass 2,
where it writes ``{depth, lit}``). Fragments take effect in stream order:
triangles in the order of the stream, and a triangle's fragments in any
order, since only the order of equal depths matters and one triangle gives a
pixel once.

Memory organisation
-------------------

Shadow texel (x, y) lies in word column ``k = x / 2``, bank
``2 (y mod 4) + (k mod 2)``, address ``32 (y / 4) + k / 2``, half ``x mod 2``
(half 0 in bits 15:0). A 2 x 2 footprint touches two words (x even) or four
(x odd), always in different banks. Lane i owns shadow banks 2i and 2i + 1 in
pass 1.

Camera pixel (x, y) lies in bank ``y mod 4``, address
``32 (y / 4) + x / 2``, half ``x mod 2``. Lane i owns camera bank i.

.. list-table:: Port use
   :header-rows: 1

   * - Phase
     - Port 1 (read)
     - Port 0 (read/write)
   * - Clear after ``rst_n``
     - idle
     - clear writes, both memories, 512 cycles
   * - Shadow, pass 1
     - depth read
     - depth write
   * - Shadow, pass 2
     - lookup read
     - lookup read
   * - Camera, pass 2
     - depth read
     - depth write
   * - Camera, read-out
     - read-out
     - read-out, then clear of rows already sent
   * - Shadow, read-out
     - idle
     - clear writes

Microarchitecture
-----------------

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_clock_reset``
     - ``smr_clock_reset``
     - divide-by-two for ``axi_clk``, reset synchronizers, scan-mode bypass,
       ``axi_phase``
   * - ``u_axi_regs``
     - ``smr_axi_regs``
     - AXI4-Lite slave and register file on ``axi_clk``
   * - ``u_control``
     - ``smr_control``
     - core-side ``GO`` and ``DONE`` handshakes, ``STATUS``, counters, ``irq``
   * - ``u_front_end``
     - ``smr_front_end``
     - vertex intake, configuration capture, transform, strip assembly,
       setup, broadcast
   * - ``u_lane0`` to ``u_lane3``
     - ``smr_lane``
     - triangle FIFO, row scout and walker, interpolation, reciprocal,
       perspective multiplies, footprint, lookup issue, filtered compare,
       depth test
   * - ``u_hub``
     - ``smr_hub``
     - lookup queues and arbitration, depth paths, forwarding windows, phase
       control and barrier, clears, read-out, twelve bank controllers with
       their SRAMs

The front end transforms one vertex a cycle in pass 1 and one every two
cycles in pass 2, on one set of time-shared multipliers, and sets up one
triangle a cycle in pass 1 and one every two cycles in pass 2. It broadcasts
each triangle to all four lanes on a 384-bit bus, in one beat in pass 1 and
two in pass 2. The bus is wider than the 256 bits first estimated, because
one pass-1 triangle (three edges, the box and one plane) needs 362 bits and
pass 1 needs a triangle a beat.

The beat register (valid, kind and data, 387 bits) has one copy for each
lane, and each copy drives only that lane's ``bcast_*`` pins, so that it
can be placed beside the lane's setup face. The next beat is computed once
and all four copies load it together, so they hold the same beat on every
cycle. With one register for all four lanes, a bit drove four lanes spread
over 2.9 mm, and the top's sign-off run of r48 found its worst slew misses
on those nets. The copies carry a ``keep`` attribute, because flat
synthesis joins equal registers.

Lane raster
~~~~~~~~~~~

Each lane keeps the broadcast beats in a FIFO of 24 beats, so the front end
can run ahead of a lane that is busy and the lanes can drift apart by several
triangles. A setup register behind the FIFO turns the next triangle into the
lane's start values (one cycle a beat) and drops a triangle with no row in
the lane.

The raster has two parts. The scout steps over the rows of the box, one
window of four pixel pairs a cycle, and writes a record of each row's run:
its first pair, that pair's mask and plane values, and its last pair and
mask. A triangle covers one run of pixels in a row, so the scout leaves a row
at the first uncovered pair after the run. It also leaves it at a window
whose last pixel is outside an edge that does not rise to the right, since
no pixel further right can be covered. A row without a fragment costs the
scout its windows and the walker nothing. The walker is the emit register:
it issues one pair a cycle, stepping along the run, and takes the next record
as soon as a run ends. Two record slots let the scout work up to two rows
ahead, across triangles, since each record carries its own plane values and
steps. The scout stalls while both slots hold records.

In pass 1 the walker packs the pair that ends one record's run with the
first pair of the next record when they are the same pair of the same row
and cover different pixels. Pipe 0 then interpolates plane A of one triangle
and pipe 1 that of the other, so the raster hands plane A to the pipes per
pixel. Pass 2 does not pack, because its five planes and slope bias would
have to travel per pipe for about 35 pairs a lane. With one pipe a lane
packs nothing.

Lookup schedule
~~~~~~~~~~~~~~~

Every bank access follows one schedule, counted from the lane's request
register (cycle 0). The schedule is the same for all banks, near or far, so
the lookup latency is 7 cycles for every shadow bank and nothing in a lane
depends on which bank answered.

.. list-table:: Schedule
   :header-rows: 1

   * - Cycle
     - Register
     - Place
   * - 0
     - lane request register
     - lane, west face
   * - 1
     - hub request register with its compare registers, arbitration
     - spine
   * - 2
     - bank port register and grant terms; hub grant register (drives
       ``lk_grant``)
     - register strip beside the SRAM
   * - 3
     - SRAM input registers (rising edge); read data after the falling edge
     - SRAM
   * - 4
     - bank data register
     - register strip
   * - 5
     - hub return register (drives ``lk_texels``, ``dp_old``)
     - spine
   * - 6
     - lane input register
     - lane, west face
   * - 7
     - compare input
     - lane
   * - 8 to 11
     - lane write register, hub write register, bank port register, SRAM
       write edge
     - lane to SRAM

A request that the hub retries (below) runs the same schedule from its last
arbitration, so its cycle 0 is two cycles before its grant. A bank read has
only the half cycle after the falling edge of cycle 3 (4.76 ns less the
SRAM's access time) to reach the bank data register. This rests on the
SRAM's typical-only timing view, so every figure for that path is an
estimate.

Pass-2 arbitration
~~~~~~~~~~~~~~~~~~

In pass 2 each lane presents at most one request a cycle: the footprints of
its two pipes, up to eight words. The eight shadow banks have sixteen read
ports. Requests for one word are merged onto one port. A request is granted
only when every one of its words gets a port.

The hub keeps each lane's requests in order until they are granted. The
oldest arbitrates in every cycle, with its number of denials as its priority
and ties broken by a rotating pointer that moves after each cycle with a
denial. The grant is known too late in the cycle to steer the request
registers, so the head register moves on after every arbitration as if
granted and a prior register keeps the request that arbitrated. When the
grant register shows a denial, the hub masks the new head for that cycle and
swaps it with the prior register, so the denied request arbitrates again two
cycles after its denial, with its priority raised, and nothing younger of
its lane is granted first. A skid of two entries takes the requests that
arrive meanwhile.

The arbiter works on two cycles, because its terms must cross up to 2 mm of
the spine and the strips to the bank controllers. In cycle 0 it takes the request that
enters each head register and registers beside the head which banks each of
the eight footprints reads, which pairs of them read two different words of
one bank, and the order of every pair of lanes by priority and pointer. To
leave time for these compares, the choice between the skid and the incoming
request is registered a cycle ahead, and the swap is decided one gate after
the registered denial. In cycle 1 the arbiter joins the registers with the
lanes' valid bits into the grant terms: the valid bits, the lane order, and
the lane pairs and triples that would need three ports of one bank. That
takes about seven gates after a register. The hub's grant register and every
shadow bank controller then form the same grant from these terms, each lane
granted when it is valid and meets no conflict with the granted lanes ahead
of it.

A lane presents a request only while it holds a credit. It has four, spends
one on each request and gets it back with the registered grant in cycle 3,
which is the round trip of a request presented every cycle. Four requests
fit in the hub's head, prior and skid registers at any time. Every grant
answers the lane's oldest request, so the lane retires its fragments in
issue order without replaying anything. A denial costs its lane two cycles
of arbitration and no other lane loses a port to requests that will be
dropped.

Forwarding
~~~~~~~~~~

A depth read samples the SRAM in cycle 3 of its request, and the write of the
same lane lands in cycle 11. A request cannot see the writes of the requests
issued in the eight cycles before it, so the hub keeps, for each bank, a
window of those requests (address, mask, new halves, age). An entry leaves
the window by age. The hub returns for each half the smallest of the stored
half and the matching new halves, the earliest on a tie. The depth test keeps
the smaller value, so this gives every request the value that in-order
execution gives, back to back included, without a stall. A request issued
exactly eight cycles after another to the same word reads at the SRAM edge
where the other's write lands, and such a read may return a mixture of old
and new bits. The hub therefore replaces the read data of each written half
with the write data before it takes the minimum.

Protocol rules
~~~~~~~~~~~~~~

The crossbar's messages and the depth pipeline were model-checked before the
hub was written, and the message model was checked again for the hub's retry
(``doc/models.rst``). These rules came out of that work and bind the lane and
the hub:

* The hub grants a lane's requests in the order presented. In the cycle
  after a denial it masks the lane's new head and brings the denied request
  back, and the request behind it returns the cycle after. Without the mask
  a younger request is granted first and retires out of order.
* A lane presents a request only with one of its four credits, and a credit
  comes back with the registered grant. The hub holds four requests of a lane
  in its head, prior and skid registers. A fifth credit, or a skid of one,
  overflows the hub.
* The priority of a request is the number of its own denials, saturating at
  7, and the tie pointer moves only after a cycle with a denial. A pointer
  that moves every cycle lines up with the two-cycle retry, and without the
  rising priority it starves a footprint.
* ``lookup_open`` rises at the pass-1 barrier and stays high until every
  lane's pass-2 marker has arrived. Letting it fall at the first marker
  deadlocks a lane that still has lookups.
* A lane sends its pass-2 marker only after its last fragment has retired and
  its depth request has left.
* The barrier needs at least 8 quiet cycles at the hub's registers; 11 leave
  3 cycles of margin.
* The window matches on bank, address and, per half, the entry's mask bit.
* The same-edge substitution is enough only because a masked write leaves the
  unwritten bytes of the word undisturbed.

Phase barrier
~~~~~~~~~~~~~

A bank's port use changes at the end of pass 1, at the end of pass 2 and
after a clear. Each lane sends ``lane_eop`` behind its last depth request of
the pass. The hub changes a bank group's use only when all four markers have
arrived and eleven cycles have passed with no depth request or write from any
lane at the hub's own registers, so every write has landed. The decision is
registered beside the marker counts, and the phase sequence reads it a cycle
later: the counts and the phase registers stood up to 1 mm apart in the
hub's avenue of the outline of r48, and the path between them missed setup at sign-off by 0.288 ns (r39)
and 0.688 ns (r45). Counted in lane cycles, the next phase opens 15 cycles
after the last depth write request (about 23 after the last depth request),
or 4 cycles after the last marker, whichever is later. The first pass-2 lookup, the read-out and
the next tile's first vertex all wait for the barrier.

Clocks and resets
-----------------

``axi_clk`` is ``clk`` gated by a divide-by-two phase register, behind the
``smr_clock_divider`` wrapper (a clock gate on ``clk``). Each of its rising
edges is therefore a rising edge of ``clk``, and its high time is half a core
cycle. A register output used directly as the clock would rise one
clock-to-output delay after the core edge, and AXI registers could then take
core values launched at that same edge. The clock is synchronous to the core
clock, so paths
between the domains are timed as ordinary single-cycle paths and need no
synchronizer. Events that cross from the core domain are held until the AXI
domain has sampled them, because ``axi_clk`` samples only every second core
edge. The divider is reset by the AXI reset, so an AXI reset alone stops only
``axi_clk``.

Both reset pins pass through two-register synchronizers on ``clk``. Every
register therefore enters and leaves reset at a core edge, and a capture
across the domains never sees a reset arrive in mid-cycle. The minimum
length of 4 core cycles covers the two synchronizer stages with one cycle of
margin on each side, and the AXI domain's registers, which are reset
asynchronously from the synchronized AXI reset, need no ``axi_clk`` edge to
clear. In ``scan_mode`` the divider is bypassed by ``clk`` and the reset pins
bypass the synchronizers.

The core reset reaches registers across the whole die, more than one cycle
of buffered wire from the synchronizer. It therefore passes pipeline stages
(``smr_reset_pipe``) that assert at once and release one core edge later:
one for the front end, one for each lane, and two in series for the hub, one
of its own and one for each bank controller, depth path, the lookup, the
phase control, the phase control's result counters and the read-out. Each
release then leaves a register near its loads. The result counters stand
in the front-end band beside the AXI registers that read them, far from the
phase sequence in the spine: while they shared the phase control's stage, its
scan-mode multiplexer was drawn below the lanes and the reset crossed the
lane row twice, which missed recovery at sign-off (runs r39 and r42,
``runs/r41_r48_post_route_repair.rst``); they have their own stage since
r44, released at the same edge. In ``scan_mode`` the stages are bypassed
like the synchronizers.

The configuration is captured into the front end at an accepted tile start.
``CTRL.GO`` is a per-tile commit: the capture clears it, and the next tile's
first vertex waits until software sets it again. Inside a started tile
``vtx_ready`` depends only on the core domain, so an AXI reset during a
render lets it finish on its captured configuration.

Scan and clock gating
---------------------

Every register is on a scan chain. The top has 16 chains of its own, one
of them for the registers on the divided clock, so that no shift path
crosses between the two clock trees, and each lane 8, all brought to the
top's ports (48 chains). Chain lengths and the load time are in the
integration notes (*Verden-SMR integration notes*, section Scan).
Register groups with a load enable are clock-gated with
``sky130_fd_sc_hd__sdlclkp_1`` behind the ``smr_clock_gate`` wrapper, whose
test enable is ``scan_en``.

Throughput budget
-----------------

The reference tile (``doc/model.rst``) has 8,416 pass-1 and 4,185 pass-2
fragments, 12,601 in all, so the 5.0 fragments a cycle of the requirements
allow at most 2,520 cycles from the first accepted vertex to the last depth
write of pass 2. The passes run in series and their budgets add.

.. list-table:: Budget, throughput model (``model/throughput.py``) and RTL
   :header-rows: 1

   * - Phase
     - Bound
     - Budget (cycles)
     - Model (cycles)
     - RTL (cycles)
   * - Pass 1
     - lane rows, one pixel pair a cycle, packed pairs
     - 1,280
     - 1,205
     - 1,215
   * - Barrier
     - last write lands, port use changes
     - 25
     - included above
     - included above
   * - Pass 2
     - transform at one vertex every two cycles, lookups and retries
     - 1,090
     - 1,287
     - 1,283
   * - Fill and drain
     - transform, setup, lookup and depth latency
     - 60
     - included above
     - included above
   * - Render
     -
     - 2,455 (5.1 a cycle)
     - 2,492 (5.06 a cycle)
     - 2,498 (5.04 a cycle)

The RTL figure is the top bench's ``FIGURE fragments_per_cycle`` of the
``workload`` run. Pass 1 is counted to the barrier and pass 2 to the last
depth write, both by a bench-side probe (``tests/rate``). Pass 1 is now bound
by the busiest lane, which issues about 1,100 pairs after packing, and loses
about 110 cycles to rows that the scout needs several windows for, to the
first triangles and to the barrier. Pass 2 is bound by the front end, which
takes about 1,030 cycles for the 515 vertices it has left at the barrier.
The rest is a lane that falls behind for a while, mostly on lookups that the
hub retries (about 105 a lane), and whose full FIFO then stops the front end.

.. list-table:: Steps from the planned lane and hub, measured on the RTL
   :header-rows: 1

   * - Step
     - Pass 1
     - Pass 2
     - Render
     - Fragments a cycle
   * - Planned lane and hub (FIFO of 2 beats and the setup register)
     - 1,923
     - 1,812
     - 3,735
     - 3.37
   * - FIFO of 16 beats
     - 1,806
     - 1,768
     - 3,574
     - 3.53
   * - Scout and walker, one record slot
     - 1,531
     - 1,712
     - 3,243
     - 3.89
   * - Hub keeps and retries a denied request
     - 1,531
     - 1,261
     - 2,792
     - 4.51
   * - Two record slots, pairs packed in pass 1
     - 1,308
     - 1,282
     - 2,590
     - 4.87
   * - Rows closed by an edge
     - 1,256
     - 1,270
     - 2,526
     - 4.99
   * - FIFO of 24 beats, lookup buffer of 8 (as built)
     - 1,215
     - 1,283
     - 2,498
     - 5.04

The figure moves by about 1% between FIFO depths and lookup buffer sizes
that differ little, because they change which lanes meet at the shadow
ports. A FIFO of 32 beats and a lookup buffer of 10 give 5.14 on the RTL,
for 3,374 more registers a lane (Sizing). The model puts a one-cycle retry,
which the arbiter's timing does not allow, at 5.25, and packing in pass 2 at
5.12.

The three changes are taken into the RTL (commit ``2b82215``): the
workload run measures 5.044 fragments a cycle on the reference tile (2,498
cycles) with a 24-beat FIFO and an 8-entry lookup queue in the hub, and
both benches pass in both simulators. The lane then synthesizes to 53,434
cells (36,645 before), and its outline and the top's floorplan were derived
again (RTL freeze and outline).

Sizing
------

.. list-table:: Cells at the first synthesis (slow corner, 9.524 ns)
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``smr_front_end``
     - about 75,000
     - 25,000
   * - ``smr_hub`` with bank controllers and read-out
     - 24,235
     - 15,000
   * - registers, control, clocks
     - about 3,000
     - 5,000

The lane synthesized to 37,058 cells at two pipes (run r08) and to about
26,900 at one pipe (a trial synthesis of the lane alone), and the whole top,
front end, hub and registers, to 99,501. The changes for the sustained rate
(throughput budget) grow the lane, and a trial synthesis of the lane alone
at the slow corner gives these figures:

.. list-table:: Trial synthesis of the lane, two pipes
   :header-rows: 1

   * - Lane
     - Cells
     - Registers
     - Cell area (um2)
   * - FIFO of 2 beats, walk to the box edge, lane replay
     - 36,645
     - 7,718
     - 359,019
   * - FIFO of 24 beats, row records, credits (as built)
     - 53,385
     - 17,272
     - 606,079
   * - the same with a FIFO of 32 and a lookup buffer of 10
     - 58,943
     - 20,646
     - 693,748

The FIFO takes about 8,500 of the 9,550 added registers. The hub's request
queues add 1,342 cells and 684 registers to its lookup unit. Four lanes and
the top now come to about 315,000 cells at two pipes, far from the 110,000
of the requirements' estimate, and the lane's outline, which follows its
cell area, grows by about two thirds.

``PIPES_PER_LANE`` is set to 2 from these counts. At the first synthesis
the whole design came to about 247,000 cells at two pipes (four lanes of
37,058 and a top of 99,501) and to about 207,000 at one pipe (four lanes of
about 26,900), so the rule of the nearest total to the requirements'
110,000 points to one pipe. One pipe halves the peak rate to four fragments
a cycle, below the sign-off goal of 5.0 sustained fragments a cycle, which
the locked limits set at either setting (the requirements ask 3 at one
pipe); two pipes reach 5.044 in the workload run.
The goal decides, and the total stays far above the estimate at either
setting: the cell counts are open (the top's 90,000 allowed, ``README.md``),
and narrowing the plane arithmetic, below, is the change that would bring
them down.

The front end is three times its share because the plane setup of the plan's
arithmetic needs gradient products of up to 47 x 17 bits for five planes
every two cycles (about 56 multipliers of 18 x 18 bits in all, against the 36
first estimated). Narrowing the gradients before the reciprocal product would
cut that part by about a third and changes the model; it is open.

The retimed front end of commit ``901a896`` brought the top to 96,770 cells
(17,310 registers), against 99,501 before.

RTL freeze and outline
----------------------

The RTL was frozen at commit ``29f0a7b``. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its commit
message. The rate changes were taken in at commit ``2b82215``, since the
workload run read 3.37 fragments a cycle against 5.0, and two changes to the
lane's FIFO control followed from placed and signed-off timing (commits
``cb78085`` and ``5401941``). The table below gives the outline of r48, which the rate RTL gave; the
outline at RTL freeze follows it. It was widened after the freeze for the reason of a report, since
global routing of the top could not finish on the first one (r31).

The outline follows from the cell areas measured on the rate RTL and from
the routing that the bank row needs (runs r32 to r39,
``runs/r32_bank_channels.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Synthesized cell area
     - 607,956 um2
     - 992,506 um2
   * - Scan twins add
     - 108,204 um2
     - 114,731 um2
   * - Expected placed area (growth for taps and repair)
     - 751,967 um2 (5%)
     - 1,450,480 um2 (31%)
   * - Target utilization
     - 60% of the core
     - 55% of the free area
   * - Outline
     - 717.14 x 1,781.60 um, 1,277,657 um2
     - 2,938.94 x 5,350.24 um, 15,724,034 um2

The lane's width follows from the bank row above the lane row, and its
height from its target. The top's die is set by its blocks: the lane row,
the front-end band below it, the hub avenue and the three bank columns
with the keep-out above the camera column (``doc/flow.rst``, Outline of the
top). Because an SRAM blocks met1 to met4, the wires of the upper banks
climb in routing channels between the columns and at the die's edges,
340 um and 100 um wide and free of rows; with the halos of 40 um alone
global routing could not finish (r31). The rows outside the blocks make
4.74 mm2, of which the placed cells of r39 use 30.9%, so the utilization
target is missed: the channels, a front-end band of 700 um and an avenue
of 400 um, which global routing needs, leave more free rows than the cells
fill.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The specification's outline for the top is at most 12.6 mm2, with a width
over height of 0.87 to 1.15, and at most 1.30 mm2 for the lane. It follows
from the measured areas:

.. list-table::
   :header-rows: 1

   * - Block
     - Area
   * - Four lanes at 60%
     - 4 x 1.278 mm2 = 5.111 mm2
   * - Twelve SRAMs with halos of 40 um
     - 12 x 763.1 x 496.54 um = 4.547 mm2
   * - Keep-out
     - 0.1225 mm2
   * - Free area for the top's 1.465 mm2 of placed cells at 55%
     - 2.663 mm2
   * - Sum
     - 12.44 mm2, about 3.53 mm a side

The free area is what the die leaves after the lanes, the SRAMs, their
halos and the keep-out. Every strip and channel in it counts, so routing
space is only free where it is also filled with cells. An SRAM's halo
takes no rows and carries the wires along its pin faces.

The SRAM's pins sit on its two long edges: port 0 (``din0``, ``dout0``,
``wmask0`` and part of ``addr0``) on the south face and port 1 (``dout1``
and part of ``addr1``) on the north face, with the rest of each port's
address and control near one end of the short edges. Both ports read in
pass 2, so each bank needs both of its long faces served. With unrotated
banks the faces run east to west, so the wires along them run east to west
as well, and the hub that they reach is a north-to-south spine.

The top is laid out from west to east as follows:

* two columns of six banks, unrotated, R0 and MX in turn from the south,
  so that two port 1 faces meet above each even row and two port 0 faces
  above each odd row. The strips between the rows run east into the spine.
  A strip between port 0 faces carries about 320 nets (two faces of each
  column), a strip between port 1 faces about 170, and the strips at the
  core's edges about 160, so the height that the banks leave is shared
  out as two units to each port 0 strip and one unit to every other strip;
* the hub spine, which holds the crossbar, the arbiters and the hub's
  request and return registers;
* the four lanes in one column, 20 um apart, all in orientation R0, with
  their crossbar faces west toward the spine and their setup faces east;
* the front-end band, which holds the front end, the AXI registers, the
  control and the per-lane copies of the broadcast register, each beside
  its own lane. The keep-out stands in its north-east corner.

No top net runs through the channels between the lanes, which take no
rows. A lane blocks met1 to met4, so the nets between the band and the
spine (control, the result counters, the tile stream, scan and resets)
cross the lanes on met5, which runs east to west.

The lane's height is a quarter of the lane column less its share of the
channels, and its width follows from its area at 60% of its core. The lane
column sets the core's height, the six bank rows with their halos take
2,979 um of it, and the rest goes to the strips' rows. The bank block (two
banks with their halos), the lane and the spine and band share the width.

Three outlines were tried at placement and global routing
(``runs/r49_r51_outline.rst``):

.. list-table::
   :header-rows: 1

   * - Run
     - Lane (um)
     - Spine, band (um)
     - Die
     - Global routing
   * - r49
     - 1,510.18 x 845.92
     - 100, 477
     - 12.60 mm2, aspect 1.048
     - overflow across the spine's middle
   * - r50
     - 1,510.18 x 845.92
     - 300, 600
     - 13.83 mm2, aspect 1.150
     - overflow at the spine's middle
   * - r51
     - 1,454.06 x 878.56
     - 550, 520
     - 14.76 mm2, aspect 1.139
     - overflow along the band's west edge

The spine of r49 has about 360 vertical tracks, and the crossbar needs at
least 560 nets across its middle, since a lane and an SRAM block met1 to
met4 and met5 runs east to west. A spine wide enough for the crossbar and
a band wide enough for the front end and the four broadcast copies come on
top of the lane column and the bank block, which take 3,147 um of a square
die's width, so the specification's die area and utilization cannot both
be met by this arrangement. The outline that goes on to closure is that of
r54 (``runs/r52_r54_band.rst``), which r58 keeps: lanes of 1,454.06 x 878.56 um, a spine of
450 um and a band of 600 um, a die of 4,080.66 x 3,598.56 um (14.68 mm2,
aspect 1.134), with the placed cells at about 30% of the free area. The
die area and utilization targets are missed and stay pending.

The bank controllers' registers (cycles 2 and 4 of the lookup schedule)
and the hub's request and return registers (cycles 1 and 5) stand in the
spine. Held in the strips beside their banks (r55), the controllers'
request and lookup buses, about 260 nets a bank, crossed the spine's
middle and global routing overflowed. The farthest path of the schedule,
from the spine to the outer column's far end, is about 3.4 mm along the
spine and 1.5 mm along a strip.

The review of this outline named three risks, which the runs above
answered:

* the front end needs about 2.0 mm2 at 55%, while the strips and the spine
  give the hub more than twice what it fills. On r54 the band of 600 um
  holds the front end at about 60%, and the hub's side stays at about a
  quarter, so the utilization target is missed;
* every lane-to-bank path of the crossbar runs along the spine. A spine of
  100 or 300 um overflowed (r49, r50), one of 450 um routes (r54);
* the nets that cross the lanes on met5 have no rows for repeaters over
  1.5 mm. They are few (the result counters, the tile stream, resets and
  scan), and the slew limit is judged on them at sign-off.
