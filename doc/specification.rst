Karnali-SPT tile specification
==============================

The tile is one processing element of an 8x8 mesh for sparse analytics. A row
of join lanes intersects sorted key streams and accumulates products of the
values whose keys match. A banked scratchpad serves gathers, scatters and
atomic histogram updates and reorders them around bank conflicts. A stream
engine feeds the lanes from a linear scratchpad, from the banked scratchpad and
from the column's broadcast channel, and moves data between both scratchpads
and the mesh over the NoC port. A register ring on its own slow clock
configures the tile.

The dataflow follows the talk "Towards General-Purpose Acceleration by
Exploiting Common Data-Dependence Forms", sections "Novel Dataflow for Stream
Join" and "Indirect Access Reordering in Scratchpad". Its semantics are used,
not its sizes.

The tile is implemented flat in ASAP7 at a 909 ps clock (1.1 GHz at the SS
corner, 0.63 V, 100 C), with 16 bank SRAMs (``fakeram7_256x32``) and 2 linear
SRAMs (``fakeram_256x128``). What you see at the ports and registers is given in
:doc:`interface`. This page gives the structure, the clocking, the floorplan
and the budgets behind it.

Names
-----

================  ==============================================================
Item              Name and value
================  ==============================================================
Top module        ``spt_tile``, sign-off configuration ``signoff/spt_tile.toml``
Core clock        ``clk_core``, 909 ps
Ring clock        ``clk_ring``, 10 ns, asynchronous to the core clock
Resets            ``rst_core_n``, ``rst_ring_n``, active low
Modes             ``func``, and ``shift`` with both clocks at 4 ns and ``scan_en`` high
Port prefixes     ``noc_``, ``bcast_``, ``ring_``, ``scan_``
Lanes             ``LANES`` = 6 in ``spt_pkg``
Macros            ``fakeram7_256x32`` x 16 behind ``spt_bank_ram``,
                  ``fakeram_256x128`` x 2 behind ``spt_linear_ram``
================  ==============================================================

Units
-----

=======================  ===================================================================
Unit                     Contents
=======================  ===================================================================
``spt_join_lane``        operand FIFOs A (10 entries) and B (8 entries), join element,
x LANES                  two-stage INT16 multiplier, 40-bit accumulator, result register
``spt_banked_spad``      16 banks with update units, input queue, IROB, request crossbar
                         and arbiter, return crossbar, delivery buffer, fill and drain port
``spt_stream_engine``    A feeder (a position per lane, gathers and scatters), B feeder
                         (multicast), linear scratchpad and its arbiter, fill and drain
                         engine, broadcast tap, result collector
``spt_noc_port``         port registers, link layer (credits, framing, tag generation)
``spt_bcast_path``       two station registers without reset
``spt_ring_node``        ring frame parser and forwarder, ring side of the handshake
``spt_config``           core side of the handshake, configuration and status registers,
                         performance counters
=======================  ===================================================================

Size and lane count
~~~~~~~~~~~~~~~~~~~

The plan estimated about 51,000 cells at 8 lanes. The first synthesis of the
full design measured about 135,000 cells at 8 lanes with the flow's synthesis
settings. The lane count is therefore set to 6, the end of the accepted range
of 6 to 8 that comes nearest the planned size. At 6 lanes the frozen netlist
had 110,308 cells. The write-back buffers, the IROB's paired slot loading and
the second staging rows bring it to 132,534 (r14), and the registered
write-back results with ``WB_DEPTH`` 6 to 136,981 (``make synth``, r17):

=======================  ======  =======  ======
Unit                     Copies  Cells    Share
=======================  ======  =======  ======
``u_spad``               1       58,955   43.0%
``u_stream``             1       36,627   26.7%
``gen_lane[*].u_lane``   6       32,766   23.9%
``u_noc``                1       4,385    3.2%
``u_config``             1       3,181    2.3%
``u_bcast``, ``u_ring``  2       991      0.7%
reset synchronizers      2       16       0.0%
=======================  ======  =======  ======

The corrected planned size is 110,000 cells at 6 lanes. The difference from
the plan's estimate comes from function that the design reviews added, not
from padding. The A feeder keeps a position and four staging rows for every
lane (3,168 flops at 6 lanes for the rows and their terminator flags), the
delivery buffer holds an entry for every vector in flight (10 entries of 6
lanes), the IROB's request crossbar arbitrates 12 requests for each of 16 banks
in age order, and every lane's FIFOs are 18 entries of 49 bits. Figures come
from ``make synth`` (``build/flow/reports/asap7/spt_tile/base/unit_cells.txt``).

