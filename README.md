# Greenfinch-CSL

Greenfinch-CSL is the coarse-shading quad launcher of a deferred-shading GPU,
one per shader engine. It reads the visibility buffer written by the raster
pass, finds the pixels of each material in every 16x16-pixel screen tile,
forms coarse or fine 2x2 quads and sends them to the shader clusters as
32-lane waves, one wave in four 256-bit beats. Eight identical hardened tiles
(`csl_tile`) do the scanning; the top (`csl_top`) holds the visibility data
in 32 bank macros beside the tiles, fills them from two 512-bit L2 ports,
keeps the material lists in two list macros, schedules screen tiles onto
tiles and holds the AXI4-Lite registers. The target is ASAP7 at 1.2 GHz.

![Top level after placement, pass 9 (run 118), on the views of the routed tile of run 115: eight tiles (blue), the bank spine (orange, red edge = pins), list macros (green), the top's own cells (grey) and pins (red)](runs/top_placement.png)

**Status: not signed off.** Figures below come from main at the commits
named and from the runs of the run table (`runs/runs.rst`); the tile's are
runs 108 to 117 (pass 10) and the top's runs 118 and later (pass 9, on the
views of run 115's tile).

- The RTL passes its testbench, mutant and coverage checks at both levels
  and is frozen; `make formal` proves the four surviving mutants harmless.
- The tile (pass 10, 314.064 x 93.6 um, 39.05% at the start) routes with
  no violation: the router's own schedule ended after its tenth pass in 4 h
  21 min on 14 threads (runs 109 to 114). Its whole `signoff run` (run 117)
  passes DRC, LVS, routing, static IR (0.33% VDD, 0.39% VSS against 0.5%),
  power (33.121 mW), the function checks, equivalence, gate simulation,
  crossings, the grid and the constraints. Open are setup (-153.0 ps at
  SS), hold (-31.6 ps at FF, the `id_data` inputs to the footprint
  register), 398 slew violations on the scan-enable nets of the wave-buffer
  clock gates, and one clock pin at 60.572 ps of slew at TT against 60 ps.
  The tile's timing ECO has not run on this route.
- The top (pass 9, 830.680 x 424.080 um) is laid out to global route on
  the views of that tile (runs 118 and 119): no overflow after the
  repairs, setup -581.5 ps and hold -69.2 ps at the stage's end. Its
  detailed route converged as pass 8's did (1,644 violations after its
  fourth pass, run 121) but was stopped to end the session's runs, so the
  top has no final
  database, and neither the top's signoff nor its hand-off views have run
  on pass 9. The last top with signoff figures is pass 8, on the 717.5 um
  die and the tile of pass 7 (runs 95 to 98); its databases are gone.

Since the last top layout (pass 8), the top takes in these changes, and
its pass 9 is the first layout with all of them:

- The register block drops `axi_bvalid` and `axi_rvalid` at the first
  `aclk` edge that samples `aresetn` low, as the interface specification
  says (commit 72a10a6). The top's bench checks in every run that no
  AXI4-Lite ready or valid output is 1 in a cycle opened by an edge that
  sampled `aresetn` low, and its `reset_axi` case holds both responses
  waiting through the reset.
