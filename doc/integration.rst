Integrating the tile
====================

The chip holds 64 copies of ``spt_tile`` in an 8x8 mesh. Each tile talks to
its own router over the NoC port on its west edge, passes the column's
broadcast from its north edge to its south edge, and joins the register ring
and the scan chains through pins on its east edge. The tile is a flat block of
264.06 x 176.04 um in ASAP7 with its own clock trees, and its supply pins are
the M8 and M9 straps that cross it. The ports are specified in
:doc:`interface`, and the structure behind them in :doc:`specification`.

Most figures on this page come from three runs. r12 is the last routed and
extracted database and the last sign-off run, on the frozen RTL
(``runs/r12_first_gds``). r14 carries the first write-back buffer RTL
(``WB_DEPTH`` 4) through placement and the clock tree, without a route
(``runs/r14_write_back``). r17 builds the clock tree of the RTL that registers
every update result (``WB_DEPTH`` 6). A figure from r14's clock tree or the
r17 clock tree was measured on that run's clock-tree database with parasitics
estimated from placement.

Place in the mesh
-----------------

Place every tile in R0. A mirrored tile would turn its broadcast upward or
put its NoC port on the side away from its router. Coordinates are in um from
the tile's south-west corner, and the pin positions are those of r14's
floorplan (``flow/pins.tcl``).

=====  ================================  ===================================  =====  ====================
Edge   Faces                             Ports                                Layer  Position (um)
=====  ================================  ===================================  =====  ====================
west   the tile's own router             ``noc_*``, 518 pins, responses       M4     y 13.55 to 162.44
                                         below requests
north  the tile above, or the column's   ``bcast_in_valid``,                  M5     x 59.87 to 72.16
       broadcast source in the top row   ``bcast_in_data``
north  chip clock and reset              ``clk_core``, ``rst_core_n``         M5     x 131.53, 132.49
south  the tile below                    ``bcast_out_valid``,                 M5     x 59.87 to 72.16
                                         ``bcast_out_data``
east   the router of the next column,    ``ring_*``, ``clk_ring``,            M4     y 62.65 to 113.34
       or the mesh edge                  ``rst_ring_n``, ``scan_en``,
                                         ``scan_in``, ``scan_out``
=====  ================================  ===================================  =====  ====================

The broadcast pins lie at the same x on both edges and in the same bit order,
so each ``bcast_out`` pin of a tile meets the matching ``bcast_in`` pin of the
tile below when the two tiles abut. ``clk_core`` and ``rst_core_n`` sit on the
same north edge, opposite no pin of the tile above. If the rows abut, the two
pins lie under the edge of the tile above, whose abstract obstructs M1 to M7,
and your router cannot reach them. Leave a routing channel between the rows
for the clock and the reset. The broadcast wires then cross that channel, so
keep it narrow, because that wire and the clock skew between the two tiles
share 28 ps at SS (see `Clocks`_).

The ring and scan pins face the router of the next column, so their wires run
through the router column. You choose the order of the tiles on the ring.
A ring packet addresses a tile by its hop count from the ring master, and every
tile delays the ring by exactly one ``clk_ring`` cycle. ``TILE_ID`` is cleared
by every core reset, so the ring master must write it again after each core
reset, before it starts a transfer on that tile.

In the top row, drive ``bcast_in_valid`` low if the column has no broadcast
source. The broadcast stations have no reset, so ``bcast_out`` is unknown for
the first 2 core cycles after power-up.

Clocks
------

The tile has two clocks and no generated clock. Each pin drives only the tile's
own tree.

==============  ==============================  =======  ==========================================
Clock           Pin                             Period   Relation
==============  ==============================  =======  ==========================================
``clk_core``    north edge, x 131.53 um, M5     909 ps   core, NoC, broadcast, scan chains 1 to 55
``clk_ring``    east edge, y 69.56 um, M4       10 ns    asynchronous to ``clk_core``, ring and
                                                         scan chain 0
