Verden-SMR protocol models
==========================

The ordering and replay rules of the crossbar are checked in two small Murphi
models before the hub's RTL depends on them. The message model
(``model/murphi/crossbar.m``) follows the lookup requests, grants, denials,
replays and data returns of two lanes through the pass barriers. The pipeline
model (``model/murphi/depth_pipeline.m``) follows one lane's depth
read-modify-write pipeline cycle by cycle, with its forwarding window, the
same-edge substitution and the barrier. Both run on the schedule of
``doc/plan.rst`` (request register in cycle 0, hub request register 1, grant
register and bank port register 2, SRAM read edge 3, hub return register 5,
compare input 7, lane write register 8, SRAM write edge 11).

Running the models
------------------

You run every check with ``make model``, which calls
``model/murphi/run.sh``. It is not part of CI. It needs Rumur (Debian
package ``rumur``, version 2025.02.02 in the runs below) and gcc. For each
check the script writes the model, with any constants of a variant set, into
``build/murphi/``, generates the verifier with four threads, compiles it with
``-O2 -mcx16`` and runs it for at most five minutes. A missing tool, a
verifier that does not build, a run past five minutes, an error in the
specified design, or a variant that does not report its expected error makes
the script exit 1. A variant runs on one thread, so that it finds the shortest
trace and the same one on every run. The full trace of every run stays in
``build/murphi/NAME.log``.

Each model keeps its design choices as constants at the top of the file. The
specified design has every switch at its default, and the variants in
``run.sh`` change one or two of them to show that each check catches the
fault it is meant for. Idle fields are undefined in every state, and the
lanes of the message model and the banks and addresses of the pipeline model
are scalarsets, so symmetric states are stored once.

Message model
-------------

The model has two lanes, each presenting at most one lookup request a cycle,
and one shadow bank with two read ports and three words. A request stands for
the merged footprints of a lane's two pipes and takes either words 0 and 1 or
word 2, so requests of the two lanes with different footprints need three
ports and one of them is denied. This is the smallest size at which two lanes
collide. The hub serves the higher ``lk_prio`` first and breaks ties with a
pointer. A lane keeps its unresolved requests in a replay queue of four, which
is the number it can present before it sees the first grant.

A tile runs through these phases, and the hub opens each only behind the
barrier:

#. Pass 1. Each lane sends depth requests to its own shadow bank and then its
   end-of-pass marker. Every request writes, which is the worst case for the
   barrier.
#. Pass 2. Lookups are presented while ``lookup_open`` is high. A lane
   retires each granted fragment in issue order, and issues the camera depth
   request of its last fragment five cycles after that fragment's grant is
   seen.
   The marker follows in a later cycle.
#. Read-out and shadow clear, two cycles here, after which the next tile
   starts.

Each message is checked against the state of its receiver. A message that the
receiver's state does not expect stops the run with an error.

.. list-table:: Messages
   :header-rows: 1

   * - Message
     - Cycle
     - Error when
   * - lookup request (``lk_valid``)
     - 0, registered by the hub in 1
     - ``lookup_open`` is low
   * - grant or denial (``lk_grant``)
     - 2, registered by the lane in 3
     - the lane has no request of cycle 0 outstanding
   * - replay of a denied request
     - 4
     - (checked through the grant and the retirement order)
   * - data return (``lk_texels``)
     - 5
     - it does not match a granted presentation, or a granted one gets none
   * - retirement to the depth stage
     - 3 (compare input 7)
     - the fragment is not the oldest one of its lane
   * - depth request after the marker
     - 0
     - the lane's marker has already arrived
   * - ``lane_eop``
     - any
     - it is the lane's second in the pass, or arrives during the read-out
   * - ``lookup_open``
     - any
     - the lane has not yet sent its pass-1 marker
   * - tile start
     - any
     - the lane is still in pass 2

The model checks:

* No footprint is denied more than ``DENIAL_LIMIT`` times (1), which rules out
  starvation of a replayed footprint.
* Every fragment retires in issue order.
* No lookup reads the shadow bank at an SRAM edge while a pass-1 write is in
  flight, and no lookup or camera write is in flight when the read-out and
  shadow clear begin.
* Nothing deadlocks. Every reachable state can still reach the read-out (a
  liveness property), and Rumur's own deadlock check is on as well.

Pipeline model
--------------