Join lane
~~~~~~~~~

The join element sees the heads of both FIFOs in registers. In one cycle it
compares the two keys and decides for each operand whether to pop, discard,
reuse or reset, and the heads advance at the next edge. The entry after each
head is held beside it, so the advance is a 2:1 select after the compare. This
loop is the tightest in the tile and is the first place for SLVT cells.

Matched values enter a two-stage multiplier. The first stage forms the Booth
partial products and compresses them, and the second adds the product into the
accumulator with add, min or max. The accumulator loop closes in one cycle. A
reset marks the last product of a row, and the accumulator moves into the
result register when that product has been added. A lane makes a step in every
cycle in which both FIFOs hold data and its result path is free.

Each lane has its own write port on each FIFO. The A FIFO is written by the
stream engine (affine rows) or by the delivery buffer (gathers), never both in
one cycle, and the B FIFO by the multicast B feeder.

Indirect path
~~~~~~~~~~~~~

The A feeder turns each lane's index row into requests. Every cycle it offers a
vector with the next request of each lane that has one ready and, for a gather,
a reserved entry in its A FIFO. Lanes without are left out and served later
from their own positions. The word index selects bank ``index[3:0]`` and row
``index[11:4]``, so consecutive words fall in different banks.

Each lane stages the rows that it reads from the linear scratchpad in four
slots, chosen by stream and row parity. While the lane works through the
current row of a stream, the next row is read into the other slot of that
stream. Read port k reads only rows of parity k, which all lie in linear macro
k, so the two A ports never compete for a macro. A port has at most one row in
flight for each lane. The row lands in the slot that was marked busy when the
port took the read, straight from the port's data and without a select. The
selects into the hold register, which drives the vector offer and the issue
register, depend only on the lane's pointer registers.

====  =============================  =========
Slot  Contents                       Read port
====  =============================  =========
0     key or index row, even         0
1     key or index row, odd          1
2     value row, even                0
3     value row, odd                 1
====  =============================  =========

A gather uses slots 0 and 1 only. When a port could read both a key row and a
value row for a lane, it reads the key row first, unless only the value row is
the current one.

