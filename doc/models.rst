Models of the indirect path
===========================

The banked scratchpad reorders gathers and updates around bank conflicts, and
the NoC link layer keeps its credits, framing and tag generation across resets.
Both protocols are checked with two small Murphi models. A Python cycle model
of the reservation loop sets the depth of the A FIFOs and of the delivery
buffer, a second one sets the depth of the update write-back buffer, and a
SymbiYosys proof covers the input queue of the banked scratchpad. All five
live in ``model/`` and run with ``make model``.

Message model
-------------

``model/messages.m`` describes the units as state machines that exchange
messages in any order and with any delay. The stream engine issues vectors
against each lane's A credits, the IROB holds them, and the delivery buffer
writes whole vectors into the lane FIFOs in vector order. The lanes pop A and
B entries with any join decision, and the B stream is multicast to both lanes.
The fill and drain engine talks to the link layer, which talks to a router and
a remote memory that answers in any order and may drop or answer a packet that
carries poison. A core reset and a link reset can start at every step. A
message that arrives in a state that does not expect it stops the run.

The banks move together, one cycle in each step, by the write-back rules of
the specification. Each bank has its request register (T2), its update stage
(T3) and a write-back buffer of ``WB_DEPTH`` entries. A hit loads
``forward_word`` at the end of T2 from its entry or from the result of the
update in T3, as the RTL does. The lowest valid entry drains in a cycle with
an empty request register and stays valid when T3 writes it in that cycle.
Every bank grants its oldest request or nothing, an update only while the room
rule allows it and a read only while ``hold_access`` is clear. A fill or drain
flit covers one row of every bank. It blocks every IROB grant while it waits
and claims all banks in the first cycle in which none holds access. The drain
engine starts its flit only when the stream has stopped and the IROB, every
bank's pipeline and every buffer are empty. The RTL sets both hold flags as
registers from the next state, so the model computes them from its registers,
which gives the same values at every edge.

Every gather and every update carries the word that it must see, taken from a
program-order reference when its vector is issued. A fill takes its place in
program order where it claims the banks, so the requests of its word that are
not yet granted are replayed on top of the fill data. A core reset keeps the
SRAM words, clears the valid bits, drops all work in flight and sets the
reference to the SRAM. An entry that a faulty reset leaves behind is marked,
and using or draining it stops the run.

The write-back buffer adds two stages and the entries to every bank, and the
first design's sizes of two A entries and two delivery entries no longer
finish in five minutes (more than 16 million states). The runs therefore use
one entry of each. The indirect path and the link layer together do not
finish either, even on one bank, so ``messages_flits`` lets the stream issue
only two vectors (``VECTOR_BUDGET``) and gives the link one credit each way.

==================  ===============================================================
Run                 Scope
==================  ===============================================================
messages_indirect   IROB, two banks of one row with their write-back buffers,
                    delivery buffer, A credits, fill and drain flits, and a
                    core reset at any step
messages_join       the same with the B multicast and the join steps, data values
                    removed
messages_buffer     the same as messages_indirect on one bank of two rows, so that
                    entries of both rows share the buffer, with flits of either row
messages_room       one bank of two rows with a buffer of one entry, so that the
                    room rule decides whether an update finds an entry
messages_flits      fill and drain through the link layer, router and remote memory
                    together with two vectors on one bank, and one core or link
                    reset at any step
messages_link       fill and drain engine, link layer, router and remote memory,
                    with flits through idle banks and up to three core or link
                    resets at any step
==================  ===============================================================

==========================  =========================================
Item                        Size in the model
==========================  =========================================
Lanes, banks                2 lanes, 2 banks of one row, or 1 bank of
                            two rows
IROB, input queue           2 vectors, no queue
Delivery buffer             1 entry, as many as a lane has A entries
A FIFO, B FIFO              1 entry each
Write-back buffer           2 entries a bank, 1 in messages_room
Requests                    READ, ADD and TERM, values modulo 2
Request and response        2 credits each way (1 in messages_flits),
credits                     1 tag, one data flit per packet
Remote memory               holds 2 requests (1 in messages_flits)
Generation                  2 bits
==========================  =========================================

The runs check these properties:

* Ownership. A fill never writes a word whose update result is still in T3 or
  in the buffer, a waiting flit and an IROB grant never take one bank in one
  cycle, every update finds an entry, no two entries of a bank hold one row,
  and no credit counter or buffer overflows on either side of the link.
* Data. A gather and an update see the word of the last earlier update of
  their word, a drain sees every update issued before it, idle banks equal the
  reference, and no entry survives a core reset. A response is taken only by
  the request that it answers, which a count of generation changes that never
  wraps checks.
* Order. The router sees whole packets after any reset, and no response flit
  outside a packet is taken.
