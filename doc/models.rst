Verden-SMR protocol models
==========================

The ordering and retry rules of the crossbar are checked in two small Murphi
models before the hub's RTL depends on them. The message model
(``model/murphi/crossbar.m``) follows the lookup requests, grants, denials,
the hub's retries and the data returns of two lanes through the pass
barriers. The pipeline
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
``build/murphi/``, generates the verifier with four threads
(``MURPHI_THREADS`` sets another count), compiles it with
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
collide. A lane presents a request only while it holds one of its four
credits, and gets a credit back when it registers a grant. The hub holds
each lane's requests as the RTL does, in a head register that arbitrates, a
prior register and a skid of two, and it serves the higher denial count
first and breaks ties with a pointer. Each request carries its place among
its lane's requests not yet retired, so the lane can see that a grant answers
its oldest one.

A tile runs through these phases, and the hub opens each only behind the
barrier:

#. Pass 1. Each lane sends depth requests to its own shadow bank and then its
   end-of-pass marker. Every request writes, which is the worst case for the
   barrier.
#. Pass 2. Lookups are presented while ``lookup_open`` is high. A lane
   retires its oldest fragment on each grant, and issues the camera depth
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
     - 0, taken into the hub's queue at its end
     - ``lookup_open`` is low; the hub's skid is full
   * - grant or denial (``lk_grant``)
     - 2 of the last arbitration, registered by the lane in 3
     - the lane has no request outstanding
   * - retry of a denied request
     - 2 cycles after the denial
     - (checked through the grant and the retirement order)
   * - data return (``lk_texels``)
     - 5
     - it does not match a grant, or a grant gets none
   * - retirement to the depth stage
     - 3 (compare input 7)
     - the granted request is not the oldest one of its lane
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
  starvation of a retried footprint.
* Every fragment retires in issue order.
* The hub never holds more requests of a lane than its registers take.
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
     - 809,353
     - 38
     - no error
   * - ``depth-two-banks``
     - 7,818,133
     - 96
     - no error
   * - ``depth-two-addresses``
     - 7,818,133
     - 88
     - no error
   * - ``crossbar-quiet-8`` (barrier count 8)
     - 795,310
     - 7
     - no error
   * - ``crossbar-tie-every-cycle`` (pointer moves every cycle)
     - 809,353
     - 6
     - no error
   * - ``crossbar-fixed-priority`` (denial count ignored)
     - 719,497
     - 6
     - no error
   * - ``depth-quiet-8`` (barrier count 8)
     - 7,812,535
     - 104
     - no error
   * - ``depth-window-7`` (seven-cycle window)
     - 6,331,624
     - 92
     - no error
   * - ``depth-whole-word-both-halves``
     - 7,818,133
     - 110
     - no error

No check failed on the specified design. Every variant in the next table
reported its expected error, the slowest in 51 s (the liveness run, which
needs the whole state space). The whole ``make model`` took 14 minutes 32
seconds on two threads. The message model was written for the hub's retry
and run again. The pipeline model did not change and gave the same counts as
before.

.. list-table:: Variants that must fail
   :header-rows: 1

   * - Check
     - Change
     - Error found
   * - ``crossbar-collision``
     - no denial allowed
     - footprint starves (shows that the size collides)
   * - ``crossbar-fixed-priority-rotating``
     - denial count ignored, pointer moves every cycle
     - footprint starves
   * - ``crossbar-no-mask``
     - the new head arbitrates in the cycle after a denial
     - fragment retired out of issue order
   * - ``crossbar-credits-5``
     - five credits a lane
     - hub queue overflows
   * - ``crossbar-skid-1``
     - a skid of one entry
     - hub queue overflows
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

#. The hub keeps a lane's requests in order and grants them in that order.
   Its head register moves on after every arbitration, and a denial seen in
   the grant register masks the new head for one cycle and brings the denied
   request back from the prior register. The denied request arbitrates again
   two cycles after its denial, and the request behind it returns to the
   head the cycle after. Without the mask the request behind is granted
   first and retires out of order.
#. A lane presents a request only with one of its four credits, spends one
   on each request and gets one back when it registers a grant in cycle 3.
   The hub's head, prior and skid registers hold four requests of a lane,
   which is what four credits can put there. Five credits, or a skid of one,
   overflow the hub.
#. The priority of a request is the number of times it has been denied,
   saturating at 7. A request keeps its count while it waits in the hub.
#. On equal priorities the tie pointer decides, and it moves past the winner
   of the tie. With two lanes the pointer alone already keeps every
   footprint to one denial, even with the priority ignored. A pointer that
   moves every cycle also passes while the priority rises, but without the
   priority its period of two matches the two-cycle retry, so the retried
   request meets the same order each time and starves.
#. A lane presents a lookup only while ``lookup_open`` is high. The hub holds ``lookup_open`` high from the pass-1 barrier until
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

**A retry that meets the same order** (``crossbar-fixed-priority-rotating``).
Lane 0 presents word 2 and lane 1 words 0 and 1 in the first pass-2 cycle,
and lane 0 keeps presenting word 2 every few cycles. With the priority
ignored and the pointer moving every cycle, lane 0's retried request
arbitrates every second cycle against the same pointer position and is
denied until the limit of eight. The bench needs two lanes whose requests
keep needing three ports of one bank while one of them is retried.

**A younger request granted first** (``crossbar-no-mask``). Lane 1's first
lookup (word 2) meets lane 0's (words 0 and 1) and is denied, while lane 1
has already presented its second lookup (words 0 and 1). Without the mask
that second lookup arbitrates in the next cycle, is granted and retires
first. The bench needs a lane whose second lookup follows a denied one at
once and could be granted on its own.

**A full skid** (``crossbar-skid-1`` and ``crossbar-credits-5``). Lane 1's
first lookup is denied and retried while the lane keeps presenting one
lookup a cycle. Head and prior hold the denied request and the one behind
it, so the third and fourth requests wait in the skid, which overflows if it
has one entry or if a fifth credit lets the lane present one more. The bench
needs a lane that presents at full rate while its oldest request is denied
several times, and must check the credits.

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
* Resets, scan and backpressure from the broadcast or the tile stream are
  not modelled, and neither is a lane's lookup buffer filling up, which only
  makes the lane present fewer requests.