The IROB holds two vectors. Every request of both competes, and each bank
grants its oldest pending request in (vector, lane) order. An update is read in its
slot and written later from the bank's write-back buffer (see `Update
write-back buffer`_). Grants per bank in age order keep every word in program
order. A vector leaves the IROB at the edge
where its last request is granted, and the next vector is loaded into the freed
slot at the same edge from a two-entry input queue. A vector that arrives while
a slot is free and the queue is empty goes straight into the slot.

The message and pipeline models fixed four details of this scheme.
``vector_ready`` is computed from the queue and delivery counts before the
edge, so a full queue takes nothing even if a slot frees at that edge. A slot
that frees alone takes the queue's head. When both slots free at one edge, the
slot of the older vector takes the head and stays the older, and the other
slot takes the next candidate. The arbiter orders the two slots by an age bit,
never by slot number. The rule of the first design, that a bank whose request
register holds an update gets no grant in that cycle, is replaced by the
write-back buffer's rules.

The load decision comes from the bank arbiters late in the cycle, and its
select into 264 slot register inputs per slot was the worst placed path of r08.
Each slot therefore always loads the first candidate, a pair register shared
by both slots loads the second candidate when both load at one edge, and a
flag in each slot picks the pair register at the slot's output, so the late
decision drives only clock gates, the two flags and the ``pending`` bits.

Read data returns at a fixed latency into the delivery buffer. It has one
entry for each vector in flight, allocated in vector order when the vector is
taken, and writes each vector to the lane FIFOs whole and in vector order. So
entries reach each lane in the order of its indices, whatever the bank
conflicts. A vector is taken only when an entry is free, and each gather slot
has its A FIFO entry reserved from the moment its vector is offered until the
lane pops the entry, so returns never stall.

==========  ================================================  ==========================
Cycle       Stage                                             Place
==========  ================================================  ==========================
T0          issue register                                    stream engine
T1          IROB slot, arbitration, request crossbar          banked scratchpad, middle
T2          bank request register drives the SRAM pins        bank
T3          SRAM read, return crossbar                        bank to delivery buffer
T4          delivery buffer writes the lane FIFOs             delivery buffer
T5          entry at the lane FIFO head                       join lane
==========  ================================================  ==========================

Issue to lane FIFO head takes 5 cycles without a bank conflict, against a limit
of 6. The spare stage is held for one station on the issue bus if placement
needs it. The A FIFO depth of 10 and the delivery buffer depth of 10 come from
the cycle model of the reservation loop (see :doc:`models`).

Update write-back buffer
~~~~~~~~~~~~~~~~~~~~~~~~

An update reads its row in one slot and writes the result in another, and each
bank is single-ported. In the first design an update held its bank for two
cycles in a row, and random updates reached 0.511 of the lane count (bench
``workload``, r12). Each bank now puts every update's result into a
write-back buffer of ``WB_DEPTH`` entries (row, word, valid) beside its update
unit, and writes it to the SRAM in a later slot in which the bank has nothing
else to do. The SRAM still sees a read and a write for every update, but the
write no longer has to follow the read, so the arbiter can give the next slot
to another request. The SRAM's write data come only from registers (the bank
request register or entry 0), so no path runs from the SRAM output through the
update unit back into the SRAM in one cycle.

The bank works by these rules:

- Result. An update in T3 writes its result into its entry at the end of T3.
  An update that matches no entry takes the lowest free one.
- Hit. In T2, while the SRAM is read, the registered row of an update is
  compared with every valid entry and with the row of the update in T3. At
  the end of T2 the matching entry's word, or the result of the update in T3
  when that one matches, is copied into ``forward_word``. In T3 the update
  unit takes its old word from that copy instead of the SRAM output, and the
  result overwrites the matching entry. The select sits on the update unit's
  input, never on the read data path to the delivery buffer.
- Drain. In a cycle in which the request register holds nothing, the oldest
  entry is written to the SRAM. An entry that an update result overwrites in
  the same cycle stays valid with the new word.
- Room. The arbiter grants a bank a new update only if its valid entries, the
  update in T3 and the update in the request register are fewer than
  ``WB_DEPTH``, because each of them can take an entry before the next drain.
  Otherwise the bank gets no update grant, and it drains in the next free
  slot.
- Order. A read or a plain write is granted only when the bank's buffer holds
  no valid entry and the request register and T3 hold no update. The arbiter
  still picks each bank's oldest pending request and grants nothing when that
  request is held, so no younger request passes it, and the idle bank drains.
- Fill and drain. A flit claims its banks only when none of them would hold a
  read or plain write back by the order rule. While a flit waits, its banks
  get no grants from the IROB, so they are clean after at most ``WB_DEPTH`` + 2
  cycles.
- Reset. A core reset clears every valid bit. Updates that were buffered or in
  flight are lost, so every word keeps the result of some prefix of the
  updates that were issued to it.

Because the request register takes the next request while an update is in
T3, the update's row, operand and operation move into T3 registers at the end
of T2, together with the entry that its result goes into and a hit flag. The
entries are kept in age order. Entry 0 is the oldest and is the one that
drains, and the others move down by one as it drains. When the result of the
update in T3 goes into entry 0 in a drain cycle, nothing moves and entry 0
drains again later with the new word. The macro's enable, write, address and
data come from the request register or from entry 0, selected by registered
flags.

The arbiter gets two flags from each bank, both registers computed from the
next state of the buffer and of the T2 and T3 flags. It holds a request by its
kind bits in the IROB slot (read, write, add, max): every update waits for
``hold_update``, and a read or plain write also waits for ``hold_access``. The
fill and drain port and the ``idle`` flag use ``hold_access`` as well.

==============================  ============  ==========================================================
Register                        Bits          Contents
==============================  ============  ==========================================================
``entry_valid``                 ``WB_DEPTH``  entry holds a word that the SRAM lacks
``entry_row``                   8 per entry   row of the entry
``entry_word``                  32 per entry  word of the entry
``update_write``                1             an update is in T3
``update_row``                  8             row of the update in T3
``update_operand``              32            operand of the update in T3
``update_add``, ``update_max``  2             operation of the update in T3
``update_target``               ``WB_DEPTH``  entry that the result goes into, one-hot
``update_hit``                  1             old word comes from ``forward_word``
``forward_word``                32            copy of the matching entry's word, loaded in T2
``drain``                       1             entry 0 is written to the SRAM
``hold_access``                 1             a valid entry, or an update in T2 or T3
``hold_update``                 1             valid entries plus the updates in T2 and T3 reach ``WB_DEPTH``
==============================  ============  ==========================================================

A read therefore never needs forwarding. Behind an update of its bank it waits
until the update's entry has drained, at least three cycles, because the entry
is written at the end of T3 and drains one cycle later. This happens only when
gathers and updates are mixed, and it counts as a bank conflict, since the
update's write needs a slot of that bank. A gather one cycle behind an update
of its bank reaches its lane FIFO 8 cycles after issue. The indirect read
latency stays at 5 cycles without a conflict.

``WB_DEPTH`` is a parameter of ``spt_pkg`` and is 6. The cycle model of the
update path (see :doc:`models`) gives the update rate for each depth: 0.818
of the lane count at depth 6 with the bench's two staging rows, against 0.733
at depth 4, because each update now keeps its entry for at least one cycle.
The first rule set wrote a result through in T3 when the slot was free and
reached 0.810 at depth 4, but its path from the SRAM output through the update
unit to the SRAM's write data missed setup by 127.2 ps at SS after placement
(r14), so it was replaced.

The fill and drain engine claims 8 banks for one flit. Its flit waits until
its banks are clean by the write-back buffer's rules, and it then has priority
over the IROB for those banks. Random reads slow down while a fill
runs. A drain of the banked scratchpad waits until the A feeder, the result
collector, the issue register, the input queue, the IROB, the update pipeline
and every write-back buffer are empty, so it never reads a word ahead of an
update that was started before it.

Stream engine
~~~~~~~~~~~~~

The two linear macros hold the even and odd 16-byte rows of one 8 KiB space.
Each macro serves one access a cycle, so two reads of 16 bytes each can be
served in every cycle. The clients, in priority order, are the broadcast tap,
the fill and drain engine (a row pair in one cycle), the result collector, the
B feeder and the A feeder.

Keys and values are separate arrays, so one row holds 4 keys or 8 values. A
lane entry therefore costs a quarter of a key row and an eighth of a value row,
and the two macros supply about 5.3 entries a cycle for the whole tile. The
feed budget per source is:

=========================  ==========================================
Source                     Supply
=========================  ==========================================
linear scratchpad          about 5.3 entries a cycle, whole tile
gathers                    at least 0.75 x LANES entries a cycle
multicast B                one entry a cycle to every active lane
=========================  ==========================================

The multicast B supply in the table is a peak. Over a long B row the B feeder
must sustain at least 0.75 entries a cycle to every active lane. The bench run
``joins`` checks this with four rounds of a 600-key B row and its terminator,
which must be done (the tile idle) within 4 x 601 / 0.75 = 3,205 core cycles
after the ring write that starts A has returned.

The A feeder keeps a position for every lane, so a lane whose A FIFO is full
holds up no other lane. The B stream is multicast and waits while any lane of
the round has a full B FIFO. One of the two streams must be independent per
lane, or a lane that waits for B and another that waits for A can stop each
other for good.

The broadcast channel has no ready, so the tap never writes lane FIFOs. It
writes each beat into the receive region of the linear scratchpad with the
highest priority and counts the beats, and the B feeder reads the region behind
that count.

Broadcast path
~~~~~~~~~~~~~~

``bcast_in`` is registered at the north edge (station N) and again at the south
edge (station S), which drives ``bcast_out``. North pin to south pin is exactly
2 cycles. The stations have no reset, so a core reset of one tile never breaks
the column below it. The tap registers station N's output in a register of its
own, which is reset and resumes at the start of a row.

Ring node
~~~~~~~~~

The ring node forwards each byte after one ``clk_ring`` cycle and addresses
tiles by a hop count. Register accesses cross to the core domain by a
four-phase request and acknowledge through two-flop synchronizers, with address
and data held stable while the request is high. After a core reset the core
side accepts nothing until it has seen the request low, so a request that was
open across the reset is never performed again.

Clocks, resets and test
-----------------------

There is no divided or generated clock. Every functional flop has a synchronous
reset or none, because ASAP7 has no scan flop with an asynchronous reset. The
two reset synchronizers are the only flops with an asynchronous clear, and they
stay off the scan chains. Each is followed by two plain flops, so assertion
also reaches the logic on a clock edge, and the synchronized core reset is
distributed through one register in each unit.

A reset of one domain alone clears that domain, except the broadcast stations
(no reset) and the NoC link layer (reset by ``noc_link_up``). The link layer
survives a core reset so that the router's credits, the packet framing and the
tag generation stay consistent on both sides of the link.

Clock gates are ``ICGx1`` cells behind ``spt_clock_gate`` with the test enable on
``scan_en``. They gate the FIFO storage, the multiplier pipeline, the IROB slots,
the delivery buffer and the configuration registers.

A gate sees its clock before the flops that it feeds, so its enable loses that
time, and an enable must come from early signals. The input queue writes every
vector that the banked scratchpad takes into its free tail entry, also one that
the IROB loads directly at the same edge, and counts only a vector that stays.
Its gate enables then depend on the push and the write pointer alone, and the
IROB's load decision reaches only the count. A push never meets a full queue,
so the tail entry never holds a vector. Before this, the enable of
``u_spad/u_queue/gen_entry[0].u_gate/u_icg/ENA`` waited for the load decision,
and it was the worst setup endpoint of r04 and r05 (-39.4 ps at global route
in r05).

Full scan uses 56 chains of at most 500 flops, chain 0 in the ring domain
and chains 1 to 55 in the core domain, so no lockup latch is needed.
Placement stitches them along a serpentine of 5 um bands. Once the tree is
built, ``flow/scan_restitch.tcl`` stitches each domain again in the same
order, but with the flops of one leaf clock net next to each other, and cuts
it into the same number of chains. A link inside one leaf has about 25 ps of
hold slack at FF before margin, and a link between leaves also carries their
skew: on r30's tree four in five links crossed a leaf and took 10,632 hold
buffers. After the second stitch 2,312 links cross one and the tree stage
inserts 3,212, and the scan links are 80.9 mm long in all against 54.5 mm
(r38, see ``runs/r36_scan_restitch.rst``). The shift simulation passes all
56 chains of r38's global-routed netlist. The plan had 32 chains for an estimate of about 16,000 flops. The
chain count follows the limit of 500 flops a chain. The frozen RTL had about
20,000 flops (r02) on 48 chains. The write-back buffers and the second
staging rows bring the core domain to about 25,500, which filled the longest
of 48 chains to 537 flops, so the tile has 56 chains, with room for about
27,500 core flops. Shift runs at 250 MHz on both clocks. SRAM clock pins hang on the
register tree.

Floorplan
---------

The outline is a rectangle of width to height 3:2. The monitor keep-out is a
24 x 24 um square centred at 60% of the width and 40% of the height. It is a
hard placement blockage and a routing blockage on M1 to M7, and M8 and M9
straps cross it.

========================  ================================================================
Region, west to east      Contents
========================  ================================================================
west band                 NoC port registers along the west edge
linear macros             back to back, vertically centred, one facing the NoC band and
                          one facing the stream engine, fill and drain logic around them
stream engine             feeders, collector, tap, broadcast stations at the north and
                          south edges at the same x as the broadcast pins
join lanes                stacked north to south, FIFOs toward the stream engine
banked scratchpad         bank rows along the north and south edges, two banks east of
                          the keep-out, IROB, crossbars and update units in the middle band
east edge, middle         ring node, configuration registers, ring and scan pins
========================  ================================================================

The outline follows from the synthesized area. The netlist of r03 holds
23,616 um2, of which the 18 macros are 8,427 um2 (16 banks of 8.36 x 42 um and
2 linear macros of 16.72 x 84 um). At 52% utilization the core needs
45,415 um2, which with a 1.08 um core margin and a 3:2 ratio gives an outline
of 264.06 x 176.04 um (the height rounded up to 4 rows). The keep-out is then
centred at (158.4, 70.4) um. The south bank row ends 43.1 um above the die edge
and the keep-out begins at 58.4 um, so the clearance is 15.3 um. The north row
begins at 133.0 um, 50.5 um above the keep-out. The outline script grows the
height, and runs below the target utilization, whenever the area alone would
give less than 10 um of clearance.

The RTL is frozen, and with it the outline. The frozen netlist gives the
outline above at 52% utilization, 264.06 x 176.04 um, or 46,485 um2 of die
area, which is now a fixed goal. ``flow/config.mk`` fixes it
(``TILE_OUTLINE``), and ``scripts/check_floorplan.py`` fails any database whose
outline differs. After freeze, an RTL change needs a reason from a report, a
review finding or a failing test. One has followed so far: the B feeder's
two-stage ``flight_slot`` array is packed, because Yosys merged the unpacked
array into one memory word, its second stage lost its RTL name, and
sign-off's rtl check failed on r05's placed database. The function is the
same, and the cell count moves by 11.

A second change takes the IROB's load decision off the input queue's clock
gate enables (see `Clocks, resets and test`_), because that enable was the
worst setup endpoint of r05 at placement, after the tree and at global route,
and of r09 at global route (-96.7 ps, against -32.9 ps for the next endpoint).
A proof by induction (see :doc:`models`) shows that the queue still behaves as
a plain queue of two vectors, given that no push meets a full queue, and the
queue as frozen passes the same proof. The synthesis of the queue alone at its
width of 298 bits gives 1,226 cells against 1,230. r11 took it to global
route, where setup at SS is met (+0.4 ps). r12 took the same netlist to GDS
with one detailed-route pass; routed and extracted, with no ECO, setup at SS
misses by 35.8 ps at the banks' read data into the delivery buffer, and the
queue gate is not among the five worst endpoints that sign-off reports.

A third change answers the locked goals on indirect writes and updates, which
ask for at least 0.75 of the lane count each, as gathers do. On r12's RTL the
bench gives 0.615 for scatters and 0.511 for updates. Scatters get a second
staging row per stream in the A feeder, with the IROB slot load taken off the
late arbiter result, and updates get the write-back buffer (see `Update
write-back buffer`_). Both restart the back end from synthesis. The bench
then gives 0.940 for scatters and 0.821 for updates, with gathers unchanged at
0.949 (bench ``workload``), and the netlist grows to 132,534 cells (r14). The
new flops also need 56 scan chains instead of 48.

A fourth change answers r14's setup miss, which that change caused. Every
bank's worst path ran from the SRAM output through the update unit into the
SRAM's write data in one cycle (-127.2 ps at SS after placement, -157.8 ps
after the tree). Every update result now goes into the write-back buffer,
and the SRAM is written only from registers. The room rule counts the update
in the request register as well, and ``WB_DEPTH`` goes from 4 to 6 to keep
the update rate: the bench gives 0.835 for updates, with scatters at 0.940
and gathers at 0.949 (bench ``workload``, commit 8a510f8), and the netlist
grows to 136,981 cells (r17). r17's placement then showed two more paths,
the update grant into the room count (-94.2 ps) and the entry select into the
update unit (-36.4 ps). The grant now enters the room flag at its last term,
and a hit's old word comes from ``forward_word`` (r18).

The linear macros sit on a 2.16 um step in y, within 1.08 um of the vertical
centre, because their M4 pins meet the M4 tracks only when the macro origin is
a multiple of 0.048 um (and of the 0.27 um row).

Bank placement
~~~~~~~~~~~~~~

Throttling reads the monitor as the tile's hot spot, so the hottest part of
the power map must lie beside the keep-out, and the banks set that map. A bank
counts 1.2 mW over 8.36 x 42 um, or 3.42 uW/um2, while no 7 x 24 um strip of
logic on r12's placed database exceeds 0.72 uW/um2. A 24 um window over two
banks placed back to back holds 1.371 mW from their figures alone. A window
over a unit (bank, 8 um channel, bank) holds 16 x 24 um of SRAM, or 1.313 mW,
because the channel carries no cells. On r12 each bank row was four units back
to back, so about 800 windows tied within 1% of the hottest.

The floorplan breaks that tie as follows:

- Banks 14 and 15 stand back to back east of the keep-out and level with it.
  The nearer bank faces the keep-out across a 16 um channel
  (``TILE_HOT_CHANNEL``), which is not blocked and holds that bank's request
  registers and update unit. The farther bank faces the middle band. Every
  window over the pair lies within 24 um of the keep-out, and a window over
  the pair and the logic on either side holds 1.371 mW and that logic.
- In the bank rows, units stand at least 12 um apart (``TILE_UNIT_GAP``), so
  that no window away from the keep-out covers two whole banks. A window
  across a gap of g um holds (24 - g) um of SRAM and g um of logic. With the
  logic at 1.0 uW/um2, which allows for the clock tree and repair, it stays
  below a unit's 1.313 mW when g is at least 8 x 3.42 / (3.42 - 1.0) = 11.3 um.

A hot pair in the south row cannot give a margin. The row ends 15.3 um under
the keep-out and a bank is 42 um tall, so the same two banks fill windows on
both sides of the 24 um limit, and only logic separates them.

====================  =================================  ==========  =============
Bank group            Unit or bank origin x (um)         y (um)      Banks
====================  =================================  ==========  =============
north row             128.10, 164.82, 201.54, 238.26     132.96      0 to 7
south row             120.05, 201.54, 238.26             1.08        8 to 13
hot pair              186.44 (R0), 194.80 (MY)           57.36       14, 15
====================  =================================  ==========  =============

Units are spread from the east edge and numbered west to east. The hot pair's
y lies on the north row's 2.16 um step, which keeps its M4 pins on the
tracks. Every bank clears the keep-out by at least 10 um. A narrow channel
(8 um, ``TILE_BANK_CHANNEL``) carries routing only, and its mouth holds the
request registers and hold buffers, so the 20 um in front of it
(``TILE_MOUTH_DEPTH``) must stay clear of the keep-out with its corner rooms
and of the hot pair with its channel. A unit that breaks a rule moves west,
which places the third south unit west of the keep-out.

The hottest 24 um window within 24 um of the keep-out must be at least 5%
above the hottest window farther away, and ``scripts/check_hot_spot.py``
fails a database that misses either rule. On r14's placed database, with the
workload activity of the write-back buffer RTL, the lead is 14.43%:

========================================  ========  ==================  ======
Window                                    mW        Gap to keep-out     Share
========================================  ========  ==================  ======
hottest, over banks 14 and 15 and the     1.502     9.0 um              100%
hot channel
hottest farther than 24 um, over a        1.312     51.0 um             87.4%
north unit
========================================  ========  ==================  ======

The check prints the top windows with their gaps and the hottest window
farther than 24 um, and ``--map`` writes the power bins.

Routing room at the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Wires that detour around the keep-out's M1 to M7 blockage turn at its
corners, and r12's routing faults clustered at x 174 um, y 88 to 96 um, off
the north-east corner. A 10 x 10 um square beside each corner, diagonally
outward (``TILE_CORNER_ROOM``), is a hard placement blockage, and the rows
are split around it so that no tap lands there. A density limit was tried
first, but the detailed placer takes a partial blockage as a hard one and
leaves the taps inside it off the rows (DPL-0033).

Spare cells
~~~~~~~~~~~

Spare cells for a metal-only ECO are placed after global placement by
``flow/spare_cells.tcl``, in clusters on an even grid over the free core
(outside the macros with a 2 um halo and every blockage). The cluster count is
1% of the logic cells divided by the 8 spares of a cluster. Every input is
tied to the cluster's own tie cell. The gates, the tie cells and the tie nets
are dont_touch. The flop is left free, because the tree builder stops on a
dont_touch clock sink, and its clock pin is on ``clk_core``. The flop has no
scan input, and the scan stitch skips every ``spare_`` instance.

========================  =======  ==========================================
Cell                      Count    Instance names (N is the cluster)
========================  =======  ==========================================
``TIELOx1_ASAP7_75t_L``   1        ``spare_N_tie``, net ``spare_N_tie_net``
``INVx2_ASAP7_75t_L``     2        ``spare_N_inv_0``, ``spare_N_inv_1``
``NAND2x1_ASAP7_75t_L``   2        ``spare_N_nand_0``, ``spare_N_nand_1``
``NOR2x1_ASAP7_75t_L``    2        ``spare_N_nor_0``, ``spare_N_nor_1``
``AO22x1_ASAP7_75t_L``    1        ``spare_N_mux``
``DFFHQNx1_ASAP7_75t_L``  1        ``spare_N_flop``
========================  =======  ==========================================

The library has no 2:1 multiplexer, so the AO22 with a spare inverter on its
select serves as one. On the first placement of this floorplan there are 161
clusters (1,288 spares for 128,910 logic cells).

Scan enable tree
~~~~~~~~~~~~~~~~

The functional SDC holds ``scan_en`` at 0, so neither the placer's repair
nor the resize step buffers it. ``flow/scan_enable_tree.tcl`` builds its tree
after global placement. The SE pins are split by location along the wider
side into the fewest groups of at most 32, each under a ``BUFx4`` at its
centre, and the buffers are grouped again the same way (``BUFx8``, then
``BUFx12f``) up to one root on the port. The upper nets are then repaired
one at a time with the case analysis lifted. The buffers are named
``scan_enable_L_N`` (level L from the leaves). On the first placement of this
floorplan the tree drives 25,663 SE pins through 802 ``BUFx4``, 26 ``BUFx8``
and one ``BUFx12f``, and repair adds 4 buffers on the upper nets, so the port
drives one pin and the deepest SE pin is 5 buffers down. The design repair in
``flow/cts_repair.tcl``, which lifts the case analysis after the clock tree,
then meets a buffered net. Its result on this tree has not been measured yet.

The root sits at the middle of its loads, so the port drives a long net to
it: 151 um on r38, where the root's input read 310.5 ps of slew at SS at
global route against the library's 320 ps, and r23's first-pass route gave
403.9 ps there. The timing ECO on the routed database therefore puts a
``BUFx12f`` beside every input port (other than a clock) whose loads see
more than 80% of their slew limit (``flow/port_repeaters.tcl``). On r38's
global route, as a trial outside the flow, that took the root's input to
117.1 ps and the worst slew at SS to 255.8 ps.

Power and Vt
------------

Rails are on M1 and M2. A mesh on M5 to M7 reaches them and stops at the
keep-out, and M8 and M9 straps cross the whole tile and are its supply pins to
the chip grid. Static IR drop is at most 3% per rail at TT, with 1.2 mW per
bank and 3.0 mW per linear macro. LVT is the base flavour (flops, clock tree,
most logic), and SLVT is used only where repair needs it, at most 28% of cells.

The hot spot is measured on a TT power map. Each cell's power from OpenSTA is
spread over its footprint, and every bank counts 1.2 mW and every linear macro
3.0 mW in place of their Liberty power. A 24 x 24 um window slides over the
die in 1 um steps, skipping windows that overlap the keep-out, and the
hottest window must lie within 24 um of the keep-out. The activity is that of
the testbench's workload run from its first phase to its end (39,370 core
cycles), simulated on the RTL by ``make activity`` into
``build/activity/workload.saif``. Flip-flops, SRAM and clock gate outputs and
nets that keep their RTL name take the simulated activity, matched by name,
and OpenSTA propagates it through the remaining gates. ``make hot-spot``
builds the activity first. OpenSTA's default activity overstates the
multiplier trees. On r04, propagation from
the flip-flops, SRAM outputs and ports alone gives the multipliers' named
nets 1.17 toggles a cycle, against 0.03 in the simulation.

=======================  ========  ==============  ==================  ===============  ======
Database                 Activity  Standard cells  Hottest window      Gap to keep-out  Result
=======================  ========  ==============  ==================  ===============  ======
r04, global route        default   110.83 mW       6.079 mW, lane 3    30.00 um         fail
r04, global route        workload  25.15 mW        1.375 mW, banks 13  58.69 um         fail
                                                   and 14
r05, placed              default   119.56 mW       4.308 mW, lanes 1   74.40 um         fail
                                                   and 5
r05, placed              workload  15.94 mW        1.371 mW, banks 3   74.69 um         fail
                                                   and 4
r12, routed              workload  24.41 mW        1.371 mW, banks     62.07 um         fail
                                                   pair
r14, placed              workload  17.94 mW        1.502 mW, banks 14  9.00 um          pass
                                                   and 15
=======================  ========  ==============  ==================  ===============  ======

With the workload activity the banks set the map. A window over two banks
holds 1.371 mW from their figures alone, so on both databases about 800
windows lie within 1% of the hottest, 59 of them within 24 um of the
keep-out, and the verdict turns on less than 0.3% of logic power.

Budgets
-------

================================  ===========================================================
Path                              Budget at SS
================================  ===========================================================
register to register              909 - 27 = 882 ps, less 5% on data and the unshared clock
SRAM read to register             240 ps derated clock to output, about 570 ps left for the
                                  return crossbar and wire
SRAM input                        55 ps derated setup, driven by the bank request register
NoC input and output              364 ps outside, about 450 ps inside, so the port registers
                                  sit within 50 um of their pins
broadcast input and output        455 ps outside, about 360 ps inside, so the stations sit
                                  at the edges
broadcast trunk                   one full cycle for the tile's height
ring                              4.5 ns outside at 10 ns
crossings                         at most 909 ps each (``set_max_delay``)
hold at FF                        8 ps uncertainty; SRAM inputs need 50 ps of hold against
                                  about 30 ps of flop clock to output
================================  ===========================================================

Verification
------------

The Python reference model (``model/spt_model.py``) gives the testbench's
expected data. Two Murphi models check the indirect path's messages and its
pipeline, and a cycle model of the reservation loop sets the A FIFO and
delivery buffer depths (:doc:`models`). The self-checking top-level testbench
(``tb/``) drives only the tile's ports. Its workload run prints the throughput
figures, whose locked goals are ``join_steps / join_ready_lane_cycles >= 1.0``
and at least 0.75 of the lane count for each kind of indirect access:
``indirect_reads / (indirect_cycles * lanes)``, ``indirect_writes /
(write_cycles * lanes)`` and ``indirect_updates / (update_cycles * lanes)``.
The bench run ``updates`` drives the write-back buffer's hazards through the
ports: repeated rows within and across vectors, add, min and max at the wrap
points, a full buffer under bank conflicts on every bank, fills and drains
behind updates, and core resets during update streams. It also sends six
updates to each bank in turn from a single A row and checks that
``PERF_UPDATES`` equals ``PERF_CYCLES`` over a counted window, because the
room rule must grant a burst of six updates to an empty buffer back to back. The stream engine starts an indirect
stream only when the indirect path is idle, so a gather never meets a
buffered update at the ports, and the rule that holds reads and plain writes
behind the buffer is checked by assertions and the pipeline model, not by the
bench.
