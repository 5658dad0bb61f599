Models of the indirect path
===========================

The banked scratchpad reorders gathers and updates around bank conflicts, and
the NoC link layer keeps its credits, framing and tag generation across resets.
Both protocols are checked with two small Murphi models. A Python cycle model of the reservation loop sets the depth of the A
FIFOs and of the delivery buffer, and a SymbiYosys proof covers the input
queue of the banked scratchpad. All four live in ``model/`` and run with
``make model``.

Message model
-------------

``model/messages.m`` describes the units as state machines that exchange
messages in any order and with any delay. The stream engine issues vectors
against each lane's A credits, the IROB holds them, each bank grants its oldest
request, an update holds its bank for a write slot, and the delivery buffer
writes whole vectors into the lane FIFOs in vector order. The lanes pop A and
B entries with any join decision, and the B stream is multicast to both lanes.
The fill and drain engine talks to the link layer, which talks to a router and
a remote memory that answers in any order and may drop or answer a packet that
carries poison. A core reset and a link reset can start at every step. A
message that arrives in a state that does not expect it stops the run.

The model is checked in three scopes, because all parts together do not
finish in five minutes.

==================  ===============================================================
Run                 Scope
==================  ===============================================================
messages_indirect   IROB, banks, update write slots, delivery buffer, A credits,
                    drain, and a core reset at any step
messages_join       the same with the B multicast and the join steps, data values
                    removed
messages_link       fill and drain engine, link layer, router and remote memory,
                    with up to three core or link resets at any step
==================  ===============================================================

==========================  =========================================
Item                        Size in the model
==========================  =========================================
Lanes, banks                2 lanes, 2 banks of one word each
IROB, input queue           2 vectors, no queue
Delivery buffer             2 entries, as many as a lane has A entries
A FIFO, B FIFO              2 and 1 entries
Requests                    READ, ADD and TERM, values modulo 2
Request and response        2 credits each way, 1 tag, one data flit
credits                     per packet
Remote memory               holds 2 requests
Generation                  2 bits
==========================  =========================================

The runs check these properties:

* Ownership. A fill never writes a bank in an update's write slot, and no
  credit counter or buffer overflows on either side of the link.
* Data. A gather returns the value of every earlier update, a drain sees
  every update issued before it, and idle banks equal a program-order
  reference. A response is taken only by the request that it answers, which a
  count of generation changes that never wraps checks.
* Order. The router sees whole packets after any reset, and no response flit
  outside a packet is taken.
* Progress. Every lane can always reach a cycle with both FIFOs holding data,
  every transfer ends, and the indirect path empties. Resets are counted, so
  these properties cannot be met by a reset alone.

The model leaves out the input queue (a vector waits for a free IROB slot),
plain writes, min and max (they take the same slots as add), the response
error bit, and the delay of the credit register. The indirect runs hold no
fill, because the fill's slot ownership and its free order against gathers are
checked cycle by cycle in the pipeline model.

The model assumes one rule of the system around the tile: a generation change
never makes the current value equal to the generation of a response that is
still on its way. See the rules at the end of this page.

Pipeline model
--------------

``model/pipeline.m`` steps the banked scratchpad one clock at a time with all
its tables: the input queue, the two IROB slots with their age bit, the bank
request registers (T2), the update write stage, the SRAM outputs (T3) and the
delivery buffer ring (T4). In every cycle the environment may offer any vector
of gathers and terminators or of updates, and any fill or drain flit. A drain
flit is offered only while the scratchpad reports idle.

The model holds only the stalls and bypasses of the specification. A bank
whose request register holds an update gets no grant, a fill or drain flit
waits until none of its banks is masked and then takes them ahead of the IROB,
a freed slot loads from the queue at the edge its vector leaves, and a taken
vector goes straight into a free slot when the queue is empty. A ghost count of
older vectors travels with each vector, so that the arbiter's age bit is
checked against the true program order.

The runs check that every bank grants its requests in program order, that no
bank sees two accesses in one cycle, that a gather returns the value of every
earlier update, that a drain returns the updated words, and that the pipeline
can always drain. The data run keeps values modulo 2, and the order run drops
values and adds the liveness check.

The model uses an input queue of one vector instead of two and leaves out
plain writes, because the full size does not finish in five minutes. The
fault run for the queue bypass uses two entries. A fill or drain flit covers
both banks, the fill's data is not tracked because its order against
indirect requests is free, and lane credits and resets are left to the
message model.

Reservation loop model
----------------------

``model/indirect_loop.py`` simulates uniformly random gathers on 16 banks
with the real loop: each lane supplies one index a cycle and reserves an A
entry when its vector is formed, the vector passes the issue register, an
optional spare station, the two-entry input queue and the IROB, the read data
reaches the delivery buffer at T3 and the lane FIFO at T5, the lane pops in
every cycle, and the pop returns its credit through one register. It sweeps
the A FIFO depth and the delivery buffer depth with fixed seeds, prints the
reads per lane cycle, the update rate and the rate with a load bubble, and
exits with an error if the chosen depths miss 0.75 of the lane count at 6 or
8 lanes. Its options ``--a-depth`` and ``--delivery-depth`` check other
depths.

Running the models
------------------

You need ``rumur`` (Debian package ``rumur``), a C compiler and Python 3. The
Murphi verifiers are compiled with ``-O2 -mcx16`` and run with two threads.

====================================  ==========================================
Command                               What it does
====================================  ==========================================
``make model``                        all five runs and the rate tables
``make -C model model-faults``        each fault switch in turn, which must
                                      stop its run with the expected error
