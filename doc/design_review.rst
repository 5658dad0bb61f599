Design review
=============

The plan of the tile was reviewed before design work by working concrete cases
through it. Each finding below changed the plan. The last column names the
test or run in this repository that covers it. Bench runs are named by their
``+test=`` argument.

Findings on the plan
--------------------

==  ========  ================================================  ================================================  ==========================================
#   Severity  Failing case                                      Fix                                               Covered by
==  ========  ================================================  ================================================  ==========================================
1   high      A core reset in the middle of a 9-flit drain      The link layer (credits, framing, tag             message model; bench ``core_reset_noc``
              leaves the router's route open, so the next       generation) is reset by ``noc_link_up``, not by   and ``link_reset``
              header is taken as data. Request credits reset    the core reset. It pads an interrupted packet
              to 4 while the router still holds 3 flits.        with poisoned flits and discards responses of an
              Responses cleared by the reset never return       older generation with their credits returned.
              their credits. Late responses can be taken for
              a new request's data.
2   high      Lane 3 pops only A, so its B FIFO fills after 8   The tap writes beats into a receive region of     bench ``bcast``
              broadcast beats and beat 9 is lost, since the     the linear scratchpad. B streams read it with
              broadcast has no ready. The tap and the           backpressure. A full region sets a sticky
              delivery buffer shared one write port per lane.   overflow. Each lane has separate A and B write
                                                                ports.
3   high      A fill claims banks 0 to 7 in the cycle in which  Fill and drain flits wait until none of their     pipeline model; bench ``xfer``
              bank 3 writes an update, so one write is lost.    banks is in an update's write slot. A drain
              A drain issued after the last update vector       waits until the indirect path is empty.
              reads a bin ahead of its pending updates.
4   high      An update holds its bank for two cycles, so       The target is held on reads and plain writes.     bench ``workload`` (update and write
              random updates reach about 0.47 of the lane       The update rate is reported as a measured         figures)
              count at 8 lanes, while the goal counts reads.    figure.
5   high      A lane FIFO entry is reserved for about 10        The A FIFO depth is set by the cycle model with   ``model/indirect_loop.py``; bench
              cycles. With 8 entries the rate falls to 0.74     the whole loop in it (10 entries).                ``workload``
              of the lane count.
6   medium    8 lanes need about 3,850 um2 of cells, 79% of a   Bands are derived from the measured unit areas    trial placement, density per region in
              35 um band before scan and repair growth.         at about 60% local density.                       the run record
7   medium    SRAM inputs need 50 ps of hold against about      Hold buffers are counted in the area budget,      first full pass, hold repair count
              30 ps of flop clock to output, and location-      bank channels are routing only with request
              stitched scan needs about 0.3 hold buffers per    registers and hold buffers at their mouths, and
              flop: 6,400 to 8,300 cells nobody had counted.    SRAM clock pins hang on the register tree.
8   medium    The keep-out's lower edge lies 2 um above the     Bank rows sit so that the keep-out clears them    ``scripts/check_floorplan.py`` in CI
              south bank row at a height of 140 um, and a       by at least 10 um with no channel mouth under
              channel mouth opens under it.                     it, which the floorplan check enforces.
9   medium    With one write port per lane, two equal rows      Separate A and B write ports, multicast B, and    bench ``workload`` (inner product
              ran at half a step a cycle, and the join figure   a feed budget per source. The workload also       figures)
              hides it.                                         reports the join rate over a whole inner
                                                                product.
10  medium    The broadcast stations were cleared by the core   The stations have no reset. Only the tap is       bench ``core_reset_bcast``
              reset, so a reset of one tile in mid-row          reset, and it resumes at the start of a row.
              deletes beats for every tile below it.
==  ========  ================================================  ================================================  ==========================================

Second review
-------------

==  ========  ================================================  ================================================  ==========================================
#   Severity  Failing case                                      Fix                                               Covered by
==  ========  ================================================  ================================================  ==========================================
1   high      One A stream serves all lanes in turn while B     Each lane keeps its own A position, and gather    message model; bench ``deadlock``
              is multicast. A lane that keeps A and waits for   vectors leave out lanes without space.
              B, and one that keeps B and waits for A, stop
              each other for good.
2   high      A drain starts while the index reads of an        A banked drain waits until every earlier          bench ``xfer``
              update stream are still in the linear             indirect stream has issued its last request and
              scratchpad, so the IROB and update pipeline       the whole indirect path is empty.
              are empty but updates are still to come.
3   high      A vector with all requests on one bank is         Delivery is in vector order, and the delivery     pipeline model; bench ``indirect``
              overtaken by seven younger vectors, so lanes      buffer has an entry for every vector in flight
              would receive entries out of order, or a          (10).
              four-vector buffer would overflow.
4   high      A link reset cleared the tag generation, so an    The generation advances at each link loss and     message model; bench ``link_reset``
              old response matched a new request of the same    core reset and is cleared only when both resets
              tag.                                              are active. A transfer that is running when the
                                                                link drops ends with an error.
5   medium    The reset synchronizer's asynchronous clear       Two plain flops follow each reset synchronizer,   ``rtl/spt_reset_sync.sv``; bench
              reached the units directly, so units could        so assertion reaches the logic on a clock edge.   ``core_reset_noc``
              enter reset in different cycles and the link
              layer's counts could be corrupted.
6   medium    A core reset shorter than the ring side's         After a core reset the core side accepts          bench ``ring_core_reset``
              synchronizer delay cleared the acknowledge        nothing until it has seen the request low, and
              while the request stayed high, so the write       the ring side ends the access with an error.
              was performed a second time.
==  ========  ================================================  ================================================  ==========================================

Update write-back buffer review
-------------------------------

The third change after freeze gives every bank a write-back buffer for update
results (specification, Update write-back buffer). It was reviewed by working
concrete cases through the stated rules cycle by cycle, with the issue
register in T0, arbitration in T1, the bank request register and SRAM read in
T2, the SRAM output and update unit in T3, the buffer written at the end of
T3, and a drain in any cycle whose bank request register is empty.

==  ========  ================================================  ================================================  ==========================================
#   Severity  Failing case                                      Fix                                               Covered by
==  ========  ================================================  ================================================  ==========================================
1   high      Updates of rows 5 and 9 of one bank are granted   An entry is free only when it is not valid and    open: the buffer in the pipeline model
              in consecutive cycles with an empty buffer. The   is not the entry of the update in T3. The Hit     with a fault switch for this choice, and a
              second update chooses its entry in T2 while the   rule must say so. The Room count already leaves   bench ``indirect`` case with updates of
              first, now in T3, has not yet written the entry   such an entry.                                    two rows of one bank in consecutive cycles
              that it chose. A choice by valid bits alone can
              give both of them entry 0, and the first result
              is overwritten.
2   high      A fill of banks 0 to 7 runs while every lane      While a flit waits, the arbiter grants no update  open: a bench ``xfer`` phase with a fill
              updates word 0x123 (bank 3). Bank 3 takes an      on its banks. They drain within WB_DEPTH + 1      during a one-word update stream and a time
              update in nearly every cycle, so it always holds  cycles, and the flit then claims them.            limit on the fill, and the progress check
              one in T2, T3 or its buffer, and a coalescing                                                       of the message model with buffered updates
              entry never drains while the request register is
              busy. The flit waits for the whole update
              stream, and the NoC responses and their credits
              wait with it. Uniformly random updates at the
              goal rate also leave the 8 banks clean together
              only rarely.
3   high      An update of bank 3 is granted in cycle c, and a  In T3, an update whose bank request register is   open: a bench ``indirect`` case that
              gather of another row of bank 3 reaches the IROB  empty and whose buffer holds no valid entry       checks 6 cycles for a gather right behind
              in c+1 with no other request for the bank. The    writes the SRAM directly through the first        an update of its bank, and the pipeline
              read is held in c+1 (update in T2), c+2 (T3) and  design's write path. A read or plain write is     model
              c+3 (entry draining) and granted in c+4, so       then held only by valid entries and by an update
              issue to lane FIFO head takes 8 cycles while the  in T2, and it waits one cycle as before.
              bank is idle. The first design took 6. Behind a
              full buffer the read waits WB_DEPTH + 1 cycles,
              one more than the specification states.
4   high      ``WB_DEPTH`` has no value in the specification,   Give ``WB_DEPTH`` in the specification from a     open: rate and pipeline runs in
              and the models that it cites still give the       rate model with the buffer rules, and correct     ``model/Makefile``, and bench ``workload``
              first design. ``model/indirect_loop.py`` holds a  the claim that an update costs about one slot.    (update figure)
              bank for two cycles per update, and both Murphi   Add the buffer to the pipeline model (entries,
              models and the rules in Models of the indirect    T3 row and entry, counts, drain, hits) with a
              path keep the first design's mask. An update      fault switch for each rule, including one that
              still takes two SRAM slots, so 0.75 of 6 lanes    drops held requests before the oldest is picked.
              needs 9 of the 16 bank slots a cycle, against     Write the RTL after both.
              4.5 for reads, and only the depth decides
              whether that is reached. A depth of 1 is worse
              than no buffer, because the Room count then
              holds every update until its bank is clean.
5   medium    Gathers run while the result collector updates    Write through as in finding 3, which brings the   open: a ``workload`` phase of gathers with
              the banked scratchpad (``RESULT_CFG`` update).    cost back to 2 cycles, and report the read rate   banked result updates that prints its read
              Every update that a read of its bank follows      of a mixed phase.                                 rate
              costs the bank 4 cycles, against 2 in the first
              design, so mixed traffic runs slower than before
              the change. No bench phase measures it.
6   medium    A core reset during an update stream on one word  State in the interface that after a core reset    open: a bench ``core_reset`` case that
              loses every update that the word's entry has      every word holds the result of a prefix of its    resets during a one-word update stream,
              merged since it was allocated, possibly the       updates in program order, and that buffered       checks the word against a prefix and
              whole stream, although ``PERF_UPDATES`` counted   updates are lost. Count the buffers in            gathers it in the first cycle after the
              them. The interface says that the scratchpad      ``indirect_busy`` and in the drain condition.     reset
              contents are kept and says nothing of updates in
              flight. Its ``STATUS.indirect_busy`` and its
              drain condition leave out the buffers.
7   medium    The buffer adds 16 x (41 x WB_DEPTH + about 60)   Give the buffer's flops and area in the           open until the first synthesis with the
              flops, because T3 needs its own row, entry,       specification once the depth is chosen. Raise     buffer: ``scripts/check_floorplan.py``
              operand and operation once the request register   the chain count and the scan port width, with     (chains, utilization) and the scan shift
              no longer stays frozen through it. At a depth of  the interface and the pin plan, and hold          simulation
              5 that is about 4,200 flops. The 47 core chains   utilization to the frozen outline.
              of r12 (at most 425 flops) have room for roughly
              3,500 more, and the scatter staging needs about
              1,500 of those (two 128-bit rows for each lane).
              The cells, roughly 2,500 um2, take r12's 59% to
              about 64% inside the frozen outline. The
              specification gives neither figure.
8   low       The drain drives the bank SRAM inputs from the    Place the buffer with the bank request register   open: ``scripts/check_bus_plan.py`` after
              buffer. That is a second register stage into      at the bank mouth, and add it to XBAR_REQ as a    the plan change
              them (16 x 41 bits), which the XBAR_REQ plan      source stage with the 827 ps register to SRAM
              leaves out. With the buffer beside the update     input budget.
              units in the middle band, as the specification
              places it, the segment has no region and no
              budget.
9   low       The interface, from which the testbench is        Rewrite those paragraphs of the interface, and    bench ``xfer`` and ``workload`` once the
              written, still describes the first design. An     the last rule in Models of the indirect path,     interface is rewritten
              update takes two cycles of its bank and runs at   from the buffer rules.
              half the read rate, although the lock now asks
              0.75 for updates, and a fill flit waits only for
              an update's write slot. Finding 4 of the plan
              review no longer holds.
==  ========  ================================================  ================================================  ==========================================

These cases held when worked through the rules:

* Two updates of one row in consecutive vectors, or from two lanes of one
  vector. The second compares its row with the update in T3 and takes its old
  word from that entry.
* Read, plain write and update of one row in any order. A plain write reaches
  the SRAM in its T2, before the T2 read of a later update.
* A fill or drain flit against a buffered entry or an update in T2 or T3, for
  data. Progress fails as finding 2 shows.
* A full buffer under a bank conflict. The Room count includes T2 and T3, and
  a held update leaves its bank idle, so the bank drains and no younger
  request of either IROB slot passes it.
* A read behind a buffer that updates keep busy. The held read stops every
  younger grant of its bank, which then drains.
* A drain of an entry that an update result overwrites in the same cycle. The
  entry stays valid with the new word.
* The SRAM read data into the delivery buffer. The hit select is on the
  update unit's input, and the SRAM output drives no more loads than before.
* The valid bits under scan and reset. They are scan flops with a synchronous
  reset, and the entry data needs none.

One case is not settled. The requirements do not say whether a read that
waits for its bank's buffered updates has met a bank conflict under the
6-cycle read limit. With the fix of finding 3 a read behind a single update
stays at 6 cycles, and only a read behind back-to-back updates of its bank
waits longer.

Registered write-back review
----------------------------

The fourth change after freeze registers every update result in the
write-back buffer and raises ``WB_DEPTH`` to 6 (specification, Update
write-back buffer). A reviewer who had no part in it worked ten cases through
the RTL cycle by cycle, with a bank testbench of its own against a reference
memory (the eight cases, then 400 random rounds of updates, reads, writes,
flits and resets on 1 to 10 rows, four seeds), and ran the bench and the
models. Every case held: two and three updates of one row back to back, a
second update after an idle slot, read and write after update, a flit against
buffered entries, a full buffer under a bank conflict, a drain in the cycle in
which a T3 result goes into entry 0, a hit on entry 1 while entry 0 drains,
and a core reset with entries and updates in flight. The testbench caught
three mutants (no shift hold on a drain, the room rule without the T2 update,
the order hold without the T3 update), and so did the bench's ``updates`` run.

==  ========  ================================================  ================================================  ==========================================
#   Severity  Finding                                           Fix                                               Covered by
==  ========  ================================================  ================================================  ==========================================
1   high      Setup on the path that the change is for was not  Place the new RTL before calling the setup miss   r17 placed and after the tree, r18
              shown. A bank-level synthesis gave about 92 ps    fixed.
              back against r14's placed miss of 127.2 ps.
2   low       The specification gave at least two cycles for a  State three cycles, and class an update in        specification, Update write-back buffer
              read behind an update of its bank. The entry is   flight on the bank as a bank conflict for the
              written at the end of T3 and drains one cycle     6-cycle read limit, because its write needs a
              later, so the wait is three cycles and a gather   slot of that bank.
              one cycle behind an update reaches its FIFO 8
              cycles after issue.
3   low       The ``updates`` run resets the tile into an       Compare each word after the reset with the        bench ``updates``: words 0 to 511 after
              update stream and then marks every stream word    prefixes of its update stream.                    both resets; a surviving buffer entry
              unknown, so the rule that a word keeps the                                                          stays open as ``wb_reset_prefix`` in
              result of a prefix of its updates is never                                                          ``signoff/pending``
              checked at the tile's ports.
==  ========  ================================================  ================================================  ==========================================

The room rule gives no credit for a drain in the cycle in which it is used.
With that credit the update-path model gives 0.834 at depth 6 and 0.757 at
depth 4, at the cost of one more late term into ``hold_update``, so it is kept
as an option. Depth 5 would also meet the goal (0.776 to 0.783 over four
seeds, 0.792 on the bench), so depth 6 is margin. The longest flit wait that
the reviewer could construct is ``WB_DEPTH`` + 1 cycles, within the stated
bound. The SRAM's write data now come only from the request register and
entry 0.

