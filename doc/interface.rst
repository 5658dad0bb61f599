Interface of the tile
=====================

This page says what you see at every port and register of ``spt_tile``. It
gives the packet formats, the register map, the stream semantics and the
outcome wherever two requests can meet on one address or resource. The
testbench and the reference model are written from it.

All numbers are decimal unless written with ``0x``. Bit 0 is the least
significant bit. Multi-byte fields are little-endian. ``LANES`` is the number
of join lanes (6).

Ports
-----

=====================  ====  =====  ========  ==========================================
Port                   Dir   Width  Clock     Use
=====================  ====  =====  ========  ==========================================
``clk_core``           in    1                core clock, 909 ps
``rst_core_n``         in    1                core reset, active low, asynchronous
``clk_ring``           in    1                ring clock, 10 ns, asynchronous to the core
``rst_ring_n``         in    1                ring reset, active low, asynchronous
``noc_req_valid``      out   1      clk_core  a request flit is on ``noc_req_flit``
``noc_req_flit``       out   256    clk_core  request flit
``noc_req_poison``     out   1      clk_core  this request flit is padding after a core reset
``noc_req_credit``     in    1      clk_core  one pulse for each request flit the router has freed
``noc_rsp_valid``      in    1      clk_core  a response flit is on ``noc_rsp_flit``
``noc_rsp_flit``       in    256    clk_core  response flit
``noc_rsp_credit``     out   1      clk_core  one pulse for each response flit the tile has freed
``noc_link_up``        in    1      clk_core  the router's side of the link is out of reset
``bcast_in_valid``     in    1      clk_core  broadcast beat from the tile above
``bcast_in_data``      in    128    clk_core  broadcast data
``bcast_out_valid``    out   1      clk_core  broadcast beat to the tile below
``bcast_out_data``     out   128    clk_core  broadcast data, same bit order as the input
``ring_in_data``       in    8      clk_ring  register ring byte
``ring_in_frame``      in    1      clk_ring  the byte belongs to a packet
``ring_out_data``      out   8      clk_ring  forwarded ring byte
``ring_out_frame``     out   1      clk_ring  forwarded frame bit
``scan_en``            in    1      both      scan enable, also the clock gates' test enable
``scan_in``            in    56     both      scan chain inputs
``scan_out``           out   56     both      scan chain outputs, low in the RTL
=====================  ====  =====  ========  ==========================================

Every output is driven from a register, except ``scan_out``, which is tied low
in the RTL and driven by the last flop of each chain after stitching.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and may be
released at any time. Each goes through a two-flop reset synchronizer and then
two more flops without an asynchronous clear, so both assertion and release
reach the logic on a clock edge. Each reset reaches its logic 3 to 4 cycles
of its own clock after its pin falls and leaves it 4 to 5 cycles after the
pin rises.

============================  ==============================================================
Event                         What happens
============================  ==============================================================
Core reset alone              Clears every core unit, the configuration registers and both
                              scratchpads' pipelines. Scratchpad contents are kept. The
                              broadcast stations keep running, so ``bcast_out`` is
                              ``bcast_in`` delayed by 2 cycles throughout. The NoC link layer
                              keeps running (see NoC port). A ring access completes with
                              status ``ERROR``.
Ring reset alone              Clears the ring node. ``ring_out_frame`` is low while it lasts.
                              A packet in flight through the tile is lost, and so are the
                              packets that follow it back to back (see Ring packets). The
                              core side finishes any open handshake by itself.
Link reset (``noc_link_up``   Clears the link layer on both sides: credits, framing and the
low)                          response buffer. The request-tag generation advances. The
                              fill and drain engine ends its transfer with an error.
============================  ==============================================================

At power-up both resets must be held low together for at least 8 ``clk_ring``
cycles (80 ns), so that the ring node is in reset before the core leaves it.
A core that leaves reset earlier can sample the ring node's request in its
random power-up state.

No port accepts a transfer while the logic behind it is in reset. During a
core reset the tile sends no new request packet, and the link layer discards
every response flit and returns its credit. An access in the first cycle after
a reset ends is served normally. A ring access whose byte 6 reaches the tile
within 4 ``clk_ring`` cycles after ``rst_core_n`` rises can end with status
``ERROR``, and the broadcast tap skips a row that starts in the first cycle
after a core reset.

NoC port
--------

The tile sends request packets and receives response packets. A packet is a
header flit followed by ``length`` data flits. Each flit of either direction is
one cycle with ``valid`` high.

Request header
~~~~~~~~~~~~~~

=========  ===========  ============================================
Bits       Field        Value
=========  ===========  ============================================
[3:0]      opcode       1 read, 2 write
[5:4]      tag          transaction tag, 0 to 3
[7:6]      generation   request-tag generation
[15:8]     length       data flits: requested (read) or following (write), 1 to 8
[23:16]    source       ``TILE_ID[7:0]``
[31:24]    reserved     0
[63:32]    address      remote byte address, a multiple of 32
[255:64]   reserved     0
=========  ===========  ============================================

A read request is the header alone. A write request is the header and
``length`` data flits. Data flit ``i`` carries bytes ``32*i`` to ``32*i+31``
of the packet's data, byte 0 in bits [7:0].

Response header
~~~~~~~~~~~~~~~

=========  ===========  ============================================
Bits       Field        Value
=========  ===========  ============================================
[3:0]      opcode       3 read data, 4 write acknowledgement
[5:4]      tag          tag of the request
[7:6]      generation   generation of the request
[15:8]     length       data flits following (read data), 0 for an acknowledgement
[16]       error        the remote side failed the request
[255:17]   reserved     0
=========  ===========  ============================================

Credits
~~~~~~~

The router holds 4 request flits. After ``noc_link_up`` rises the tile has 4
request credits. It sends a request flit only while it holds a credit, and
gets one back for each ``noc_req_credit`` pulse. The tile holds 4 response
flits. The router sends a response flit only while it holds a credit, starts
with 4 after ``noc_link_up`` rises, and gets one back for each
``noc_rsp_credit`` pulse. The tile pulses ``noc_rsp_credit`` once for each
response flit that it has taken out of its buffer, whether used or
discarded, at most one pulse a cycle.

Link layer
~~~~~~~~~~

The link layer holds the credit counters, the packet framing of both
directions and a 2-bit request-tag generation. It is cleared by
``noc_link_up`` low, not by the core reset.

* The generation is cleared only while both ``noc_link_up`` is low and the
  core reset is asserted. It advances by one at the start of every core reset
  and every time ``noc_link_up`` falls. The link layer writes it into every
  request header that it sends.
* If the core reset starts while a request packet is partly sent, the link
  layer finishes the packet with padding flits, each with ``noc_req_poison``
  high and all data bits zero, as credits allow.
* A response whose generation differs from the current one, or whose tag has
  no outstanding request, is discarded whole (header and data flits) and its
  credits are returned. A response of the current generation whose tag has no
  outstanding request is unexpected and sets ``STATUS.noc_unexpected``. Other
  discarded responses do not set it.
* If a core reset starts while a response packet is partly taken, the rest of
  that packet is discarded with its credits returned, also the flits that
  arrive after the reset has ended.
* The router may drop a request packet that carries poisoned flits, or answer
  it. The tile discards such an answer by its generation.
* While ``noc_link_up`` is low the tile sends nothing, ignores
  ``noc_rsp_valid`` and ``noc_req_credit`` and sends no ``noc_rsp_credit``.
  Because the port registers the pin, a flit or credit pulse that was already
  in the output registers can still appear in the 2 cycles after
  ``noc_link_up`` falls, and the router must ignore it.
* The generation protects the tile from an old response only until it comes
  round again, after four changes, or at once when a core reset overlaps
  ``noc_link_up`` low and clears it. The system around the tile must therefore
  deliver every response to the tile, or drop it in the router, before either
  event.
* The link layer has no other reset. The router must hold ``noc_link_up`` low
  for at least 2 core cycles after power-up, or the link layer's state is
  unknown.

Fill and drain
~~~~~~~~~~~~~~

A transfer moves ``XFER_LENGTH`` flits (32 bytes each) between the remote
address ``XFER_REMOTE`` and one scratchpad. It is split into packets of at
most 8 data flits, in address order, with at most 4 packets outstanding (tags
0 to 3). A fill sends read requests and writes each response's data flits to
the scratchpad in order. A drain reads the scratchpad and sends write
requests, and is done when every write has been acknowledged.

Responses may return in any order. A response with its error bit is framed by
its length field like any other, and its data flits are discarded. A transfer
ends with ``STATUS.xfer_error`` set if a response has its error bit, or if
``noc_link_up`` falls while it runs (a transfer started while the link is down
fails at once). After the error bit the engine sends at most one more packet,
one that was already waiting for a request credit. The link layer drops
unexpected responses (see Link layer).

After a response with its error bit, the engine keeps the tags of the failed
transfer's other requests reserved and discards their responses when they
arrive, and new transfers use the free tags. A tag whose response never comes
stays reserved until the next link reset or core reset. ``xfer_busy`` stays
high for a few cycles after a failure so that a partly sent write packet is
finished and reads already issued land.

=========================  ==================================================
Target                     Local address and data
=========================  ==================================================
Linear scratchpad          ``XFER_LOCAL`` is a byte address, multiple of 32.
                           Flit ``i`` holds the 32 bytes at ``XFER_LOCAL+32*i``.
Banked scratchpad          ``XFER_LOCAL`` is a word index, multiple of 8.
                           Flit ``i`` holds words ``XFER_LOCAL+8*i`` to
                           ``XFER_LOCAL+8*i+7``, word ``k`` in bits
                           ``[32*k+31:32*k]``.
=========================  ==================================================