- Each tile at the top draws the power of the tile's own signoff run
  (commit 9bf593d), 33.121 mW in run 117, read by signoff from that run's
  report; `make block-power` (in `make ci` and before the top's signoff)
  fails on a fixed figure for a hardened block.
- `make handoff` writes the GDS, LEF, slow and fast Liberty, netlist,
  SPEF and SDC of both levels (see the integration notes, Hand-off views).
  It has written the tile's eight files from the tile's final database
  (at commit 540de11); the top's wait for its final database.
- `make ci` places and scans both levels and holds them to their
  floorplan and scan chain targets (utilization, channels, macro
  orientation, pin sides, supply-only layers, 16 and 8 balanced chains).
- Synthesis leaves out the AND-OR and OR-AND cells of five or more inputs
  at both levels (pass 10 of the tile), and the die is 830.680 x 424.080 um
  on the 314.064 um tile.

## Targets and results

Each row names the run that made its figure. A row marked (miss) is open
in `signoff/pending` or in Open items below. Figures of earlier passes are
in the run records (`runs/tile_backend.rst`, `runs/top_backend.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Fill rate, eight materials | 32.0 pixels a clock | 32.000 | bench `+test=workload`, commit 53ad57d |
| Fill rate, uneven screen tile | 32.0 pixels a clock | 32.000 | bench `+test=uneven`, commit 53ad57d |
| Power virus, L2 beat every cycle | 20,000 cycles | every cycle | bench `+test=virus`, commit 8086d7c |
| Testbench | every run passes | tile: 13 of 13 items of the bench check; top: 10 of 10 runs, each checking that no AXI4-Lite ready or valid output is 1 in a cycle opened by an edge that sampled `aresetn` low | tile: `signoff run`, run 117; top: `signoff run --only design,bench,mutants,coverage`, commit 72a10a6 |
| Mutants | 26 of 30, 14 of 20 control | top 29 of 30 and 18 of 20; tile 29 of 30 and 19 of 20 with the tile bench (28 of 30 with the top's bench alone, which binds at a release) | top: commit 72a10a6; tile: run 117 |
| Coverage | 90% lines and branches | tile 100% (338 lines, 133 branches), top 100% (603 lines, 257 branches) | top: commit 72a10a6; tile: run 117 |
| Tile cells | about 25,000; signoff allows 1.5 times the 50,000 of the limits | 78,711 synthesized (size check passes), 97,763 at global route, 95,047 final without taps and fill | runs 108, 115 and 117 |
| Top cells | about 14,000; signoff allows 1.5 times the 28,000 of the limits | 20,597 synthesized | `make top-synth`, run 118 |
| Tile shape | near-square, 54% start | 314.064 x 93.6 um, 39.05% at the start, 51.5% after the clock tree, 51.7% final (miss: utilization; the height is fixed by the bank group) | runs 108 and 115 |
| Top outline | | 830.680 x 424.080 um, tile pitch 103.536 um | `make top-floorplan`, run 118 |
| Channels | at most 10 um | 9.936 um | `make top-floorplan`, run 118; held in `make ci` |
| Tile detailed route | no violation | 0 violations and 0 antenna violations after the router's tenth pass (44,875, 9,106, 7,220, 542 and 60 after passes 0 to 4), 4 h 21 min on 14 threads, 41.3 GB peak | `make build/csl_tile/8_route.odb THREADS=14`, runs 109 to 114 |
| Tile setup and hold | no violation | setup -153.0 ps at SS (4,582 of 37,830 endpoints; 64 ps of clock skew against the worst path through a high-fanout select), output setup -4.4 ps (2 endpoints); hold -31.6 ps at FF (754 endpoints, all `id_data` inputs to the footprint register) | `signoff run`, run 117 (miss) |
| Tile slew and capacitance | Liberty's limits | 398 pins over the slew limit at SS, worst 1.79 ns at the wave-buffer clock gates' SE pins (scan enable, buffered only by the ECO); capacitance passes | run 117 (miss) |
| Tile clock-pin slew, TT | 60 ps | 60.572 ps at 1 of 18,724 clock pins | run 117 (miss) |
| Tile port-register skew | 41.7 ps | 21.3 ps at SS (0 of 1,790 port registers over) | run 117 |
| Tile static IR drop | 0.5% | VDD 0.33% (2.31 mV), VSS 0.39% (2.76 mV) | run 117 |
| Tile power, power-virus workload | | 33.121 mW | run 117 |
| Tile DRC, LVS, routing | clean | pass (DRC on 64 of 320 windows; the classes of error that stock blocks also have are not judged) | run 117 |
| Tile `signoff run` in full | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 23 checks pass; slack, clocks and electrical are open, each with its row in `signoff/pending` | `signoff run signoff/csl_tile.toml -j 5 --record`, run 117 |
| SLVT share | at most 28% of cells | tile 0% of 95,047 cells (90,660 RVT, 4,387 LVT) | `make tile-checks`, run 116 |
| Scan shift | every chain shifts | tile 16 of 16 chains on its scan and final netlists | `make tile-checks`, run 116 |
| Top clock tree, pass 9 | tiles within 30 ps of the mean | +0.5 ps at SS, -18.4 ps at FF; mean insertion 868.6 ps at SS and 553.3 ps at FF | `make top-cts`, run 118 |
| Top global route, pass 9 | no overflow, timing met | 54 overflowing edges after the first route (inner channel of tile row 0's bank group 0, x = 362 to 367 um), none after the repairs; setup -581.5 ps (TNS -56.8 ns) and hold -69.2 ps at the stage's end; the repairs themselves reached -185.4 ps and -25.4 ps, and the incremental route after them left a fill register driving 54.2 fF; 3 h 14 min | `make build/csl_top/7_groute.odb THREADS=8`, run 119 (miss) |
| Top detailed route, pass 9 | no violation | 33,583, 8,001, 7,699 and 1,644 violations after passes 0 to 3 (pass 8: 35,538, 8,761, 7,995 and 1,755), 61 minutes on 13 threads, 24.3 GB; stopped in pass 4 to end the session's runs, no database written | `make build/csl_top/8_route.odb THREADS=13`, run 121 (open) |
| Top, last routed figures (pass 8: the 717.5 um die on run 69's tile, databases gone) | no violation | detailed route: 17 violations after 31 passes, all in the inner channel of tile row 0's bank group 0; signoff's timing: setup -421.7 ps at SS, hold -111.7 ps at FF, 353 pins over the slew limit, port-register skew 141.0 ps, clock-pin slew 100.7 ps at TT; DRC: one rule (M4.S.2, 6 markers, three read, all inside run 69's tiles) | runs 95 to 98, commit 9575854 (miss) |
| Top static IR drop | 1.9% | not run on pass 9; last run on pass 5: 2.28% VDD and 2.12% VSS, each tile counted at 33.2 mW | `--only power,ir`, commit 5fcbc44 (miss) |
| Top LVS | clean | not finished: signoff's process reaches 40 to 43 GB on the top's GDS and was stopped (passes 4 and 5) | (miss) |
| Flat timing of the die, tile registers against the top's mean | no violation; within 30 ps | last run on pass 4's top: setup -1,012.5 ps at SS, hold -186.4 ps at FF; tile means -46.4 to +87.0 ps at SS | `make flat`, `make top-port-skew`, commit 2b5b555 (miss) |
| Top SLVT share, scan shift | at most 28%; every chain shifts | 0% of 41,423 cells (commit 2b5b555); 136 of 136 chains, 8 top and 128 tile chains (commit e747b82); not run on pass 9 | `make top-vt`; `scripts/scan_shift_sim.py` with the arguments of `make top-scan-sim` |
| Hand-off views | both levels in `build/handoff/` | tile: all eight files from its final database; top: not written, no final database | the tile's targets of `make handoff`, commit 540de11 (miss) |
| Landing checks | `make ci` passes | pass in 15.4 minutes on a clean clone with an empty home, at commit b8d520a (later commits change this README only): function checks at both levels, both levels placed and scanned with their floorplan and chain checks, the top on the views of the tile's power grid stage, both early runs and the tile power check | `.ci/run` |

## Open items

- Tile timing (pass 10, run 117): setup -153.0 ps at SS and hold -31.6 ps
  at FF. The worst setup paths run through the buffer trees of high-fanout
  selects in `u_recompact` into the quad former, with the capture clock
  about 64 ps early; the route lost 71 ps against the global route's
  estimate. The hold misses are the `id_data` window at the footprint
  register: the input delay counts from the clock of the budgets'
  reference register, derated against the capture register's clock with
  no reconvergence credit, and the 5% derates make about 50 ps of the gap
  at SS and 30 ps at FF (run record *Tile back end*, Pass 8). The tile's
  ECO (`make tile-eco`) repairs on the extracted wires and reroutes the
  changed nets; on pass 7 its cell stage reached -30.8 ps setup and -35.7
  ps hold, but its route did not converge on that congested tile. On pass
  10 its cell stage ran once (run 120): setup -42.1 ps with its 4,653
  changed nets estimated from placement; its route has not run, since it
  needs the machine alone as the tile's route does.
- Tile slew: 398 pins over at SS on the scan-enable nets of the
  wave-buffer clock gates (worst 1.79 ns). The route stage leaves them
  unbuffered; the ECO's design-rule repair buffers them.
- Tile clock-pin slew: 60.572 ps at TT against 60 ps at one clock pin.
- The tile starts at 39.05% utilization against the planned 54%. At 54%
  it grew to 72% and did not route; at 44% and 36% its detailed route did
  not end in a working session, and at 36% most of what was left on M2 lay
  between the M1-M2 via pads of neighbouring input pins inside AO221x1 and
  AO32x1 cells. Synthesis now leaves out the AND-OR and OR-AND cells of
  five or more inputs, which costs 8.5% of cell area and let the route end
  (run record *Tile back end*, Passes 9 and 10). The tile is 3.4 times as
  wide as tall, since its height is fixed at 93.6 um by the bank group
  beside it. It has 78,711 cells after synthesis against the estimate of
  25,000: three materials a pass and a pool of twelve wave buffers keep
  the fill rate, and the storage alone is 13,900 flip-flops (run record
  *Sizing of the wave storage and MATERIALS*).
- The top's pass 9 stops at global route. The stage's incremental route
  after the repairs takes setup from -185.4 ps to -581.5 ps, since no
  design-rule repair follows it (a fill register on 54.2 fF of wire), and
  its hold repair spends about an hour for 7 buffers; a repair after the
  route and a bound on the hold repair are the next changes to the stage
  (run record *Top back end*, Pass 9). The inner channel of tile row 0's
  bank group 0 is where the first route overflows (54 edges) and where
  every earlier detailed route of the top left its last violations.
- The top's signoff has not run on pass 9: power and IR with each tile at
  33.121 mW, timing, routing, DRC, LVS and the project's flat checks. Its
  LVS ran out of memory on passes 4 and 5 (40 to 43 GB), and its whole
  signoff run has never finished, so `runs/signoff.csv` has no row for it.
  `signoff/csl_top.bumps.toml` still holds the bumps of the 717.496 um die;
  `make top-bumps` writes it again from pass 9's final grid.
- The top's clock tree does not balance the banks to the fill registers
  that feed every bank group: 73 ps of skew against the worst path of
  pass 9's global route (110 ps on pass 8).
- The wave-buffer assertion in `csl_recompact` fires in the four-state
  simulation while the reset pipeline is still unknown, before reset; the
  reset check itself passes.
- The tile's route stage has no guard against a second start in the same
  build folder: a fresh route deletes the snapshot folder of a running one
  (run record *Tile back end*, Pass 9).
- A resumed tile route (`ROUTE_RESUME=1`) adds about 2,000 M1 and M2
  spacing violations in its first incremental pass, and on pass 8 three
  resumes stopped on pins without an access point (DRT-1231) that the
  previous attempt had not met; neither cause was found (run record *Tile
  back end*, Passes 7 and 8). Pass 10's route did not need a resume.
- The top's ECO stage (`make top-eco`) is not in the chain to the final
  database; on pass 4 it was stopped for memory in its router's first
  pass, and it has not run since.
- Pass 5's top grid left 2.12% of VSS drop at a clock buffer at the
  spine's south end, and the drop at the tiles is mostly the solver's
  model, which feeds each tile's current at the middle of its M6 straps
  (run record *Top back end*, Where the drop at the tiles sits).

## RTL freeze

The RTL is frozen at commit 635ce36. The outline is 314.064 x 93.6 um for
the tile and 830.680 x 424.080 um for the top since pass 9, against 257.040 um and
716.632 um at the freeze (specification, section *RTL freeze*). An RTL
change now needs a reason from a signoff report, a review finding or a
failing test, and `make ci` measures coverage at both levels. Two changes
were made since: the tile's wave-buffer check waits for the tile's first
reset, because signoff's gate simulation of the top from all-ones registers
failed 20 of 20 runs at the first clock edge (commit e747b82; 20 of 20 pass
with it); and the register block's response valids and responses reset at
the first `aclk` edge that samples `aresetn` low, because a testbench case
with both responses waiting through `aresetn` failed against the AXI4 reset
rule (commit 72a10a6).
- Surviving mutants: a tile bench on the tile's own ports now checks every
  issue against a cycle reference of the issue rule and catches the mutant
  that made an issue one cycle late. The list macro's enable stuck at 1 is
  proved harmless (`make formal`, task `take`). The other four are now
  answered by proofs: a wave-buffer clock gate's clock inverted, the
  twelfth entry of the closing-order queue (tile, and tile 3 at the top)
  and the list macro written on every access. Harnesses with inductive
  invariants prove that no wave ever reaches the queue's twelfth place and
  that the dispatch never stages a buffer while it is written (task
  `queue`), the pool assertion of `csl_recompact` in the whole tile (task
  `pool`), and that every read of a list macro finds a word written since
  its last read (task `reread`). Each of the last two is split into lemma
  tasks proved in turn, and `make formal` passes all fifteen tasks in 646 s
  (run record *Surviving mutants*, Lemma tasks). Survivor 17 is harmless
  only with the macro model's old word on a read during a write. The
  mutants check does not read the proofs, so it still lists its survivors
  (in the tile's run 117: survivor 6, a wave-buffer clock gate's clock
  inverted, and survivor 105, `arrive[11]` stuck at 1).
- The wave-buffer assertion in `csl_recompact` fires in the four-state
  simulation while the reset pipeline is still unknown, before reset; the
  reset check itself passes.

## Tools

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD,
Verilator, KLayout's Python module, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (read in place), and the `signoff`
command, which is the project's sign-off. Only a `SIGNOFF PASS` from it
counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: testbench, mutants and coverage at both levels; the tile and the top (on the views of the tile's power grid stage) through placement and scan, each with its floorplan check and its scan chain check (16 chains in the tile and 8 at the top, balanced within one flop, and the tiles' 128 chains on their own top ports); and `signoff run --early` on both placed databases; and the check that each tile at the top draws the power of the tile's own signoff run |
| `make tile-place`, `make top-place` | one level through placement; every stage reruns only when the content of its inputs changes |
| `make tile-route`, `make top-route` | scan, clock tree, global and detailed routing; the tile's detailed route takes about 4.5 hours on 14 threads and 41 GB, so it runs alone (`TILE_ROUTE_ITERATIONS` caps it and `ROUTE_RESUME=1` resumes it from its last database, within `ROUTE_MINUTES`); the top's takes `TOP_ROUTE_ITERATIONS` passes after the first (30 by default), which is part of its checksum, so give the later top targets the same value |
| `make tile-eco` | timing ECO on the routed tile and its route; `TILE_ECO=1` takes its result to fill and the final database (by default the final tile comes from the detailed route) |
| `make tile-mend` | reroutes the nets around the router's last violations with every other wire held, then checks the windows with the router's checker; `TILE_MEND=1` puts it before fill |
| `make top-eco` | timing ECO on the routed top (not in the chain to the final database yet) |
| `make flat`, `make top-checks` | flat timing of the die; scan shift through every chain, port-register skew and the SLVT share |
| `make signoff` | every level to GDS, then `signoff run`, flat timing, port-register skew, the SLVT share and the reset simulation (not yet run through) |
| `make handoff` | the GDS, abstract LEF, slow and fast Liberty, netlist, SPEF and the SDC of each mode of both levels in `build/handoff/`, from their final databases, which make builds first if they are missing (see the integration notes, Hand-off views); run on the tile's final database, not yet on the top's (`TILE_VIEWS_FROM=place TOP_VIEWS_FROM=place` writes the views and SDC from the placed ones) |
| `make model` | the cycle model that sized the wave storage |
| `make formal`, `make formal-bounded` | proofs for mutants that the benches cannot catch; the tile's wave-storage checks over the first cycles after reset |
| `make pictures`, `make tile-pictures`, `make top-pictures` | the layout pictures in `runs/`, placed and routed |

The test command is `make ci`, which `.ci/run` calls. Set `THREADS` to pin
the thread count of the flow (4 by default).

## Documents

- `doc/spec.rst`: the specification (function, pipeline, sizing, clocks and resets)
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/physical.rst`: floorplan, pins, power grid, clocks and budgets
- `doc/integration.rst`: what the block expects from the chip around it
- `doc/design_review.rst`: review findings and the test or run for each
- `runs/runs.rst`: the table of runs and their records
- `runs/signoff.csv`: the main figures of the last full `signoff run` of the tile, written by `signoff run --record` (generated; the `record` check compares later runs with it)