* Progress. Every lane can always reach a cycle with both FIFOs holding data,
  every transfer ends, and the indirect path empties. Resets are counted, so
  these properties cannot be met by a reset alone.

The model leaves out the input queue (a vector waits for a free IROB slot),
plain writes, min and max (they take the same slots as add), the response
error bit, the delay of the credit register and the fixed read latency. Like
the pipeline model, it drains the lowest valid entry instead of shifting the
entries in age order, and a flit covers every bank, where the RTL claims 8 of
16.

The model assumes one rule of the system around the tile: a generation change
never makes the current value equal to the generation of a response that is
still on its way. See the rules at the end of this page.

Pipeline model
--------------

``model/pipeline.m`` steps the banked scratchpad one clock at a time with all
its tables: the input queue, the two IROB slots with their age bit, the bank
request registers (T2), the update stage (T3), the write-back buffers, the
``hold_access`` and ``hold_update`` flags, the SRAM outputs and the delivery
buffer ring (T4). In every cycle the environment may offer any vector of
gathers and terminators or of updates, and a fill or drain flit when no flit
is waiting. A drain flit is offered only while the scratchpad reports idle.

The bank follows the write-back rules of the specification. An update in T3
that hits no entry goes into the free entry that it chose in T2. A hit takes
the old word from its entry and writes the result back into it. The lowest
valid entry drains in a cycle with an empty request register, and it stays
valid when the update in T3 overwrites it in that cycle. The drain order is
free for correctness, because the entries hold different rows.

The two hold flags are registers set from the next state, as in the RTL.
``hold_access`` is set by a valid entry, an update in T2 or an update in T3,
and it holds reads, plain writes and flits. ``hold_update`` is set when the
valid entries plus the updates in T2 and T3 reach ``WB_DEPTH``, and it holds
every update. Each bank
looks at its oldest pending request alone and grants nothing when that
request is held. A fill or drain flit that waits blocks every IROB grant and
claims all banks, ahead of the IROB, in the first cycle in which no bank holds
access. A freed slot loads from the queue at the edge its vector leaves, and
a taken vector goes straight into a free slot when the queue is empty. A
ghost count of older vectors travels with each vector, so that the arbiter's
age bit is checked against the true program order.

Every gather and every update carries the word that it must see in program
order, taken from a reference when its vector is offered. A fill is placed in
program order where it claims the banks, so the requests of its word that are
not yet granted are replayed on top of the fill data at that point. A core
reset keeps the SRAM words, clears the valid bits, drops all work in flight
and the waiting flit, and sets the reference to the SRAM. An entry that a
faulty reset leaves behind is marked, and using or draining it stops the run.

The runs check that every bank grants its requests in program order, that no
bank sees two accesses in one cycle and no flit shares a bank with an IROB
grant, that a gather and an update see the word of the last earlier write or
update of their row, that a drain flit returns the updated words, that a
buffered update finds an entry, that idle banks equal the reference, and that
the pipeline can always drain.

=================  ===========================================================
Run                Scope
=================  ===========================================================
pipeline_data      2 banks of one row, ``WB_DEPTH`` 1, gathers, updates and
                   drain flits, values modulo 2
pipeline_buffer    1 bank of two rows, ``WB_DEPTH`` 3, a delivery buffer of one
                   entry, gathers, updates, fill and drain flits of either row
                   with either value, and a core reset at any step
pipeline_room      1 bank of two rows, ``WB_DEPTH`` 1, a delivery buffer of one
                   entry, gathers, updates and drain flits, so that the room
                   rule decides whether an update finds an entry
pipeline_order     2 banks of one row, ``WB_DEPTH`` 1, no values and no fill,
                   with the liveness check
=================  ===========================================================

The model uses an input queue of one vector instead of two, and the full size
does not finish in five minutes. The fault run for the queue bypass uses two
entries. A fill or drain flit covers every bank, where the RTL claims 8 of
16. Plain writes are in the model (``WRITES``) but in no run, because with
them the buffer run does not finish in five minutes. Lane credits are left to
the message model. The model drains the lowest valid entry instead of keeping
the entries in age order and shifting them, so the RTL's shift and its entry 0
case are not model-checked, and neither are add and max as separate
operations or the read data select to the delivery buffer. The model takes a
hit's old word from its entry in T3, where the RTL loads a copy of it at the
end of T2 (``forward_word``). An assertion in ``spt_bank`` holds the copy equal
to the target entry in T3 in every bench run, and the message model loads the
copy as the RTL does.

The buffer run uses ``WB_DEPTH`` 3 so that its two rows never fill the
buffer, and the read and fill faults below need a bank with entries while no
update is in T2. The room run has fewer entries than rows, which the room
fault needs.