==============  ==============================  =======  ==========================================

The insertion delay is measured from the clock pin to the clock pins of the
registers. It was measured on the r17 clock tree with ``scripts/clock_report.py
--placement``, one corner to an openroad session. Port registers are the
registers behind the ``noc_``, ``bcast_``, ``ring_`` and scan ports, and their
column gives the largest distance of their arrival from the mean.

======  ============  =========  ===================  =======  ==============  ==========
Corner  Clock         Registers  Min, mean, max (ps)  Skew     Port registers  Clock slew
======  ============  =========  ===================  =======  ==============  ==========
SS      ``clk_core``  26,712     376.2, 471.1, 599.1  222.9    65.1 ps         59.5 ps
SS      ``clk_ring``  100        238.9, 250.5, 326.7  87.8     55.4 ps         48.0 ps
TT      ``clk_core``  26,712     278.4, 348.0, 435.9  157.6    42.0 ps         55.0 ps
TT      ``clk_ring``  100        174.5, 183.1, 237.9  63.4     40.4 ps         36.8 ps
FF      ``clk_core``  26,712     222.7, 277.9, 344.4  121.7    30.0 ps         54.2 ps
FF      ``clk_ring``  100        137.3, 144.4, 186.9  49.6     31.6 ps         31.6 ps
======  ============  =========  ===================  =======  ==============  ==========

The bank and linear SRAMs hang on the ``clk_core`` tree at 403.8 to 483.6 ps
at SS. r14's clock tree gave a mean ``clk_core`` arrival of 461.6 ps at SS,
342.6 ps at TT and 275.3 ps at FF, and a mean ``clk_ring`` arrival of 249.2,
182.1 and 143.6 ps. The only routed figures are r12's, on the frozen RTL, where
the mean ``clk_core`` arrival was 432.1, 321.0 and 257.9 ps, and the mean
``clk_ring`` arrival 245.7, 187.1 and 154.5 ps. r12's routed clock put the
port registers up to 71.2 ps from the mean at SS, against 43.4 ps on r09's
tree with its placement estimate, so expect the routed figures of the current
RTL to be worse than the table.

The port budgets in the SDC count from the mean arrival at the tile's
registers, not from the clock pin. The mesh clock tree must therefore match
these rules:

- Deliver ``clk_core`` to the pins of all 64 tiles at the same time. Every tile
  adds its own insertion delay, so equal pin arrivals give equal mean
  arrivals.
- Balance each router's clock against its tile's clock pin plus the tile's
  mean insertion delay (471.1 ps at SS on the r17 clock tree). The router's
  share of the NoC paths, 364 ps in each direction, counts from that mean.
- Keep the difference between the mean arrivals of two tiles in a column,
  together with the broadcast wire between them, within 28 ps at SS. The upper
  tile may use 427 ps from its register to its ``bcast_out`` pin and the lower
  tile 397 ps from its ``bcast_in`` pin to its register, and one cycle leaves
  909 - 27 - 30 = 852 ps for the whole path, so 852 - 427 - 397 = 28 ps remain.
- Check hold between tiles and between a tile and its router with the timing
  models at FF. Both sides are constrained with a minimum delay of 0 from their
  own mean arrival, so the budgets leave no hold margin for skew.

The ring runs at 10 ns with 4.5 ns outside each tile in each direction, and the
skew of ``clk_ring`` between neighbouring tiles counts against those 4.5 ns.

Resets and power-up
-------------------

==================  ===========================  ==============================================
Pin                 Place                        Clears
==================  ===========================  ==============================================
``rst_core_n``      north edge, x 132.49 um, M5  core units, configuration registers, both
                                                 scratchpads' pipelines
``rst_ring_n``      east edge, y 69.95 um, M4    ring node
``noc_link_up``     west edge, y 13.55 um, M4    NoC link layer (low clears it)
==================  ===========================  ==============================================

