r12: one detailed-route pass to GDS and a whole sign-off run
============================================================

r12 ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 10"`` from
synthesis on a new machine, with an empty build folder. Synthesis to global
route ran commit f380edb, whose stage inputs equal those of r11 (commit
92887ca); the stages from detailed route on ran commit f3ee79d, which stops
detailed route and the ECO's route after their first pass and skips antenna
repair after detailed route (``DRT_SETTINGS`` in ``flow/backend.mk``).

Synthesis to global route
-------------------------

The flow repeats exactly at a fixed thread count, and r12 gave r11's figures
to the last digit: 111,786 instances at the floorplan, setup -15.0 ps at SS
after placement (TNS -0.91 ns), and after the tree and global route:

.. code-block:: text

   After the tree, slow corner: setup 12.3 ps, hold 7.1 ps
   After the tree, fast corner: setup 179.9 ps, hold -0.6 ps
   After global route, slow corner: setup 0.4 ps, hold 9.7 ps
   After global route, fast corner: setup 238.0 ps, hold -2.0 ps

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              446684        241357           54.03%             0 /  0 /  0
   M3              880952        440769           50.03%             0 /  0 /  0
   M4              995238        424614           42.66%             0 /  0 /  0
   M5             1173804        347483           29.60%             0 /  0 /  0
   M6              849101        249510           29.39%             0 /  0 /  0
   M7              857777         74028            8.63%             0 /  0 /  0
   Total          5203556       1777761           34.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1266602 um

On this machine synthesis took 2.5 minutes, placement 8, the tree 17 and
global route 16 (r09: 84, 20, 26 and 32).

Detailed route, first try
-------------------------

The first try set the router's end iteration to 1, taken as one pass; the
count starts at 0, so the router went on into a second pass over the whole
tile. The first pass ended after 56 minutes with 38,318 violations (r09:
39,188 after 2 h 26 min), at a peak of 47.8 GB resident and about 21 GB in
swap:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:07, memory = 22701.12 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:04:28, memory = 40479.02 (MB).
       Completing 100% with 24612 violations.
       elapsed time = 00:56:25, memory = 47056.32 (MB).
   [INFO DRT-0199]   Number of violations = 38318.
   [INFO DRT-0267] cpu time = 06:53:48, elapsed time = 00:56:31, memory = 46004.46 (MB), peak = 47763.12 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 38318 violations.
       elapsed time = 00:08:48, memory = 46254.61 (MB).

The router held 4.2 GB when the pass began and 22.7 GB after a tenth of it,
so its memory follows the share of the tile that it has routed rather than
the thread count. In the second pass swap grew by about 1 GB a minute, 34.5 GB
after 9 minutes, and the second pass would have taken about as long as the
first. The try was stopped there, the end iteration set to 0, and the route
run again from the global-route database.

Detailed route
--------------

At end iteration 0 (commit f3ee79d) the route repeated the first try's pass
to the last violation: 38,318 after 56 minutes at 8 threads, peak 47.7 GB
resident with up to 29 GB in swap. The route stage took 58 minutes. The
router's check found no antenna violation after global route's repair:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38318.
   [INFO DRT-0267] cpu time = 06:50:43, elapsed time = 00:56:11, memory = 46207.95 (MB), peak = 47727.96 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 26678 um^2 59% utilization.

The router's report lists at most 10,000 violations of each type; of the
31,485 it lists, by type and layer:

.. code-block:: text

   10000 Recheck            17127 on M2
   10000 Lef58EolKeepOut     6471 on M3
    4161 Metal Spacing       4513 on M4
    3651 Short               1293 on M5
    2036 Lef58SpacingEndOfLine  625 on V4
    1248 Lef58CutSpacingTable   597 on V3
     243 Rect Only            346 on M1
     145 Cut Short            265 on M6
       1 Corner Spacing       151 on M7, V2, V5 and V6

End-of-line keep-out is listed 8,302 times on M2, 491 on M3 and 1,042 on M4.
Most are what the later passes would rework; no later pass ran.

Timing ECO
----------

The ECO first ran with commit f3ee79d. It timed the routed database with its
extracted parasitics, then repaired it: 738 cells added (hold buffers), 64
resized, 732 reconnected, and 5,137 nets to route again:

