r27 to r31: smaller netlists on the frozen outline, and a repair pass at 63%
============================================================================

The detailed route has not converged at 65.7% placed utilization (r20 to
r25). These runs cut the netlist without touching the RTL, judged each cut
at placement, the tree and global route, and routed the smallest one as far
as a session allowed. All ran on a new machine from an empty build folder,
on the RTL and constraints of commit 07ffb0d, each in a build folder of its
own with the named settings on the make command line, at 7 threads up to
global route and the route's fixed 12 threads.

Settings
--------

- r27: flat synthesis (``SYNTH_HIERARCHICAL=0``).
- r28: modules under 10,000 cells flattened (``SYNTH_MINIMUM_KEEP_SIZE=10000``).
  The scratchpad, stream engine, reorder buffer (IROB), delivery buffer and A
  feeder stay modules; banks, lanes, the NoC port, the ring node and the
  configuration registers are flattened into their parents.
- r29: r28 with ``REMOVE_ABC_BUFFERS=1``, which removes every buffer of the
  synthesized netlist at floorplan (12,273 here) and leaves rebuffering to
  repair_design at placement.
- r30: the flow's hierarchical synthesis with ``REMOVE_ABC_BUFFERS=1``
  (12,803 buffers removed).
- r31: r30 routed, at commit c502cea, where ``REMOVE_ABC_BUFFERS = 1``
  is in ``flow/config.mk``.

A flattened module joins its cells' names to its parent's with a dot
(``u_spad/gen_bank[3].u_bank.data[0]``), and synthesis names every other
flattened gate by number. r28 and r29 were placed with the station and
bus-plan patterns matching a dot where they name a slash; that change was
not kept, since neither variant was adopted. signoff's ``crossings`` check
passed (8 of 8) on r28's netlist with the dotted names.

Figures
-------

Setup at SS, hold at FF, as the flow's own reports give them. Area is the
resizer's design area after detailed placement, macros included;
utilization is ``scripts/check_floorplan.py`` on ``3_place.odb``.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      r23         r28         r29         r30         r27
==========================  ==========  ==========  ==========  ==========  ==========
Cells after synthesis       139,355     130,043     130,043     139,355     124,469
Buffers removed             none        none        12,273      12,803      n/a
Placed area (um2)           30,026      28,737      27,834      29,001      not placed
Placed utilization (check)  65.7%       n/a         63.4%       65.7%       n/a
Setup placed (ps)           -41.7       -69.0       -68.3       -33.6       n/a
Setup after tree (ps)       -1.3        -31.6       -28.6       +7.7        n/a
Hold after tree, FF (ps)    -2.6        -0.4        -4.5        -0.3        n/a
Overflow at global route    0           6           0           0           n/a
Wire at global route (um)   n/a         1,559,525   1,495,175   1,536,086   n/a
Setup at global route (ps)  +3.8        n/a         -19.9       +8.7        n/a
Hold at global route, FF    -37.5       n/a         -24.7       -29.0       n/a
==========================  ==========  ==========  ==========  ==========  ==========

r27 stopped in the floorplan stage: its timing repair began at -124.0 ps
with 3,842 failing endpoints (r28: -4.3 ps, 5 endpoints) and still stood at
-93.9 ps after 1,140 moves, on bank write-data flops. Flat synthesis merges
logic across the units, and the merged cones come out slower before any wire
is placed.

r28's global route kept 6 overflowing gcells (M2, M4, M5, M6) after 30
extra iterations and stopped with GRT-0116. r29's global route had none.
r29 missed setup at global route on five endpoints, the worst a lane
accumulator's clock-gate enable (``gen_lane[4].u_lane.u_accumulator.u_acc_gate.u_icg/ENA``,
-19.2 ps after repair), and its placement left 5 station flops just outside
their regions (4 of 512 fill-station flops 0.4 um north of theirs, 1 of 688
bank request flops), which fails the bus-plan check. r30's placement passes
the floorplan check, the bus-plan check (``make bus-plan``) and
``signoff run --early`` (constrained 19/19, sdc 23/23).

r29: detailed route on 63.4%
----------------------------

``make route DRT_STEP_HOURS=5.8`` on r29's global route (12 threads):

.. code-block:: text

   Completing 30% with 12550 violations.   (r20: 13840)
   [INFO DRT-0199]   Number of violations = 58397.
   Detailed route: stock pass 1, workers of 7 gcells, offset 0, ripup 1: 58397 violations, 4695 s
   Completing 100% with 17278 violations.
   [INFO DRT-0199]   Number of violations = 18190.
   [INFO DRT-0267] cpu time = 23:13:43, elapsed time = 02:22:17, memory = 34436.50 (MB), peak = 44724.53 (MB)
   Detailed route: stock pass 4, workers of 7 gcells, offset 0, ripup 0: 18190 violations, 8538 s
   Detailed route: stopped before stock pass 5, which would end after the deadline (about 5977 s, 7426 s left)

Against r20 and r21 at 65.7% (64,831 after the first pass in 69 min; 20,340
after the first repair pass in 2 h 36 min), 3.5% less placed area gave
10% fewer violations after the first pass and 11% fewer after the first
repair pass, and the repair pass took 9% less time. The first pass took 78
min, longer than r23's 69, since r30's placement and tree ran beside it for
its first 40 minutes. Peak memory was 44.7 GB, with up to 27 GB in swap.

After the repair pass, 16% of the remaining violations are shorts on M2,
14% end-of-line keep-out on M2 and 7% on M4; M2's share fell from 54% to
36%, and the cut spacing on V3 and V4 stayed (622 and 587).

Diagnosis
---------

- The netlist cuts that keep timing are small: removing synthesis buffers
  keeps the placed utilization (the repair at placement puts most of the
  drive back) and gains 5 to 9 ps of setup; flattening below 10,000 cells
  takes 3.5% of the area off and costs 24 to 30 ps of setup after the tree
  and at global route; flat synthesis is slower still before placement.
- The route's cost scales about linearly with the cut: 10% fewer
  violations for 3.5% less area. A cut large enough to bring the first
  repair pass under an hour would take a third of the logic away, which only
  an RTL change can do.
- r30's setting (``REMOVE_ABC_BUFFERS = 1``) is kept: it costs nothing and
  gains setup and hold at every stage up to global route.

r31
---

``make route DRT_STEP_HOURS=2.2`` on r30's global route, at commit
c502cea (12 threads):

.. code-block:: text

   Completing 30% with 14182 violations.   (r20: 13840)
   Completing 60% with 26110 violations.   (r20: 26021)
   Detailed route: stock pass 1, workers of 7 gcells, offset 0, ripup 1: 63067 violations, 4324 s
   Detailed route: stopped before stock pass 4, which would end after the deadline (about 12972 s, 3413 s left)

Removing the synthesis buffers leaves the first pass where r20's was
(63,067 against 64,831), as the unchanged placed utilization leads one to
expect. The route stopped at its deadline with a snapshot of the first pass.
