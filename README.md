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

The picture shows M2 (blue), M3 (red), M4 (green) and M5 (orange) of r43's
final GDS on the 264 x 176 um outline: the linear macros (west), the north and
south bank rows, the two banks east of the monitor keep-out (the empty square)
and the lanes, stream engine and scratchpad logic between them. M6 to M9,
which carry the supply mesh, are left out. It is drawn by
`scripts/routed_picture.py`. r43's route stopped after its first repair pass
with 25,846 router violations, so this is the layout of an unconverged
route.

## Status

Release 1.0. The tile is not signed off: the last whole sign-off run (r43)
gives SIGNOFF OPEN, with routing, DRC, LVS, slack, clocks and electrical open
on a detailed route stopped after its first repair pass, and the route has
not converged within a session.

The current RTL and constraints are those of commit a026b72 (the port mends,
with the SRAM setup and hold checks derated by 10%). r42 and r43 measured
them, from synthesis through a detailed route stopped after its first repair
pass (stock pass 4), fill, GDS, the whole sign-off run, the hand-off views
and the project's routed checks (`runs/r42_port_mends.rst`). The ECO left
its repair out (`ECO_REPAIR=0`), since it repairs no route with more than
2,500 violations. `make signoff DRT_STEP_LAST=4 ECO_REPAIR=0` repeats these
stages from committed files (about 6 hours, most of it in detailed route).
The figures below name their run: r42 and r43 are of the current RTL; r23
(commit c866b37), r30, r38 and r39 are of the RTL before the port mends.
Rows that name r30 come from the flow that removes the synthesis buffers at
floorplan (`runs/r27_netlist_cuts.rst`).

The RTL changed after freeze for the locked goals on indirect writes and
updates: each lane context stages two rows per stream, and each bank has a
write-back buffer of six entries for atomic updates, into which every update
result is registered (see the change record in `doc/specification.rst`).
Function, coverage and mutants pass on it, the models of the buffer pass with
a fault run for each rule, and a review of the registered rules found no
functional fault (`doc/design_review.rst`).

The router's violations sit where the signal pins are densest: in the
reorder and delivery buffers' multiplexers between the bank rows. r43's
first pass left 67,787 and its first repair pass 25,846 after 3 h 26 min in
all; r39, on the RTL before the mends, reached 109 after 6 h 10 min
(`runs/r39_rebuild.rst`). A route that resumes from a snapshot in a later
session starts with an incremental pass of about 100 minutes, which stopped
three times on flip-flop pins without access points in r43. No route has
converged, so no figure of a routed database here is final, and the views in
`views/` rest on r43's unconverged route. Open items stand in
`signoff/pending`, each with its best figure and cause.

### Release 1.0

Release 1.0 handed off the views of r23's routed database with the verdict
SIGNOFF OPEN. The views in `views/` are now r43's, of the current RTL, built
again by `make views` and equal to the ones that sign-off rebuilds. The tile
is not signed off. These items are open, each with its best figure and cause
in `signoff/pending`:

- Detailed route does not converge within a session: 67,787 violations after
  the first pass and 25,846 after the first repair pass (r43); 109 after
  6 h 10 min on the RTL before the mends (r39). They follow the signal pin
  density of the reorder and delivery buffers between the bank rows.
  Stepwise routing with swap (r21), smaller workers (r21), a larger M2 and M3
  reservation (r22), padding the dense units (r24) and resuming a snapshot
  across sessions (r25, r43) have not brought it within a session.
- On r43's route, stopped after its first repair pass: 21,253 routing rule
  violations (5,561 shorts), 1,371 DRC violations beyond the stock classes
  and 1,899 shorts in LVS; setup -82.3 ps at SS and hold -34.7 ps at FF
  (the SRAM inputs against their 55 ps hold check) with no ECO; port
  registers 48.1 ps from the mean against 45.5 ps; clock pin slew 68.5 ps at
  TT against 60 ps; 73 pins over the 320 ps slew limit at SS; 68.8% routed
  utilization against 66%; five wire shapes inside the keep-out; 2 of 52
  bus plan items.
