r05: first full pass
====================

The whole flow ran from synthesis with ``make final`` at 8 threads, on the
frozen RTL, with four changes from r04. The linear macros sit on a 2.16 um
step so that their M4 pins meet the tracks. Station flops of the bus plan move
into their regions after global placement (``flow/stations.tcl``). Each bank's
clock buffer sits at its channel mouth. Hold repair may use the HB delay cells
from the tree on, with a 5 ps margin in place of 10.

Placement
---------

Synthesis gave 111,790 cells. ``flow/stations.tcl`` moved 566 of 1,973
station flops into their regions. Detailed placement ended at 54.9%
utilization with setup 17.7 ps short at SS (TNS -50.6 ps), against 31.2 ps in
r03. The worst paths run from a bank's ``update_read`` flag into another
bank's write data register.

.. code-block:: text

   u_spad/gen_bank[10].u_bank/update_read$_SDFF_PP0_/QN   u_spad/gen_bank[15].u_bank/data[9]$_DFF_P_/D   -17.65
   Vt mix: 114279 LVT, 8 SLVT (0.0% SLVT)

``scripts/check_floorplan.py`` passed all items on the placed database, with
the new checks of the frozen outline and of macro pins on the M4 tracks (534
pins off the tracks in r04, none here). The bus plan check passed 51 of 52
items. Station S is now whole, but 46 of 688 bank request register flops lie
just outside their mouth regions (the first 0.3 um west of its box), because
detailed placement pushed them past the 1 um margin that the station script
leaves.

Clock tree
----------

.. code-block:: text

   After the tree, slow corner: setup -18.4 ps, hold 1.0 ps
   After the tree, fast corner: setup 187.0 ps, hold -6.6 ps

Hold repair added 178 buffers, against 14,743 and 2,169 in r04. One scan input
(``u_spad/gen_bank[5].u_bank/tag_lane[2]``) stays 6.3 ps short, and the
resizer reports that it cannot repair it (RSZ-0064). The stage took 26
minutes.

``scripts/clock_report.py`` on the tree database, placement estimate:

======  ==========================  ======  ============  ===============
Corner  Insertion min, mean, max    Skew    Port offset   Clock pin slew
======  ==========================  ======  ============  ===============
SS      379, 449, 520 ps            141 ps  53.7 ps       83.3 ps
TT      278, 332, 383 ps            105 ps  38.4 ps       64.4 ps
FF      221, 265, 305 ps            84 ps   29.9 ps       54.9 ps
======  ==========================  ======  ============  ===============

The bank clock buffers at the channel mouths brought the worst clock pin slew
at TT from 70.8 to 64.4 ps, still over the 60 ps limit. The port registers lie
up to 53.7 ps from the mean arrival at SS, over the 45 ps limit (5% of the
period). The skew grew from 115 to 141 ps at SS.

Global route
------------

Global routing finished with no overflow (1,203,504 um; M2 42.6%, M3 42.2%,
M4 33.2%, M5 21.4%, M6 23.4%, M7 4.2%) after 4 extra iterations.

.. code-block:: text

   After global route, slow corner: setup -39.4 ps, hold 6.3 ps
   After global route, fast corner: setup 231.8 ps, hold -2.1 ps

The worst setup endpoint is again a clock gate enable,
``u_spad/u_queue/gen_entry[0].u_gate/u_icg/ENA``, with two endpoints left
failing and TNS -65 ps after repair (RSZ-0062).

Detailed route
--------------

The first detailed route ran at 8 threads. Its first pass took 77 minutes and
ended with 50,662 violations, 62% of them on M2, at a peak of 38.8 GB:

.. code-block:: text

   Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5
   EOL              0   2983      0    632      0    333      0     29
   Metal Spacing  328   1250      0   2935      0    757      0    244
   Recheck         42   7376      0   4856      0   1184      0    206
   Short            0   4590    185   1418     43    648     51    231
   eolKeepOut       0  15321      0   2076      0   1524      0    127
   [INFO DRT-0267] cpu time = 09:55:09, elapsed time = 01:17:06, memory = 36911.04 (MB), peak = 38772.14 (MB)

The second pass reached 20% in 22 minutes, so the route would not have ended
in the hours left for this pass. It was stopped, and detailed routing ran
again from the same global route at 14 threads, cut after its first pass
(``DETAILED_ROUTE_END_ITERATION=1``, no antenna repair), so that a GDS and a
whole sign-off run exist, dirty as they are. The global route gave M2 and M3
the same 0.25 capacity adjustment as the upper layers. The next run reserves
more of M2 (0.50) and M3 (0.35) and 0.15 above, to move wires off M2.