.. code-block:: text

   Before the ECO, slow corner: setup -35.8 ps (TNS -567.5 ps), hold -6.2 ps (TNS -6.2 ps)
   Before the ECO, fast corner: setup 195.3 ps (TNS 0.0 ps), hold -22.0 ps (TNS -1654.9 ps)
   Before the ECO: 81 setup and 236 hold endpoints fail
   Before the ECO: 0 ports without a buffer

Its route then went over the whole tile again, as a pass of its own: 35 GB
after 6 minutes at 10%, with DRT-1231 (a pin without access point) on four
flop inputs that the ECO did not touch. It was stopped. The ECO had also read
the main route's violation count from the router's report, which lists at
most 10,000 of each type (31,485), so its final check would have compared
the ECO route's total with too low a figure.

Commit 221b6ff counts the main route's violations from the router's own
total in the route log, and runs the repair only on a route with at most
1,000 violations. r12's ECO stage then timed the routed database, gave the
figures above, and wrote it unchanged:

.. code-block:: text

   ECO: the main route left 38318 violations
   ECO: skipped, the main route left 38318 violations, more than 1000; database written unchanged
   ECO run time: 184 s

Final stage and GDS
-------------------

Fill, extraction and the GDS merge took 8 minutes. The flow's own
report of the extracted database, each corner with its own parasitics:

