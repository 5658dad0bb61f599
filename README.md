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

The picture shows the cells of r09's database after global route on the
264 x 176 um outline: banks
(grey, north and south rows), linear macros (grey, west), NoC port (orange),
stream engine (green), lanes (blue), banked scratchpad logic (red) and the
monitor keep-out (hatched). It is made by `scripts/dump_placement.py` and
`scripts/layout_picture.py`.

## Status

The tile is not signed off. The RTL is frozen, with the outline fixed at
264.06 x 176.04 um (46,485 um2). Function, coverage and mutants pass. Run r05
took the full design from synthesis through placement, clock tree, global
route with no overflow, detailed route, fill and GDS, and a whole sign-off run
read it. Its detailed route did not converge in the time of the run and was
cut after two passes, so the layout is not clean: sign-off gives SIGNOFF
FAIL, with routing, DRC, LVS, slack, clocks and electrical failing and the
other 22 checks passing (see `runs/r05_full_pass.rst`). Runs r07 and r09
reserve more of M2 and M3 at global route and buffer every port: global route
has no overflow and 40% less demand on M2, and hold is met after the tree and
at global route, but setup misses by 96.7 ps at global route at the input
queue's clock gate, and detailed route at 8 threads needs more memory than the
machine has: r09's first pass swapped and ended after 2 h 26 min with 39,188
violations, 56% of them on M2 (see `runs/r07_route_memory.rst`). No run since r05 has reached a
GDS. Open items stand in `signoff/pending`.

The RTL here differs from the netlist of r07 and r09 in one change: the input
queue's clock gate enables no longer wait for the IROB's load decision, the
worst setup endpoint of r09 at global route. r11 took this RTL to global
route, where setup is met at SS (+0.4 ps) and hold at FF is 2.0 ps short (see
`runs/r11_queue_gate.rst`); no detailed route has run on it yet.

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
| Synthesized cells | at most 150,000 (sign-off `size`) | 111,815 | r09 |
| Outline and utilization | 3:2, 52% at freeze | 264.06 x 176.04 um, 54.9% placed | r09 |
| Setup slack, SS | 0 ps | -15.0 ps placed, +12.3 ps after the tree, +0.4 ps at global route | r11 |
| Setup slack, SS, routed | 0 ps | -58.4 ps (185 endpoints) | r05 |
| Hold slack, FF | 0 ps | -0.6 ps after the tree, -2.0 ps at global route | r11 |
| Hold slack, FF, routed | 0 ps | -13.1 ps (58 endpoints) | r05 |
| Scan chains | at most 500 flops | 48 chains, longest 425; shift simulation passes all 48 on the routed netlist | r05 |
| SLVT share | at most 28% | 0.82% of 123,042 cells | r05 routed, `make vt-share` |
| Keep-out, pins, macros, layers | floorplan targets | pass, no signal wire above M7 or in the keep-out | r05 routed, `make routed-floorplan` |
| Port registers from the mean arrival | 45.5 ps | 80.6 ps at SS, 3 of 868 over | r05 routed, sign-off `clocks` |
| Clock pin slew, TT | 60 ps | 70.8 ps, 43 of 20,038 pins over | r05 routed, sign-off `clocks` |
| Bus plan | stations in regions, stages, budgets | every stage and budget met at SS; 46 of 688 bank request flops just outside their regions | r05 routed, `make routed-bus-plan` |
| Hot spot next to the keep-out | within 24 um | 64.1 um, a near tie of bank windows | r05 routed, `make hot-spot` |
| Static IR drop | at most 3% | pass | r05, sign-off `ir` |
| Routing, DRC, LVS | clean | about 9,300 LEF rule violations, 173 DRC violations, 486 shorts | r05, sign-off `routing`, `drc`, `lvs` |
| Die area | 46,485 um2 at freeze | 46,485 um2, 58.6% utilization routed | r05 |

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
