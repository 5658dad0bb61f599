r32 to r35: the router's allocator, the supply via stacks, and a long route
===========================================================================

The detailed route of the tile does not converge within a session (r20 to
r31). These runs looked at two causes that the earlier runs had not
separated: the router's memory between batches, and the supply via stacks
that cross M3 and M4. All ran on r30's global-routed database (commit
c502cea, the flow of ``flow/config.mk`` with ``REMOVE_ABC_BUFFERS = 1``), at
the route's fixed 12 threads, each in a build folder of its own.

r32: the allocator
------------------

In r31 the router held 36 GB resident and 33 GB in swap after its first
batch, and stayed there to the end of the pass, although each checkerboard
batch frees its workers when it ends. OpenROAD uses the C library's
allocator, which keeps freed memory in per-thread arenas. r32 ran the first
pass with jemalloc loaded in its place (``LD_PRELOAD``, Debian package
``libjemalloc2``) and was stopped at 30%:

.. code-block:: text

   r31 (C library)                               r32 (jemalloc)
   Completing 10% ... elapsed 00:02:14, 28484 MB  Completing 10% ... elapsed 00:02:17, 27381 MB
   Completing 20% ... elapsed 00:04:09, 45585 MB  Completing 20% ... elapsed 00:04:25, 43268 MB
   Completing 30% with 14182 violations.          Completing 30% with 14182 violations.
                  elapsed 00:08:22, 43839 MB                     elapsed 00:07:20, 13453 MB

The first batch holds as much as before, so the memory is held by the
workers' results and not lost to the allocator. But jemalloc gives it back
when the batch ends: the process fell to 8.5 GB resident, where r31 kept
44 GB. The violations are the same.

r33: a first pass with jemalloc
-------------------------------

r33 is the flow of commit 228de71, which loads jemalloc for the route stage
(``flow/backend.mk``), run from r30's global route with no deadline, and
stopped after its first pass to give the machine to r34:

==========================  ================  ================
Figure                      r31 (C library)   r33 (jemalloc)
==========================  ================  ================
30% of the first pass       8 min 22 s        7 min 29 s
60%                         28 min 16 s       24 min 53 s
100%                        71 min 52 s       63 min 27 s
violations after the pass   63,067            63,067
CPU time of the pass        12 h 01 min       11 h 43 min
peak resident (router)      47,651 MB         47,647 MB
most swap in use            36 GB             31 GB
==========================  ================  ================

The route is the same, and the pass is 12% shorter. In r33 the router's
system time stayed at about 3% of its user time (r31's was not logged), so
swapping to the compressed RAM disk was not what made the later batches
slow: those batches
are CPU-bound, and they cost more because their workers meet the wires of
the batches before them. The last batch still held up to 31 GB in swap
beside 33 to 42 GB resident, so the route still needs ``make swap``.

r34: single-cut supply via stacks
---------------------------------

The grid connects the M2 rails to the M5 stripes at every crossing, 22,015
stacks through M3 and M4. Each stack's M3 pad is 0.09 x 0.028 um (a V2
array of three cuts) and its M4 pad 0.08 x 0.034 um, so it covers three M3
tracks at 36 nm pitch. In r31's first-pass report, 2,393 of the 3,350 M3
spacing violations and 793 of the 1,793 M4 shorts have VDD or VSS as one of
their two shapes, and the M3 ones lie at 0.26 to 0.54 um from the left edge
of an M5 stripe pair (x modulo the 5.4 um stripe pitch), that is, at the
stacks.

r34 replaced the grid of r30's global-routed database with one whose M2 to
M5 connection has a single cut on each layer (``add_pdn_connect -max_rows 1
-max_columns 1``), leaving stripes, guides and placement as they were, and
ran the first pass to 60%:

==========================  ================  ================
Figure                      r33               r34
==========================  ================  ================
30% of the first pass       14,182            14,010
60% of the first pass       26,110            25,674
time to 60%                 24 min 53 s       26 min 21 s
static IR drop, VDD         2.73%             2.95%
static IR drop, VSS         3.04%             3.30%
==========================  ================  ================

The IR drop here is OpenROAD's ``analyze_power_grid`` on the global-routed
database at SS with the tool's default activity (186 mW), run for both
grids the same way; it is a comparison only, since the sign-off figure is
taken at the workload's power (1.88% VDD and 1.48% VSS on r23's route).

The single cut removes 1.7% of the violations at 60% and costs 8% more IR
drop. The stacks are not the cause of the pass's violations, which stay
with signal pin access on M2 (r21, r23). The grid is unchanged. A second
variant that also puts the cuts on the M3 and M4 tracks (``-ongrid {M3
M4}``; its V2 then sits on an M3 track, where the first variant's lies
between two) was built but not routed.

r35: a route to the session's end
---------------------------------

r35 ran the flow of commit 228de71 from r30's global route with a deadline
of 5.3 hours (``make route DRT_STEP_HOURS=5.3``), so that it writes a
snapshot after the repair passes that fit, for the next session to resume
from. Its first pass repeated r33 (63,067 violations in 64 min 06 s). The
first repair pass (stock pass 4):

.. code-block:: text

   Completing 20% with 63067 violations.   elapsed time = 00:28:17
   Completing 40% with 46919 violations.   elapsed time = 00:57:00
   Completing 60% with 34560 violations.   elapsed time = 01:25:49
   Completing 80% with 26085 violations.   elapsed time = 01:52:06
   [INFO DRT-0199]   Number of violations = 20744.
   [INFO DRT-0267] cpu time = 26:16:29, elapsed time = 02:22:12, memory = 4298.09 (MB), peak = 47046.86 (MB)
   Viol/Layer          M2     M3     M4     M5
   eolKeepOut        2902    899   1619    503
   Short             2324    979   1189    762
   Metal Spacing      517   1404   1337    638
   Recheck            771    810    200     35
   Detailed route: stopped before stock pass 5, which would end after the deadline (about 5973 s, 6511 s left)
   [ERROR FLW-0973] Detailed route stopped at the deadline after stock pass 4 with 20744 violations; its snapshot is written, and the next run resumes from it

The repair pass took 2 h 22 min against r21's 2 h 36 min (r20's netlist,
the same 65.7% placed) on the C
library's allocator and left 20,744 violations (r21: 20,340), so the
allocator hardly changes the repair passes, which are CPU-bound too. The
snapshot ``drt_snapshots/run00_0/drt_pass04.odb`` of this global route
stays in the build folder; resuming it costs one incremental pass (r25)
before the second repair pass.

What is open
------------

- The allocator shortens the first pass by 12% and the first repair pass
  by about 9%; the memory peak and the violations are unchanged, and the
  route still does not converge within a session: 4 h 30 min of route
  leave 20,744 violations.
- The supply via stacks explain under 2% of the first pass's violations.