.. code-block:: text

   Routed, slow corner: setup -35.8 ps, hold -10.1 ps
   Routed, fast corner: setup 191.1 ps, hold -22.0 ps

   max_delay/setup group clk_core
   u_spad/u_delivery/delivery_entry[242]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1212.07 1247.82  -35.75 (VIOLATED)
   u_spad/u_delivery/delivery_entry[239]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1212.10 1238.87  -26.77 (VIOLATED)
   u_spad/u_delivery/delivery_entry[280]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1228.75 1253.69  -24.94 (VIOLATED)
   u_spad/gen_bank[9].u_bank/data[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1215.74 1237.55  -21.81 (VIOLATED)
   u_stream/u_fill_drain/gen_buffer[0].entry_data[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1217.78 1238.67  -20.89 (VIOLATED)

   min_delay/hold group clk_core (fast corner)
   u_spad/gen_bank[10].u_bank/u_ram/u_macro/addr_in[1] (fakeram7_256x32)  351.88  329.89  -21.99 (VIOLATED)
   u_spad/gen_bank[1].u_bank/u_ram/u_macro/addr_in[7] (fakeram7_256x32)  349.78  327.98  -21.80 (VIOLATED)
   u_spad/gen_bank[1].u_bank/u_ram/u_macro/wd_in[13] (fakeram7_256x32)  349.78  329.03  -20.75 (VIOLATED)

Setup fails from the banks' read data into the delivery buffer and into
another bank's write data; hold fails at the bank SRAMs' address and write
data inputs, which need 50 ps of hold. The ECO's hold repair added 738
buffers for these in its stopped first try.

Sign-off
--------

``signoff run signoff/spt_tile.toml --record -j 10`` read the routed
database, its GDS and SPEF in both modes at SS, TT and FF, and took 29
minutes. The verdict is SIGNOFF OPEN: every failing check stands in
``signoff/pending``; 22 checks pass.

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 334 s
   OPEN  electrical   11 of 13 items passed, 554 s
   OPEN  slack        35 of 42 items passed, 556 s
   OPEN  drc          3 of 21 items passed, 896 s
   OPEN  clocks       11 of 16 items passed, 1353 s
   OPEN  routing      4 of 44 items passed, 1715 s
   SIGNOFF OPEN spt_tile (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical

=====================  =======================================  =======================================
Check                  r05 (two passes, cut)                    r12 (one pass, no ECO)
=====================  =======================================  =======================================
routing                about 9,300 rule violations              22,897: 12,891 end-of-line keep-out
                                                                (10,572 on M2), 3,483 shorts, 2,985
                                                                spacing, 1,230 cut spacing; no open
drc                    173 deck violations                      800 in 18 rules, on 98 of 486 windows
lvs                    486 shorts                               1,351 shorts, VDD to VSS among them;
                                                                no open
slack, setup SS        -58.4 ps, 185 endpoints                  -35.8 ps, 81 endpoints
slack, hold FF         -13.1 ps, 58 endpoints                   -22.0 ps, 236 endpoints
slack, hold SS         met                                      -5.6 ps, scan_in[5]
clocks, port skew SS   80.6 ps, 3 of 868 over 45.5 ps           66.1 ps, 168 of 870 over
clocks, slew TT        70.8 ps, 43 pins over 60 ps              113.6 ps, 74 pins over
electrical             162 pins over 320 ps; 15 unbuffered      7 pins over (worst 330.5 ps, u_bcast);
                       scan inputs                              no unbuffered scan input
=====================  =======================================  =======================================

The deck's notes: the fakeram views are black boxes taken as their LEF
pins; asap7 has no LVS deck, so the GDS's metal and vias were traced to the
cells' pins; the DRC deck ran on 98 of the die's 486 windows. The clock
figures are worse than r09's tree on its placement estimate (43.4 ps and
40.4 ps), which points at the clock wiring of the unconverged route, and
the hold misses at the SRAM inputs are what the skipped ECO repairs.

Project checks on the same database
-----------------------------------

``make -k`` of the routed checks after sign-off, on ``6_final.odb`` and its
SPEF:

- floorplan, layers and scan (``scripts/check_floorplan.py --routed``):
  every item passes; 48 chains traced, longest 425 flops; no signal shape
  above M7 or inside the keep-out.
- bus plan (``scripts/check_bus_plan.py``): passes. Every station flop lies
  in its region (bank request registers 688 of 688, broadcast stations 129
  of 129 each), every stage count matches the plan, and every segment meets
  its budget at SS; the tightest are the broadcast south segment (384 of
  427 ps) and the bank write registers to the SRAM inputs (761 of 827 ps).
- clock tree (``scripts/clock_report.py``, extracted):

  .. code-block:: text

     corner clock     registers  min ps mean ps  max ps skew ps port regs port off ps slew ps         SRAM ps
     SS     clk_core      19938   374.7   432.1   523.2   148.4       870        71.2   120.0     364.4-475.3
     SS     clk_ring        100   214.1   245.7   327.5   113.4        60        81.8    55.9               -
     TT     clk_core      19938   278.6   321.0   388.3   109.7       870        60.9   113.6     273.1-359.0
     TT     clk_ring        100   162.6   187.1   245.3    82.6        60        58.2    48.8               -
     FF     clk_core      19938   223.4   257.9   315.8    92.4       870        57.8   111.3     221.2-297.4
     FF     clk_ring        100   133.7   154.5   199.0    65.3        60        44.5    46.8               -

- scan shift simulation of the final netlist: 48 of 48 chains pass.
- four-state reset check: 6 of 6 control outputs known after reset.
- SLVT share: 0.89% of 122,957 cells.
- hot spot: fails, the hottest window lies 62.1 um from the keep-out
  against 24 um (64.1 um in r05).

What r12 decided
----------------

- One ``make signoff`` reaches a GDS and a whole sign-off run with the
  project checks in about 2 h 30 min on this machine when detailed route stops after its first pass
  and the ECO waits for a converged route.
- The bank request flops now all lie in their regions with the 5 um margin,
  so that item left ``signoff/pending``.
- The route does not converge inside a session: its memory, not its thread
  count, is what limits it, and the ECO's route on an unconverged database is
  a whole pass of its own. Those are the next runs' work (``back_end``).

Repeat in one invocation
------------------------

r12 reached its result in three invocations on one build folder, with the
stages kept by their input hashes. A fresh clone of commit 5f645a3, with an
empty build folder, then ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record
-j 10"`` once, from 21:48 to 00:20 (2 h 32 min). It gave the same figures:
setup +0.4 ps and hold -2.0 ps at global route, 38,318 router violations, the
ECO skipped, and a ``runs/signoff.csv`` equal to r12's in all 27 figures. The
verdict was SIGNOFF OPEN with 21 checks passing, since the clone has no
locked copy of the limits beside it, so the lock check had nothing to compare
(N/A). The project checks gave the same results: bus plan passed, 48 of 48
chains passed, and hot spot failed at 62.07 um.