A drain of the banked scratchpad waits until every earlier indirect stream and
result update has issued its last request and the indirect path (generator,
input queue, IROB, update pipeline and the banks' write-back buffers) is
empty. So a drain sees every update started before it. When one ``CONTROL``
write sets both ``start_a`` and ``start_xfer``, the stream counts as the
earlier one, so a banked drain waits for it. Starting an indirect stream while
a banked drain is pending or running is refused and sets
``STATUS.start_error``. A banked drain beside an affine stream with banked
results reads each result word before or after its result is written.

A fill of the banked scratchpad and indirect requests may meet on one word.
Their order is free: a gather of a word that a running fill writes returns the
old or the new value. A fill never loses an update's write, because a fill
flit waits until none of its 8 banks holds an update in flight or in its
write-back buffer, and the banks get no new requests while it waits.

Broadcast
---------

``bcast_out_valid`` and ``bcast_out_data`` equal ``bcast_in_valid`` and
``bcast_in_data`` exactly 2 cycles earlier, always, also during and after a
core reset. The two stations have no reset, so the output is unknown for the
first 2 cycles after power-up.

A broadcast row is a run of consecutive valid beats, ended by a cycle with
valid low. Each beat holds two packed entries (see Entries). The tap writes
every valid beat into the receive region of the linear scratchpad and counts
it. After a core reset the tap waits for a cycle with valid low, then takes
the next row from its first beat. Beats that the tap skips after a core reset
set no ``rx_overflow``.

The receive region is ``RX_ROWS`` rows of 16 bytes from byte address
``RX_BASE``, used as a circular buffer. ``RX_COUNT`` counts beats written and
``RX_CONSUMED`` counts rows that the B stream has finished with. The tap takes
``RX_BASE`` and ``RX_ROWS`` as they are in the cycle in which a beat reaches
it. A beat that finds ``RX_COUNT - RX_CONSUMED`` at ``RX_ROWS`` or above is
dropped and sets ``STATUS.rx_overflow``, so ``RX_ROWS`` = 0 drops every beat.
Any other beat is written to row ``i`` of the region, where ``i`` is the tap's
write row, or 0 if the write row is ``RX_ROWS`` or above. The write row is then
``i + 1``, or 0 after the region's last row. So no beat is written outside the
region, also after ``RX_ROWS`` or ``RX_BASE`` changes, and the column schedule
may send at most ``RX_ROWS`` beats ahead of the slowest lane's B consumption.
Both counts and the write row are cleared by ``CONTROL.start_b`` and by a core
reset.

Register ring
-------------

Ring packets
~~~~~~~~~~~~

A packet is 16 bytes with ``ring_in_frame`` high. Packets may follow each
other with ``ring_in_frame`` high throughout, byte 0 of the next after byte 15.
Bytes with frame low are forwarded unchanged. The tile forwards every byte
with a delay of exactly one ``clk_ring`` cycle.

After a ring reset the tile takes packets again from the first byte with frame
high that follows a byte with frame low. A byte with frame low in the last
cycle of the reset counts, so a packet whose byte 0 arrives in the first cycle
after the reset is served. Until then the tile acts on no byte and forwards
every byte with frame low, so a packet cut by the reset and the packets that
follow it back to back are lost whole.

========  ==================================================================
Byte      Content
========  ==================================================================
0         ``{done, hops[6:0]}``
1         command: bit 0 is 1 for a write, 0 for a read
2         register address
3 to 6    write data, little-endian (ignored by a read)
7 to 10   gap, forwarded unchanged
11        status, filled in by the addressed tile
12 to 15  read data, little-endian, filled in by the addressed tile
========  ==================================================================

A tile forwards a packet with ``done`` set unchanged. If ``done`` is clear and
``hops`` is not zero, it forwards the packet with ``hops`` less one. If
``done`` is clear and ``hops`` is zero, the packet is addressed to this tile:
it forwards byte 0 with ``done`` set, bytes 1 to 10 unchanged, its status in
byte 11 and, for a read, the register's value in bytes 12 to 15 (zeros for a
write).

======  =================================================================
Status  Meaning
======  =================================================================
0x00    no tile took the packet (as sent by the ring master)
0x01    done
0x02    error: the core is in reset or recovering from one, the previous
        access has not finished its handshake, or the core did not answer
        in time. A write that ends with this status may or may not have
        taken effect.
======  =================================================================

Handshake
~~~~~~~~~

The ring side raises a request after byte 6 and holds address, command and
data stable until the acknowledge. The core side performs the access in the
cycle after it sees the request and raises the acknowledge. The ring side
reads the result when it sees the acknowledge, drops the request, and the core
side drops the acknowledge when it sees the request low. A new access starts
only after the acknowledge is low again.

After a core reset the core side accepts nothing until it has seen the request
low, and shows this on a ready flag that the ring side synchronizes. While the
flag is low the ring side raises no request, and an open request is dropped and
ends with status ``ERROR``. So an access is never done twice and no access is
done without a request.

Registers
---------

Registers are 32 bits. Unused bits read as zero and are ignored on write.
``RW`` registers are cleared by the core reset. ``W1P`` bits act for one cycle
and read as zero.

=======  ================  ====  ==============================================
Address  Name              Kind  Content
=======  ================  ====  ==============================================
0x00     ``ID``            RO    0x5350_0000 + 256 * LANES + 1
0x01     ``CONTROL``       W1P   bit 0 ``start_a``, bit 1 ``start_b``,
                                 bit 2 ``start_xfer``, bit 3 ``clear_status``
0x02     ``STATUS``        RO    see below
0x03     ``TILE_ID``       RW    [7:0] source field of request headers
0x04     ``JOIN_CFG``      RW    [1:0] mode, [3:2] accumulate operation
                                 (3 reserved)
0x05     ``RESULT_CFG``    RW    [0] destination (0 linear, 1 banked),
                                 [2:1] banked operation (0 write, 1 add,
                                 2 min, 3 max, signed)
0x06     ``RESULT_BASE``   RW    [12:0] linear byte address (multiple of 16)
                                 or [11:0] banked word index
0x08     ``A_CFG``         RW    [1:0] operation (0 affine, 1 gather,
                                 2 scatter, 3 update), [3:2] update operation
                                 (0 reserved, 1 add, 2 min, 3 max)
0x09     ``A_KEY_BASE``    RW    [12:0] byte address of row 0's keys or indices
0x0A     ``A_VAL_BASE``    RW    [12:0] byte address of row 0's values
0x0B     ``A_KEY_STRIDE``  RW    [12:0] bytes from one row's keys to the next
0x0C     ``A_VAL_STRIDE``  RW    [12:0] bytes from one row's values to the next
0x0D     ``A_ROWS``        RW    [15:0] number of A rows
0x10     ``B_CFG``         RW    [0] source (0 split arrays, 1 receive region)
0x11     ``B_KEY_BASE``    RW    [12:0] byte address of round 0's B keys
0x12     ``B_VAL_BASE``    RW    [12:0] byte address of round 0's B values
0x13     ``B_KEY_STRIDE``  RW    [12:0] bytes from one round's B keys to the next
0x14     ``B_VAL_STRIDE``  RW    [12:0] bytes from one round's B values to the next
0x18     ``RX_BASE``       RW    [12:0] receive region byte address (multiple of 16)
0x19     ``RX_ROWS``       RW    [9:0] receive region size in rows
0x1A     ``RX_COUNT``      RO    beats written since the last clear
0x1B     ``RX_CONSUMED``   RO    rows consumed since the last clear
0x20     ``XFER_REMOTE``   RW    [31:0] remote byte address (multiple of 32)
0x21     ``XFER_LOCAL``    RW    [12:0] local byte address (multiple of 32) or
                                 word index (multiple of 8)
0x22     ``XFER_LENGTH``   RW    [15:0] flits
0x23     ``XFER_CFG``      RW    [0] direction (0 fill, 1 drain),
                                 [1] target (0 linear, 1 banked)
0x30     ``PERF_CTRL``     RW    [0] count enable, [1] clear (W1P)
0x31     ``PERF_STEPS``    RO    join steps, all lanes
0x32     ``PERF_READY``    RO    lane cycles with both FIFOs holding data and
                                 the result register free
0x33     ``PERF_READS``    RO    indirect reads granted
0x34     ``PERF_WRITES``   RO    indirect writes granted, banked result
                                 writes included
0x35     ``PERF_UPDATES``  RO    indirect updates granted, banked result add,
                                 min and max included
0x36     ``PERF_CYCLES``   RO    cycles with count enable high
0x37     ``PERF_ROWS``     RO    lane results taken by the collector
=======  ================  ====  ==============================================

The performance counters do not count terminator indices. A read of an
unlisted address returns zero with status ``DONE``. A write to a read-only or
unlisted address is ignored and ends with status ``DONE``.

======  =======================  ======================================================
Bit     STATUS field             Meaning
======  =======================  ======================================================
0       ``a_busy``               the A stream runs (rows left, staging or requests)
1       ``b_busy``               the B stream runs
2       ``xfer_busy``            a fill or drain runs
3       ``lanes_busy``           a lane FIFO, multiplier or result register holds data
4       ``indirect_busy``        the indirect path is not empty
5       ``collector_busy``       a result is on its way to a scratchpad
8       ``rx_overflow``          sticky: a broadcast beat was dropped
9       ``xfer_error``           sticky: the last transfer failed
10      ``start_error``          sticky: a start was refused
11      ``noc_unexpected``       sticky: an unexpected response was discarded
16      ``link_up``              ``noc_link_up`` as sampled
======  =======================  ======================================================

Sticky bits are cleared by ``CONTROL.clear_status`` and by the core reset. An
event in the cycle in which ``clear_status`` acts stays set. A
start of a stream or transfer that is still busy is refused and sets
``start_error``. ``start_a`` is also refused while ``indirect_busy`` is high,
which the reads of a banked drain make it at times. The tile is idle when
bits 0 to 5 are all zero.

Scratchpads
-----------

The linear scratchpad is 8 KiB of 16-byte rows (byte addresses 0 to 8191).
Even rows are in one macro and odd rows in the other. The banked scratchpad is
4096 words of 32 bits. Word ``w`` lies in bank ``w[3:0]`` at row ``w[11:4]``.
Linear byte addresses wrap modulo 8192 and banked word indices modulo 4096,
for streams, the receive region, results and transfers.

Entries
~~~~~~~

A lane FIFO entry is a 32-bit key, a 16-bit signed value and a terminator flag.
A terminator ends a row. It compares above every key.

* In split arrays, keys are 32-bit words and values 16-bit halfwords, one
  array each. Element ``i`` of a row is key ``i`` and value ``i``. A key of
  0xFFFF_FFFF is a terminator, and its value is ignored.
* In the receive region, a 16-byte row packs two entries. Entry 0 is bytes 0
  to 7 and entry 1 bytes 8 to 15: key in bytes 0 to 3, value in bytes 4 and 5,
  bytes 6 and 7 zero. A key of 0xFFFF_FFFF is a terminator. A terminator in
  entry 0 leaves entry 1 unused.
