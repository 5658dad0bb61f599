r42: the tile after the port mends, from synthesis
===================================================

r42 takes the RTL and constraints of commit a026b72 from an empty build
folder through the flow. That commit mends four faults that showed at the
ports and restores the SRAM check derate:

* Each lane's row count was 8 bits, so the result of A row ``r`` from 1,536
  on went to row ``r - 1536``. The count now covers the 10,923 lane rows of
  ``A_ROWS`` = 65,535, and the collector numbers rows in 16 bits.
* The broadcast tap dropped a beat only when the unconsumed count equalled
  ``RX_ROWS``, so after ``RX_ROWS`` was made smaller it wrote past the
  region. It now drops a beat when the count is ``RX_ROWS`` or more and
  writes row 0 when its index lies past the region.
* A ring reset that ended inside a packet made the ring node decode the
  packet's tail as a new packet. The node now waits for a frame-low byte.
* The T4 latency assertion in the banked scratchpad failed on a vector of
  terminators alone, which completes a cycle after its allocation. It now
  counts only vectors with a read.
* ``set_timing_derate -cell_delay`` does not reach timing checks, so the
  SRAM setup and hold checks had no margin. Both SDCs add ``-cell_check``
  1.10 late and early on both macros. In OpenSTA, on a flop that drives
  ``fakeram7_256x32/we_in`` with the SS libraries:

.. code-block:: text

   without -cell_check:   -50.00  -49.09   library setup time
                           50.00   50.00   library hold time
   with -cell_check 1.10: -55.00  -54.09   library setup time
                           55.00   55.00   library hold time

An early factor of 0.90 gave a hold time of 45 ps, so the early factor is
1.10 as well.

Bench
-----

The sign-off bench holds at most 12 runs, so each test is a step appended
to an existing run: ``joins`` (2,000 rows to banked and to linear results),
``broadcast`` (the region cut from 16 to 4 rows, and to 0 rows, with beats
unconsumed), ``ring`` (ring cycles driven from the case file with
``rst_ring_n`` moved at chosen bytes) and ``indirect`` (a gather of the
terminator alone, and lanes backed up on B with vectors of terminators
alone; also in the observer build). On the RTL of 18849ed each of the four
runs fails for its fault:

.. code-block:: text

   fail run/test=joins: remote 0x00041580 holds 00000898..., expected 0000044c...
   fail run/test=indirect: %Error: spt_banked_spad.sv:341: Assertion failed in spt_tile_tb.dut.u_spad
   fail run/test=broadcast: register 0x02 reads 0x00010000, expected 0x00000100 under mask 0x00000f00
   fail run/test=ring: ring script cycle 25: in frame 1 data 0x00, out frame 1 data 0x80, expected frame 0

With the mends ``make bench`` passes: 16 of 16 bench items, lines 99.87%,
branches 99.82%, all mutants and control mutants killed (100%).

Synthesis and placement
-----------------------

Synthesis gives 140,360 cells, 1,005 more than the RTL before the mends
(139,355), mostly the wider row counts of the six lanes. The placed
database fills 65.9% of the core (``make check-floorplan``, limit 66%), and
the global placer again raised its target density from 0.60 to 0.72. Setup
at SS after placement is -17.8 ps (r39: -33.6 ps). The worst paths run from
bank 3's read data to its write-back entries:

.. code-block:: text

   worst slack max -17.81
   u_spad/gen_bank[3].u_bank/u_ram/u_macro/rd_out[11]  u_spad/gen_bank[3].u_bank/gen_entry[1].stored_word[29]$_DFF_P_/D  -17.81

The clock tree
--------------

The first tree stage stopped in the port register rounds:

.. code-block:: text

   Port registers, round 0: 235 moved
   [ERROR EST-0104] inconsistent parasitics state

The database was saved before the rounds and the rounds were run on it
alone (SS libraries, placement estimate). The error came back, and went
away with only the delays or only the raises, so a raise between two
buffer insertions breaks the parasitics estimate. Raising every late
register made things worse: whole leaves of NoC port registers lay 33 ps
late, and raising them loaded the nets above.

=====================================  ============  ============
Rounds on the saved tree, SS           worst (ps)    raises
=====================================  ============  ============
before the rounds                      48.8          0
every late register raised             108.0         217
delays only                            48.8          0
raises only where late port registers  33.1          20
are at most a quarter of the leaf
=====================================  ============  ============

