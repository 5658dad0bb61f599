r07 and r09: reserved low metal, and detailed route against memory
===================================================================

r07 took the whole flow from synthesis with ``make signoff`` at 12 threads
(detailed route and ECO at 8), on the frozen RTL, with the changes that r05's
detailed route and r06 called for:

- Global route reserves 0.60 of M2, 0.45 of M3, 0.25 of M4 and 0.15 of M5 to
  M7 (``flow/route_layers.tcl``), in place of 0.25 everywhere in r05.
- Detailed placement keeps one site free beside each cell
  (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1``) from placement to the ECO.
- Every input port that meets a logic cell, and every output port driven by
  one, gets a buffer after the tree and again in the ECO
  (``flow/port_buffers.tcl``), for the 15 scan inputs that r05's electrical
  check found unbuffered.
- Global route keeps a 20 ps slew margin and a 15 ps setup margin.
- Port registers get a clock buffer or a tree level as in r06; the ring clock
  nets get triple width and spacing like the bank clock nets; scan inputs
  that hold repair leaves get delay cells for up to six rounds.

r07 never reached a GDS: its machine was shut down during the first pass of
detailed route, and its build folder was lost with it. r09 ran the same commit
(675ac78) again from synthesis on a new machine, at the same thread counts.
Its placement, tree and global route gave the same figures as r07 to the last
digit, as the flow repeats exactly at a fixed thread count.

Placement
---------

Synthesis gave 111,815 cells. Detailed placement ended at 54.9% utilization,
with setup 7.5 ps short at SS (TNS -28.4 ps), against 17.7 ps in r05, on six
paths from the A feeder's ``stream_op`` register into the lane contexts'
pointer registers:

.. code-block:: text

   worst slack max -7.52
   tns max -28.36
   u_stream/u_a_feeder/stream_op[0]$_SDFFE_PP0P_/QN  u_stream/u_a_feeder/gen_lane[5].u_context/row[10]$_SDFFE_PP0P_/D  -7.52

The station script placed 1,973 station flops in their regions; the
floorplan check passed every item (longest scan chain 425 flops). Placement
took 20 minutes, synthesis 84.

Clock tree
----------

A first try in r07 cut the clock wire length from 50 to 35 um. It built 225
buffers in 120 nets, raised the mean arrival of the port registers to
564.5 ps, and left setup at -61.3 ps at SS (-58.7 ps after repair) at the
input queue's clock gate enables, and hold at -13.2 ps at FF. The longer
tree gave the gates' early clock still more room against their late
registers, so the wire length went back to 50 um.

With 50 um (r07, r09):

.. code-block:: text

   Port registers: mean arrival 455.9 ps, 141 delayed by a buffer, 10 raised one level
   final |   0 |  334 |  117 |  3 |  43 |  +0.1% |  -31.875 |  -1080.3 |  -60.8 |  2 | u_spad/u_queue/gen_entry\[0\].u_gate/u_icg/ENA
   [INFO RSZ-0032] Inserted 413 hold buffers.
   Scan hold mending, round 0: 1 pins
   Scan hold mending, round 3: 0 pins
   Port buffers: 22 ports buffered
   After the tree, slow corner: setup -33.4 ps, hold 8.1 ps
   After the tree, fast corner: setup 173.2 ps, hold 4.1 ps

``scripts/clock_report.py`` on r09's tree database, placement estimate:

.. code-block:: text

   corner clock     registers  min ps mean ps  max ps skew ps port regs port off ps slew ps         SRAM ps
   SS     clk_core      19938   385.0   456.2   542.5   157.4       868        43.4    50.1     372.0-451.3
   SS     clk_ring        100   206.3   244.3   321.1   114.8        60        70.3    46.9               -
   TT     clk_core      19938   282.4   337.1   400.9   118.5       868        31.7    40.4     276.5-340.9
   TT     clk_ring        100   150.9   179.3   234.6    83.7        60        51.7    35.0               -
   FF     clk_core      19938   224.2   269.3   320.2    96.1       868        25.4    38.7     222.0-278.5

The core clock's port registers lie within 43.4 ps of their mean arrival at
SS, under the 45.5 ps limit (5% of the period), and the worst clock pin slew
at TT is 40.4 ps (64.4 ps in r05, 51.6 ps in r06), now that the ring clock nets
are wide too. The ring's port registers lie within 70.3 ps, against 500 ps for
its 10 ns period.

