# Karnali-SPT tile

`spt_tile` is the sparse stream-join processing tile of a 64-tile mesh for
sparse analytics. Six join lanes intersect sorted key streams and accumulate
INT16 products with add, min or max. A banked scratchpad of 16 SRAMs serves
gathers, scatters and atomic updates and reorders them around bank conflicts.
A stream engine feeds the lanes from a linear scratchpad of 2 SRAMs, from the
banked scratchpad and from the column's broadcast channel, and moves data to
and from the mesh over a 256-bit NoC port. A register ring on a 100 MHz clock
configures the tile. The tile is implemented flat in ASAP7 at 909 ps
(1.1 GHz at SS).

![Placed tile](doc/images/placement.png)

The picture shows the cells of r12's routed database on the
264 x 176 um outline: banks
(grey, north and south rows), linear macros (grey, west), NoC port (orange),
stream engine (green), lanes (blue), banked scratchpad logic (red) and the
monitor keep-out (hatched). It is made by `scripts/dump_placement.py` and
`scripts/layout_picture.py`.

## Status

The tile is not signed off. The RTL is frozen, with the outline fixed at
264.06 x 176.04 um (46,485 um2). Function, coverage and mutants pass.

Run r12 took the frozen RTL from an empty build folder through synthesis,
placement, clock tree, global route with no overflow, one detailed-route
pass, fill and GDS, and a whole sign-off run read it in both modes at SS, TT
and FF, with the project checks on the same database (see
`runs/r12_first_gds.rst`). Sign-off gives SIGNOFF OPEN: 22 checks pass, and
routing, DRC, LVS, slack, clocks and electrical fail, each listed in
`signoff/pending`. The layout is not clean, because detailed route stops
after its first pass (38,318 router violations, 56% of them on M2): the
router held 47.7 GB resident and up to 29 GB in swap on a 48 GB machine, and its later
passes do not fit one working session. The timing ECO runs only on a route
with at most 1,000 violations, so r12's routed database is unrepaired: setup
misses by 35.8 ps at SS and hold by 22.0 ps at FF, at the bank SRAM inputs.
The bus-plan check passes on the routed database, with every station flop in
its region. The hot-spot check fails. Open items stand in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, 12 runs | all pass | pass | `make bench` |
| Join steps per ready lane cycle | at least 1.0 | 1.0 (15137 / 15137) | bench `workload` |
| Gather reads per lane cycle | at least 0.75 | 0.949 (11332 in 1991 cycles, 6 lanes) | bench `workload` |
| Scatter writes per lane cycle | 0.75, reported | 0.615 (7345 in 1992 cycles), open; a two-row staging reached 0.944 but cost timing (r10) | bench `workload` |
| Update rate per lane cycle | reported | 0.511 (6104 in 1991 cycles) | bench `workload` |
| Inner product, steps per cycle | reported | 3.64 (15137 steps in 4158 cycles) | bench `workload` |
| Coverage, lines and branches | at least 90% | 99.86% of lines | `make bench` |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make bench` |
| Synthesized cells | at most 150,000 (sign-off `size`) | 111,786 at the floorplan | r12 |
| Outline and utilization | 3:2, 52% at freeze | 264.06 x 176.04 um, 56% placed, 58.6% routed | r12 |
| Setup slack, SS | 0 ps | -15.0 ps placed, +12.3 ps after the tree, +0.4 ps at global route | r12 (= r11) |
| Setup slack, SS, routed | 0 ps | -35.8 ps (81 endpoints), no ECO | r12, sign-off `slack` |
| Hold slack, FF | 0 ps | -0.6 ps after the tree, -2.0 ps at global route | r12 (= r11) |
| Hold slack, FF, routed | 0 ps | -22.0 ps (236 endpoints, SRAM inputs), no ECO; -5.6 ps at SS on scan_in[5] | r12, sign-off `slack` |
| Scan chains | at most 500 flops | 48 chains, longest 425; shift simulation passes all 48 on the routed netlist | r12 |
| SLVT share | at most 28% | 0.89% of 122,957 cells | r12 routed, `make vt-share` |
| Keep-out, pins, macros, layers | floorplan targets | pass, no signal wire above M7 or in the keep-out | r12 routed, `make routed-floorplan` |
| Port registers from the mean arrival | 45.5 ps | 66.1 ps at SS, 168 of 870 over | r12 routed, sign-off `clocks` |
| Clock pin slew, TT | 60 ps | 113.6 ps, 74 of 20,038 pins over | r12 routed, sign-off `clocks` |
| Bus plan | stations in regions, stages, budgets | pass: every station flop in its region, every stage and budget met at SS | r12 routed, `make routed-bus-plan` |
| Hot spot next to the keep-out | within 24 um | 62.1 um, a near tie of bank windows | r12 routed, `make hot-spot` |
| Static IR drop | at most 3% | pass | r12, sign-off `ir` |
| Routing, DRC, LVS | clean | 22,897 LEF rule violations, 800 DRC violations on 98 of 486 windows, 1,351 shorts | r12, sign-off `routing`, `drc`, `lvs` |
| Die area | 46,485 um2 at freeze | 46,485 um2, 58.6% utilization routed | r12, sign-off `goals` |

## Tools

The project needs the tools that this machine provides: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Verilator, Icarus Verilog, rumur (Debian package `rumur`) and
SymbiYosys with Yices (both for `make model` only), KLayout's Python module (`$PYTHON_EXE`) and the sign-off
command `signoff`, which judges every result.

## Use

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/spt_tile.toml --only lock,design,bench,mutants,coverage` |
| `make synth` | synthesis, with the cell count by unit |
| `make place` | floorplan, macros, power grid, scan, global and detailed placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, timing ECO on the routed database, fill and GDS |
| `make signoff` | the whole sign-off run, then the project checks on the same routed database |
| `make routed-checks` | the project checks alone: floorplan and layers, bus plan, clock tree, scan shift, reset X, SLVT share, hot spot |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty by corner, netlist, SPEF and SDC |
| `make activity` | the workload's switching activity for the hot-spot map |
| `make model` | the Murphi models, the reservation-loop model and the input queue proof (outside CI) |
| `make ci` | what continuous integration runs (`.ci/run`) |

The build folder is `build/`, which may be a link to a cache folder. Each
stage runs again only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: structure, clocking, floorplan and budgets
- `doc/interface.rst`: ports, packets, registers and ordering rules
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi and reservation-loop models and the input queue proof
- `doc/bus_plan.rst`: the long buses, their stations and budgets
- `runs/`: the record of flow runs
