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

![Routed tile](doc/images/routed.png)

The picture shows M2 (blue), M3 (red), M4 (green) and M5 (orange) of r23's
final GDS on the 264 x 176 um outline: the linear macros (west), the north and
south bank rows, the two banks east of the monitor keep-out (the empty square)
and the lanes, stream engine and scratchpad logic between them. M6 to M9,
which carry the supply mesh, are left out. It is drawn by
`scripts/routed_picture.py`. r23's route stopped after its first pass, so this
is the layout of an unconverged route.

## Status

Release 1.0. The tile is not signed off: the last whole sign-off run (r23)
gives SIGNOFF OPEN, with routing, DRC, LVS, slack, clocks and electrical open
on a detailed route that stops after its first pass, and the route has not
converged within a session. The figures below come from commit c866b37 (RTL
and flow, r23) unless a row names another run. Rows that name r30 come from
the current flow, which removes the synthesis buffers at floorplan
(`runs/r27_netlist_cuts.rst`); r23's routed figures were made without that.

The RTL and constraints changed again after release 1.0 for four faults at
the ports and the SRAM check derate (commit a026b72): row numbers of results
from A row 1,536 on, the receive region after `RX_ROWS` is made smaller, the
ring node after a ring reset that ends inside a packet, and an assertion on
gathers of a terminator alone, with the SRAM setup and hold checks now
derated by 10%. `runs/r42_port_mends.rst` records them and r42 and r43,
which take this RTL from synthesis into detailed route. Rows that name r42
or r43 come from them. Every routed figure below (r23, r39) is of the RTL
before this change.

The RTL changed after freeze for the locked goals on indirect writes and
updates: each lane context stages two rows per stream, and each bank has a
write-back buffer of six entries for atomic updates, into which every update
result is registered (see the change record in `doc/specification.rst`).
Function, coverage and mutants pass on it, the models of the buffer pass with
a fault run for each rule, and a review of the registered rules found no
functional fault (`doc/design_review.rst`).

r23 took this RTL from an empty build folder through global route (no
overflow, setup +3.8 ps at SS), a detailed route stopped after its first pass
(`make signoff DRT_STEP_LAST=1`), fill, GDS, the whole sign-off run, the
hand-off views and the project's routed checks in about 3 h 40 min
(`runs/r23_first_pass_handoff.rst`). The first pass leaves 64,831 router
violations, where the signal pins are densest: in the reorder and delivery
buffers' multiplexers between the bank rows. r21's first repair pass took
2 h 36 min and left 20,340 (`runs/r21_stepwise_route.rst`). No route has
converged, so no figure of a routed database here is final, and the views in
`views/` rest on r23's unconverged route. Open items stand in
`signoff/pending`, each with its best figure and cause.

### Release 1.0

Release 1.0 hands off the views of r23's routed database (`views/`, built
again by `make views`) with the verdict SIGNOFF OPEN. These views are of the
RTL before the port mends, and `make views` rebuilds them only from a routed
database of the current RTL, which no run has yet made. The tile is not signed
off. These items are open, each with its best figure and cause in
`signoff/pending`:

- Detailed route does not converge within a session: 64,831 violations after
  the first pass (r23) and 20,340 after the first repair pass (r21). They
  follow the signal pin density of the reorder and delivery buffers between
  the bank rows. Stepwise routing with swap (r21), smaller workers (r21), a
  larger M2 and M3 reservation (r22) and padding the dense units (r24) have not
  brought it within a session.
- On r23's first-pass route: 40,743 routing rule violations, 1,649 DRC
  violations beyond the stock classes and 2,352 shorts in LVS; setup -69.5 ps
  at SS and hold -36.8 ps at FF with no ECO; port registers 66.3 ps from the
  mean against 45.5 ps; clock pin slew 76.75 ps at TT against 60 ps; 23 pins
  over the 320 ps slew limit; 70.2% routed utilization against 66%; five wire
  shapes inside the keep-out.
- Release 1.0's SS timing model read its output arcs about 10 to 13 ps slower
  than extracted timing at the same load, which is optimistic for hold at the
  next tile. The models in `views/` are now written without the SDC's output
  load and lie 1.0 to 3.1 ps below extracted timing (`doc/integration.rst`).
- Bench and model weaknesses: `wb_order_bench`, `lane_row_reset`,
  `messages_buffer`, `wb_reset_prefix`, `delivery_full_observed` and
  `reset_xcheck_elaborated`.

