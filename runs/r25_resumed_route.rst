r25 and r26: a route resumed from r23's first pass, and two synthesis variants
==============================================================================

No detailed route of the tile has converged within a session, and every
earlier attempt began again from global route. r25 resumes r23's route from
the database that its first pass wrote, so that the repair passes of one
session carry over to the next. r26 measured two synthesis variants that
would lower the cell count without changing the RTL.

r25: resuming from a snapshot
-----------------------------

r23's build folder survived on the machine. Its stamps through global route
match the current commit, so ``make route`` kept every earlier stage and
found r23's snapshot (``drt_snapshots/run00_0``, the database after stock
pass 1 with 64,831 violations).

The first try (commit fcb7342) went through the stock router, which the
flow's script used whenever a snapshot existed. A routed database holds no
violation markers, so the stock schedule turns its first three passes into
incremental ones (ripup mode 3), each of which checks every worker of the
tile without routing anything. The first of them had reached 20% after
15 minutes with 46 GB resident and 40 GB in swap, which put the three passes
at about four hours before the first repair. It was stopped there.

``flow/detail_route.tcl`` (commit 8b769b1) now resumes in step mode. One
incremental pass finds the markers, and the stock schedule's repair passes
follow from the one after the snapshot's pass. Step snapshots are named after
the last stock pass (``drt_passNN.odb``). ``DRT_STEP_HOURS`` ends the route
before the pass that would end after that many hours, writes the snapshot and
stops the run with FLW-0973, so that a session never ends inside a pass it
cannot finish. The estimate of the next pass is three times the last pass for
the first repair pass, and for later ones the last pass scaled by the share
of violations left, but by no less than 0.7. On the flow's gcd design the
three paths ran as intended:

.. code-block:: text

   Detailed route: stock pass 1, workers of 7 gcells, offset 0, ripup 1: 63 violations, 15 s
   Detailed route: incremental check pass after stock pass 1: 49 violations, 6 s
   [ERROR FLW-0973] Detailed route stopped at the deadline after stock pass 1 with 49 violations; ...
   Detailed route: incremental check pass after stock pass 1: 49 violations, 7 s
   Detailed route: stock pass 4, workers of 7 gcells, offset 0, ripup 0: 0 violations, 14 s

r25 then ran ``make route`` at 12 threads from the same snapshot. The
incremental pass stopped 16 minutes in, at 20% of the tile:

.. code-block:: text

   Completing 10% with 0 violations.
       elapsed time = 00:07:36, memory = 42020.50 (MB).
   [ERROR DRT-1231] Pin u_spad/u_queue/gen_entry\[1\].vector\[16\]$_DFF_P_/D does not have access point
   Completing 20% with 0 violations.
       elapsed time = 00:16:00, memory = 34190.34 (MB).

A worker takes a net's pins from the wires in its box on a routed database,
and it stops when none of a pin's access points lies inside the box. The
flip-flop's wire from the first pass reaches into the worker while its access
points lie outside. ``flow/detail_route.tcl`` (commits 6723d5f, dff0c0c) now
catches DRT-1231 in the incremental pass, removes the wires of the named
pins' nets, lists the pins in ``drt_snapshots/no_access_pins.txt`` for later
runs, and starts the step mode over, up to ten times. The second try met the
same pin at 17 minutes and took 10 minutes more to free the failed pass's
memory from swap before it started over, as intended. It was then stopped
and started again with the pin's net unrouted from the start, and with the
first repair pass estimated at twice the incremental pass rather than three
times, which would have left no room for it before the deadline.

The third start (commit dff0c0c, ``make route DRT_STEP_HOURS=4.62``, deadline
11:05) removed both pins' nets as it loaded the snapshot and passed them. Its
incremental pass counted 24,144 violations at 30% and 34,798 at 60% (the
first pass had 13,840 and 26,021 there), and then stopped on three more D
pins of scan flip-flops in the banks' write-back entries, all in one batch:

.. code-block:: text

   [ERROR DRT-1231] Pin u_spad/gen_bank\[3\].u_bank/gen_entry\[3\].stored_row\[1\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_spad/gen_bank\[12\].u_bank/gen_entry\[4\].stored_word\[11\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_spad/gen_bank\[7\].u_bank/gen_entry\[2\].stored_word\[9\]$_DFF_P_/D does not have access point
   Detailed route: attempt 1 stopped on u_spad/gen_bank\[3\].u_bank/gen_entry\[3\].stored_row\[1\]$_DFF_P_/D; net24330 is routed again

The retry removed the three nets and started the incremental pass again in
the same process at 07:55. The markers of the stopped attempt stay in the
router, so that attempt's counts (34,798 at 10%, 58,926 at 30%) include
them twice and are not a measure of the route. At about 85 minutes a pass,
the incremental pass ends after the time at which the first repair pass
could still end before the deadline, so this session ends with a snapshot
of the incremental pass and five pins in ``no_access_pins.txt``, and no
repair pass.

What was found
--------------

- A resumed route costs one incremental pass of about 85 minutes at 12
  threads, with 46 GB resident and up to 49 GB in swap, before any repair:
  as much as a first pass from global route (69 minutes).
- DRT-1231 stopped the incremental pass on five flip-flop D pins, found in
  three tries of 17 to 60 minutes each, and freeing a stopped pass took about
  10 minutes. The flow now lists the pins and routes their nets again, so
  the next resume meets only new ones.
- Resuming therefore saves little over a route from global route: a session
  of about seven hours of machine time holds the incremental pass and one or
  two repair passes. It does not bring the route to convergence within a
  session, and the 6-hour budget of a whole ``make signoff`` is not met.
- The cause stays the placed density: 139,355 cells on the frozen outline
  (65.7% placed). Flat synthesis would take 8.7% of the standard-cell area
  off (r26), less than the 10 points between r12's 56%, whose first pass also
  did not converge, and r20's 65.7%.

r26: synthesis variants
-----------------------

Each variant ran the flow's synthesis (``do-yosys``) of the current RTL from a
folder of its own, with the flow's cell list and only the named setting
changed. Cell area includes the 18 SRAM macros (8,427 um2):

===========================================  =======  ==========  =========
Synthesis                                    Cells    Flops       Area (um2)
===========================================  =======  ==========  =========
flow (hierarchical, ABC speed script)        139,355  27,178      27,564
ABC area script (``ABC_AREA=1``)             154,653  27,178      28,463
flat (``SYNTH_HIERARCHICAL=0``)              124,469  27,009      25,905
flat with the ABC area script                132,918  27,009      26,112
modules under 3,000 cells flattened          134,278  27,051      26,839
modules under 10,000 cells flattened         130,043  27,017      26,408
===========================================  =======  ==========  =========

The last two rows set ``SYNTH_MINIMUM_KEEP_SIZE``, which flattens every module
below that size into its parent (the flow keeps every module, size 0). At
10,000 cells the scratchpad, the stream engine, the IROB, the delivery buffer
and the A feeder stay modules, and the banks and lanes are flattened.

The area script gives more cells and more area here: it maps with
``map -B 0.9`` onto a library without the ``xp`` cells, and 5,600 more
inverters come out of it. Flat synthesis saves 1,660 um2 (8.7% of the
standard-cell area) and 14,886 cells. About 1,500 of them are buffers
(``BUFx2``, ``BUFx3``, ``BUFx6f``), which global placement removes anyway.
The rest comes from logic that crosses the units' boundaries: for example,
4,035 ``XNOR2x1`` gates give way to 1,590 more ``XNOR2x2``.
Flat synthesis keeps the names of flip-flops, clock gates and macros with dots
for slashes, but names every other gate by number, so the route-violation map,
the power by unit and the placement scripts that match unit paths would need
changing. None of the variants was placed.