Commit 2e631c2 raises first, times again, then delays, and raises a
register only where late port registers are at most a quarter of its
leaf's loads. The second tree stage then raised four A feeder staging
registers onto a clock gate's output net, which an ``ICGx1`` drives: their
clock pins read 71.6 ps of slew at TT against the 60 ps limit. A register
is now raised only to a net that a buffer drives. The third tree stage:

.. code-block:: text

   Port registers, round 0: 157 moved
   Port registers, round 1: 7 moved
   Port registers, round 2: 0 moved
   Port registers: mean arrival 473.4 ps, 143 delay buffers, 21 moves up one level
   After the tree, slow corner: setup 12.3 ps, hold 3.6 ps
   After the tree, fast corner: setup 190.1 ps, hold -1.7 ps

===============================  ==============  ==============
Figure (placement estimate)      r41             r42
===============================  ==============  ==============
port registers from mean, SS     20.0 ps         38.6 ps
port registers from mean, TT     16.6 ps         30.5 ps
port registers from mean, FF     16.8 ps         25.8 ps
clock pin slew, TT               54.4 ps         57.6 ps
delay buffers / moves up         51 / 23         143 / 21
hold buffers after the tree      3,222           3,800
tree stage, setup SS / hold FF   +11.4 / +2.1    +12.3 / -1.7
===============================  ==============  ==============

The port registers are inside the 45.5 ps limit but farther from the mean
than in r41, because the late leaves are left as they are. The tree stage
inserted 578 more hold buffers than r41's, and leaves a hold miss of 1.7 ps
at FF. Whether these come from the SRAM hold check, which is now 55 ps
instead of 50 ps, was not read.

Global route
------------

r42's global route did not remove its overflow in two rounds of 30 extra
iterations, and took the non-default rule off one clock net of lane 0's
A FIFO before the second. It stopped after 37 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              584496        338752           57.96%             1 /  0 /  4
   M3              990932        587807           59.32%             0 /  1 /  1
   M4             1111747        547634           49.26%             1 /  0 /  4
   M6              964873        283393           29.37%             1 /  0 / 11
   M7              977772         60824            6.22%             1 /  0 /  1
   Total          5912806       2252448           38.09%             4 /  1 / 21
   [ERROR GRT-0116] Global routing finished with congestion.

The overflowing gcells lie at x 140 to 148 um, y 34 to 60 um, on a column
beside the keep-out's south-west corner and a row below it, where r14's
overflow was too. The cells there are the delivery buffer's (193) and lane
0's A FIFO (105), with the stream engine's wires passing through. r43 ran
global route again on r42's tree with the M4 adjustment at 0.10 instead of
0.15 (0.8% more M4 capacity), and r44 with M5 to M7 at 0 as well. r43
removed the overflow within its first round:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              584496        344681           58.97%             0 /  0 /  0
   M3              990932        536809           54.17%             0 /  0 /  0
   M4             1121028        501298           44.72%             0 /  0 /  0
   Total          5922087       2161500           36.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1548175 um

r44 was stopped once r43 had passed. The flow takes M4 at 0.10.

After global route and its setup repair, r43's slack reads:

.. code-block:: text

   After global route, slow corner: setup -19.2 ps, hold -21.4 ps
   After global route, fast corner: setup 220.6 ps, hold -13.8 ps

The tree stage had left +12.3 ps, and r39 kept +11.3 ps at global route.
The setup repair at global route ended within its margin, and the loss
came after it, with the legalization and incremental route that follow.
The global-routed database, loaded in the flow with the global route's
parasitics (``estimate_parasitics -global_routing``), gives the same
-19.2 ps on a path from bank 3's ``hold_access`` through the fill station's
flit blocking logic, a ``BUFx24`` with 90 loads (112.7 fF) and a hold
buffer on the D pin:

.. code-block:: text

   u_spad/gen_bank[3].u_bank/hold_access$_SDFF_PP0_/CLK           493.7
   u_stream/u_fill_drain/u_station/place16111/Y (BUFx24)   90  112.7   32.5   55.3 1047.4
   u_stream/u_fill_drain/u_station/_1701_/Y (NAND2x1)        1    1.6   79.4  166.2 1213.7
   hold23130/Y (HB4xp67)                                     1    0.9   30.5   95.7 1332.4
   u_stream/u_fill_drain/u_station/head_data[136]$_DFF_P_/D                   1332.5
                                                                         -19.2   slack (VIOLATED)