At 14 threads the cut route took 2 hours 7 minutes, with a peak of 45.4 GB.
Its second pass brought the violations from 50,662 to 10,606, still 58% of
them on M2:

.. code-block:: text

   Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing  106    234      0   1246      0    141      0     34
   Short            0    589     13    349      1    129      1      5
   eolKeepOut       0   3882      0    638      0    579      0     55
   [INFO DRT-0199]   Number of violations = 10606.

Final and sign-off
------------------

The final stage added fill and wrote the GDS. Its extracted timing, read into
each corner:

.. code-block:: text

   Routed, slow corner: setup -58.4 ps, hold -0.5 ps
   Routed, fast corner: setup 213.7 ps, hold -13.1 ps

The whole sign-off run (``signoff run signoff/spt_tile.toml --record``, both
modes, SS, TT and FF) read this database and GDS. Its results:

==============  ======  =============================================================
Check           Result  Figure
==============  ======  =============================================================
lock            pass
design, bench   pass    16 bench items, 12 runs
coverage        pass    99.86% of lines
mutants         pass    30 of 30, 20 of 20
gatesim         pass    24 items, synthesized and final netlists
size            pass    111,790 cells
equiv           pass    final against synthesized netlist, scan_en = 0
rtl             pass    final netlist against the current RTL, 78 of 61,850 points
                        on random runs
structure       pass
crossings       pass    8 items
placement       pass
grid            pass
macros          pass
power           pass
ir              pass    2 items
corners         pass
parasitics      pass
sdc             pass    23 items
constrained     pass    19 items
exceptions      pass    3 items, 14 exceptions over 2,348 endpoints
goals           pass    join steps per ready lane cycle 1.0, reads per lane cycle
                        0.949
slack           fail    setup -58.4 ps at SS (185 endpoints), hold -13.1 ps at FF
                        (58 endpoints, bank row registers to SRAM addresses)
clocks          fail    port registers 80.6 ps from the mean at SS (3 of 868 over
                        45.5 ps), clock pin slew 70.8 ps at TT (43 pins over 60)
electrical      fail    162 pins over the 320 ps slew limit at SS, 15 scan_in ports
                        unbuffered
lvs             fail    486 shorts, VDD to VSS among them
drc             fail    173 violations (M4 spacing and bends, V3 to V5 spacing)
routing         fail    about 9,300 LEF rule violations, 3,879 of them end-of-line
                        keep-out on M2
antenna         n/a     the kit has no antenna rules
==============  ======  =============================================================

The verdict was SIGNOFF FAIL: 22 checks passed, and routing, drc, lvs,
slack, clocks and electrical failed. The run took 51 minutes at ``-j 10``
and wrote its 27 main figures to ``runs/signoff.csv`` (among them power
104.1 mW, cell area 18,138 um2, die area 46,485 um2). The rtl check read the
current RTL, with ``flight_slot`` packed, and proved the r05 netlist equal to
it.

The project's checks ran on the same database (``make routed-checks``):

========================  =====================================================  ======
Check                     r05 routed                                             Result
========================  =====================================================  ======
Floorplan, layers         every item, 58.6% utilization, no signal wire above    pass
                          M7 or in the keep-out
Bus plan                  every stage and segment budget met at SS with           fail
                          extracted parasitics, 46 of 688 bank request flops
                          just outside their regions
Scan shift                48 of 48 chains, 20,034 flops                          pass
Reset X check             6 of 6 control outputs known after reset                pass
SLVT share                0.82% of 123,042 cells                                 pass
Hot spot                  hottest window 64.1 um from the keep-out, a near tie     fail
                          of bank windows (1.371 mW)
========================  =====================================================  ======

``scripts/clock_report.py`` with the extracted parasitics:

======  ==========================  ======  ============  ===============
Corner  Insertion min, mean, max    Skew    Port offset   Clock pin slew
======  ==========================  ======  ============  ===============
SS      366, 438, 524 ps            158 ps  84.1 ps       104.4 ps
TT      271, 325, 391 ps            120 ps  63.9 ps       91.6 ps
FF      215, 261, 317 ps            102 ps  53.7 ps       85.0 ps
======  ==========================  ======  ============  ===============

The routed clock is much worse than the placement estimate (port offset 53.7
and slew 64.4 ps there), because the clock nets share the congested lower
layers of a route that did not converge.

Sources
-------

r05 ran from the flow scripts of commit 307eaa5 and the RTL as frozen, before
the B feeder's ``flight_slot`` array was packed. The ECO stage and the
per-stage hashing of ``flow/backend.mk`` came later, so r05 has no ECO.