Note that the liveness check asks only that the pipeline can reach idle from
every state. The starvation of a flit behind an endless update stream, which
the IROB block prevents, is therefore not a liveness failure in this model.
The block is checked by the claim cycle instead (``FLIT_NO_BLOCK``), and the
wait is measured in the update path model.

Update path model
-----------------

``model/update_path.py`` extends the reservation loop to the update path. It
models the A feeder lanes for indexed writes with their index and value
staging rows, the two linear read ports with their round-robin selection and
their conflicts on one macro, the holds, the issue register, the input queue,
the IROB with per-bank grants in age order, every bank's request register and
T3 stage with the write-back buffer and its rules, and the fill flit that
blocks its 8 banks. It takes the loop constants and the vector and delivery
entry classes from ``model/indirect_loop.py``. Indices are uniformly random on
16 banks of 256 rows, and lanes start 61 entries apart as in the bench
``workload``. Depth 0 is the first design, in which an update keeps its bank
for the slot after its read.

Run it with ``python3 model/update_path.py`` (6 lanes, 20,000 cycles after
2,000 of warm-up, seed 1). It exits with an error if ``WB_DEPTH``
(``--depth``, 6) misses 0.75 updates per lane cycle with two staging rows for
any of four seeds. ``THROUGH`` selects the first rule set, which wrote a
result through in T3 when the slot was free. The tile registers every result
(``THROUGH`` false), and the figures below are for that rule set unless they
say otherwise.

With one staging row per stream, as on r12's RTL, and depth 0 the model gives
the bench's figures without any fitted constant:

=========  ======  ==================
Operation  Model   Bench ``workload``
                   on r12
=========  ======  ==================
Scatters   0.613   0.615
Updates    0.504   0.511
=========  ======  ==================

Updates per lane cycle at 6 lanes:

========  ============  ==============  =============
WB_DEPTH  Ideal feeder  2 staging rows  1 staging row
========  ============  ==============  =============
0         0.570         0.569           0.504
1         0.308         0.308           0.300
2         0.591         0.590           0.520
3         0.676         0.672           0.568
4         0.737         0.733           0.593
5         0.783         0.783           0.604
6         0.819         0.818           0.610
========  ============  ==============  =============

``WB_DEPTH`` is 6. With two staging rows it gives 0.818 (0.814 to 0.820 over
four seeds), against 0.835 on the bench ``workload`` with the same RTL rules.
Every result keeps an entry for at least one cycle, and the room rule counts
the updates in T2 and T3 as entries, so a depth gives less than with
write-through, which reached 0.810 at depth 4 and 0.862 at depth 6. Depth 5
reaches the goal with less margin (0.776 to 0.783 over four seeds), and depth 1 lets only one update a
bank be in flight. The IROB of two vectors limits the rest. At depth 6 an IROB
of three vectors gives 0.895 and of four 0.936, and depth 32 gives 0.930 with
two vectors. With one staging row the feeder caps updates near 0.61 at any
depth, so updates need the second staging row of the scatter change as well.

Plain writes cost one slot and reach 0.930 with an ideal feeder, 0.889 with
two staging rows (bench ``workload`` 0.940) and 0.613 with one. Gathers alone
reach 0.917 (bench ``workload`` 0.949). The model's feeder is slower than the
bench for both, so its update figure is on the low side as well. When
vectors alternate at random between gathers and updates, gathers reach 0.321
and updates 0.317 at depth 6, against 0.348 and 0.342 for the first design and
0.358 and 0.352 for write-through at depth 4, because a gather now waits until
every buffered result of its bank has drained. No goal covers mixed vectors.

A fill flit is offered 40 cycles after the previous one was claimed, to the
other half of the banks, while the ideal feeder issues updates. The flit
waits until its 8 banks hold no access.

==========================  ========  ======  ===========  ============
Updates                     IROB      Mean    Longest      Updates per
                            blocked   wait    wait         lane cycle
==========================  ========  ======  ===========  ============
random                      yes       5.0     7            0.744
random                      no        448     2,993        0.819
row 0 of every bank         yes       3.0     3            0.857
row 0 of every bank         no        5,973   14,988       0.929
one word                    yes       1.5     3            0.159
one word                    no        never   18,000       0.167
==========================  ========  ======  ===========  ============

Waits are in cycles. With the block the longest wait is 7 cycles, within
``WB_DEPTH`` + 2. Without it a flit behind random updates waits thousands of
cycles, and behind one hot word it is never claimed in the run.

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
``make model``                        all ten runs, the rate tables and the
                                      queue proof
``make -C model model-faults``        each fault switch in turn, which must
                                      stop its run with the expected error
``python3 model/indirect_loop.py``    the reservation loop tables alone, in a
                                      few seconds
``python3 model/update_path.py``      the update path tables alone, in about
                                      16 seconds (run it from ``model/``, or
                                      with ``model/`` on ``PYTHONPATH``)