The model holds one lane's depth pipeline as twelve stage registers, one per
cycle of the schedule, the hub's forwarding window as a table of eight slots
per bank, the SRAM words, and an in-order copy of the same words that every
request updates when it is issued. A depth request carries a bank, an address,
a two-bit mask and a new depth per masked half. Depths are 0 to 2, and a clear
sets every half to 2.

In cycle 0 the request reads the window, whose slot ``k`` holds the request
issued ``k`` cycles before in the same bank. Every half takes the smallest new
depth of the matching slots (same address, mask bit set for that half). In
cycle 3 the SRAM is read. If the write of cycle 11 lands on that edge in the
same word, each written half reads as any depth the verifier chooses, and the
hub replaces it with the write data. In cycle 5 the returned value of each
half, masked or not, is the smaller of the read and the window value, and is
compared with the in-order copy. In cycle 7 the lane writes the masked halves
whose new depth is strictly smaller, and the write lands in cycle 11. The
unmasked half of ``dp_new`` is driven as 0, so a window that used it would
show up at once.

Each pass has up to three depth requests at any spacing, then the marker. The
hub waits for the marker and for ``QUIET_CYCLES`` cycles without a depth
request in its request register (cycle 1) or a write in its write register
(cycle 9). The first pass-2 lookup may then follow in the next cycle, one
cycle earlier than a lane can present it, and must read the in-order values.
After pass 2 the memory must equal the in-order copy, and the clear starts the
next tile. The model runs in two sizes: two banks of one address, and one bank
of two addresses.

The model checks that every returned value equals in-order execution, that the
memory equals the in-order copy at each barrier, and that no lookup reads
while a pass-1 write is in flight.

Results
-------

.. list-table:: Runs of the specified design and its margins
   :header-rows: 1

   * - Check
     - States
     - Time (s)
     - Result
   * - ``crossbar``, with liveness
     - 2,383,097
     - 120
     - no error
   * - ``depth-two-banks``
     - 7,818,133
     - 45
     - no error
   * - ``depth-two-addresses``
     - 7,818,133
     - 41
     - no error
   * - ``crossbar-quiet-8`` (barrier count 8)
     - 2,362,142
     - 11
     - no error
   * - ``crossbar-tie-every-cycle`` (pointer moves every cycle)
     - 2,394,889
     - 14
     - no error
   * - ``depth-quiet-8`` (barrier count 8)
     - 7,812,535
     - 51
     - no error
   * - ``depth-window-7`` (seven-cycle window)
     - 6,331,624
     - 42
     - no error
   * - ``depth-whole-word-both-halves``
     - 7,818,133
     - 48
     - no error

No check failed on the specified design. Every variant in the next table
reported its expected error, the slowest in 184 s (the liveness run, which
needs the whole state space). The whole ``make model`` took 15 minutes 15
seconds on four threads.

.. list-table:: Variants that must fail
   :header-rows: 1

   * - Check
     - Change
     - Error found
   * - ``crossbar-collision``
     - no denial allowed
     - footprint starves (shows that the size collides)
   * - ``crossbar-fixed-priority``
     - ``lk_prio`` ignored
     - footprint starves
   * - ``crossbar-fixed-priority-rotating``
     - ``lk_prio`` ignored, pointer moves every cycle
     - footprint starves
   * - ``crossbar-selective-replay``
     - only the denied request is presented again
     - fragment retired out of issue order
   * - ``crossbar-no-markers``
     - barrier without the markers
     - ``lookup_open`` reaches a lane still in pass 1
   * - ``crossbar-quiet-7``
     - barrier count 7
     - read-out starts with a camera write in flight
   * - ``crossbar-early-close``
     - ``lookup_open`` falls at the first pass-2 marker
     - liveness property violated
   * - ``depth-no-substitution``
     - no same-edge substitution
     - returned old value differs
   * - ``depth-bank-blind``
     - window ignores the bank
     - returned old value differs
   * - ``depth-address-blind``
     - window ignores the address
     - returned old value differs
   * - ``depth-half-blind``
     - window ignores the mask
     - returned old value differs
   * - ``depth-window-by-count``
     - entries leave by count, not age
     - returned old value differs
   * - ``depth-window-6``
     - six-cycle window
     - returned old value differs
   * - ``depth-window-7-no-substitution``
     - seven-cycle window, no substitution
     - returned old value differs
   * - ``depth-whole-word``
     - a same-edge write disturbs the whole word
     - returned old value differs
   * - ``depth-quiet-7``
     - barrier count 7
     - memory at the pass-1 barrier differs