- The bank SRAM clock pins read 74.4 to 91.3 ps of slew at TT on r43's
  route (outside sign-off's clock slew item, which judges the flop clock
  pins), because their nets run 42 to 48 um on M3 from a buffer at the
  channel's mouth to the pin at the macro's far end.
- Bench and model weaknesses: `wb_order_bench`, `lane_row_reset`,
  `messages_buffer`, `wb_reset_prefix`, `delivery_full_observed` and
  `reset_xcheck_elaborated`.

`signoff run signoff/spt_tile.toml --release` was not run, because it bars
every open item. The record of the run is `runs/r42_port_mends.rst` (r43);
release 1.0's is `runs/r23_first_pass_handoff.rst`.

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
| Outline and utilization | 3:2, fixed at freeze | 264.06 x 176.04 um, 65.9% placed (r42), 68.8% routed (r43; the check allows 66%) | r42, r43, `make check-floorplan`, `scripts/check_floorplan.py --routed` |
| Slew at SS | at most 320 ps | 73 pins over, worst 385.6 ps in the fill station (r43); 23 over, worst 403.9 ps on a scan enable buffer (r23) | r43 and r23 routed, sign-off `electrical` |
| Setup slack, SS | 0 ps | -33.6 ps placed, +7.7 ps after the tree, +8.7 ps at global route (r30); with the chains stitched again by clock leaf after the tree, +11.4 ps after the tree and +11.3 ps at global route (r38); after the port mends, -17.8 ps placed, +12.3 ps after the tree (r42) and -19.2 ps at global route, on the fill station's flit blocking path (r43); routed, -82.3 ps at SS on a route stopped after its first repair pass, no ECO (r43) | r30 (synthesis buffers removed at floorplan), r38 (commit f41bd51), r42 (commit 2e631c2), r43 (commit fd8c85b) |
| Hold slack, FF | 0 ps | -0.3 ps after the tree, -29.0 ps at global route, which repairs setup only (the ECO repairs hold) (r30); +2.1 ps and -22.7 ps with 3,212 hold buffers after the tree instead of 10,632 (r38); -1.7 ps after the tree with 3,800 hold buffers and the SRAM hold check at 55 ps (r42), -13.8 ps at global route (r43); routed, -34.7 ps at FF at the SRAM inputs, no ECO (r43) | r30, r38, r42, r43 |
| Global route overflow | none | 0; after the port mends 21 gcells with the M4 adjustment at 0.15 (r42), 0 at 0.10 (r43) | r20, r23, r30, r38, r42, r43 |
| Detailed route | converged, no violations | 64,831 violations after the first pass (r23, 69 min); 20,340 after the first repair pass (r21, 2 h 36 min); a resume from r23's database spends about 85 min on an incremental pass before any repair (r25); with 3.5% less area (modules under 10,000 cells flattened, r29) 58,397 after the first pass and 18,190 after the first repair pass (2 h 22 min); 63,067 after the first pass of the current flow (r31, 72 min; r33, 64 min with the router on jemalloc); 20,744 after the first repair pass (r35, 2 h 22 min); 64,305 after the first pass with the chains stitched again by clock leaf (r38, 56 min); 64,582 after the first pass, then 22,111, 2,431, 748, 440 and 284 after five repair passes at 14 threads, and 109 after ten when its deadline stopped it (r39, 6 h 10 min in all); after the port mends 67,787 after the first pass (r43, 63 min) and 25,846 after the first repair pass (2 h 24 min), where its deadline stopped it; not converged; the resume of that snapshot stopped three times in its incremental pass on pins without access points (DRT-1231), and r43 went to sign-off with the stock pass 4 route | r23, r21, r25, r29, r31, r33, r35, r38, r39, r43 |
| Scan chains | at most 500 flops | 56 chains, longest 494, spare cells off the chains; all 56 shift on the final netlist (27,250 flops) | r43, `make check-floorplan`, `scripts/scan_shift_sim.py` |
| Keep-out, pins, macros, layers | floorplan targets | pass | r20 placed, `make check-floorplan` |
| Bus plan | stations in regions, stages, budgets | 50 of 52 items pass on r43's routed database: 5 of 512 NoC response flops just outside the fill station's region, IROB to bank request register 886 of 852 ps; 52 of 52 on r23's | r43 and r23 routed, `scripts/check_bus_plan.py` |
| Hot spot next to the keep-out | within 24 um, 5% lead | 16.0 um, 9.26% over the hottest window farther away | r43 routed, workload activity |
| Die area | at most 46,486 um2 | 46,485 um2 | sign-off `goals` |
| Power at TT, workload | reported | 83.90 mW by unit, 55.65 mW of it in the SRAM views; sign-off's own figure 108.85 mW, 81.29 mW of it in the SRAMs (estimates: typical-only SRAM models) | r43 routed, `scripts/power_by_unit.tcl`, sign-off `power` |
| Static IR drop | at most 3% per rail | 1.88% VDD, 1.49% VSS | r43, sign-off `ir` |
| SLVT share | at most 28% | 0.95% of 148,604 cells | r43 routed, `scripts/check_vt_share.py` |
| Setup and hold, routed | 0 ps | -82.3 ps setup at SS (528 endpoints, the fill station's head_data), -34.7 ps hold at FF (509 endpoints, SRAM inputs against the 55 ps check), on a route stopped after its first repair pass, no ECO (r43); -69.5 ps and -36.8 ps on r23's first-pass route | r43, r23, sign-off `slack` |
| Port registers from the mean arrival | 45.5 ps | 66.3 ps at SS (4 of 882 over) on r23's route; after the tree, with the port registers moved in up to three rounds, 20.0 ps at SS (placement estimate, against 38.5 ps with one round); 38.6 ps at SS after r42's tree, where whole late leaves are left as they are; 48.1 ps at SS (32 of 884 over) on r43's route | r43 routed, r23 routed, sign-off `clocks`; r41 (commit a0ed902), r42 (commit 2e631c2), `scripts/clock_report.py --placement` |
| Clock pin slew, TT | 60 ps | 76.75 ps (28 of 27,343 pins over) on r23's route; 54.4 ps after the tree and 93.8 ps on r39's route with 109 violations left (extracted); 57.6 ps after r42's tree; 68.49 ps (16 of 27,422 flop clock pins over) on r43's route, where the bank SRAM clock pins, which the item leaves out, read up to 91.3 ps | r43 routed, r23 routed, sign-off `clocks`; r39, r42, `scripts/clock_report.py` |
| Routing, DRC, LVS | clean | 21,253 LEF rule violations (5,561 shorts), 1,371 DRC violations beyond the stock classes, 1,899 shorts in LVS (r43); 40,743, 1,649 and 2,352 on r23's first-pass route | r43, r23, sign-off |
| Hand-off views and their checks | built from the routed database | LEF and Liberty (SS, TT, FF) in `views/`, written without the SDC's input drivers and output loads and equal to the rebuilt ones in sign-off; pin order and timing model pass (worst setup margin 64.4 ps at SS, hold margin 22.8 ps at FF; broadcast hop 220.2 ps setup at SS and 85.7 ps hold at FF after 5% OCV), and each fails on its planted case | r43's database with commit 1ffeada, `make views`, `make views-cases` |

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
passes. A snapshot routed through `DRT_STEP_LAST` or further is written as
the route without a pass. The ECO repairs setup and hold on the routed
database unless the route left more than 2,500 violations or
`ECO_REPAIR=0` is set; `ECO_ROUTE_HOURS=H` ends its route repair passes
before the one that would end more than H hours after the ECO's start.

## Documents

- `doc/specification.rst`: structure, clocking, floorplan and budgets
- `doc/interface.rst`: ports, packets, registers, ordering rules and the pin order
- `doc/integration.rst`: placing the tile in the mesh, its clocks, resets, supply straps, IR share, scan, spare cells, timing model and power
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi and reservation-loop models and the input queue proof
- `doc/bus_plan.rst`: the long buses, their stations and budgets
- `views/`: the LEF abstract and the Liberty models for SS, TT and FF, written by `make views` from r43's routed database
- `runs/`: the record of flow runs