`signoff run signoff/spt_tile.toml --release` was not run, because it bars
every open item. The record of the run is `runs/r23_first_pass_handoff.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, 12 runs and the observer build | all pass | pass | `make bench` |
| Join steps per ready lane cycle | at least 1.0 | 1.0 (15137 / 15137) | bench `workload` |
| Gather reads per lane cycle | at least 0.75 | 0.949 (11339 in 1992 cycles, 6 lanes) | bench `workload` |
| Scatter writes per lane cycle | at least 0.75 | 0.940 (11230 in 1992 cycles) | bench `workload` |
| Updates per lane cycle | at least 0.75 | 0.835 (9972 in 1991 cycles); the update-path model gives 0.818 | bench `workload`, `model/update_path.py` |
| Inner product, steps per cycle | reported | 4.78 (15137 steps in 3168 cycles) | bench `workload` |
| Compare, pop and head advance | 1 cycle | 1 cycle per step with both heads waiting | bench `joins`, observer build |
| Indirect read, issue to lane FIFO, no bank conflict | at most 6 cycles | 5 cycles | bench `indirect` and `workload`, observer build |
| Broadcast, north pin to south pin | exactly 2 cycles | 2 cycles on every beat | bench `broadcast` and `core_reset` |
| Coverage, lines and branches | at least 90% | 99.87% of lines, 99.82% of branches | `make bench` |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make bench` |
| Synthesized cells | at most 150,000 (sign-off `size`) | 140,360 (139,355 before the port mends) | r42 (r20, r23), `make synth` |
| Outline and utilization | 3:2, fixed at freeze | 264.06 x 176.04 um, 65.9% placed (r42), 70.2% routed (r23; the check allows 66%) | r42, r23, `make check-floorplan`, `scripts/check_floorplan.py --routed` |
| Slew at SS | at most 320 ps | 23 pins over, worst 403.9 ps on a scan enable buffer | r23 routed, sign-off `electrical` |
| Setup slack, SS | 0 ps | -33.6 ps placed, +7.7 ps after the tree, +8.7 ps at global route (r30); with the chains stitched again by clock leaf after the tree, +11.4 ps after the tree and +11.3 ps at global route (r38); after the port mends, -17.8 ps placed, +12.3 ps after the tree (r42) and -19.2 ps at global route, on the fill station's flit blocking path (r43) | r30 (synthesis buffers removed at floorplan), r38 (commit f41bd51), r42 (commit 2e631c2), r43 (commit fd8c85b) |
| Hold slack, FF | 0 ps | -0.3 ps after the tree, -29.0 ps at global route, which repairs setup only (the ECO repairs hold) (r30); +2.1 ps and -22.7 ps with 3,212 hold buffers after the tree instead of 10,632 (r38); -1.7 ps after the tree with 3,800 hold buffers and the SRAM hold check at 55 ps (r42), -13.8 ps at global route (r43) | r30, r38, r42, r43 |
| Global route overflow | none | 0; after the port mends 21 gcells with the M4 adjustment at 0.15 (r42), 0 at 0.10 (r43) | r20, r23, r30, r38, r42, r43 |
| Detailed route | converged, no violations | 64,831 violations after the first pass (r23, 69 min); 20,340 after the first repair pass (r21, 2 h 36 min); a resume from r23's database spends about 85 min on an incremental pass before any repair (r25); with 3.5% less area (modules under 10,000 cells flattened, r29) 58,397 after the first pass and 18,190 after the first repair pass (2 h 22 min); 63,067 after the first pass of the current flow (r31, 72 min; r33, 64 min with the router on jemalloc); 20,744 after the first repair pass (r35, 2 h 22 min); 64,305 after the first pass with the chains stitched again by clock leaf (r38, 56 min); 64,582 after the first pass, then 22,111, 2,431, 748, 440 and 284 after five repair passes at 14 threads, and 109 after ten when its deadline stopped it (r39, 6 h 10 min in all); after the port mends 67,787 after the first pass (r43, 63 min) and 25,846 after the first repair pass (2 h 24 min), where its deadline stopped it; not converged | r23, r21, r25, r29, r31, r33, r35, r38, r39, r43 |
| Scan chains | at most 500 flops | 56 chains, longest 493, spare cells off the chains; all 56 shift on the final netlist | r23, `make check-floorplan`, `scripts/scan_shift_sim.py` |
| Keep-out, pins, macros, layers | floorplan targets | pass | r20 placed, `make check-floorplan` |
| Bus plan | stations in regions, stages, budgets | 52 of 52 items pass on the routed database | r23 routed, `scripts/check_bus_plan.py` |
| Hot spot next to the keep-out | within 24 um, 5% lead | 9.0 um, 21.40% over the hottest window farther away | r23 routed, workload activity |
| Die area | at most 46,486 um2 | 46,485 um2 | sign-off `goals` |
| Power at TT, workload | reported | 83.46 mW by unit, 55.65 mW of it in the SRAM views; sign-off's own figure 108.4 mW (estimates: typical-only SRAM models) | r23 routed, `scripts/power_by_unit.tcl`, sign-off `power` |
| Static IR drop | at most 3% per rail | 1.88% VDD, 1.48% VSS, at the north bank row | r23, sign-off `ir` |
| SLVT share | at most 28% | 1.44% of 155,159 cells | r23 routed, `scripts/check_vt_share.py` |
| Setup and hold, routed | 0 ps | -69.5 ps setup at SS (490 endpoints), -36.8 ps hold at FF, on the first-pass route, no ECO | r23, sign-off `slack` |
| Port registers from the mean arrival | 45.5 ps | 66.3 ps at SS (4 of 882 over) on r23's route; after the tree, with the port registers moved in up to three rounds, 20.0 ps at SS (placement estimate, against 38.5 ps with one round); 38.6 ps at SS after r42's tree, where whole late leaves are left as they are | r23 routed, sign-off `clocks`; r41 (commit a0ed902), r42 (commit 2e631c2), `scripts/clock_report.py --placement` |
| Clock pin slew, TT | 60 ps | 76.75 ps (28 of 27,343 pins over) on r23's route; 54.4 ps after the tree and 93.8 ps on r39's route with 109 violations left (extracted); 57.6 ps after r42's tree | r23 routed, sign-off `clocks`; r39, r42, `scripts/clock_report.py` |
| Routing, DRC, LVS | clean | 40,743 LEF rule violations, 1,649 DRC violations beyond the stock classes, 2,352 shorts | r23, sign-off |
| Hand-off views and their checks | built from the routed database | LEF and Liberty (SS, TT, FF) in `views/`, written without the SDC's input drivers and output loads and equal to the rebuilt ones in sign-off; output arcs within 1.0 to 3.1 ps of OpenSTA at SS; pin order and timing model pass (broadcast hop: 324.6 ps setup at SS, 38.7 ps hold at FF), and each fails on its planted case | r23's database with commit d9a3c4a, `make views`, `make views-cases` |