Hold at the fast corner is met after the tree for the first time (-6.6 ps in
r05, -31.1 ps in r06): the scan input that repair could not reach took one
delay cell in each of three rounds. The setup miss lies at the input queue's
clock gate enable, whose gate sees its clock about 220 ps before the bank
register that launches the enable's path. The stage took 26 minutes.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              446350        241028           54.00%             0 /  0 /  0
   M3              880952        442013           50.17%             0 /  0 /  0
   M4              995238        427222           42.93%             0 /  0 /  0
   M5             1173804        345203           29.41%             0 /  0 /  0
   M6              849101        250655           29.52%             0 /  0 /  0
   M7              857777         71894            8.38%             0 /  0 /  0
   Total          5203222       1778015           34.17%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1265400 um

No overflow. The demand on M2 fell from about 392,000 in r05 to 241,000,
moved to M3 and above, and the wire length grew 5% (1,203,504 um in r05).
Repair after global route:

.. code-block:: text

   final |  14 |  325 |   83 |  1 |  27 |  +0.0% |  -81.590 |  -1842.0 |  -163.2 |  3 | u_spad/u_queue/gen_entry\[0\].u_gate/u_icg/ENA
   final |   0 | 1204 |    0 | +0.5% |   5.002 |   0.000 | gen_lane[4].u_lane/u_a_fifo/gen_slot[2].stored_entry[7]$_DFF_P_/SI
   After global route, slow corner: setup -96.7 ps, hold 7.3 ps
   After global route, fast corner: setup 246.3 ps, hold 2.1 ps

Setup at SS is -96.7 ps (-39.4 ps in r05). The worst paths, read in r07's
report, run from a bank's ``update_read`` flag through the IROB's bank
arbiters and load decision into ``u_spad/u_queue/gen_entry[0].u_gate/u_icg/ENA``
(-96.7 and -91.9 ps); then the IROB's second slot gate (-32.9 ps), a lane
accumulator gate (-18.0 ps) and a bank's write data (-10.2 ps). The queue
gate's clock arrives at 260 ps, the launching bank register's at 484 ps,
since the register tree carries four delay buffers of about 110 ps. The
three worst are clock gate enables: the tree gives the gates' branches an
early clock, and repair cannot make up more than about 30 ps of it. The stage
took 32 minutes with 1,204 hold buffers, and left hold met at both corners.

Detailed route
--------------

r07 first started detailed route at 12 threads. The router held 47 GB at 20%
of its first pass, on a 48 GB machine with no swap, and was stopped. It ran
again at 8 threads (``ROUTE_CORES``), reached 7,729 violations at 30% of the
first pass and held 46.1 GB after 18 minutes, when the machine was shut down.

r09 routed at 8 threads with 16 GB of swap. The first pass reached 70% after
72 minutes with 14,397 violations (50,662 at the end of r05's first pass),
with 45.4 GB resident and 13 GB swapped out. A second swap file of 24 GB was
added during the pass, since 1 GB of swap was left.

.. code-block:: text

   Completing 30% with 7729 violations.
   Completing 60% with 14397 violations.
       elapsed time = 00:53:06, memory = 45824.70 (MB).
   Completing 70% with 14397 violations.
       elapsed time = 01:12:27, memory = 44454.62 (MB).

The first pass ended after 2 hours 26 minutes with 39,188 violations, 23%
fewer than r05's 50,662 after the same pass, at a peak of 46.7 GB resident:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    573      0    482      0     69      0     17      0
   EOL                  0   1504      0    214      0    311      0     33      0      9      0      4
   Metal Spacing      288    729      0   1828      0   1022      0    321      0     47      0     30
   Recheck             29   7366      0   4877      0   1485      0    417      0    116      0     13
   Rect Only            0     47      0     19      0    141      0     66      0      0      0      0
   Short                0   1530     58    551     34    896     56    403     24    186      9      7
   eolKeepOut           0  10909      0    805      0   1429      0    177      0     45      0     12
   [INFO DRT-0267] cpu time = 17:49:11, elapsed time = 02:25:42, memory = 45117.60 (MB), peak = 46723.20 (MB)

M2 still holds 56% of the violations (62% in r05), most of them end-of-line
keep-out, although global route gave it 40% less demand. The routed wire
length is 1,022,147 um (M2 134,000 um, M3 266,000 um).

r09 was stopped at the start of the second pass. By then the RTL had changed
(the input queue's clock gate enables, see the specification), so the route
could not have given a sign-off run of the current RTL, and the machine went
to the next run, r11, on the new RTL.

The router's memory, not only its violations, now limits the route: 8 threads
need about 58 GB, more than the machine's 48 GB, and swapping made the first
pass about twice as long as r05's (77 minutes). The next route needs fewer
threads or less memory per thread, and fewer M2 end-of-line conflicts.
