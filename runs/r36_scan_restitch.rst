r36 to r38: a resumed route, the density after the tree, and the scan chains stitched by clock leaf
====================================================================================================

r36 resumed r35's route. While it ran, the tile's density was read stage by
stage, which showed that the tree stage's hold buffers sit on scan links
between clock leaves. r37 and r38 stitch the chains again after the tree,
and r38 is the flow of commit f41bd51 from r30's placement.

r36: resuming r35's route
-------------------------

r35's build folder survived with its snapshot ``drt_snapshots/run00_0/drt_pass04.odb``
(stock pass 4, 20,744 violations). Its stamps had been copied from another
build folder, and a stamp hashes its input stamps by path, so ``make grt
RESTAMP=1`` stamped floorplan to global route again (outputs kept, inputs
unchanged since r30) and the snapshot's global-route stamp was set to the new
one. ``make route DRT_STEP_HOURS=7.2`` (commit 341ca66, 12 threads) then
resumed in step mode with one incremental pass. Within its first 20% the
router stopped on five pins without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_lane\[4\].u_lane/u_b_fifo/gen_slot\[0\].stored_entry\[8\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_stream/u_fill_drain/gen_buffer\[0\].entry_data\[140\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_stream/u_fill_drain/req_flit\[64\]$_SDFF_PP0_/D does not have access point
   [ERROR DRT-1231] Pin gen_lane\[4\].u_lane/u_a_fifo/gen_slot\[6\].stored_entry\[3\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_spad/gen_bank\[8\].u_bank/gen_entry\[0\].stored_word\[1\]$_DFF_P_/SI does not have access point
   Completing 20% with 0 violations.
       elapsed time = 00:17:33, memory = 33386.88 (MB).
   Detailed route: attempt 1 stopped on gen_lane\[4\].u_lane/u_b_fifo/gen_slot\[0\].stored_entry\[8\]$_DFF_P_/D; net20440 is routed again

The flow removed the five nets' wires and began the incremental pass again,
as built for r25; at 20% the process held 34 GB with 35 GB in swap. The
second attempt was stopped by hand at 10% (44 minutes after the start) to
give the machine to r38, since r37 had by then shown a change at the tree
stage, which starts the route again from global route. A resume therefore
cost 44 minutes here without reaching a repair pass, as in r25.

Density by stage
----------------

``route_violation_map.py`` on r35's snapshot and its report after the first
repair pass (20,744 violations, regions of 20 um):

.. code-block:: text

   By unit of the cell under the violation's centre, against the unit's share of cell area
     unit                               count  share   area  ratio
     gen_lane[*].u_lane                  3013  14.5%  23.1%   0.63
     u_spad/gen_bank[*].u_bank           2865  13.8%  21.8%   0.63
     u_spad/u_delivery                   2827  13.6%   7.1%   1.92
     (no cell)                           2650  12.8%   0.0%    n/a
     u_stream/u_a_feeder                 2293  11.1%  11.6%   0.95
     u_spad/u_irob                       2181  10.5%   7.0%   1.50
   By cell master under the violation's centre
     SDFHx1_ASAP7_75t_L                  7551
     AO221x1_ASAP7_75t_L                 1224
     BUFx12_ASAP7_75t_L                  1217
   Regions of 20 x 20 um with the most violations
     x  140.0 y   40.0:   1196  util  0.93  pins  17.0  (u_spad/u_delivery 510, (top level) 303, gen_lane[*].u_lane 242)
     x  200.0 y   40.0:    981  util  0.66  pins  22.1  (u_spad/u_delivery 734, (no cell) 176, u_spad/gen_bank[*].u_bank 65)
     x   60.0 y   40.0:    578  util  0.80  pins  18.8  (u_stream/u_a_feeder 377, (top level) 130, (no cell) 52)

The repair pass leaves the delivery buffer and the IROB at 1.9 and 1.5 times
their share of the area, as the first pass did, and a third of the
violations lie on scan flops. The region with the most has 93% of its row
area filled, against 74% for the whole core. A script that sums the cell area
in each 20 um region of r30's databases by kind of cell (names from the
netlist, the tree's buffers, hold buffers, repair buffers, taps, spares)
shows where that came from:

===========  ======================================  ==========================================
Database     Whole core (cell area / row area)       Region x 140, y 40
===========  ======================================  ==========================================
3_place      21,502 um2, 68.0%                       0.77 (netlist 0.74)
4_cts        23,495 um2, 74.3%                       0.93 (tree 0.08, hold 0.075)
5_1_grt      23,525 um2, 74.4%                       0.93
===========  ======================================  ==========================================

The tree adds 856 um2 of buffers and the hold repair 980 um2 (of 10,632
inserted, 9,599 ``HB4xp67`` remain at global route: 4.2% of the cell area).
Cell area is counted here over the rows' area, so the figures lie above the
floorplan check's utilization. Of the hold buffers' chains, 8,800 end
on a scan input (SI), 425 on a D pin and 391 on a port buffer. Tracing each
scan flop's SI back to the flop that drives it, on r30's tree:

.. code-block:: text

   ('other leaf', False) 13405
   ('other leaf', True) 8362
   ('same leaf', False) 5313

"Same leaf" means that both flops hang on one clock net, and True that the
link has a hold buffer. No link inside a leaf needed one, and 38% of the
links between leaves did. At FF an ``SDFHx1`` has about 29 to 36 ps from clock
to QN and an SI hold time of -4 to +4 ps, so a link keeps about 25 ps before
the 8 ps of uncertainty and the 5 ps margin; skew between leaves takes the
rest. The chains, stitched by location before the tree exists, cross a leaf
at four links in five.

r37 and r38: stitching again by clock leaf
------------------------------------------

``flow/scan_restitch.tcl``, sourced in the tree stage before timing repair,
traces the placed chains, lists each domain's flops in chain order, groups
them by clock net, orders the groups by the median position of their flops
and cuts the list into the same 56 chains (98 to 493 flops). r37 (commit
8026b3d, 3 threads, r30's placement) ordered the flops of a group by their
position; r38 (commit f41bd51, the flow's 8 threads) walks each group from
flop to nearest flop, starting beside the previous group's last flop. A
first r38 tree of r37's order at 8 threads repeated r37's tree figures
exactly and was stopped during global route.

===============================  ==============  ==============  ==============
Figure                           r30             r37             r38
===============================  ==============  ==============  ==============
links between clock nets         21,792          2,312           2,312
scan link length (Manhattan)     54.5 mm         109.0 mm        80.9 mm
hold buffers after the tree      10,632          2,962           3,212
tree stage, setup SS / hold FF   +7.7 / -0.3     +12.4 / +2.1    +11.4 / +2.1
global route, setup SS           +8.7            +6.8            +11.3
global route, hold SS / FF       -37.0 / -29.0   -31.0 / -23.4   -30.9 / -22.7
global route wire (um)           1,536,086       1,565,512       1,541,550
global route overflow            0               0               0
cell area at global route        23,525 um2      22,746 um2      22,769 um2
densest 20 um region             0.93            0.87            0.87
===============================  ==============  ==============  ==============

r37's first route pass (bounded, commit 8026b3d's stamps) against r30's
(r32 and r34 on the same allocator):

.. code-block:: text

   r37: Completing 30% with 14417 violations.   elapsed time = 00:07:47
   r37: Completing 60% with 27132 violations.   elapsed time = 00:25:30
   r30: Completing 30% with 14182 violations.   (r32)
   r30: Completing 60% with 26110 violations.   (r34's reference)

Ordering by position doubled the scan wire and gave 3.9% more violations at
60%, although 7,670 hold buffers were gone: the hold buffers were not what
made the route slow, and extra wire in the dense rows costs more than the
buffers did. r38 keeps the same crossing count with 28 mm less scan wire, and
its global route is within 0.4% of r30's wire with 3.2% less cell area and
2.6 ps more setup slack. On r38's global-routed database
``scripts/check_floorplan.py`` passes every scan item (56 of 56 chains
traced, longest 493, 27,172 flops stitched, none ending on a synchronizer's
first stage) and reads 68.5% utilization against the 66% limit at placement,
and ``scripts/scan_shift_sim.py`` passes all 56 chains (150 s).

r38's detailed route
--------------------

``make route DRT_STEP_HOURS=6.0`` (12 threads, jemalloc) routed r38's global
route. The first pass ended as r33's did:

.. code-block:: text

   r38: Completing 30% with 13874 violations.
   r38: Completing 60% with 26496 violations.
   r38: first pass, 64,305 violations in 3,383 s
   r33: first pass, 63,067 violations in 3,815 s (the same allocator)

The machine was shut down during the first repair pass, which had not
written its snapshot, so r38 has no figure after the first pass and no
database survived. Against r33, the first pass left 2.0% more violations in
11% less time.

What r36 to r38 decided
-----------------------

- Resuming a route in a new session costs the incremental pass and its
  DRT-1231 restarts (r25, r36) before any repair.
- Hold buffers on scan links between clock leaves were 4.2% of the cell
  area and about 7% of the cells. Stitching by clock leaf after the tree
  removes seven in ten of them and improves setup and hold at global
  route, so the flow keeps it (commit f41bd51).
- It does not make the route cheaper by itself (r38's first pass left
  64,305 violations against r33's 63,067): the router's cost follows
  the wire and the pin density of the delivery buffer, the IROB and the scan
  flops, and the violations per region follow their signal pins.