Both resets are active low and may be asserted and released at any time.
Each reaches only the clear pins of its two-flop synchronizer, so the chip's
reset tree needs no timing against the clocks. The tile bounds the wire from
the pin to the synchronizer to one core period. Both assertion and release
reach the logic on a clock edge, so the clocks must run while a reset is low.
The logic sees a core reset 3 to 4 core cycles after the pin falls and leaves
it 4 to 5 cycles after the pin rises.

At power-up, hold ``rst_core_n`` and ``rst_ring_n`` low together for at least
8 ``clk_ring`` cycles (80 ns), with both clocks running. This puts the ring
node in reset before the core leaves it. A core that leaves reset earlier can
sample the ring node's request in its random power-up state. The router must
also hold ``noc_link_up`` low for at least 2 core cycles after power-up,
because the link layer has no other reset. What a reset of one domain alone
does is given in :doc:`interface`.

Supply
------

Rails run on M1 and M2, and a mesh on M5 to M7 reaches them everywhere except
over the monitor keep-out. The M8 and M9 straps cross the whole tile, the
keep-out included, and are its only supply pins. Nothing else of the tile uses
M8 or M9, because signal routing stops at M7. The straps of r14's floorplan
(``flow/pdn.tcl``) are given by the lower or left edge of the first and last
strap of each kind.

=====  ==========  ======  ======  ======================  ========  ========
Layer  Direction   Net     Straps  First to last (um)      Pitch     Width
=====  ==========  ======  ======  ======================  ========  ========
M8     horizontal  VDD     8       y 4.28 to 155.48        21.6 um   1.6 um
M8     horizontal  VSS     8       y 2.28 to 153.48        21.6 um   1.6 um
M9     vertical    VDD     12      x 4.28 to 241.88        21.6 um   1.6 um
M9     vertical    VSS     13      x 2.28 to 261.48        21.6 um   1.6 um
=====  ==========  ======  ======  ======================  ========  ========

Every strap runs from edge to edge of the tile. Because every tile has them at
the same offsets, the M9 straps of the tiles in a column line up across the
channels between the rows, and the M8 straps of the tiles in a row line up
across the router columns. Join your grid to the straps with vias from above
or by continuing them through the channels and the routers at the same
positions. The abstract LEF shows the straps as pins and obstructs M1 to M7
only, so your grid can reach the straps over the whole tile.

The limit is 3% of the supply per rail at TT, and the tile's own drop and the
chip grid's drop add. The tile's drop is measured by the sign-off IR check with
ideal supplies at the tile's M9 pins, so the chip grid may use the rest of the
3%, measured from the package to the tile's straps. The only tile figures are
r12's, static at TT with 104.5 mW in the tile:

======  ====================  ==========================================  ===================
Rail    Tile drop (r12)       Worst point                                 Chip grid may use
======  ====================  ==========================================  ===================
VDD     2.02% (14.1 mV)       bank 7 SRAM, (258.8, 154.1) um              0.98% (6.9 mV)
VSS     1.72% (12.1 mV)       bank 5 SRAM, (234.1, 153.7) um              1.28% (8.9 mV)
======  ====================  ==========================================  ===================

Both worst points lie in r12's north bank row near the east edge, where the
banks draw most of the tile's current. The current RTL has not been routed, so
its drop is not yet measured. When it is, the chip grid's share is 3% less the
new tile figure. Note that r12's layout still had shorts between VDD and VSS
from its unconverged route, so its IR figures are estimates as well.

Scan
----

The tile has 56 scan chains of mux-D scan flops (``TILE_SCAN_CHAINS`` in
``flow/config.mk``), stitched by location. Chain 0 holds the ring domain and
chains 1 to 55 the core domain, so no chain crosses a clock and no lockup latch
is needed. Every chain holds at most 500 flops. On r14's clock tree chain 0
holds 98 flops, 27 core chains hold 458 and 28 hold 459 (25,316 scan flops in
all).