====================================  ==========================================

The build goes to ``build/model`` unless you set ``BUILD``. ``THREADS`` sets
the verifier threads and ``LIMIT`` the time limit of one run in seconds
(300). The constants at the top of each model set its size, and the Makefile
derives each run from them.

Results
-------

============================  ==========  ===========  ======  ========
Run                           States      Rules fired  Time    Memory
============================  ==========  ===========  ======  ========
messages_link                    264,730    1,111,774    5 s     25 MB
messages_indirect              3,629,688   15,819,028  194 s    334 MB
messages_join                  3,629,688   17,653,210  196 s    333 MB
messages_buffer                2,752,864   12,393,176  150 s    243 MB
messages_room                  1,255,424    5,625,912   78 s    101 MB
messages_flits                 1,076,758    5,587,842   29 s     86 MB
pipeline_data                  6,167,760   24,349,464  214 s    428 MB
pipeline_buffer                4,536,204   26,251,932  164 s    340 MB
pipeline_room                    202,444      523,564    6 s     18 MB
pipeline_order                 1,541,940    6,087,366  213 s    109 MB
============================  ==========  ===========  ======  ========

The runs were made target by target from ``model/Makefile`` with two threads
and the default limit of 300 s, after the message model took the write-back
buffer, while a detailed route used 12 of the machine's 15 cores and nearly
all of its memory. Each verifier ran with its address space capped at 4 GB,
and the memory column gives its peak resident size. Every run ends with no error, and
the queue proof passes. The indirect, join and pipeline runs take about two
thirds of the limit on a loaded machine, so run them there with a higher
``LIMIT``. Each of the twenty-six fault runs stops with the expected error,
which shows that the checks can fail. In the pipeline model the write-back
buffer faults run on the scope of pipeline_buffer and the two room faults on
that of pipeline_room. In the message model ``NO_ROOM_CHECK`` runs on the
scope of messages_room, ``NO_CLEAR_ON_RESET`` on that of messages_flits, and
the other buffer faults on that of messages_indirect.

===============================  ================================================
Fault switch                     Error that stops the run
===============================  ================================================
``SHARED_A``                     lanes 0 and 1 can never step again
``DRAIN_EARLY``                  drain misses an earlier update (both models)
``FILL_IGNORES_MASK``            fill and update write one bank slot (message
                                 model, a fill flit claims its banks while
                                 they hold access)
``CREDITS_ON_CORE_RESET``        request credits are not conserved
``NO_PADDING``                   router sees a header inside a packet
``NO_GENERATION_CHECK``          response of an old generation taken
``STALE_GENERATION``             response of an old generation taken
``KEEP_RESPONSE_ON_CORE_RESET``  data of an old generation taken
``BYPASS_PAST_QUEUE``            bank grants out of program order
``AGE_BY_SLOT``                  bank grants out of program order
``NO_FORWARD``                   update reads a stale word (no forwarding on a
                                 hit, both models)
``NO_T3_COMPARE``                update reads a stale word (T2 does not compare
                                 with the update in T3, both models)
``READ_PAST_BUFFER``             gather misses an earlier write (a gather is
                                 granted while the buffer holds entries)
``FILL_IGNORES_BUFFER``          idle banks match the reference fails (a fill
                                 claims a bank with a buffered entry)
``DRAIN_DROPS_MERGE``            idle banks match the reference fails (a drain
                                 clears an entry that T3 overwrites)
``NO_CLEAR_ON_RESET``            an entry survives a core reset (both models)
``NO_ROOM_CHECK``                write-back buffer overflows (a grant pushes the
                                 update in T2 into a full buffer, both models)
``ROOM_IGNORES_T2``              write-back buffer overflows (the room rule
                                 leaves out the update in the request register)
``READ_PAST_T3``                 gather misses an earlier write (``hold_access``
                                 leaves out the entry that the update in T3
                                 writes, so a read is granted behind it)
``FLIT_NO_BLOCK``                flit and IROB grant one bank (a waiting flit
                                 does not block IROB grants, so one is made in
                                 its claim cycle, both models)
===============================  ================================================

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

The update column is the first design, in which an update holds its bank for
two cycles, so updates reach about 0.47 of the lane count at 8 lanes. The
update path model below replaces it. A newly loaded vector that waits one cycle before it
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
* In the first design, a bank whose request register held an update got no
  grant in that cycle from either the IROB or the fill and drain port. The
  write-back buffer's rules replace it.

The pipeline model found one rule of the write-back buffer, which the
specification now states.

* A drain of an entry in the cycle in which the update in T3 writes that
  entry must leave the entry valid with the new word. Two updates of one word
  in consecutive vectors on an otherwise idle bank reach this case.