The window and substitution variants of the pipeline model run with two
requests a pass, which is enough for their traces and keeps them short.

Rules for the specification
---------------------------

Writing the models required these decisions. The models pass with them, and
the specification and the RTL must follow them.

#. A lane registers its grant in cycle 3 and presents a denied request again
   in cycle 4, followed by every request that it presented in cycles 1 to 3,
   whatever their grants. It drops the grants and texels of those earlier
   presentations. Its replay queue holds four requests.
#. A presentation that the lane is about to drop has already been registered
   by the hub, so it still takes ports and can win a tie.
#. ``lk_prio`` is the number of times the request itself has been denied,
   saturating at 7. A request presented again only because an earlier one was
   denied keeps its count.
#. On equal ``lk_prio`` the tie pointer decides, and it moves past the winner
   of the tie. A pointer that moves every cycle also passes in the two-lane
   model, but the rising priority is what prevents starvation. With two lanes
   no footprint is denied more than once.
#. A lane presents a lookup, new or replayed, only while ``lookup_open`` is
   high. The hub holds ``lookup_open`` high from the pass-1 barrier until
   every lane's pass-2 marker has arrived.
#. A lane sends its pass-2 marker only after its last fragment has retired and
   that fragment's depth request has left, in a later cycle.
#. The barrier counts cycles in which the hub's request register holds no
   depth request and its write register holds no write. The hub changes
   phase once every marker has arrived and the count has reached eleven.
   Eight is the least count that both models pass, so the eleven hold three
   cycles of margin. Seven fails because the
   count runs out between a last depth request and its write, eight cycles
   later.
#. The forwarding window is kept per bank and holds the requests issued in
   the eight cycles before the request, leaving by age. A request matches an
   entry on bank, address and, for each half, the entry's mask bit. The
   unmasked half of ``dp_new`` never enters the minimum.
#. ``dp_old`` carries the forwarded value for both halves, masked or not.
#. A half that a write of cycle 11 writes at the edge where a request reads
   the same word (a request issued exactly eight cycles later) is replaced by
   the write data before the minimum. The eighth window slot and the
   substitution cover the same request, so a seven-cycle window with
   substitution also passes, and an eight-cycle window without it does not.
#. The substitution is enough only if a same-edge write disturbs no more than
   the halves it writes, which the SRAM's byte write mask should give. If the
   whole word can be disturbed, the lane must write both halves whenever it
   writes one, the untouched half with its returned old value
   (``WRITE_BOTH_HALVES``, which passes with ``CORRUPT_WHOLE_WORD``).

Counterexamples and bench cases
-------------------------------

Each counterexample below comes from a variant, and each calls for a bench
case that the testbench must carry. In the pipeline model's traces the
cleared depth is 2 and the unmasked half of ``dp_new`` is driven as 0.

**Replays that lock together** (``crossbar-fixed-priority``, and a trace of
the same shape from ``crossbar-fixed-priority-rotating``). In cycles 3 to 6 lane 0
issues four lookups on words 0 and 1, and lane 1 two on word 2 and two on
words 0 and 1. From cycle 7 on both lanes replay with the same four-cycle
period. Lane 1's oldest request is denied in cycles 10, 14, 18 and so on, and
lane 0's in cycles 11, 15, 19, each time by a request that the other lane has
already dropped. Only dropped requests are granted. With the pointer moving
every cycle, its period of two divides the replay period, so the oldest
request meets the same rank each time. The bench needs two lanes replaying
together, in which each lane's denied request meets a request that the other
lane has already dropped, on footprints that together need three ports of one
bank.

**A later lookup granted first** (``crossbar-selective-replay``). Lane 1's
first lookup collides with lane 0's and is denied (seen in cycle 6), while its
second is granted (seen in cycle 7) and retires first. The bench needs a lane
whose lookup is granted while the one before it is denied, and must see the
depth requests in issue order.

**A barrier without markers** (``crossbar-no-markers``). Lane 1 sends its
pass-1 marker in cycle 0 while lane 0, still in pass 1, has issued no depth
request for eleven cycles, and the hub opens the lookups in the next cycle.
The bench needs a lane that issues no depth request for more than eleven
cycles late in pass 1 while the other lanes have finished.

