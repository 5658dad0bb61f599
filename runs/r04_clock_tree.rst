r04: first clock tree
=====================

The clock tree stages of ``flow/backend.mk`` ran on a copy of the r02 placed
database (32 scan chains), with 6 threads. The 18 SRAM clock pins were
detached before the tree and hung on the register tree after it, the clock
wires were estimated on M5 with a BUFx12 tree, and the SDC was sourced again
with the tree built before setup and hold repair at both corners. The stage
took 31 minutes, most of it in repair.

.. code-block:: text

   After the tree, slow corner: setup -5.0 ps, hold 12.2 ps
   After the tree, fast corner: setup 249.3 ps, hold -0.5 ps

Setup at SS is 5 ps short and hold at FF 0.5 ps short, on placement-estimated
wires. Insertion delay, skew and clock slew were not yet measured by
``scripts/clock_report.py`` on this database.

Global routing then finished with no overflow on any layer (1,227,075 um of
wire; M2 43%, M3 43%, M4 34%, M5 21%, M6 24%, M7 4%). It took 75 minutes, 21 of
them in pin access and 43 in repair. ``scan_en`` first reached routing with
20,305 loads and no buffers, because the functional SDC holds it by case
analysis; the post-tree hook now releases it for one ``repair_design``, which
built a tree of 781 buffers, and global routing then took 3.4 minutes.

======================  =========  =======  =========  =======  =======
Stage                   Setup SS   Hold SS  Setup FF   Hold FF  TNS
======================  =========  =======  =========  =======  =======
placement (r02)         -37.2 ps                                -2966 ps
after tree and repair   -5.0 ps    +12.2    +249.3     -0.5     -7.7 ps
after global route      -18.3 ps   +11.9    +243.7     +8.3     -41 ps
======================  =========  =======  =========  =======  =======

The worst setup paths after global route end at clock gate enables (worst
``u_spad/u_queue/gen_entry[0].u_gate/u_icg/ENA``): the gate sees its clock
before the registers below it, so the enable loses that time. Hold repair
added 14,743 and 2,169 buffers at the tree and 2,899 at global route, about
82% of them on scan SI paths.

``scripts/clock_report.py`` on the tree database, placement estimate:

======  ==========================  ======  ===============================
Corner  Insertion min, mean, max    Skew    Port registers from the mean
======  ==========================  ======  ===============================
SS      371, 416, 487 ps            115 ps  49.4 ps (limit about 45)
TT      276, 310, 362 ps            86 ps   35.8 ps
FF      222, 250, 291 ps            68 ps   29.5 ps
======  ==========================  ======  ===============================

The worst clock pin slew at TT is 70.8 ps against the 60 ps limit, on the
placement estimate. The script failed, as it should, on the placed database
(3,621 registers on the clock port) and on a file that is not a database.

Detailed routing was started with no overflow and was not finished when this
record was written. Its pin access reports all 534 linear macro pins off the
M4 tracks (DRT-0419) and paths not found at those macros (DRT-0255), so the
macro script must snap the linear macros to the track grid. No routed timing,
DRC count or GDS exists yet.

The detailed route of r04 was started again later, at 6 threads. After 25
minutes of pin access and 15 of the first pass it stood at 20% of that pass,
with 22 paths not found at the linear macro pins (DRT-0255), and had grown to
32.5 GB. It was stopped there, because the memory left was too little for
r05 beside it, and r05 carries the track fix.