* Indices of gather, scatter and update rows are 16-bit halfwords in the key
  array. Index 0xFFFF is a terminator. Index bits [15:12] are ignored for
  addressing. Values of scatter and update rows are in the value array.

Streams
-------

``CONTROL.start_a`` starts the A stream and clears every lane's accumulator and
row count. ``CONTROL.start_b`` starts the B stream. Configure both before the
starts. The two may be started in the same write. The registers of a stream,
a transfer and a receive region that a running B stream reads, and
``TILE_ID``, must not be written while that stream or transfer runs. Start the
A stream only when no row of an earlier A stream is left in the lanes or the
collector, that is once ``lanes_busy`` and ``collector_busy`` have been low
since that stream. A B stream started with or before a refused ``start_a``
waits for its A rows until ``start_a`` is written again.

A stream
~~~~~~~~

The A stream has ``A_ROWS`` rows. Row ``r`` goes to lane ``r mod LANES`` as that
lane's row ``r div LANES``. Its keys start at ``A_KEY_BASE + r*A_KEY_STRIDE``
and its values at ``A_VAL_BASE + r*A_VAL_STRIDE``. A row runs to its
terminator, which is delivered too. Each lane reads its own rows at its own
pace, so a lane whose A FIFO is full holds up no other lane.

========  ===================================================================
Op        Rows
========  ===================================================================
affine    Keys and values go to the lane's A FIFO.
gather    Each index ``x`` reads word ``x`` of the banked scratchpad, and the
          lane's A FIFO gets key ``x`` (zero-extended) and value
          ``word[15:0]``. A terminator index gives a terminator entry.
          Entries reach each lane in the order of its indices.
scatter   Each index ``x`` writes the value, sign-extended to 32 bits, to
          word ``x``. Nothing goes to the lanes.
update    Each index ``x`` sets word ``x`` to the sum, minimum or maximum
          (signed) of the word and the sign-extended value. Nothing goes to
          the lanes.
========  ===================================================================

Requests of all lanes are grouped into vectors of up to LANES requests, one
per lane. A lane without a request ready or without space reserved in its A
FIFO is left out of a vector and served later from its own position.

B stream
~~~~~~~~

The B stream is multicast. Lane rows are served in rounds: round ``k`` holds
lane row ``k`` of every lane that has one (A rows ``k*LANES`` to
``k*LANES+LANES-1``). Every lane with a row in round ``k`` gets the same B row,
and a B entry is written to all of them in the same cycle, so the B stream
waits while any of them has a full B FIFO. The B row of round ``k`` starts at
``B_KEY_BASE + k*B_KEY_STRIDE`` and ``B_VAL_BASE + k*B_VAL_STRIDE`` (split
arrays) and runs to its terminator. From the receive region, the rows are read
in order from the region's oldest unconsumed row, and a row counts as consumed
once both its entries have been sent.

Indirect path order
~~~~~~~~~~~~~~~~~~~

Each bank serves its oldest request first, by vector and then lane. So:

* Requests to one word take effect in vector order, and in lane order within a
  vector. A gather after an update of the same word returns the updated value.
  Several lanes updating one word in one vector all take effect.
* A write or update of a word and a gather of it in the same vector take
  effect in lane order.
* The order of a stream's gathers and its own banked results on one word is
  free, so a gather returns the word before or after a result's write.

An update reads its bank in one cycle and writes the result back in a later
free cycle of that bank, so random updates run at about 0.8 of the lane count
(bench ``workload``). A core reset drops updates that are still in flight or
buffered, so after it every word holds the result of some leading part of the
updates issued to it.

Join lanes
----------

Each lane compares the heads of its A and B FIFOs and decides, in the same
cycle, what to do with each. A lane makes one step in every cycle in which
both FIFOs hold data and its result register is free. Keys compare as
unsigned 33-bit numbers with the terminator flag on top.

=====  ============  =========================================================
Mode   Name          Step
=====  ============  =========================================================
0      intersect     equal keys: pop both, accumulate ``a*b``. A below B:
                     discard A. B below A: discard B.
1      union         equal keys: pop both, accumulate ``a*b``. A below B: pop
                     A, accumulate ``a``. B below A: pop B, accumulate ``b``.
2      difference    equal keys: discard both. A below B: pop A, accumulate
                     ``a``. B below A: discard B.
3      scale         neither a terminator: pop A, reuse B, accumulate ``a*b``.
                     Only A a terminator: discard B. Only B a terminator:
                     discard A.
=====  ============  =========================================================

In every mode, two terminators reset: both are popped and the lane emits its
accumulator with the row's number, and the accumulator starts again.

The product of two signed 16-bit values is a signed 32-bit number, and a
single value is taken as is. The accumulator is 40 bits, signed.

=====  ==========  ==============================  =========================
Op     Name        New accumulator                 Start value
=====  ==========  ==============================  =========================
0      add         accumulator + product, modulo   0
                   2^40
1      min         smaller of the two              0x7F_FFFF_FFFF
2      max         larger of the two               0x80_0000_0000
=====  ==========  ==============================  =========================

A row's result is the accumulator after all its products. The result
collector takes results from the lanes in round-robin order.

========================  =====================================================
``RESULT_CFG`` dest       Where the result of A row ``r`` goes
========================  =====================================================
linear                    16 bytes at ``RESULT_BASE + 16*r``: the accumulator
                          sign-extended to 64 bits in bytes 0 to 7, ``r`` in
                          bytes 8 to 11, zero in bytes 12 to 15
banked                    word ``RESULT_BASE + r`` (modulo 4096) is written
                          with, or updated by, the accumulator's bits [31:0]
========================  =====================================================

Latencies
---------

=============================================  =================================
Path                                           Cycles
=============================================  =================================
Compare, decision and FIFO head advance        1
Indirect read, issue to lane FIFO head,        at most 6 (5 in this design)
without bank conflict
Broadcast, north pin to south pin              exactly 2
=============================================  =================================

Pin order
---------

Every signal pin is a rectangle 0.3 um deep on the die edge, placed by
``flow/pins.tcl`` at floorplan. The NoC port fills the west edge on M4, with
the responses below the requests. The broadcast input lies on M5 along the north edge and the broadcast
output on M5 along the south edge, each bit at the same x as its twin, so
tiles abut in a mesh column and the broadcast passes from one tile to the
next with no wire between them. The core clock and reset are at the north
centre. The ring, the ring clock and reset and the scan ports are on M4 in the
middle of the east edge.

No port crosses the tile from east to west, and tiles in a row do not abut,
because the mesh router stands against each tile's west edge. The chip's own
wiring joins the ring and the scan chains of the tiles in a row.

``VDD`` and ``VSS`` are the M8 and M9 straps that cross the whole tile, 1.6 um
wide at a pitch of 21.6 um for each net. The abstract obstructs M1 to M7 over
the whole tile and leaves M8 and M9 to the chip grid.

In the table below, the order counts along each edge from its west or south
end, and the position is the pin's centre along the edge in um from the
tile's lower left corner (x on the north and south edges, y on the west and
east edges). The table is generated from the abstract LEF by
``python3 scripts/check_pin_order.py --write-table build/views/spt_tile.lef``
and is changed only by that command. Its rows were written from an abstract
of a global-routed database, since the pins do not move after floorplan. ``make pin-order`` runs the same script
without the option on a fresh abstract. It fails when any of these holds:

* a pin's edge, layer, order or position differs from its row, or a port is
  missing from the LEF or the table;
* a ``bcast_out`` pin does not lie at the x and layer of its ``bcast_in`` twin,
  or any other pin would meet a pin of the tile above or below;
* a NoC pin is off the west edge, another pin is on it, or the NoC pins along
  the edge are not in the order of the table.

.. pin table begin