**A barrier count of seven** (``crossbar-quiet-7`` and ``depth-quiet-7``). In
the pipeline model a request in cycle 0 writes in cycle 11 and the marker
follows in cycle 1. The hub sees the request in cycle 1, counts seven quiet
cycles up to cycle 8, and opens pass 2 before the write reaches its write
register in cycle 9. In the message model both lanes retire their only lookup
and send their camera depth requests in cycle 11 and their markers in cycle
12, and the read-out starts after cycle 19 while both writes are still on
their way. The bench needs a read-out that starts right after the last pass-2
write, with the marker one cycle behind the last depth request, and a first
pass-2 footprint that covers the last texel written in pass 1.

**Lookups closed too early** (``crossbar-early-close``). Lane 0 sends its
pass-2 marker while lane 1 still has lookups to issue. Once ``lookup_open``
falls, lane 1 can never present them, so its marker and the barrier never
come. The bench needs one lane to finish pass 2 while another still has
lookups to issue.

**A same-edge read** (``depth-no-substitution``). A request in cycle 0 writes
depth 1 to half 0 of a word in cycle 11. A request to the same half in cycle 8
reads the word at that edge and gets 0, and the window gives 1, so ``dp_old``
comes back 0 where in-order execution gives 1. The bench needs two depth
requests to the same half eight cycles apart, the first of which writes. A
behavioural SRAM returns a clean value there, so the bench's SRAM model must
drive unknown data on every written half of a same-edge read for the case to
test anything.

**Banks mixed in the window** (``depth-bank-blind``). Bank 1 address 0 gets a
request with depth 0 in cycle 0, and bank 0 address 0 one in cycle 1, which
takes the 0 as its own old value. This is the case of the design review's
finding on the forwarding window. The bench needs requests to the same address
of the lane's two banks in successive cycles.

**Addresses mixed in the window** (``depth-address-blind``). The same trace
with two addresses of one bank. The bench needs requests to two addresses of
one bank in successive cycles.

**Halves mixed in the window** (``depth-half-blind``). Two requests for half 0
of one word in cycles 0 and 1. The second gets the first request's undriven
half 1 as a pending depth, and its returned half 1 is 0 where the word holds
2. The bench needs successive requests to one word with different masks, with
the unmasked half of ``dp_new`` driven below the stored depth, and must check
both halves of ``dp_old``.

**A window that keeps old entries** (``depth-window-by-count``). A depth 0
written to a word in one tile stays in the window through the clear and gives
the next tile's first request to that word 0 where the cleared word holds 2.
The bench needs the first depth request of a tile to a word that the previous
tile wrote.

**A window of six cycles** (``depth-window-6``). A request in cycle 7 to the
half that a request of cycle 0 writes reads the word in cycle 10, before the
write lands in cycle 11, and the window no longer holds the writer. The bench
needs requests to the same half seven cycles apart, the first of which writes.

**A whole-word disturbance** (``depth-whole-word``). A write of half 0 lands
in cycle 11 where a request of cycle 8 reads the word, and the unwritten half
1 comes back as 0. The bench needs a write of one half at the edge where a
request reads the same word, and must check the other half of ``dp_old`` as
well.

What the models leave out
-------------------------

Neither model ran past five minutes, so neither was cut down for time. They
are small by design and leave out the following.

* The message model has two lanes and one contended bank of three words, and
  a lane's two pipes appear as one merged request. The bound of one denial
  holds only at this size. With four lanes and eight banks a footprint can
  be denied more often before its priority wins, and the model does not give
  that bound.
* Footprints come from two fixed word sets. A footprint that needs two ports
  of one bank by itself, or all-or-nothing grants across several banks, is
  not modelled.
* The message model follows texel data only as the order of reads and
  writes. A lookup is correct when no pass-1 write is in flight at its SRAM
  edge, and the pipeline model checks the values.
* Pass-1 depth traffic and pass-2 camera traffic appear only as the timing of
  each lane's last depth request and its write. Every such request writes,
  which is the worst case for the barrier.
* The data return and compare input follow the registered grant at fixed
  delays, so retirement is checked in cycle 3 of each request.
* The read-out and clears take two cycles in the message model and one in the
  pipeline model.
* The pipeline model has one lane, up to three depth requests and one lookup a
  pass, depths of 0 to 2, and either two banks of one address or one bank of
  two addresses. It checks pass-1 shadow traffic. The camera bank's pass-2
  traffic runs through the same pipeline and is not modelled separately.
* Resets, scan, backpressure from the broadcast or the tile stream, and the
  hub retrying a denied request itself, which the throughput model proposes,
  are not modelled. That change alters the replay protocol, and the message
  model must be rerun for it.
