r39 to r41: a rebuild on a new machine, and the port registers after the tree
=============================================================================

The machine and its build folder were replaced after r38, so r39 builds the
tile again from an empty build folder with the flow of commit 3dcebbe (the
route at 14 threads from commit 544c74d). r40 and r41 are runs of the clock
tree stage alone on r39's placement, which try to bring the port registers
closer to the mean clock arrival.

r39: the rebuild
----------------

``make grt NUM_CORES=12`` took the RTL from synthesis to global route in
47 minutes (01:00 to 01:47 UTC): synthesis 4 minutes, floorplan and
placement 15 minutes, the tree 10 min 10 s, global route 18 min 9 s (the
stage logs' own times). Every figure through global
route repeats r38's, as the flow is the same and runs at the same thread
counts:

===============================  ==============  ==============
Figure                           r38             r39
===============================  ==============  ==============
placed setup, SS                 -33.6           -33.63
hold buffers after the tree      3,212           3,212
tree stage, setup SS / hold FF   +11.4 / +2.1    +11.4 / +2.1
global route, setup SS           +11.3           +11.3
global route, hold SS / FF       -30.9 / -22.7   -30.9 / -22.7
global route wire (um)           1,541,550       1,541,550
global route overflow            0               0
===============================  ==============  ==============

The placed database holds 21,314 um2 of standard cells on 31,634 um2 of
rows (67.4%). The global placer raised its target density from 0.60 to a
uniform 0.72:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    71.408 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.7200.

The scan flops (``SDFHx1``, 27,178 of them) are 9,904 um2, 46% of the placed
cell area and 31% of the rows.

r39's detailed route
--------------------

``make route DRT_STEP_HOURS=6.6`` started at 01:47 UTC with 14 threads
(commit 544c74d), which changes the router's results against r38's 12
(14,120 violations at 30% of the first pass against 13,874):

.. code-block:: text

   Completing 90% with 36995 violations.   elapsed time = 00:59:44, memory = 45740.68 (MB).
   Completing 100% with 44825 violations.  elapsed time = 01:10:23, memory = 6809.43 (MB).
   [INFO DRT-0199]   Number of violations = 64582.
   Viol/Layer          M2     M3     M4     M5
   eolKeepOut       15715   1807   3694    611
   Recheck          10235   7077   1956    378
   Short             3521   1327   1921    813
   Metal Spacing     1278   3392   2015    670
   [INFO DRT-0267] cpu time = 15:16:29, elapsed time = 01:10:28, memory = 3700.58 (MB), peak = 47046.00 (MB)
   Detailed route: stock pass 1, workers of 7 gcells, offset 0, ripup 1: 64582 violations, 4229 s
   ...
   Completing 100% with 21132 violations.  elapsed time = 02:04:28, memory = 6187.50 (MB).
   [INFO DRT-0199]   Number of violations = 22111.
   Viol/Layer          M2     M3     M4     M5
   eolKeepOut        3293   1039   1632    499
   Short             2468   1036   1307    728
   Metal Spacing      573   1525   1400    658
   Recheck            752    756    187     28
   [INFO DRT-0267] cpu time = 26:40:00, elapsed time = 02:04:31, memory = 4182.34 (MB), peak = 47067.56 (MB)
   Detailed route: stock pass 4, workers of 7 gcells, offset 0, ripup 0: 22111 violations, 7472 s
   ...
   Completing 80% with 7411 violations.    elapsed time = 01:05:06, memory = 15610.51 (MB).
   Completing 100% with 2156 violations.   elapsed time = 01:22:57, memory = 6688.75 (MB).
   [INFO DRT-0199]   Number of violations = 2431.
   Viol/Layer          M2     M3     M4     M5
   eolKeepOut         255    156    185     42
   Short              150    120    116     31
   Metal Spacing      127    230    123     49
   Recheck            122    122     29      1
   Detailed route: stock pass 5, workers of 7 gcells, offset -1, ripup 0: 2431 violations, 4980 s

No run had reached the second repair pass before: it took the violations
from 22,111 to 2,431 (11%) in 83 minutes, where the first repair pass had
kept 34% of them. The third repair pass (stock pass 6, offset -2) left
748 in 1,586 s, 5 h 8 min after the route's start:

.. code-block:: text

   Detailed route: stock pass 6, workers of 7 gcells, offset -2, ripup 0: 748 violations, 1586 s
   Detailed route: stock pass 7, workers of 7 gcells, offset -3, ripup 0: 440 violations, 859 s
   Detailed route: stock pass 8, workers of 7 gcells, offset -4, ripup 0: 284 violations, 612 s

The fourth and fifth repair passes took 14 and 10 minutes and left 440 and
284 violations, 5 h 32 min after the route's start.

The route went on until its deadline:

.. code-block:: text

   Detailed route: stock pass 9, workers of 7 gcells, offset -5, ripup 0: 240 violations, 644 s
   Detailed route: stock pass 10, workers of 7 gcells, offset -6, ripup 0: 201 violations, 527 s
   Detailed route: stock pass 11, workers of 7 gcells, offset 0, ripup 0: 142 violations, 403 s
   Detailed route: stock pass 12, workers of 7 gcells, offset -1, ripup 0: 122 violations, 349 s
   Detailed route: stock pass 13, workers of 7 gcells, offset -2, ripup 0: 109 violations, 331 s
   Detailed route: stopped before stock pass 14, which would end after the deadline (about 296 s, 1637 s left)
   [ERROR FLW-0973] Detailed route stopped at the deadline after stock pass 13 with 109 violations; its snapshot is written, and the next run resumes from it

After 6 h 10 min the route holds 109 violations and falls by about 10% a
pass of 5 to 6 minutes. ``route_violation_map.py`` on the snapshot
(``drt_pass13.odb``) puts 59 of them in the delivery buffer (7.3% of the
cell area), 19 away from cells, 10 in the banks and 7 in ``u_ring``.

The snapshot was extracted (OpenRCX with the platform's rules) and read by
``scripts/clock_report.py`` with that SPEF. Against the tree's placement
estimate (r39's tree, before the rounds of r41):

===============================  ==============  ==============
Figure                           after the tree  routed, 109 left
===============================  ==============  ==============
port registers from mean, SS     38.5 ps         42.5 ps
port registers from mean, TT     27.6 ps         33.8 ps
clock pin slew, SS               63.1 ps         97.8 ps
clock pin slew, TT               54.4 ps         93.8 ps
clk_core skew, SS                157.1 ps        169.2 ps
===============================  ==============  ==============

The port registers moved by 4 ps in routing, so r41's 20 ps leaves room.
The clock pin slew grew by about 40 ps at TT against the 60 ps limit: the
placement estimate prices clock wires at M5's resistance, and a likely
cause, not yet checked, is that the leaf nets are routed on lower layers.
Which nets grew is not yet read; the snapshot was written an hour before
the session's end.

The memory log (``free``, once a minute) read 46.1 GB used and 32.4 GB of
swap at 90% of the first pass, and 48.0 GB and 37.9 GB during the repair
pass.

===============================  ==============  ==============  ==============
Figure                           r35 (12 thr.)   r38 (12 thr.)   r39 (14 thr.)
===============================  ==============  ==============  ==============
first pass, violations           63,067          64,305          64,582
first pass, time                 3,846 s         3,383 s         4,229 s
first repair pass, violations    20,744          not reached     22,111
first repair pass, time          8,532 s         not reached     7,472 s
second repair pass, violations   not reached     not reached     2,431
second repair pass, time         not reached     not reached     4,980 s
third repair pass, violations    not reached     not reached     748
third repair pass, time          not reached     not reached     1,586 s
===============================  ==============  ==============  ==============

At 14 threads the first pass, which swaps, took longer than at 12 and the
repair pass, which is bound by the processor, took less: 5.5% less for the
two together than r35 on another machine. The flow stays at 12 threads
(commit ea3ddd8).

r40 and r41: the port registers after the tree
-----------------------------------------------

The clock report on r39's tree (placement estimate) puts the port registers
up to 38.5 ps from the mean arrival at SS, against the 45.5 ps limit, and
r12's route added about 23 ps there. Listing the sixteen registers farthest
from the mean showed that every one of them is a scan chain end: its SI
comes from a ``scan_in`` port or its QN reaches a ``scan_out`` port.

.. code-block:: text

   EARLY -37.7 u_stream/u_b_feeder/gen_staging[2].data[88]/CLK     BUFx2 port_clock_delay_...  (SI from scan_in[18])
   EARLY -34.3 u_spad/u_delivery/gen_entry[2].gen_lane[4].lane_value[6]/CLK  (QN to scan_out[27])
   LATE  +38.5 gen_lane[5].u_lane/u_a_fifo/gen_slot[3].stored_entry[21]/CLK   (QN to scan_out[11])
   LATE  +25.4 gen_lane[0].u_lane/u_b_fifo/next_entry[37]/CLK                 (SI from scan_in[8])

The chain order after the tree puts the chain ends on whatever leaves fall
at the cut points. The tree stage already moved the registers outside a
30 ps window once: an early one got one ``BUFx2`` on its clock pin (about
17 ps at SS), which was not enough for those that began some 55 ps early,
and a late one moved to the net above its leaf buffer.

- r40 (3 threads): the window at 20 ps, one round: 37.7 ps at SS. The early
  ones still needed more than one buffer.
- r41 (1 thread): the window at 20 ps and up to three rounds, each timing
  the tree again and giving a still-early register one more buffer in
  series, or moving a still-late one up one more level while the net above
  is a buffer's. Round 0 moved 61 registers, round 1 moved 13, round 2 none.

===============================  ==============  ==============  ==============
Figure (placement estimate)      r39             r40             r41
===============================  ==============  ==============  ==============
port registers from mean, SS     38.5 ps         37.7 ps         20.0 ps
port registers from mean, TT     27.6 ps         26.5 ps         16.6 ps
port registers from mean, FF     22.3 ps         22.3 ps         16.8 ps
clock pin slew, TT               54.4 ps         54.4 ps         54.4 ps
delay buffers / moves up         21 / 14         40 / 21         51 / 23
hold buffers after the tree      3,212           3,216           3,222
tree stage, setup SS / hold FF   +11.4 / +2.1    +11.4 / +2.1    +11.4 / +2.1
===============================  ==============  ==============  ==============

The flow keeps r41's rounds (commit following 544c74d). r39's route runs on
r39's tree, which predates them, so its routed port registers will not show
the change.