``python3 model/indirect_loop.py``    the rate tables alone, in a few seconds
====================================  ==========================================

The build goes to ``build/model`` unless you set ``BUILD``. ``THREADS`` sets
the verifier threads and ``LIMIT`` the time limit of one run in seconds
(300). The constants at the top of each model set its size, and the Makefile
derives each run from them.

Results
-------

============================  ==========  ===========  ======
Run                           States      Rules fired  Time
============================  ==========  ===========  ======
messages_link                    174,080      695,054    3 s
messages_indirect              1,528,192    7,180,456   80 s
messages_join                  1,528,192    8,212,800   84 s
pipeline_data                  3,464,304   29,911,624  161 s
pipeline_order                   866,076    7,477,906  130 s
============================  ==========  ===========  ======

Every run ends with no error. Each of the thirteen fault runs stops with the
expected error, which shows that the checks can fail.

===============================  ==============================================
Fault switch                     Error that stops the run
===============================  ==============================================
``SHARED_A``                     lanes 0 and 1 can never step again
``DRAIN_EARLY``                  drain misses an earlier update (both models)
``FILL_IGNORES_MASK``            fill and update write one bank slot (message
                                 model), two accesses to one bank in one cycle
                                 (pipeline model)
``CREDITS_ON_CORE_RESET``        request credits are not conserved
``NO_PADDING``                   router sees a header inside a packet
``NO_GENERATION_CHECK``          response of an old generation taken
``STALE_GENERATION``             response of an old generation taken
``KEEP_RESPONSE_ON_CORE_RESET``  data of an old generation taken
``NO_UPDATE_MASK``               two accesses to one bank in one cycle
``BYPASS_PAST_QUEUE``            bank grants out of program order
``AGE_BY_SLOT``                  bank grants out of program order
===============================  ==============================================

The reservation loop model gives these reads per lane cycle with the delivery
buffer at 10 entries and one spare station.

=======  ========  ========  ========  ========  =========
A depth  6 lanes   7 lanes   8 lanes   9 lanes   10 lanes
=======  ========  ========  ========  ========  =========
6        0.601     0.588     0.578     0.566     0.557
7        0.691     0.676     0.663     0.649     0.637
8        0.779     0.761     0.741     0.717     0.693
9        0.858     0.831     0.795     0.756     0.715
10       0.913     0.868     0.817     0.768     0.720
11       0.928     0.879     0.820     0.770     0.720
12       0.930     0.879     0.820     0.770     0.720
=======  ========  ========  ========  ========  =========

The rate stops rising at
10 entries, where bank conflicts limit it, so 10 entries give 0.817 at 8 lanes
and 0.913 at 6, against the goal of 0.75. Without the spare station 8 entries
are enough at 8 lanes (0.788). The rates vary by about 0.005 between seeds.

With 10 A entries the delivery buffer needs at least 6 entries. Five entries
give 0.747 at 8 lanes and 4 give 0.624.

=====  =====  =======  ===============
Lanes  Reads  Updates  Reads with load
                       bubble
=====  =====  =======  ===============
6      0.913  0.568    0.690
8      0.817  0.466    0.616
9      0.768  0.429    0.588
10     0.720  0.400    0.563
=====  =====  =======  ===============

An update holds its bank for two cycles, so updates reach about 0.47 of the
lane count at 8 lanes. A newly loaded vector that waits one cycle before it
competes drops reads to 0.62, so the IROB must not add that bubble.

Input queue proof
-----------------

``model/queue_check.sv`` proves by induction (SymbiYosys, ``model/queue.sby``)
that ``spt_spad_queue`` behaves as a plain queue of two vectors. Its reference
holds the kept vectors in order, offers them ahead of the arriving one and
keeps what the IROB leaves. The check compares the count, the flags, the
candidates and their data, and the data of every held entry, at a width of 4
bits, with the storage clocked through the ICG stand-in of
``scripts/kit_standins.v``. The inputs are held to what the banked scratchpad
drives: no push while the queue is full, and no more vectors taken than are
offered. Without the first of these the proof fails, and so it does when the
queue writes an arriving vector into its head entry instead of its tail entry.
``make model`` runs it in about a second.

Rules from the models
---------------------

These rules were found or fixed while the models were written. The
specification states them, and each has a testbench run.

* A core reset that starts while the link layer is taking a response packet
  turns the rest of that packet into discards, with credits returned. This
  holds also for its data flits that arrive after the reset has ended.
* The 2-bit generation protects only while no response is still on its way
  when the generation comes back to the same value. That happens after four
  changes, or at once when a core reset and ``noc_link_up`` low overlap and
  clear it. The system must let every response to the tile arrive, or drop
  it in the router, before either event.
* The router and the remote side may drop a packet that carries poison or
  answer it. The tile discards the answer by its generation.
* A link reset ends a running transfer with ``xfer_error``, also a drain that
  still waits for the indirect path.
* ``vector_ready`` follows the queue and delivery counts of the cycle before
  the edge, so a full queue takes no vector even when a slot frees at that
  edge. A taken vector goes straight into a free slot only when the queue was
  empty. Otherwise it goes into the queue behind the queued vectors.
* A vector loads into the lower free slot. When both slots load at one edge,
  the queue head is the older. The arbiter orders by the age bit, never by
  slot number.
* A vector of terminators only has no bank request, so it leaves its slot at
  the next edge, and its delivery entry can be written to the lanes before the
  vector reaches the IROB. Nothing may use the entry number after the entry
  has been written.
* A bank whose request register holds an update gets no grant in that cycle
  from either the IROB or the fill and drain port.