==================  =====  ===========================  ==========================================
Port                Width  Clock in shift               Use
==================  =====  ===========================  ==========================================
``scan_en``         1      ``clk_core``                 high selects shift, also the clock gates'
                                                        test enable, low in function
``scan_in[0]``      1      ``clk_ring``                 chain 0 input
``scan_in[55:1]``   55     ``clk_core``                 chain inputs
``scan_out[0]``     1      ``clk_ring``                 chain 0 output
``scan_out[55:1]``  55     ``clk_core``                 chain outputs
==================  =====  ===========================  ==========================================

Shift runs with both clocks at 4 ns (250 MHz) and ``scan_en`` high, with
1.6 ns outside the tile on every scan input and output
(``constraints/spt_tile_shift.sdc``). Hold both resets high while you shift.
Every scan flop passes its inverted state on, from ``QN`` to the next ``SI``,
so each chain inverts once per flop and per inverter on its path. Take each
chain's polarity from the netlist. ``scripts/scan_shift_sim.py`` prints it for
every chain and checks that a pattern comes out with it. On r14's clock tree it
passes on all 56 chains, and exactly the chains with an odd flop count invert.
The first stage of a synchronizer never ends a chain, and the spare flops are
not on any chain.

Spare cells
-----------

Spare cells for a metal-only change of the tile are spread over the free core
in clusters of eight spares and one tie cell. r14's placement has 161
clusters, 1,288 spares for 129,759 logic cells. Each cluster has two ``INVx2``,
two ``NAND2x1``, two ``NOR2x1``, one ``AO22x1`` (with a spare inverter on its
select, it serves as a 2:1 multiplexer) and one ``DFFHQNx1``, with every input
on the cluster's ``TIELOx1``. Their names begin with ``spare_N_``, where N is
the cluster (``spare_12_nand_0``, for example), and the tie net is
``spare_N_tie_net``.

The gates, the tie cells and the tie nets are dont_touch. The flops are not,
because the tree builder stops on a dont_touch clock sink. Each flop's clock
pin is on ``clk_core``, so the spares draw about 0.32 mW at TT (r14's clock
tree). Keep every spare in the chip netlist and in LVS.

Timing model
------------

``make views`` writes the hand-off views into ``build/views`` from the routed
database: the GDS, the abstract LEF, the netlist, the SDC of both modes, and
for each corner a Liberty model, a SPEF and a record of the mean clock
arrivals.

======  =======================  =============================  ===============================
Corner  Model                    Cell libraries                 Use
======  =======================  =============================  ===============================
SS      ``spt_tile_ss.lib``      slow                           setup
TT      ``spt_tile_tt.lib``      typical                        power, clock slew
FF      ``spt_tile_ff.lib``      fast                           hold
======  =======================  =============================  ===============================

Each model is one cell, ``spt_tile``, written from the functional SDC with the
clock tree built. Every input has setup and hold arcs and every output a
clock-to-output arc, all to ``clk_core`` or ``clk_ring`` at the tile's pin.
The arcs already contain the tile's insertion delay, so give the tile's clock
pins no source latency of their own. The input driving cells of the SDC are
left out when the model is written, so an input arc starts at the pin.
``spt_tile_ss_clocks.json`` and its TT and FF twins give the mean arrival of
each clock at the registers, which the Liberty format has no place for. Use
them to align the router clocks (see `Clocks`_).

The models cover the functional mode only. Time scan shift on the netlist and
SPEF with ``spt_tile_shift.sdc``. The SRAM views are typical only, so the SRAM
arcs inside every model are the typical figures with twice the on-chip
variation derate (10% instead of 5%). No run in ``runs/`` has written the views
yet.

Power
-----

``scripts/power_by_unit.tcl`` gives the tile's power at TT by unit, with the
workload activity of the testbench (``make activity`` simulates the workload run
on the RTL into ``build/activity/workload.saif``). The script matches the
flip-flops, the SRAM and clock gate outputs and the nets that keep their RTL
name, lets OpenSTA propagate the activity through the other gates, and fails
when the SAIF names less than 90% of the flip-flops or reaches less than 38% of
the driven nets. Run it on a placed or routed database, with ``POWER_SPEF``
set for a routed one:

.. code-block:: text

   openroad -threads 4 -db build/flow/results/asap7/spt_tile/base/4_cts.odb -exit scripts/power_by_unit.tcl

The workload SAIF was last made from r14's RTL, so the table uses r14's clock
tree. With parasitics estimated from placement, the tile takes 82.75 mW:

======================  =======  ===========  ============  ==========  =========  ======
Unit                    Cells    Internal mW  Switching mW  Leakage mW  Total mW   Share
======================  =======  ===========  ============  ==========  =========  ======
``u_spad``              54,150   3.875        1.749         0.108       5.732      6.9%
``u_stream``            34,792   3.389        1.010         0.047       4.445      5.4%
``gen_lane[*].u_lane``  33,836   2.289        1.475         0.051       3.814      4.6%
``u_noc``               4,456    1.356        0.430         0.007       1.793      2.2%
``u_config``            3,000    0.457        0.019         0.004       0.480      0.6%
``u_bcast``             517      0.581        0.346         0.001       0.927      1.1%
``u_ring``              458      0.016        0.005         0.001       0.022      0.0%
``fakeram7_256x32``     16       47.404       0.000         2.062       49.467     59.8%
``fakeram_256x128``     2        5.923        0.000         0.258       6.180      7.5%
clock tree              4,081    3.306        3.524         0.030       6.860      8.3%
scan enable tree        829      0.000        0.000         0.002       0.002      0.0%
spare cells             1,449    0.250        0.064         0.001       0.316      0.4%
other top-level cells   18,317   0.906        1.808         0.012       2.726      3.3%
total                   155,903  69.741       10.428        2.583       82.752     100%
======================  =======  ===========  ============  ==========  =========  ======

The SRAM macros are counted apart from the units that hold them. The other
top-level cells are mainly the 9,366 hold buffers of the tree stage, the port
buffers, the repair buffers, the tap cells and the reset synchronizers. One
lane takes 0.64 mW. On r14's placed database, before the tree, the same script
gives 73.58 mW, of which 17.93 mW are standard cells, in line with the 17.94 mW
that the hot-spot check reports there. r12's sign-off run gave 104.5 mW for the
frozen RTL, routed and extracted, with the activity of its netlist simulation.

The SRAM power comes from their Liberty views, 3.09 mW a macro, while the
specification's IR and hot-spot figures use 1.2 mW a bank and 3.0 mW a linear
macro. Both are estimates. At 82.75 mW a tile, the 64 tiles take about 5.3 W
at TT. The simulation has no delays, so glitch power is left out.

Estimated and open
------------------

The tile is not signed off, and you should treat these figures as follows:

======================================  ==================================================
Figure                                  State
======================================  ==================================================
SRAM timing, power and IR drop          estimates, because the SRAM views are typical only
Insertion delays, port register skew    the r17 clock tree, parasitics estimated from
                                        placement, no route
Power by unit                           r14's clock tree, parasitics estimated from
                                        placement, no route
Static IR drop                          r12 only, frozen RTL, unconverged route
Routing, DRC, LVS, slack, clocks,       open in r12's sign-off run (SIGNOFF OPEN)
electrical
Setup at SS                             r14 misses by 157.8 ps after the tree on the banks'
                                        write-through path, and global route did not
                                        remove its overflow. r17 misses by 111.2 ps
                                        after the tree.
Hold between tiles                      not covered by the budgets, check with the models
Timing model and LEF                    not yet written by any recorded run
======================================  ==================================================

The RTL has changed twice since r14. Every update result is now registered in
the write-back buffer (r17), and a hit's old word comes from a register loaded
in T2 (r18). The r17 clock tree is the only figure of either here. No route,
power or IR figure exists for them, so every figure on this page must be
measured again on the routed database of the RTL that you integrate.