The ten worst endpoints are all ``head_data`` bits of the fill station.
The hold buffer on the D pin serves the short path from ``spare_data[136]``,
which already passes one hold buffer of its own and then keeps 40.0 ps of
hold slack at FF with the global route's parasitics, so the second buffer
costs setup that hold does not need.
A timing run with placement parasitics on the same database (SS
libraries, the platform's wire RC) lists instead the SRAM read paths of
banks 5 to 7 into their write-back entries, at -11.5 ps:

.. code-block:: text

   u_spad/gen_bank[6].u_bank/gen_entry[2].stored_word[27]$_DFF_P_/D   1253.52 1264.98  -11.46 (VIOLATED)
   u_spad/gen_bank[5].u_bank/gen_entry[5].stored_word[28]$_SDFF_PN0_/D 1278.72 1289.57 -10.85 (VIOLATED)

Why r43 loses 31 ps where r39 lost none was not found. A run with
placement parasitics at FF on the tree stage's database puts the worst hold
at bank 6's write data pins, -27.4 ps, where the SRAM hold check is now
55 ps. The ECO on the routed database repairs setup and hold, and has not
run on r43.

Detailed route
--------------

r43's detailed route started at 22:10 UTC on its global route with
``make route DRT_STEP_HOURS=4.9`` (12 threads). The global route was made
in a separate build folder with the flow of commit fd8c85b less a comment
line and stamped again in the main build folder with ``RESTAMP=1``, since
the comment changes nothing that the stage builds.
The router's deadline is 03:03:57 UTC. The first pass:

.. code-block:: text

   Completing 100% with 47818 violations.
   elapsed time = 01:02:39, memory = 6078.96 (MB).
   [INFO DRT-0199]   Number of violations = 67787.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   eolKeepOut           0  16109      0   1975      0   3916      0    673      0    129      0     12
   Recheck             68  10325      0   7046      0   2033      0    416      0     71      0     10
   Short                0   3779    144   1494     60   2389    107    867     18    246      5      4
   Metal Spacing      566   1393      0   3719      0   2425      0    675      0    128      0      6
   [INFO DRT-0267] cpu time = 11:40:32, elapsed time = 01:02:46, memory = 3722.53 (MB), peak = 47548.42 (MB)
   Detailed route: stock pass 1, workers of 7 gcells, offset 0, ripup 1: 67787 violations, 3767 s

===============================  ==============  ==============
First pass                       r39 (14 thr.)   r43 (12 thr.)
===============================  ==============  ==============
violations                       64,582          67,787
time                             4,229 s         3,767 s
peak memory                      47.0 GB         47.5 GB
===============================  ==============  ==============

The first pass leaves 5% more violations than r39's on the RTL before the
mends. The memory log (``free`` once a minute) read at most 48.3 GB used
and 31.4 GB of swap during the pass.

The first repair pass and the deadline:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25846.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   eolKeepOut           0   4087      0   1194      0   2094      0    572      0    201      0     21
   Short                0   2735    112   1222     39   1675     11    826      4    254      0      8
   Metal Spacing      207    662      0   1737      0   1762      0    687      0    185      0     13
   Detailed route: stock pass 4, workers of 7 gcells, offset 0, ripup 0: 25846 violations, 8622 s
   Detailed route: stopped before stock pass 5, which would end after the deadline (about 6035 s, 5117 s left)
   [ERROR FLW-0973] Detailed route stopped at the deadline after stock pass 4 with 25846 violations; its snapshot is written, and the next run resumes from it

===============================  ==============  ==============  ==============
First repair pass                r35 (12 thr.)   r39 (14 thr.)   r43 (12 thr.)
===============================  ==============  ==============  ==============
violations                       20,744          22,111          25,846
time                             8,532 s         7,472 s         8,622 s
===============================  ==============  ==============  ==============

The route stopped at 01:38 UTC, 5 h 28 min after its start, with its
snapshot ``drt_pass04.odb`` in the build folder. It keeps 17% more
violations than r39's after the same pass. Nothing after the route (ECO,
fill, GDS, sign-off, views and the project's routed checks) has run on this
RTL.