=======================  =====  =====  =====  =============
Port                     Edge   Layer  Order  Position (um)
=======================  =====  =====  =====  =============
``noc_link_up``          west   M4     1      13.548
``noc_rsp_valid``        west   M4     2      13.836
``noc_rsp_flit[0]``      west   M4     3      14.124
``noc_rsp_flit[1]``      west   M4     4      14.412
``noc_rsp_flit[2]``      west   M4     5      14.700
``noc_rsp_flit[3]``      west   M4     6      14.988
``noc_rsp_flit[4]``      west   M4     7      15.276
``noc_rsp_flit[5]``      west   M4     8      15.564
``noc_rsp_flit[6]``      west   M4     9      15.852
``noc_rsp_flit[7]``      west   M4     10     16.140
``noc_rsp_flit[8]``      west   M4     11     16.428
``noc_rsp_flit[9]``      west   M4     12     16.716
``noc_rsp_flit[10]``     west   M4     13     17.004
``noc_rsp_flit[11]``     west   M4     14     17.292
``noc_rsp_flit[12]``     west   M4     15     17.580
``noc_rsp_flit[13]``     west   M4     16     17.868
``noc_rsp_flit[14]``     west   M4     17     18.156
``noc_rsp_flit[15]``     west   M4     18     18.444
``noc_rsp_flit[16]``     west   M4     19     18.732
``noc_rsp_flit[17]``     west   M4     20     19.020
``noc_rsp_flit[18]``     west   M4     21     19.308
``noc_rsp_flit[19]``     west   M4     22     19.596
``noc_rsp_flit[20]``     west   M4     23     19.884
``noc_rsp_flit[21]``     west   M4     24     20.172
``noc_rsp_flit[22]``     west   M4     25     20.460
``noc_rsp_flit[23]``     west   M4     26     20.748
``noc_rsp_flit[24]``     west   M4     27     21.036
``noc_rsp_flit[25]``     west   M4     28     21.324
``noc_rsp_flit[26]``     west   M4     29     21.612
``noc_rsp_flit[27]``     west   M4     30     21.900
``noc_rsp_flit[28]``     west   M4     31     22.188
``noc_rsp_flit[29]``     west   M4     32     22.476
``noc_rsp_flit[30]``     west   M4     33     22.764
``noc_rsp_flit[31]``     west   M4     34     23.052
``noc_rsp_flit[32]``     west   M4     35     23.340
``noc_rsp_flit[33]``     west   M4     36     23.628
``noc_rsp_flit[34]``     west   M4     37     23.916
``noc_rsp_flit[35]``     west   M4     38     24.204
``noc_rsp_flit[36]``     west   M4     39     24.492
``noc_rsp_flit[37]``     west   M4     40     24.780
``noc_rsp_flit[38]``     west   M4     41     25.068
``noc_rsp_flit[39]``     west   M4     42     25.356
``noc_rsp_flit[40]``     west   M4     43     25.644
``noc_rsp_flit[41]``     west   M4     44     25.932
``noc_rsp_flit[42]``     west   M4     45     26.220
``noc_rsp_flit[43]``     west   M4     46     26.508
``noc_rsp_flit[44]``     west   M4     47     26.796
``noc_rsp_flit[45]``     west   M4     48     27.084
``noc_rsp_flit[46]``     west   M4     49     27.372
``noc_rsp_flit[47]``     west   M4     50     27.660
``noc_rsp_flit[48]``     west   M4     51     27.948
``noc_rsp_flit[49]``     west   M4     52     28.236
``noc_rsp_flit[50]``     west   M4     53     28.524
``noc_rsp_flit[51]``     west   M4     54     28.812
``noc_rsp_flit[52]``     west   M4     55     29.100
``noc_rsp_flit[53]``     west   M4     56     29.388
``noc_rsp_flit[54]``     west   M4     57     29.676
``noc_rsp_flit[55]``     west   M4     58     29.964
``noc_rsp_flit[56]``     west   M4     59     30.252
``noc_rsp_flit[57]``     west   M4     60     30.540
``noc_rsp_flit[58]``     west   M4     61     30.828
``noc_rsp_flit[59]``     west   M4     62     31.116
``noc_rsp_flit[60]``     west   M4     63     31.404
``noc_rsp_flit[61]``     west   M4     64     31.692
``noc_rsp_flit[62]``     west   M4     65     31.980
``noc_rsp_flit[63]``     west   M4     66     32.268
``noc_rsp_flit[64]``     west   M4     67     32.556
``noc_rsp_flit[65]``     west   M4     68     32.844
``noc_rsp_flit[66]``     west   M4     69     33.132
``noc_rsp_flit[67]``     west   M4     70     33.420
``noc_rsp_flit[68]``     west   M4     71     33.708
``noc_rsp_flit[69]``     west   M4     72     33.996
``noc_rsp_flit[70]``     west   M4     73     34.284
``noc_rsp_flit[71]``     west   M4     74     34.572
``noc_rsp_flit[72]``     west   M4     75     34.860
``noc_rsp_flit[73]``     west   M4     76     35.148
``noc_rsp_flit[74]``     west   M4     77     35.436
``noc_rsp_flit[75]``     west   M4     78     35.724
``noc_rsp_flit[76]``     west   M4     79     36.012
``noc_rsp_flit[77]``     west   M4     80     36.300
``noc_rsp_flit[78]``     west   M4     81     36.588
``noc_rsp_flit[79]``     west   M4     82     36.876
``noc_rsp_flit[80]``     west   M4     83     37.164
``noc_rsp_flit[81]``     west   M4     84     37.452
``noc_rsp_flit[82]``     west   M4     85     37.740
``noc_rsp_flit[83]``     west   M4     86     38.028
``noc_rsp_flit[84]``     west   M4     87     38.316
``noc_rsp_flit[85]``     west   M4     88     38.604
``noc_rsp_flit[86]``     west   M4     89     38.892
``noc_rsp_flit[87]``     west   M4     90     39.180
``noc_rsp_flit[88]``     west   M4     91     39.468
``noc_rsp_flit[89]``     west   M4     92     39.756
``noc_rsp_flit[90]``     west   M4     93     40.044
``noc_rsp_flit[91]``     west   M4     94     40.332
``noc_rsp_flit[92]``     west   M4     95     40.620
``noc_rsp_flit[93]``     west   M4     96     40.908
``noc_rsp_flit[94]``     west   M4     97     41.196
``noc_rsp_flit[95]``     west   M4     98     41.484
``noc_rsp_flit[96]``     west   M4     99     41.772
``noc_rsp_flit[97]``     west   M4     100    42.060
``noc_rsp_flit[98]``     west   M4     101    42.348
``noc_rsp_flit[99]``     west   M4     102    42.636
``noc_rsp_flit[100]``    west   M4     103    42.924
``noc_rsp_flit[101]``    west   M4     104    43.212
``noc_rsp_flit[102]``    west   M4     105    43.500
``noc_rsp_flit[103]``    west   M4     106    43.788
``noc_rsp_flit[104]``    west   M4     107    44.076
``noc_rsp_flit[105]``    west   M4     108    44.364
``noc_rsp_flit[106]``    west   M4     109    44.652
``noc_rsp_flit[107]``    west   M4     110    44.940
``noc_rsp_flit[108]``    west   M4     111    45.228
``noc_rsp_flit[109]``    west   M4     112    45.516
``noc_rsp_flit[110]``    west   M4     113    45.804
``noc_rsp_flit[111]``    west   M4     114    46.092
``noc_rsp_flit[112]``    west   M4     115    46.380
``noc_rsp_flit[113]``    west   M4     116    46.668
``noc_rsp_flit[114]``    west   M4     117    46.956
``noc_rsp_flit[115]``    west   M4     118    47.244
``noc_rsp_flit[116]``    west   M4     119    47.532
``noc_rsp_flit[117]``    west   M4     120    47.820
``noc_rsp_flit[118]``    west   M4     121    48.108
``noc_rsp_flit[119]``    west   M4     122    48.396
``noc_rsp_flit[120]``    west   M4     123    48.684
``noc_rsp_flit[121]``    west   M4     124    48.972
``noc_rsp_flit[122]``    west   M4     125    49.260
``noc_rsp_flit[123]``    west   M4     126    49.548
``noc_rsp_flit[124]``    west   M4     127    49.836
``noc_rsp_flit[125]``    west   M4     128    50.124
``noc_rsp_flit[126]``    west   M4     129    50.412
``noc_rsp_flit[127]``    west   M4     130    50.700
``noc_rsp_flit[128]``    west   M4     131    50.988
``noc_rsp_flit[129]``    west   M4     132    51.276
``noc_rsp_flit[130]``    west   M4     133    51.564
``noc_rsp_flit[131]``    west   M4     134    51.852
``noc_rsp_flit[132]``    west   M4     135    52.140
``noc_rsp_flit[133]``    west   M4     136    52.428
``noc_rsp_flit[134]``    west   M4     137    52.716
``noc_rsp_flit[135]``    west   M4     138    53.004
``noc_rsp_flit[136]``    west   M4     139    53.292
``noc_rsp_flit[137]``    west   M4     140    53.580
``noc_rsp_flit[138]``    west   M4     141    53.868
``noc_rsp_flit[139]``    west   M4     142    54.156
``noc_rsp_flit[140]``    west   M4     143    54.444
``noc_rsp_flit[141]``    west   M4     144    54.732
``noc_rsp_flit[142]``    west   M4     145    55.020
``noc_rsp_flit[143]``    west   M4     146    55.308
``noc_rsp_flit[144]``    west   M4     147    55.596
``noc_rsp_flit[145]``    west   M4     148    55.884
``noc_rsp_flit[146]``    west   M4     149    56.172
``noc_rsp_flit[147]``    west   M4     150    56.460
``noc_rsp_flit[148]``    west   M4     151    56.748
``noc_rsp_flit[149]``    west   M4     152    57.036
``noc_rsp_flit[150]``    west   M4     153    57.324
``noc_rsp_flit[151]``    west   M4     154    57.612
``noc_rsp_flit[152]``    west   M4     155    57.900
``noc_rsp_flit[153]``    west   M4     156    58.188
``noc_rsp_flit[154]``    west   M4     157    58.476
``noc_rsp_flit[155]``    west   M4     158    58.764
``noc_rsp_flit[156]``    west   M4     159    59.052
``noc_rsp_flit[157]``    west   M4     160    59.340
``noc_rsp_flit[158]``    west   M4     161    59.628
``noc_rsp_flit[159]``    west   M4     162    59.916
``noc_rsp_flit[160]``    west   M4     163    60.204
``noc_rsp_flit[161]``    west   M4     164    60.492
``noc_rsp_flit[162]``    west   M4     165    60.780
``noc_rsp_flit[163]``    west   M4     166    61.068
``noc_rsp_flit[164]``    west   M4     167    61.356
``noc_rsp_flit[165]``    west   M4     168    61.644
``noc_rsp_flit[166]``    west   M4     169    61.932
``noc_rsp_flit[167]``    west   M4     170    62.220
``noc_rsp_flit[168]``    west   M4     171    62.508
``noc_rsp_flit[169]``    west   M4     172    62.796
``noc_rsp_flit[170]``    west   M4     173    63.084
``noc_rsp_flit[171]``    west   M4     174    63.372
``noc_rsp_flit[172]``    west   M4     175    63.660
``noc_rsp_flit[173]``    west   M4     176    63.948
``noc_rsp_flit[174]``    west   M4     177    64.236
``noc_rsp_flit[175]``    west   M4     178    64.524
``noc_rsp_flit[176]``    west   M4     179    64.812
``noc_rsp_flit[177]``    west   M4     180    65.100
``noc_rsp_flit[178]``    west   M4     181    65.388
``noc_rsp_flit[179]``    west   M4     182    65.676
``noc_rsp_flit[180]``    west   M4     183    65.964
``noc_rsp_flit[181]``    west   M4     184    66.252
``noc_rsp_flit[182]``    west   M4     185    66.540
``noc_rsp_flit[183]``    west   M4     186    66.828
``noc_rsp_flit[184]``    west   M4     187    67.116
``noc_rsp_flit[185]``    west   M4     188    67.404
``noc_rsp_flit[186]``    west   M4     189    67.692
``noc_rsp_flit[187]``    west   M4     190    67.980
``noc_rsp_flit[188]``    west   M4     191    68.268
``noc_rsp_flit[189]``    west   M4     192    68.556
``noc_rsp_flit[190]``    west   M4     193    68.844
``noc_rsp_flit[191]``    west   M4     194    69.132
``noc_rsp_flit[192]``    west   M4     195    69.420
``noc_rsp_flit[193]``    west   M4     196    69.708
``noc_rsp_flit[194]``    west   M4     197    69.996
``noc_rsp_flit[195]``    west   M4     198    70.284
``noc_rsp_flit[196]``    west   M4     199    70.572
``noc_rsp_flit[197]``    west   M4     200    70.860
``noc_rsp_flit[198]``    west   M4     201    71.148
``noc_rsp_flit[199]``    west   M4     202    71.436
``noc_rsp_flit[200]``    west   M4     203    71.724
``noc_rsp_flit[201]``    west   M4     204    72.012
``noc_rsp_flit[202]``    west   M4     205    72.300
``noc_rsp_flit[203]``    west   M4     206    72.588
``noc_rsp_flit[204]``    west   M4     207    72.876
``noc_rsp_flit[205]``    west   M4     208    73.164
``noc_rsp_flit[206]``    west   M4     209    73.452
``noc_rsp_flit[207]``    west   M4     210    73.740
``noc_rsp_flit[208]``    west   M4     211    74.028
``noc_rsp_flit[209]``    west   M4     212    74.316
``noc_rsp_flit[210]``    west   M4     213    74.604
``noc_rsp_flit[211]``    west   M4     214    74.892
``noc_rsp_flit[212]``    west   M4     215    75.180
``noc_rsp_flit[213]``    west   M4     216    75.468
``noc_rsp_flit[214]``    west   M4     217    75.756
``noc_rsp_flit[215]``    west   M4     218    76.044
``noc_rsp_flit[216]``    west   M4     219    76.332
``noc_rsp_flit[217]``    west   M4     220    76.620
``noc_rsp_flit[218]``    west   M4     221    76.908
``noc_rsp_flit[219]``    west   M4     222    77.196
``noc_rsp_flit[220]``    west   M4     223    77.484
``noc_rsp_flit[221]``    west   M4     224    77.772
``noc_rsp_flit[222]``    west   M4     225    78.060
``noc_rsp_flit[223]``    west   M4     226    78.348
``noc_rsp_flit[224]``    west   M4     227    78.636
``noc_rsp_flit[225]``    west   M4     228    78.924
``noc_rsp_flit[226]``    west   M4     229    79.212
``noc_rsp_flit[227]``    west   M4     230    79.500
``noc_rsp_flit[228]``    west   M4     231    79.788
``noc_rsp_flit[229]``    west   M4     232    80.076
``noc_rsp_flit[230]``    west   M4     233    80.364
``noc_rsp_flit[231]``    west   M4     234    80.652
``noc_rsp_flit[232]``    west   M4     235    80.940
``noc_rsp_flit[233]``    west   M4     236    81.228
``noc_rsp_flit[234]``    west   M4     237    81.516
``noc_rsp_flit[235]``    west   M4     238    81.804
``noc_rsp_flit[236]``    west   M4     239    82.092
``noc_rsp_flit[237]``    west   M4     240    82.380
``noc_rsp_flit[238]``    west   M4     241    82.668
``noc_rsp_flit[239]``    west   M4     242    82.956
``noc_rsp_flit[240]``    west   M4     243    83.244
``noc_rsp_flit[241]``    west   M4     244    83.532
``noc_rsp_flit[242]``    west   M4     245    83.820
``noc_rsp_flit[243]``    west   M4     246    84.108
``noc_rsp_flit[244]``    west   M4     247    84.396
``noc_rsp_flit[245]``    west   M4     248    84.684
``noc_rsp_flit[246]``    west   M4     249    84.972
``noc_rsp_flit[247]``    west   M4     250    85.260
``noc_rsp_flit[248]``    west   M4     251    85.548
``noc_rsp_flit[249]``    west   M4     252    85.836
``noc_rsp_flit[250]``    west   M4     253    86.124
``noc_rsp_flit[251]``    west   M4     254    86.412
``noc_rsp_flit[252]``    west   M4     255    86.700
``noc_rsp_flit[253]``    west   M4     256    86.988
``noc_rsp_flit[254]``    west   M4     257    87.276
``noc_rsp_flit[255]``    west   M4     258    87.564
``noc_rsp_credit``       west   M4     259    87.852
``noc_req_credit``       west   M4     260    88.140
``noc_req_valid``        west   M4     261    88.428
``noc_req_poison``       west   M4     262    88.716
``noc_req_flit[0]``      west   M4     263    89.004
``noc_req_flit[1]``      west   M4     264    89.292
``noc_req_flit[2]``      west   M4     265    89.580
``noc_req_flit[3]``      west   M4     266    89.868
``noc_req_flit[4]``      west   M4     267    90.156
``noc_req_flit[5]``      west   M4     268    90.444
``noc_req_flit[6]``      west   M4     269    90.732
``noc_req_flit[7]``      west   M4     270    91.020
``noc_req_flit[8]``      west   M4     271    91.308
``noc_req_flit[9]``      west   M4     272    91.596
``noc_req_flit[10]``     west   M4     273    91.884
``noc_req_flit[11]``     west   M4     274    92.172
``noc_req_flit[12]``     west   M4     275    92.460
``noc_req_flit[13]``     west   M4     276    92.748
``noc_req_flit[14]``     west   M4     277    93.036
``noc_req_flit[15]``     west   M4     278    93.324
``noc_req_flit[16]``     west   M4     279    93.612
``noc_req_flit[17]``     west   M4     280    93.900
``noc_req_flit[18]``     west   M4     281    94.188
``noc_req_flit[19]``     west   M4     282    94.476
``noc_req_flit[20]``     west   M4     283    94.764
``noc_req_flit[21]``     west   M4     284    95.052
``noc_req_flit[22]``     west   M4     285    95.340
``noc_req_flit[23]``     west   M4     286    95.628
``noc_req_flit[24]``     west   M4     287    95.916
``noc_req_flit[25]``     west   M4     288    96.204
``noc_req_flit[26]``     west   M4     289    96.492
``noc_req_flit[27]``     west   M4     290    96.780
``noc_req_flit[28]``     west   M4     291    97.068
``noc_req_flit[29]``     west   M4     292    97.356
``noc_req_flit[30]``     west   M4     293    97.644
``noc_req_flit[31]``     west   M4     294    97.932
``noc_req_flit[32]``     west   M4     295    98.220
``noc_req_flit[33]``     west   M4     296    98.508
``noc_req_flit[34]``     west   M4     297    98.796
``noc_req_flit[35]``     west   M4     298    99.084
``noc_req_flit[36]``     west   M4     299    99.372
``noc_req_flit[37]``     west   M4     300    99.660
``noc_req_flit[38]``     west   M4     301    99.948
``noc_req_flit[39]``     west   M4     302    100.236
``noc_req_flit[40]``     west   M4     303    100.524
``noc_req_flit[41]``     west   M4     304    100.812
``noc_req_flit[42]``     west   M4     305    101.100
``noc_req_flit[43]``     west   M4     306    101.388
``noc_req_flit[44]``     west   M4     307    101.676
``noc_req_flit[45]``     west   M4     308    101.964
``noc_req_flit[46]``     west   M4     309    102.252
``noc_req_flit[47]``     west   M4     310    102.540
``noc_req_flit[48]``     west   M4     311    102.828
``noc_req_flit[49]``     west   M4     312    103.116
``noc_req_flit[50]``     west   M4     313    103.404
``noc_req_flit[51]``     west   M4     314    103.692
``noc_req_flit[52]``     west   M4     315    103.980
``noc_req_flit[53]``     west   M4     316    104.268
``noc_req_flit[54]``     west   M4     317    104.556
``noc_req_flit[55]``     west   M4     318    104.844
``noc_req_flit[56]``     west   M4     319    105.132
``noc_req_flit[57]``     west   M4     320    105.420
``noc_req_flit[58]``     west   M4     321    105.708
``noc_req_flit[59]``     west   M4     322    105.996
``noc_req_flit[60]``     west   M4     323    106.284
``noc_req_flit[61]``     west   M4     324    106.572
``noc_req_flit[62]``     west   M4     325    106.860
``noc_req_flit[63]``     west   M4     326    107.148
``noc_req_flit[64]``     west   M4     327    107.436
``noc_req_flit[65]``     west   M4     328    107.724
``noc_req_flit[66]``     west   M4     329    108.012
``noc_req_flit[67]``     west   M4     330    108.300
``noc_req_flit[68]``     west   M4     331    108.588
``noc_req_flit[69]``     west   M4     332    108.876
``noc_req_flit[70]``     west   M4     333    109.164
``noc_req_flit[71]``     west   M4     334    109.452
``noc_req_flit[72]``     west   M4     335    109.740
``noc_req_flit[73]``     west   M4     336    110.028
``noc_req_flit[74]``     west   M4     337    110.316
``noc_req_flit[75]``     west   M4     338    110.604
``noc_req_flit[76]``     west   M4     339    110.892
``noc_req_flit[77]``     west   M4     340    111.180
``noc_req_flit[78]``     west   M4     341    111.468
``noc_req_flit[79]``     west   M4     342    111.756
``noc_req_flit[80]``     west   M4     343    112.044
``noc_req_flit[81]``     west   M4     344    112.332
``noc_req_flit[82]``     west   M4     345    112.620
``noc_req_flit[83]``     west   M4     346    112.908
``noc_req_flit[84]``     west   M4     347    113.196
``noc_req_flit[85]``     west   M4     348    113.484
``noc_req_flit[86]``     west   M4     349    113.772
``noc_req_flit[87]``     west   M4     350    114.060
``noc_req_flit[88]``     west   M4     351    114.348
``noc_req_flit[89]``     west   M4     352    114.636
``noc_req_flit[90]``     west   M4     353    114.924
``noc_req_flit[91]``     west   M4     354    115.212
``noc_req_flit[92]``     west   M4     355    115.500
``noc_req_flit[93]``     west   M4     356    115.788
``noc_req_flit[94]``     west   M4     357    116.076
``noc_req_flit[95]``     west   M4     358    116.364
``noc_req_flit[96]``     west   M4     359    116.652
``noc_req_flit[97]``     west   M4     360    116.940
``noc_req_flit[98]``     west   M4     361    117.228
``noc_req_flit[99]``     west   M4     362    117.516
``noc_req_flit[100]``    west   M4     363    117.804
``noc_req_flit[101]``    west   M4     364    118.092
``noc_req_flit[102]``    west   M4     365    118.380
``noc_req_flit[103]``    west   M4     366    118.668
``noc_req_flit[104]``    west   M4     367    118.956
``noc_req_flit[105]``    west   M4     368    119.244
``noc_req_flit[106]``    west   M4     369    119.532
``noc_req_flit[107]``    west   M4     370    119.820
``noc_req_flit[108]``    west   M4     371    120.108
``noc_req_flit[109]``    west   M4     372    120.396
``noc_req_flit[110]``    west   M4     373    120.684
``noc_req_flit[111]``    west   M4     374    120.972
``noc_req_flit[112]``    west   M4     375    121.260
``noc_req_flit[113]``    west   M4     376    121.548
``noc_req_flit[114]``    west   M4     377    121.836
``noc_req_flit[115]``    west   M4     378    122.124
``noc_req_flit[116]``    west   M4     379    122.412
``noc_req_flit[117]``    west   M4     380    122.700
``noc_req_flit[118]``    west   M4     381    122.988
``noc_req_flit[119]``    west   M4     382    123.276
``noc_req_flit[120]``    west   M4     383    123.564
``noc_req_flit[121]``    west   M4     384    123.852
``noc_req_flit[122]``    west   M4     385    124.140
``noc_req_flit[123]``    west   M4     386    124.428
``noc_req_flit[124]``    west   M4     387    124.716
``noc_req_flit[125]``    west   M4     388    125.004
``noc_req_flit[126]``    west   M4     389    125.292
``noc_req_flit[127]``    west   M4     390    125.580
``noc_req_flit[128]``    west   M4     391    125.868
``noc_req_flit[129]``    west   M4     392    126.156
``noc_req_flit[130]``    west   M4     393    126.444
``noc_req_flit[131]``    west   M4     394    126.732
``noc_req_flit[132]``    west   M4     395    127.020
``noc_req_flit[133]``    west   M4     396    127.308
``noc_req_flit[134]``    west   M4     397    127.596
``noc_req_flit[135]``    west   M4     398    127.884
``noc_req_flit[136]``    west   M4     399    128.172
``noc_req_flit[137]``    west   M4     400    128.460
``noc_req_flit[138]``    west   M4     401    128.748
``noc_req_flit[139]``    west   M4     402    129.036
``noc_req_flit[140]``    west   M4     403    129.324
``noc_req_flit[141]``    west   M4     404    129.612
``noc_req_flit[142]``    west   M4     405    129.900
``noc_req_flit[143]``    west   M4     406    130.188
``noc_req_flit[144]``    west   M4     407    130.476
``noc_req_flit[145]``    west   M4     408    130.764
``noc_req_flit[146]``    west   M4     409    131.052
``noc_req_flit[147]``    west   M4     410    131.340
``noc_req_flit[148]``    west   M4     411    131.628
``noc_req_flit[149]``    west   M4     412    131.916
``noc_req_flit[150]``    west   M4     413    132.204
``noc_req_flit[151]``    west   M4     414    132.492
``noc_req_flit[152]``    west   M4     415    132.780
``noc_req_flit[153]``    west   M4     416    133.068
``noc_req_flit[154]``    west   M4     417    133.356
``noc_req_flit[155]``    west   M4     418    133.644
``noc_req_flit[156]``    west   M4     419    133.932
``noc_req_flit[157]``    west   M4     420    134.220
``noc_req_flit[158]``    west   M4     421    134.508
``noc_req_flit[159]``    west   M4     422    134.796
``noc_req_flit[160]``    west   M4     423    135.084
``noc_req_flit[161]``    west   M4     424    135.372
``noc_req_flit[162]``    west   M4     425    135.660
``noc_req_flit[163]``    west   M4     426    135.948
``noc_req_flit[164]``    west   M4     427    136.236
``noc_req_flit[165]``    west   M4     428    136.524
``noc_req_flit[166]``    west   M4     429    136.812
``noc_req_flit[167]``    west   M4     430    137.100
``noc_req_flit[168]``    west   M4     431    137.388
``noc_req_flit[169]``    west   M4     432    137.676
``noc_req_flit[170]``    west   M4     433    137.964
``noc_req_flit[171]``    west   M4     434    138.252
``noc_req_flit[172]``    west   M4     435    138.540
``noc_req_flit[173]``    west   M4     436    138.828
``noc_req_flit[174]``    west   M4     437    139.116
``noc_req_flit[175]``    west   M4     438    139.404
``noc_req_flit[176]``    west   M4     439    139.692
``noc_req_flit[177]``    west   M4     440    139.980
``noc_req_flit[178]``    west   M4     441    140.268
``noc_req_flit[179]``    west   M4     442    140.556
``noc_req_flit[180]``    west   M4     443    140.844
``noc_req_flit[181]``    west   M4     444    141.132
``noc_req_flit[182]``    west   M4     445    141.420
``noc_req_flit[183]``    west   M4     446    141.708
``noc_req_flit[184]``    west   M4     447    141.996
``noc_req_flit[185]``    west   M4     448    142.284
``noc_req_flit[186]``    west   M4     449    142.572
``noc_req_flit[187]``    west   M4     450    142.860
``noc_req_flit[188]``    west   M4     451    143.148
``noc_req_flit[189]``    west   M4     452    143.436
``noc_req_flit[190]``    west   M4     453    143.724
``noc_req_flit[191]``    west   M4     454    144.012
``noc_req_flit[192]``    west   M4     455    144.300
``noc_req_flit[193]``    west   M4     456    144.588
``noc_req_flit[194]``    west   M4     457    144.876
``noc_req_flit[195]``    west   M4     458    145.164
``noc_req_flit[196]``    west   M4     459    145.452
``noc_req_flit[197]``    west   M4     460    145.740
``noc_req_flit[198]``    west   M4     461    146.028
``noc_req_flit[199]``    west   M4     462    146.316
``noc_req_flit[200]``    west   M4     463    146.604
``noc_req_flit[201]``    west   M4     464    146.892
``noc_req_flit[202]``    west   M4     465    147.180
``noc_req_flit[203]``    west   M4     466    147.468
``noc_req_flit[204]``    west   M4     467    147.756
``noc_req_flit[205]``    west   M4     468    148.044
``noc_req_flit[206]``    west   M4     469    148.332
``noc_req_flit[207]``    west   M4     470    148.620
``noc_req_flit[208]``    west   M4     471    148.908
``noc_req_flit[209]``    west   M4     472    149.196
``noc_req_flit[210]``    west   M4     473    149.484
``noc_req_flit[211]``    west   M4     474    149.772
``noc_req_flit[212]``    west   M4     475    150.060
``noc_req_flit[213]``    west   M4     476    150.348
``noc_req_flit[214]``    west   M4     477    150.636
``noc_req_flit[215]``    west   M4     478    150.924
``noc_req_flit[216]``    west   M4     479    151.212
``noc_req_flit[217]``    west   M4     480    151.500
``noc_req_flit[218]``    west   M4     481    151.788
``noc_req_flit[219]``    west   M4     482    152.076
``noc_req_flit[220]``    west   M4     483    152.364
``noc_req_flit[221]``    west   M4     484    152.652
``noc_req_flit[222]``    west   M4     485    152.940
``noc_req_flit[223]``    west   M4     486    153.228
``noc_req_flit[224]``    west   M4     487    153.516
``noc_req_flit[225]``    west   M4     488    153.804
``noc_req_flit[226]``    west   M4     489    154.092
``noc_req_flit[227]``    west   M4     490    154.380
``noc_req_flit[228]``    west   M4     491    154.668
``noc_req_flit[229]``    west   M4     492    154.956
``noc_req_flit[230]``    west   M4     493    155.244
``noc_req_flit[231]``    west   M4     494    155.532
``noc_req_flit[232]``    west   M4     495    155.820
``noc_req_flit[233]``    west   M4     496    156.108
``noc_req_flit[234]``    west   M4     497    156.396
``noc_req_flit[235]``    west   M4     498    156.684
``noc_req_flit[236]``    west   M4     499    156.972
``noc_req_flit[237]``    west   M4     500    157.260
``noc_req_flit[238]``    west   M4     501    157.548
``noc_req_flit[239]``    west   M4     502    157.836
``noc_req_flit[240]``    west   M4     503    158.124
``noc_req_flit[241]``    west   M4     504    158.412
``noc_req_flit[242]``    west   M4     505    158.700
``noc_req_flit[243]``    west   M4     506    158.988
``noc_req_flit[244]``    west   M4     507    159.276
``noc_req_flit[245]``    west   M4     508    159.564
``noc_req_flit[246]``    west   M4     509    159.852
``noc_req_flit[247]``    west   M4     510    160.140
``noc_req_flit[248]``    west   M4     511    160.428
``noc_req_flit[249]``    west   M4     512    160.716
``noc_req_flit[250]``    west   M4     513    161.004
``noc_req_flit[251]``    west   M4     514    161.292
``noc_req_flit[252]``    west   M4     515    161.580
``noc_req_flit[253]``    west   M4     516    161.868
``noc_req_flit[254]``    west   M4     517    162.156
``noc_req_flit[255]``    west   M4     518    162.444
``bcast_in_valid``       north  M5     1      59.868
``bcast_in_data[0]``     north  M5     2      59.964
``bcast_in_data[1]``     north  M5     3      60.060
``bcast_in_data[2]``     north  M5     4      60.156
``bcast_in_data[3]``     north  M5     5      60.252
``bcast_in_data[4]``     north  M5     6      60.348
``bcast_in_data[5]``     north  M5     7      60.444
``bcast_in_data[6]``     north  M5     8      60.540
``bcast_in_data[7]``     north  M5     9      60.636
``bcast_in_data[8]``     north  M5     10     60.732
``bcast_in_data[9]``     north  M5     11     60.828
``bcast_in_data[10]``    north  M5     12     60.924
``bcast_in_data[11]``    north  M5     13     61.020
``bcast_in_data[12]``    north  M5     14     61.116
``bcast_in_data[13]``    north  M5     15     61.212
``bcast_in_data[14]``    north  M5     16     61.308
``bcast_in_data[15]``    north  M5     17     61.404
``bcast_in_data[16]``    north  M5     18     61.500
``bcast_in_data[17]``    north  M5     19     61.596
``bcast_in_data[18]``    north  M5     20     61.692
``bcast_in_data[19]``    north  M5     21     61.788
``bcast_in_data[20]``    north  M5     22     61.884
``bcast_in_data[21]``    north  M5     23     61.980
``bcast_in_data[22]``    north  M5     24     62.076
``bcast_in_data[23]``    north  M5     25     62.172
``bcast_in_data[24]``    north  M5     26     62.268
``bcast_in_data[25]``    north  M5     27     62.364
``bcast_in_data[26]``    north  M5     28     62.460
``bcast_in_data[27]``    north  M5     29     62.556
``bcast_in_data[28]``    north  M5     30     62.652
``bcast_in_data[29]``    north  M5     31     62.748
``bcast_in_data[30]``    north  M5     32     62.844
``bcast_in_data[31]``    north  M5     33     62.940
``bcast_in_data[32]``    north  M5     34     63.036
``bcast_in_data[33]``    north  M5     35     63.132
``bcast_in_data[34]``    north  M5     36     63.228
``bcast_in_data[35]``    north  M5     37     63.324
``bcast_in_data[36]``    north  M5     38     63.420
``bcast_in_data[37]``    north  M5     39     63.516
``bcast_in_data[38]``    north  M5     40     63.612
``bcast_in_data[39]``    north  M5     41     63.708
``bcast_in_data[40]``    north  M5     42     63.804
``bcast_in_data[41]``    north  M5     43     63.900
``bcast_in_data[42]``    north  M5     44     63.996
``bcast_in_data[43]``    north  M5     45     64.092
``bcast_in_data[44]``    north  M5     46     64.188
``bcast_in_data[45]``    north  M5     47     64.284
``bcast_in_data[46]``    north  M5     48     64.380
``bcast_in_data[47]``    north  M5     49     64.476
``bcast_in_data[48]``    north  M5     50     64.572
``bcast_in_data[49]``    north  M5     51     64.668
``bcast_in_data[50]``    north  M5     52     64.764
``bcast_in_data[51]``    north  M5     53     64.860
``bcast_in_data[52]``    north  M5     54     64.956
``bcast_in_data[53]``    north  M5     55     65.052
``bcast_in_data[54]``    north  M5     56     65.148
``bcast_in_data[55]``    north  M5     57     65.244
``bcast_in_data[56]``    north  M5     58     65.340
``bcast_in_data[57]``    north  M5     59     65.436
``bcast_in_data[58]``    north  M5     60     65.532
``bcast_in_data[59]``    north  M5     61     65.628
``bcast_in_data[60]``    north  M5     62     65.724
``bcast_in_data[61]``    north  M5     63     65.820
``bcast_in_data[62]``    north  M5     64     65.916
``bcast_in_data[63]``    north  M5     65     66.012
``bcast_in_data[64]``    north  M5     66     66.108
``bcast_in_data[65]``    north  M5     67     66.204
``bcast_in_data[66]``    north  M5     68     66.300
``bcast_in_data[67]``    north  M5     69     66.396
``bcast_in_data[68]``    north  M5     70     66.492
``bcast_in_data[69]``    north  M5     71     66.588
``bcast_in_data[70]``    north  M5     72     66.684
``bcast_in_data[71]``    north  M5     73     66.780
``bcast_in_data[72]``    north  M5     74     66.876
``bcast_in_data[73]``    north  M5     75     66.972
``bcast_in_data[74]``    north  M5     76     67.068
``bcast_in_data[75]``    north  M5     77     67.164
``bcast_in_data[76]``    north  M5     78     67.260
``bcast_in_data[77]``    north  M5     79     67.356
``bcast_in_data[78]``    north  M5     80     67.452
``bcast_in_data[79]``    north  M5     81     67.548
``bcast_in_data[80]``    north  M5     82     67.644
``bcast_in_data[81]``    north  M5     83     67.740
``bcast_in_data[82]``    north  M5     84     67.836
``bcast_in_data[83]``    north  M5     85     67.932
``bcast_in_data[84]``    north  M5     86     68.028
``bcast_in_data[85]``    north  M5     87     68.124
``bcast_in_data[86]``    north  M5     88     68.220
``bcast_in_data[87]``    north  M5     89     68.316
``bcast_in_data[88]``    north  M5     90     68.412
``bcast_in_data[89]``    north  M5     91     68.508
``bcast_in_data[90]``    north  M5     92     68.604
``bcast_in_data[91]``    north  M5     93     68.700
``bcast_in_data[92]``    north  M5     94     68.796
``bcast_in_data[93]``    north  M5     95     68.892
``bcast_in_data[94]``    north  M5     96     68.988
``bcast_in_data[95]``    north  M5     97     69.084
``bcast_in_data[96]``    north  M5     98     69.180
``bcast_in_data[97]``    north  M5     99     69.276
``bcast_in_data[98]``    north  M5     100    69.372
``bcast_in_data[99]``    north  M5     101    69.468
``bcast_in_data[100]``   north  M5     102    69.564
``bcast_in_data[101]``   north  M5     103    69.660
``bcast_in_data[102]``   north  M5     104    69.756
``bcast_in_data[103]``   north  M5     105    69.852
``bcast_in_data[104]``   north  M5     106    69.948
``bcast_in_data[105]``   north  M5     107    70.044
``bcast_in_data[106]``   north  M5     108    70.140
``bcast_in_data[107]``   north  M5     109    70.236
``bcast_in_data[108]``   north  M5     110    70.332
``bcast_in_data[109]``   north  M5     111    70.428
``bcast_in_data[110]``   north  M5     112    70.524
``bcast_in_data[111]``   north  M5     113    70.620
``bcast_in_data[112]``   north  M5     114    70.716
``bcast_in_data[113]``   north  M5     115    70.812
``bcast_in_data[114]``   north  M5     116    70.908
``bcast_in_data[115]``   north  M5     117    71.004
``bcast_in_data[116]``   north  M5     118    71.100
``bcast_in_data[117]``   north  M5     119    71.196
``bcast_in_data[118]``   north  M5     120    71.292
``bcast_in_data[119]``   north  M5     121    71.388
``bcast_in_data[120]``   north  M5     122    71.484
``bcast_in_data[121]``   north  M5     123    71.580
``bcast_in_data[122]``   north  M5     124    71.676
``bcast_in_data[123]``   north  M5     125    71.772
``bcast_in_data[124]``   north  M5     126    71.868
``bcast_in_data[125]``   north  M5     127    71.964
``bcast_in_data[126]``   north  M5     128    72.060
``bcast_in_data[127]``   north  M5     129    72.156
``clk_core``             north  M5     130    131.532
``rst_core_n``           north  M5     131    132.492
``bcast_out_valid``      south  M5     1      59.868
``bcast_out_data[0]``    south  M5     2      59.964
``bcast_out_data[1]``    south  M5     3      60.060
``bcast_out_data[2]``    south  M5     4      60.156
``bcast_out_data[3]``    south  M5     5      60.252
``bcast_out_data[4]``    south  M5     6      60.348
``bcast_out_data[5]``    south  M5     7      60.444
``bcast_out_data[6]``    south  M5     8      60.540
``bcast_out_data[7]``    south  M5     9      60.636
``bcast_out_data[8]``    south  M5     10     60.732
``bcast_out_data[9]``    south  M5     11     60.828
``bcast_out_data[10]``   south  M5     12     60.924
``bcast_out_data[11]``   south  M5     13     61.020
``bcast_out_data[12]``   south  M5     14     61.116
``bcast_out_data[13]``   south  M5     15     61.212
``bcast_out_data[14]``   south  M5     16     61.308
``bcast_out_data[15]``   south  M5     17     61.404
``bcast_out_data[16]``   south  M5     18     61.500
``bcast_out_data[17]``   south  M5     19     61.596
``bcast_out_data[18]``   south  M5     20     61.692
``bcast_out_data[19]``   south  M5     21     61.788
``bcast_out_data[20]``   south  M5     22     61.884
``bcast_out_data[21]``   south  M5     23     61.980
``bcast_out_data[22]``   south  M5     24     62.076
``bcast_out_data[23]``   south  M5     25     62.172
``bcast_out_data[24]``   south  M5     26     62.268
``bcast_out_data[25]``   south  M5     27     62.364
``bcast_out_data[26]``   south  M5     28     62.460
``bcast_out_data[27]``   south  M5     29     62.556
``bcast_out_data[28]``   south  M5     30     62.652
``bcast_out_data[29]``   south  M5     31     62.748
``bcast_out_data[30]``   south  M5     32     62.844
``bcast_out_data[31]``   south  M5     33     62.940
``bcast_out_data[32]``   south  M5     34     63.036
``bcast_out_data[33]``   south  M5     35     63.132
``bcast_out_data[34]``   south  M5     36     63.228
``bcast_out_data[35]``   south  M5     37     63.324
``bcast_out_data[36]``   south  M5     38     63.420
``bcast_out_data[37]``   south  M5     39     63.516
``bcast_out_data[38]``   south  M5     40     63.612
``bcast_out_data[39]``   south  M5     41     63.708
``bcast_out_data[40]``   south  M5     42     63.804
``bcast_out_data[41]``   south  M5     43     63.900
``bcast_out_data[42]``   south  M5     44     63.996
``bcast_out_data[43]``   south  M5     45     64.092
``bcast_out_data[44]``   south  M5     46     64.188
``bcast_out_data[45]``   south  M5     47     64.284
``bcast_out_data[46]``   south  M5     48     64.380
``bcast_out_data[47]``   south  M5     49     64.476
``bcast_out_data[48]``   south  M5     50     64.572
``bcast_out_data[49]``   south  M5     51     64.668
``bcast_out_data[50]``   south  M5     52     64.764
``bcast_out_data[51]``   south  M5     53     64.860
``bcast_out_data[52]``   south  M5     54     64.956
``bcast_out_data[53]``   south  M5     55     65.052
``bcast_out_data[54]``   south  M5     56     65.148
``bcast_out_data[55]``   south  M5     57     65.244
``bcast_out_data[56]``   south  M5     58     65.340
``bcast_out_data[57]``   south  M5     59     65.436
``bcast_out_data[58]``   south  M5     60     65.532
``bcast_out_data[59]``   south  M5     61     65.628
``bcast_out_data[60]``   south  M5     62     65.724
``bcast_out_data[61]``   south  M5     63     65.820
``bcast_out_data[62]``   south  M5     64     65.916
``bcast_out_data[63]``   south  M5     65     66.012
``bcast_out_data[64]``   south  M5     66     66.108
``bcast_out_data[65]``   south  M5     67     66.204
``bcast_out_data[66]``   south  M5     68     66.300
``bcast_out_data[67]``   south  M5     69     66.396
``bcast_out_data[68]``   south  M5     70     66.492
``bcast_out_data[69]``   south  M5     71     66.588
``bcast_out_data[70]``   south  M5     72     66.684
``bcast_out_data[71]``   south  M5     73     66.780
``bcast_out_data[72]``   south  M5     74     66.876
``bcast_out_data[73]``   south  M5     75     66.972
``bcast_out_data[74]``   south  M5     76     67.068
``bcast_out_data[75]``   south  M5     77     67.164
``bcast_out_data[76]``   south  M5     78     67.260
``bcast_out_data[77]``   south  M5     79     67.356
``bcast_out_data[78]``   south  M5     80     67.452
``bcast_out_data[79]``   south  M5     81     67.548
``bcast_out_data[80]``   south  M5     82     67.644
``bcast_out_data[81]``   south  M5     83     67.740
``bcast_out_data[82]``   south  M5     84     67.836
``bcast_out_data[83]``   south  M5     85     67.932
``bcast_out_data[84]``   south  M5     86     68.028
``bcast_out_data[85]``   south  M5     87     68.124
``bcast_out_data[86]``   south  M5     88     68.220
``bcast_out_data[87]``   south  M5     89     68.316
``bcast_out_data[88]``   south  M5     90     68.412
``bcast_out_data[89]``   south  M5     91     68.508
``bcast_out_data[90]``   south  M5     92     68.604
``bcast_out_data[91]``   south  M5     93     68.700
``bcast_out_data[92]``   south  M5     94     68.796
``bcast_out_data[93]``   south  M5     95     68.892
``bcast_out_data[94]``   south  M5     96     68.988
``bcast_out_data[95]``   south  M5     97     69.084
``bcast_out_data[96]``   south  M5     98     69.180
``bcast_out_data[97]``   south  M5     99     69.276
``bcast_out_data[98]``   south  M5     100    69.372
``bcast_out_data[99]``   south  M5     101    69.468
``bcast_out_data[100]``  south  M5     102    69.564
``bcast_out_data[101]``  south  M5     103    69.660
``bcast_out_data[102]``  south  M5     104    69.756
``bcast_out_data[103]``  south  M5     105    69.852
``bcast_out_data[104]``  south  M5     106    69.948
``bcast_out_data[105]``  south  M5     107    70.044
``bcast_out_data[106]``  south  M5     108    70.140
``bcast_out_data[107]``  south  M5     109    70.236
``bcast_out_data[108]``  south  M5     110    70.332
``bcast_out_data[109]``  south  M5     111    70.428
``bcast_out_data[110]``  south  M5     112    70.524
``bcast_out_data[111]``  south  M5     113    70.620
``bcast_out_data[112]``  south  M5     114    70.716
``bcast_out_data[113]``  south  M5     115    70.812
``bcast_out_data[114]``  south  M5     116    70.908
``bcast_out_data[115]``  south  M5     117    71.004
``bcast_out_data[116]``  south  M5     118    71.100
``bcast_out_data[117]``  south  M5     119    71.196
``bcast_out_data[118]``  south  M5     120    71.292
``bcast_out_data[119]``  south  M5     121    71.388
``bcast_out_data[120]``  south  M5     122    71.484
``bcast_out_data[121]``  south  M5     123    71.580
``bcast_out_data[122]``  south  M5     124    71.676
``bcast_out_data[123]``  south  M5     125    71.772
``bcast_out_data[124]``  south  M5     126    71.868
``bcast_out_data[125]``  south  M5     127    71.964
``bcast_out_data[126]``  south  M5     128    72.060
``bcast_out_data[127]``  south  M5     129    72.156
``ring_in_frame``        east   M4     1      62.652
``ring_in_data[0]``      east   M4     2      63.036
``ring_in_data[1]``      east   M4     3      63.420
``ring_in_data[2]``      east   M4     4      63.804
``ring_in_data[3]``      east   M4     5      64.188
``ring_in_data[4]``      east   M4     6      64.572
``ring_in_data[5]``      east   M4     7      64.956
``ring_in_data[6]``      east   M4     8      65.340
``ring_in_data[7]``      east   M4     9      65.724
``ring_out_frame``       east   M4     10     66.108
``ring_out_data[0]``     east   M4     11     66.492
``ring_out_data[1]``     east   M4     12     66.876
``ring_out_data[2]``     east   M4     13     67.260
``ring_out_data[3]``     east   M4     14     67.644
``ring_out_data[4]``     east   M4     15     68.028
``ring_out_data[5]``     east   M4     16     68.412
``ring_out_data[6]``     east   M4     17     68.796
``ring_out_data[7]``     east   M4     18     69.180
``clk_ring``             east   M4     19     69.564
``rst_ring_n``           east   M4     20     69.948
``scan_en``              east   M4     21     70.332
``scan_in[0]``           east   M4     22     70.716
``scan_in[1]``           east   M4     23     71.100
``scan_in[2]``           east   M4     24     71.484
``scan_in[3]``           east   M4     25     71.868
``scan_in[4]``           east   M4     26     72.252
``scan_in[5]``           east   M4     27     72.636
``scan_in[6]``           east   M4     28     73.020
``scan_in[7]``           east   M4     29     73.404
``scan_in[8]``           east   M4     30     73.788
``scan_in[9]``           east   M4     31     74.172
``scan_in[10]``          east   M4     32     74.556
``scan_in[11]``          east   M4     33     74.940
``scan_in[12]``          east   M4     34     75.324
``scan_in[13]``          east   M4     35     75.708
``scan_in[14]``          east   M4     36     76.092
``scan_in[15]``          east   M4     37     76.476
``scan_in[16]``          east   M4     38     76.860
``scan_in[17]``          east   M4     39     77.244
``scan_in[18]``          east   M4     40     77.628
``scan_in[19]``          east   M4     41     78.012
``scan_in[20]``          east   M4     42     78.396
``scan_in[21]``          east   M4     43     78.780
``scan_in[22]``          east   M4     44     79.164
``scan_in[23]``          east   M4     45     79.548
``scan_in[24]``          east   M4     46     79.932
``scan_in[25]``          east   M4     47     80.316
``scan_in[26]``          east   M4     48     80.700
``scan_in[27]``          east   M4     49     81.084
``scan_in[28]``          east   M4     50     81.468
``scan_in[29]``          east   M4     51     81.852
``scan_in[30]``          east   M4     52     82.236
``scan_in[31]``          east   M4     53     82.620
``scan_in[32]``          east   M4     54     83.004
``scan_in[33]``          east   M4     55     83.388
``scan_in[34]``          east   M4     56     83.772
``scan_in[35]``          east   M4     57     84.156
``scan_in[36]``          east   M4     58     84.540
``scan_in[37]``          east   M4     59     84.924
``scan_in[38]``          east   M4     60     85.308
``scan_in[39]``          east   M4     61     85.692
``scan_in[40]``          east   M4     62     86.076
``scan_in[41]``          east   M4     63     86.460
``scan_in[42]``          east   M4     64     86.844
``scan_in[43]``          east   M4     65     87.228
``scan_in[44]``          east   M4     66     87.612
``scan_in[45]``          east   M4     67     87.996
``scan_in[46]``          east   M4     68     88.380
``scan_in[47]``          east   M4     69     88.764
``scan_in[48]``          east   M4     70     89.148
``scan_in[49]``          east   M4     71     89.532
``scan_in[50]``          east   M4     72     89.916
``scan_in[51]``          east   M4     73     90.300
``scan_in[52]``          east   M4     74     90.684
``scan_in[53]``          east   M4     75     91.068
``scan_in[54]``          east   M4     76     91.452
``scan_in[55]``          east   M4     77     91.836
``scan_out[0]``          east   M4     78     92.220
``scan_out[1]``          east   M4     79     92.604
``scan_out[2]``          east   M4     80     92.988
``scan_out[3]``          east   M4     81     93.372
``scan_out[4]``          east   M4     82     93.756
``scan_out[5]``          east   M4     83     94.140
``scan_out[6]``          east   M4     84     94.524
``scan_out[7]``          east   M4     85     94.908
``scan_out[8]``          east   M4     86     95.292
``scan_out[9]``          east   M4     87     95.676
``scan_out[10]``         east   M4     88     96.060
``scan_out[11]``         east   M4     89     96.444
``scan_out[12]``         east   M4     90     96.828
``scan_out[13]``         east   M4     91     97.212
``scan_out[14]``         east   M4     92     97.596
``scan_out[15]``         east   M4     93     97.980
``scan_out[16]``         east   M4     94     98.364
``scan_out[17]``         east   M4     95     98.748
``scan_out[18]``         east   M4     96     99.132
``scan_out[19]``         east   M4     97     99.516
``scan_out[20]``         east   M4     98     99.900
``scan_out[21]``         east   M4     99     100.284
``scan_out[22]``         east   M4     100    100.668
``scan_out[23]``         east   M4     101    101.052
``scan_out[24]``         east   M4     102    101.436
``scan_out[25]``         east   M4     103    101.820
``scan_out[26]``         east   M4     104    102.204
``scan_out[27]``         east   M4     105    102.588
``scan_out[28]``         east   M4     106    102.972
``scan_out[29]``         east   M4     107    103.356
``scan_out[30]``         east   M4     108    103.740
``scan_out[31]``         east   M4     109    104.124
``scan_out[32]``         east   M4     110    104.508
``scan_out[33]``         east   M4     111    104.892
``scan_out[34]``         east   M4     112    105.276
``scan_out[35]``         east   M4     113    105.660
``scan_out[36]``         east   M4     114    106.044
``scan_out[37]``         east   M4     115    106.428
``scan_out[38]``         east   M4     116    106.812
``scan_out[39]``         east   M4     117    107.196
``scan_out[40]``         east   M4     118    107.580
``scan_out[41]``         east   M4     119    107.964
``scan_out[42]``         east   M4     120    108.348
``scan_out[43]``         east   M4     121    108.732
``scan_out[44]``         east   M4     122    109.116
``scan_out[45]``         east   M4     123    109.500
``scan_out[46]``         east   M4     124    109.884
``scan_out[47]``         east   M4     125    110.268
``scan_out[48]``         east   M4     126    110.652
``scan_out[49]``         east   M4     127    111.036
``scan_out[50]``         east   M4     128    111.420
``scan_out[51]``         east   M4     129    111.804
``scan_out[52]``         east   M4     130    112.188
``scan_out[53]``         east   M4     131    112.572
``scan_out[54]``         east   M4     132    112.956
``scan_out[55]``         east   M4     133    113.340
=======================  =====  =====  =====  =============

.. pin table end