## Tools

The project needs the tools that this machine provides: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Verilator, Icarus Verilog, rumur (Debian package `rumur`) and
SymbiYosys with Yices (both for `make model` only), KLayout's Python module (`$PYTHON_EXE`), the
jemalloc allocator (Debian package `libjemalloc2`, which detailed route
loads in place of the C library's allocator) and the sign-off command
`signoff`, which judges every result.

## Use

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/spt_tile.toml --only lock,design,bench,mutants,coverage` |
| `make synth` | synthesis, with the cell count by unit |
| `make place` | floorplan, macros, power grid, scan, global and detailed placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, timing ECO on the routed database, fill and GDS |
| `make swap` | sets up compressed RAM swap (zram0) where it is free, then adds swap on local disk until RAM and swap reach 112 GB, which detailed route needs (root only; `make route` runs it) |
| `make signoff` | the whole sign-off run, then the project checks on the same routed database |
| `make route-map` | the main route's violations by unit, cell master and region, with each region's utilization and pin density |
| `make routed-checks` | the project checks alone: floorplan and layers, bus plan, clock tree, scan shift, reset X, SLVT share, hot spot, pin order, timing model, power by unit |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF by corner and SDC by mode |
| `make pin-order`, `make timing-model` | hold the LEF to the pin table and check abutment, and check the Liberty models against the port budgets and the broadcast hop |
| `make views-cases` | shows that both view checks fail on planted faults |
| `make power` | power at TT by unit with the workload activity |
| `make activity` | the workload's switching activity for the hot-spot map |
| `make model` | the Murphi models, the reservation-loop model and the input queue proof (outside CI) |
| `make ci` | what continuous integration runs (`.ci/run`) |

The build folder is `build/`, which may be a link to a cache folder. Each
stage runs again only when the content of its inputs changes, the views
included. `make signoff DRT_STEP_LAST=1` stops detailed route after its first
pass, which takes the tile to a GDS, sign-off and views in one session (r23);
without it the route runs to convergence. The stepwise route that the flow
uses (`DRT_STEP_CAP` in `flow/backend.mk`) writes the database only at its
end, as a snapshot in `drt_snapshots` named after the last stock pass.
`make route DRT_STEP_HOURS=H` ends the route before the pass that would end
more than H hours after its start, writes the snapshot and fails; the next
`make route` of the same global route resumes from the newest snapshot with
one incremental pass that finds the violations, then goes on with the repair
passes.

## Documents

- `doc/specification.rst`: structure, clocking, floorplan and budgets
- `doc/interface.rst`: ports, packets, registers, ordering rules and the pin order
- `doc/integration.rst`: placing the tile in the mesh, its clocks, resets, supply straps, IR share, scan, spare cells, timing model and power
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi and reservation-loop models and the input queue proof
- `doc/bus_plan.rst`: the long buses, their stations and budgets
- `views/`: the LEF abstract and the Liberty models for SS, TT and FF, written by `make views` from r23's routed database
- `runs/`: the record of flow runs
