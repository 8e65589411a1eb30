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

![Top level after placement with the 314.064 um tile of pass 9 (make pictures TILE_VIEWS_FROM=pdn, the flow of run 102): eight tiles (blue), the bank spine (orange, red edge = pins), list macros (green), the top's own cells (grey) and pins (red)](runs/top_placement.png)

**Status: not signed off.** The RTL passes its testbench, mutant and
coverage checks at both levels, and is frozen; `make formal` proves the
four surviving mutants harmless. No clean routed database exists at
either level.

The build folder of each of the last machines began empty, so the
databases of every earlier pass named below are gone, and neither level
has a routed database now. The tile's detailed route took more than a
working session at 44% and again at 36% (pass 9, runs 102 to 107: 60,819,
16,230 and 14,165 violations after the router's first three passes). Most
of what pass 9 left on M2 lay inside single cells: AO221x1 and AO32x1 put
five input pins 54 nm apart, and the router set neighbouring pins' M1-M2
vias on one M2 track with their pads 26 nm apart, under the 31 nm
end-to-end spacing (1,391 of the tile's 1,837 such gaps). Synthesis and
repair now leave out the AND-OR and OR-AND cells of five or more inputs
(pass 10). The cell area grows by 8.5% and the tile keeps its 314.064 um
outline at 39.05%. Its global route has no overflow and setup -81.8 ps
(pass 9: -83.8 ps), and the router's first two passes leave 44,875 and
9,106 violations in 50.1 and 60.4 minutes on 14 threads, against 60,819
and 16,230 (runs 108 to 110, run record *Tile back end*, Pass 10). The
route's snapshots are kept on this machine only. The top must be laid out
again once the tile has a final database, and that run takes in the
changes since pass 8:

- The register block drops `axi_bvalid` and `axi_rvalid` at the first
  `aclk` edge that samples `aresetn` low, as the interface specification
  says (commit 72a10a6).
- Each tile at the top draws the power of the tile's own signoff run
  (commit 9bf593d). The top's configuration had fixed it at 33.2 mW, pass
  3's figure, against 34.27 mW in run 69.
- `make handoff` writes the GDS, LEF, slow and fast Liberty, netlist, SPEF
  and SDC of both levels (see the integration notes, Hand-off views). It
  has run only on the placed databases.
- `make ci` now also places and scans the top, and holds both levels to
  their floorplan and scan chain targets (channels, macro orientation, pin
  sides, 16 and 8 balanced chains).
- The tile is 314.064 um wide (pass 9), so the die is 830.680 x 424.080
  um. Synthesis leaves out the AND-OR and OR-AND cells of five or more
  inputs, at the top too (pass 10). `signoff/csl_top.bumps.toml` still holds the bumps
  of the 717.496 um die, and `make top-signoff` writes it again from the
  new top's grid.

Pass 8 (commit b20c83a) rebuilt the tile from its
scan database with a new clock tree and global route stage, and its
detailed route's first pass left 69,395 violations (pass 7: 82,656, run
91). Resumed from that snapshot (`make tile-route ROUTE_RESUME=1`), three
attempts stopped on pins without an access point (DRT-1231, new pins each
time) part-way through the incremental pass, and a fourth counted 60,745
violations after the whole pass (58 minutes on 8 threads) and stopped at
its time bound with row 3 of the router's schedule next (run 93). What
pass 8 changed and measured (run record *Tile back end*, Pass 8):

- The clock tree builder moves every clock gate back among its registers,
  which is why earlier attempts to spread the gate copies failed. The
  stage now puts each copy on a slot of its own (4.32 um grid) and holds
  it there while the tree is built: at most 4 gates in a 5 x 5 um bin
  (32 before). Gated nets take BUFx12 root buffers instead of BUFx16f.
  Clock cells still reach 45 in one bin, the leaf buffers of wave-buffer
  gates whose registers share one region (run 88).
- The global route stage reads its hold slacks right and routes every net
  again after the hold repair: setup -52.1 ps, hold -20.2 ps, no overflow,
  in 46 minutes, against -194.9 ps, -48.0 ps and about four hours in pass
  7 (run 89).
- The `id_data` window at the footprint register is not a matter of gate
  depth (an equal-depth trial left it at -43.8 ps setup and -47.5 ps hold,
  run 84): the input delay counts from a reference register's clock path,
  derated against the capture register's with no reconvergence credit,
  and the 5% derates make about 50 ps of the gap at SS and 30 ps at FF.

The last tile with signoff figures is pass 7's route handed to the ECO
(commit af4a92a, run 69): DRC and the clock checks pass, LVS traces only
the router's two shorts, routing reads 18 markers in one 2 um spot at the
densest group of clock cells, the static drop passes on VDD (VSS 0.634%
against 0.5%), and setup misses by 184.3 ps and hold by 37.2 ps. The
top's pass 7 (commit b8d0422, on run 69's tile views) holds back 25% of
each layer in global routing again, since 15% (pass 6) routed without
overflow but stalled its detailed route at 226 violations, and now runs
its repairs whatever the overflow; a region adjustment over the bank
mouths alone is not usable (the router's capacities underflow, run 82).
Pass 7's global route overflowed in 89 gcells, and the incremental route
after its repairs cleared them all: no overflow, setup -122.2 ps and hold
-34.6 ps (pass 6: -35.4 ps and -6.3 ps at 15%), run 90. Its detailed
route ended after 30 passes with 18 violations (pass 6: 226 after 25),
16 of them the same spacing marker at each lower bank macro, and no
antenna violation (run 92); nothing after the route has run on it.
That marker was the upper bank's lowest pin, 48 nm from the lower bank's
M4 obstruction where wide metal needs 72 nm. Pass 8 (commit 9575854)
flips each upper bank about its width so that the banks of a pair meet at
the edges whose pins are 168 nm away, and the floorplan check fails on a
bank pin within 72 nm of an abutting bank. Its global route overflowed in
25 gcells at first (pass 7: 89) and in none after the repairs, at setup
-326.4 ps and hold -86.7 ps (run 94; a hold buffer of the repair drives
rerouted wire on a fill register's path to bank 3). Its detailed route
ended after 31 passes with 17 violations, none at a seam, all in the
inner channel of tile row 0's bank group 0, and no antenna violation
(run 95, run record *Top back end*, Pass 8). Fill, the final database
and the GDS followed (die 717.5 x 424.1 um, picture in that record), and
signoff's routing check, run on its own, reads 14 rule markers and 5
shorts in that one spot and no open (run 96).
The top's whole `signoff run` has not been recorded, because its LVS runs
out of memory (so did its DRC on pass 4), and its checks ran in groups of
their own (see Open items). Flat timing, port-register skew, the SLVT
share and the scan shift simulation have run on the whole die. The
figures below come from the commits and runs named in each row; the run
records are in `runs/`.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Fill rate, eight materials | 32.0 pixels a clock | 32.000 | bench `+test=workload`, commit 53ad57d |
| Fill rate, uneven screen tile | 32.0 pixels a clock | 32.000 | bench `+test=uneven`, commit 53ad57d |
| Power virus, L2 beat every cycle | 20,000 cycles | every cycle | bench `+test=virus`, commit 8086d7c |
| Testbench | every run passes | 10 of 10 runs at both levels; the top's runs check that no AXI4-Lite ready or valid output is 1 in a cycle opened by an edge that sampled `aresetn` low, and the register block drops `axi_bvalid` and `axi_rvalid` at the first `aclk` edge that samples `aresetn` low, as the interface specification says | `signoff run --only lock,design,bench`, commit d4e82d4; top: `--only design,bench,mutants,coverage` at commit 72a10a6 |
| Mutants | 26 of 30, 14 of 20 control | top 29 of 30 and 18 of 20 (again at commit 72a10a6, the same survivors); tile 29 of 30 and 19 of 20 with the tile bench (28 of 30 with the top's bench alone, which binds at a release) | `signoff run --only mutants`, benches of commit b7bc936 |
| Coverage | 90% lines and branches | tile 100% (338 lines, 133 branches), top 100% (603 lines, 257 branches) | `signoff run --only coverage`, benches of commit b7bc936 |
| Tile cells | about 25,000; signoff allows 1.5 times the 50,000 of the limits | 63,958 synthesized (pass), 78,509 after the clock tree | `signoff run` (size), commit 56f52a0 |
| Top cells | about 14,000; signoff allows 1.5 times the 28,000 of the limits | 20,420 synthesized | `make top-synth`, commit 74330d4 |
| Tile shape | near-square, 54% start | 314.064 x 93.6 um, 39.0% (51.5% after the clock tree); 36.0% in pass 9, 257.472 x 93.6 um at 44% before it | `make build/csl_tile/7_groute.odb THREADS=8` in run 108, commit 660a8a4 with the flow change of pass 10 (miss) |
| Top outline | | 830.680 x 424.080 um on the tile of pass 9; 717.496 x 424.080 um on the tile of pass 7 (257.472 um wide) | `make top-floorplan` in run 102's copy of the tree; commit d64af98 |
| Channels | at most 10 um | 9.936 um | `make top-floorplan`, commit 53ad57d |
| Tile setup and hold, the ECO's unfinished route | no violation | setup -255.2 ps at SS (4,355 endpoints, an `owner` select through a buffer that the ECO's repair sized on the global route's estimate), -15.6 ps at TT; hold -30.2 ps at FF (490 endpoints, all `id_data` into the footprint register); the scan-input hold misses of run 69 are gone | `signoff run --only slack,electrical,power,ir` on the ECO's route after row 3 (18,029 router violations), commit abd579a (miss) |
| Tile slew, the ECO's unfinished route | Liberty's limits | 226 pins over at SS (0.719 ns), on nets of the ECO's buffers; capacitance passes; run 69 had 1,131 over at the clock gates' SE pins | as above (miss) |
| Tile setup and hold, routed | no violation | setup -184.3 ps at SS (6,308 endpoints), hold -37.2 ps at FF (632 endpoints, the wave buffers' scan inputs), on the route handed to the ECO, without its repairs; the ECO's cell stage reads -30.8 ps and -35.7 ps on the extracted wires (-60.8 and -19.9 ps with its rerouted nets estimated) | `signoff run`, run 69, tile of pass 7 at commit af4a92a; `make tile-eco`, commit af4a92a (miss) |
| Tile port-register skew | 41.7 ps | pass | `signoff run`, run 69, commit af4a92a |
| Tile clock-pin slew, TT | 60 ps | pass | as above |
| Tile static IR drop | 0.5% | VDD passes, VSS 0.634% (4.44 mV in the bottom row, at the stacks that feed the `l1_out` drivers); 0.627% on the ECO's route; 3.04% and 2.94% on the first grid | `signoff run`, run 69, commit af4a92a; `--only` run on the ECO's route, commit abd579a (miss) |
| Tile power, power-virus workload | | 34.3 mW (run 69), 34.8 mW on the ECO's route | as above |
| Tile global route, pass 8: gate copies held apart, full route after hold repair | no overflow, timing met | 0 overflow; setup -52.1 ps (TNS -33.1 ns), hold -20.2 ps after design rule and hold repair, in 46 minutes; first route -53.7 ps; M6 at 61.6% of its adjusted capacity | `make tile-groute THREADS=4`, commit b20c83a, run 89 (miss) |
| Tile global route, present grid, padding and resistance-aware routing | no overflow, timing met | 0 overflow; setup -194.9 ps (TNS -99.4 ns), hold -48.0 ps after design rule and hold repair; first route -43.7 ps (pass 6: -485.6 ps, TNS -679.9 ns) | `make tile-groute`, commit aa310dc (miss) |
| Top clock tree, placed | tiles within 30 ps of the mean | +13.4 ps at SS, +2.7 ps at FF; mean insertion 781 ps | `make top-cts`, commit 8bb371f |
| Tile registers against the top's mean, routed (review R7) | within 30 ps at SS and FF | tile means -46.4 to +87.0 ps at SS (5 of 8 tiles over) and -33.5 to +42.2 ps at FF (2 over) | `make top-port-skew`, top database of commit 2b5b555 (miss) |
| Tile global route, pass 9 (36%) | no overflow, timing met | 0 overflow; setup -83.8 ps (TNS -65.1 ns), hold -32.4 ps, in 24.7 minutes on four threads (44%: 85 minutes on eight); M2 to M6 at 58.2, 52.3, 54.3, 36.3 and 55.7% | `make build/csl_tile/7_groute.odb THREADS=4`, run 102 (miss) |
| Tile detailed route, pass 9 (36%) | no violation | 60,819 violations after the router's first pass (47.7 min on 13 threads, 35.4 GB), 16,230 after its second (69.6 min, 39.7 GB peak), 14,165 after its third (69.4 min); stopped early in the fourth; resumed, 16,234 counted by the incremental pass (43.9 min on 14 threads), stopped at its time bound with row 3 next | `make build/csl_tile/8_route.odb THREADS=13` in run 102's copy of the tree, runs 104 to 106; `make build/csl_tile/8_route.odb THREADS=14` with `ROUTE_RESUME=1 ROUTE_MINUTES=70` at e1f1b5d, run 107 (miss) |
| Tile global route, pass 10 (39%) | no overflow, timing met | 0 overflow; setup -81.8 ps (TNS -50.0 ns), hold -28.8 ps, in 35.0 minutes on eight threads; M2 to M6 at 59.7, 53.9, 55.4, 38.3 and 64.7% | `make build/csl_tile/7_groute.odb THREADS=8`, run 108 (miss) |
| Tile detailed route, pass 10 (39%) | no violation | 44,875 violations after the router's first pass (50.1 min on 14 threads), 9,106 after its second (60.4 min, 41.3 GB peak); M2 end-of-line keep-outs 513 against 6,285 in pass 9 | `make build/csl_tile/8_route.odb THREADS=14` in run 108's copy of the tree, runs 109 and 110 (miss) |
| Tile detailed route, pass 8 | no violation | 69,395 violations after the router's first pass (88.5 min on 6 threads, 29.8 GB; pass 7: 82,656); stopped in its second pass, the snapshot after the first kept for a resume (lost with the machine's build folder). Resumed: three attempts stopped on DRT-1231 in the incremental pass (3, 3 and 1 pins), then 60,745 counted by the whole pass (57.8 min on 8 threads, 32 GB), stopped at the time bound with row 3 next | `make tile-route THREADS=6`, commit b20c83a, run 91; `make tile-route ROUTE_RESUME=1 THREADS=8` with `ROUTE_MINUTES` of 240 and 100 on the same tile flow (main at 9575854), run 93 (miss) |
| Tile detailed route, pass 7 | no violation | 82,656 violations after the router's first pass (56.8 min on 14 threads, 34.6 GB), 23,435 after its second (91.4 min); resumed by steps: 25,832 counted by an incremental pass (44.8 min), then 3,678, 1,897, 1,235, 878, 594, 398 and 339 after rows 3 to 9 of the router's schedule (73 to 19 min a row, 42.1 GB peak); resumed again: 3,223 counted, 552 after row 10, stopped by DRT-1231 in row 11; resumed once more: 2,351 counted (42.5 min), then 432, 189, 91 and 32 after rows 11 to 14 (47 to 14 min a row, 40.2 GB peak), stopped at its time bound with its database kept; handed to the ECO at that count; the ECO's route of its 6,634 changed nets counted 27,746 after its incremental pass (55.7 min, 37 GB) and stopped at its time bound with row 3 next | `make tile-route THREADS=14` at commit 9fbc640, then `make tile-route THREADS=14 ROUTE_RESUME=1` with `ROUTE_MINUTES` of 270 at commit f11d027, 265 at fd15b30 and 160 at 4640dc9; `make tile-route TILE_ROUTE_ITERATIONS=14 ROUTE_RESUME=1` and `make tile-eco THREADS=14 TILE_ROUTE_ITERATIONS=14 ROUTE_MINUTES=100` at af4a92a; resumed: 25,839 counted (61.1 min), 18,029 after row 3 (136.5 min), `ROUTE_MINUTES=240` at abd579a (miss) |
| Tile route mending, the route handed to the ECO (trial) | no violation | 315 nets rerouted (16.5 mm of wire) around the router's last 32 violations with every other wire held: 3,888, 1,496, 1,229, 701 and 534 after passes 0 to 4, 126 after pass 14, 88 after pass 18 (3.5 to 23 min a pass, 22 to 24 GB); stopped in pass 19 by the out-of-memory killer beside the top's route, nothing written | `flow/tile/mend.py` with the arguments of `make tile-mend TILE_MEND=1 MEND_MARGIN=0.5`, four threads, commit 6297b6f (miss) |
| Tile global route, full route after the hold repair (trial) | no overflow, timing met | 0 overflow; setup -164.8 ps (TNS -62.0 ns), hold -23.0 ps; M6 at 64% of its adjusted capacity against 91% after the stage's incremental route | the tile's global route stage with that one change, in a copy of the tree at commit 5cffe9e, one thread (trial, not in the flow) |
| Top global route | no overflow | pass 8 (upper banks flipped): 25 overflowing gcells after the first route, none after the repairs; setup -326.4 ps (TNS -99.2 ns) and hold -86.7 ps, the repairs themselves ending at -150.6 and -20.8 ps (`make top-groute THREADS=4` at commit 9575854 on run 69's tile views, run 94). Pass 7: 89 overflowing gcells after the first route with 25% held back, none after the repairs and their incremental route; setup -122.2 ps (TNS -20.5 ns) and hold -34.6 ps (`make build/csl_top/7_groute.odb THREADS=8` at commit b8d0422 on run 69's tile views, run 90). Pass 6: no overflow with 15% of each layer held back; setup -35.4 ps (TNS -0.2 ns) and hold -6.3 ps after the stage's repair. Pass 5, 25% held back: 61 tracks in 59 gcells at the south end of the spine, -424.8 ps, no repair | `make top-groute THREADS=1` at commit d64af98 on the views of the tile's route handed to the ECO; pass 5 at commit 5fcbc44 |
| Top detailed route | no violation | pass 8: 35,538, 8,761, 7,995, 1,755 and 1,305 after passes 0 to 4, 344 after pass 10, 132 after pass 15, 90 after pass 20, 17 after pass 30, all in the inner channel of tile row 0's bank group 0, none at the banks' seams, no antenna violation, in 1 h 54 min on 12 threads (24.0 GB), `make build/csl_top/8_route.odb THREADS=12 TOP_ROUTE_ITERATIONS=30` at commit 9575854, run 95 (miss). Pass 7: 34,182, 7,798, 7,578, 1,151 and 493 after passes 0 to 4, 146 after pass 9, 50 after pass 12, 18 after pass 29, no antenna violation, in about 85 minutes on 12 threads (24.9 GB), `make build/csl_top/8_route.odb THREADS=12 TOP_ROUTE_ITERATIONS=30` at commit b8d0422, run 92 (miss). pass 6: 32,693, 10,732, 10,812, 3,249, 2,381, 1,953, 1,686 and 1,498 after passes 0 to 7, stopped unfinished; run again to 30 passes: the same counts, then 1,027 after pass 10, 481 after pass 14, 227 after pass 21, 226 after passes 23 and 24, and stopped in pass 25 with nothing written; pass 5: 47 after ten passes, all in the inner channel of tile row 0's banks (pass 4: 17) | `make top-route THREADS=8` at d64af98 (stopped), again with `TOP_ROUTE_ITERATIONS=30` (stopped); `make top-route`, commit 5fcbc44 (miss) |
| Top final timing, flow report from its SPEF | no violation | setup -504.4 ps at SS, hold -177.7 ps (pass 4: -646.0 and -186.4 ps) | `make top-final`, commit 5fcbc44 (miss) |
| Flat timing of the die | no violation | setup -1,012.5 ps at SS, hold -186.4 ps at FF | `make flat`, top database of commit 2b5b555 on the tile of commit 58d2ad1 (miss) |
| L2 ready at the pins, placement | WNS at least -42 ps | +151.6 and +150.1 ps | `make top-place`, commit 53ad57d |
| Top static IR drop | 1.9% | 2.28% VDD (16.0 mV at a tile), 2.12% VSS at 439.6 mW, each tile counted at 33.2 mW (pass 3's tile power; the configuration now takes each tile's power from the tile's own signoff run, commit 9bf593d, and has not run since); 11.9% and 6.15% on the grid of pass 4 | `signoff run --only power,ir` on the top database of commit 5fcbc44 (miss) |
| Top drop estimate, tiles fed along their pin straps | | tiles 8.4 mV as the solver feeds them (at each pin rectangle's centre), 0.2 mV with the straps in 2.72 um pieces; list macros 6.9 mV, top cells 6.5 mV (0.2 activity, 0.63 V) | `make top-drop-estimate SPLIT_PINS=2.72` on pass 5's clock-tree cells, commit bc5ed90 (estimate) |
| SLVT share | at most 28% of cells | tile 0% of 76,731 cells (64,416 RVT, 12,315 LVT), utilization 59.4%; top 0% of 41,423; die 0% of 663,415 | `scripts/check_vt.tcl` on run 69's tile database (commit af4a92a) and `make top-vt` at commit 2b5b555 |
| Scan shift | every chain shifts | tile 16 of 16 chains on run 69's final netlist; top 136 of 136 (8 top chains and 128 tile chains) on its scan and final netlists | `scripts/scan_shift_sim.py` with the arguments of `make tile-scan-sim`, commit af4a92a; for the top, the script run by hand with the arguments of `make top-scan-sim`, commit e747b82 |
| Tile DRC, LVS | clean | DRC passes (52 of 260 windows, stock classes of error not judged); LVS traces the router's 2 shorts | `signoff run`, run 69, tile of pass 7 handed to the ECO, commit af4a92a (LVS miss) |
| Tile `signoff run` in full | SIGNOFF PASS | SIGNOFF FAIL as run: 19 checks pass; DRC and clocks failed only on their stale pending rows, since removed and confirmed by `--only drc,clocks`; routing, IR, LVS, slack and electrical are open in `signoff/pending` | `signoff run signoff/csl_tile.toml -j 14 --record`, run 69, commit af4a92a on the route handed to the ECO |
| Top `signoff run` | SIGNOFF PASS | whole run not recorded. Pass 8, in runs of its own: routing open, 14 rule markers and 5 shorts in the inner channel of tile row 0's bank group 0 (x = 310.6 to 314.1 um, y = 21.3 to 32.9 um), no open, on run 69's tile views and GDS (`signoff run signoff/csl_top.toml --only routing` at commit 9575854, run 96); timing: corners, parasitics, sdc, constrained and exceptions pass, setup -421.7 ps at SS (2,737 endpoints), hold -111.7 ps at FF, 353 slew and 5 capacitance violations, port-register skew 141.0 ps, clock-pin slew 100.7 ps at TT, with no ECO (`--only timing`, run 97); DRC fails one rule, M4.S.2 with 6 markers, the three read inside the tiles' layout of run 69 (`--only drc`, 62 min, run 98). Pass 5, in runs of its own: DRC ran to its end (36 min, 7.9 GB; 18 rules fail, 12,193 of the markers in the grid's V6 arrays, since respaced), IR 2.28% and 2.12%, setup -504.4 ps at SS and hold -177.7 ps at FF, port-register skew 193.1 ps, 918 slew and 32 capacitance violations; parasitics, corners, exceptions, constraints and sdc pass. Pass 4 (function, coverage, mutants, gate simulation 20 of 20, equivalence, structure, crossings, placement, grid, power, macros pass; LVS stopped at 40 GB) | pass 5: top database of commit 5fcbc44; pass 4: commits e747b82 and 716b9f2 on the top database of commit 2b5b555; each miss in `signoff/pending` |
| Landing checks | `make ci` passes | pass in 13.9 minutes on a clean clone with an empty home, with the tile at 36%: both levels placed and scanned with their floorplan and chain checks, the top on the views of the tile's power grid stage, and the early runs, within the function checks' time (mutants last); lock passes (`signoff run --only lock` on both configurations in the checkout) | `.ci/run`, commit 7682bce |

## Open items

- The tile is 78,711 cells after synthesis (63,953 before pass 10 left
  out the crowded-pin cells) against an estimate of 25,000. Three materials a
  pass and a pool of twelve wave buffers are what keep the fill rate (run
  record *Sizing of the wave storage and MATERIALS*); the storage alone is
  13,900 flip-flops. Signoff's size check passes, since it allows 1.5
  times the 50,000 cells of the limits.
- The tile's detailed route does not end in a working session. At 36%
  (pass 9) its first three passes take about three hours and leave 14,165
  violations, most of them on M2 (5,649 end-of-line keep-outs, between the
  M1-M2 via pads of neighbouring input pins inside AO221x1 and AO32x1
  cells, which pass 10 leaves out of synthesis); pass 7's route took seven more rows of the router's schedule
  to go from 25,832 to 339. On pass 7
  the router's first pass took 56.8 minutes on 14 threads (34.6 GB) and left
  82,656 violations, 44,880 of them on M4 to M6, where the resistance-aware
  global route had moved the wire and where the grid's straps and via
  stacks are; its second pass left 23,435. The route stage writes the
  database after every pass (`build/csl_tile/route_snapshots`), and `make
  tile-route ROUTE_RESUME=1` goes on from the newest. The router keeps no
  violation markers in the database, and its own schedule spends three
  incremental passes of about 45 minutes on a routed database before it
  repairs, so the resume steps the router itself: one incremental pass
  counts the violations, then the repair rows of the router's schedule run
  from where the last run stopped, within `ROUTE_MINUTES`. That took the
  route from 25,832 to 339 violations in rows 3 to 9, and to 32 in rows 10
  to 14 (run record *Tile back end*, The route resumed past pins without
  access points). Read back from a snapshot, the router finds no access
  point on some wave-buffer flip-flops' scan-enable pins (DRT-1231). A
  repair row that meets one goes on with the next row; an incremental pass
  that meets one saves its route, and the stage reroutes those pins' nets
  and runs again. Every resume first adds about 2,000 M1 and M2 spacing
  violations in its incremental pass, which the next row clears in about
  48 minutes, so a resume spends about an hour and a half before it gains.
  The cause in the written or the read database has not been found. The
  route after row 14 was handed to the ECO with its 32 violations (`make
  tile-route TILE_ROUTE_ITERATIONS=14 ROUTE_RESUME=1` writes the snapshot
  as `8_route.odb` without a pass), so that the incremental pass is paid
  once for both. Pass 7's later `make` runs kept
  `TILE_ROUTE_ITERATIONS=14` for that reason. Pass 8's route runs with the
  default (`make tile-route THREADS=6`, commit b20c83a) and resumes with
  `ROUTE_RESUME=1`.
- The global route that pass 7's detailed route rests on has M6 at 91% and
  M5 at 75% of their adjusted capacity, because the incremental route after
  the hold repair rerouted 37,328 nets one at a time with the resistance
  weighting. Pass 8's stage routes every net again after the repairs: M6
  at 61.6%, setup -52.1 ps and hold -20.2 ps (run 89).
- The tile's timing ECO runs in two stages: `9_eco_cells` repairs timing
  on the extracted wires and writes the changed cells with their nets'
  wires removed and guided, and `9_eco` routes them with the resumed
  route's stepping, `ROUTE_MINUTES` and DRT-1231 handling. Its first runs
  found three faults, now fixed (run record *Tile back end*, The ECO
  through its route). The hold mending read its slacks 10^12 too large,
  so it put an HB4xp67 on every hold miss with positive setup slack; this,
  not the delay tables, cost the earlier trials their setup. The ECO freed
  every threshold swap and left pin swaps unrouted; swaps now keep their
  place and wires, and every pin whose net changed is rerouted.
  Extraction rewrote the wires of the database that the ECO then wrote
  back (1.1 million wire items against 6.4 million), and the route counted
  4.3 million violations; the parasitics are now extracted in a run of
  their own, at the top as well (there the extraction alone was run, on
  pass 5's routed top). The global route
  stage's copy of the mending had the same fault; pass 8's stage takes
  the fixed one (`flow/tile/mend_hold.tcl`), which put 4 delay cells
  where the faulty copy put 273. The
  ECO's cell stage takes the extracted tile to -30.8 ps setup and -35.7 ps
  hold. What stays is the `id_data` window: the footprint register's
  clock arrives 62.5 ps before the budgets' reference register at SS and
  41.9 ps after it at FF, so no delay cell fits. Pass 8 found that equal
  gate depth does not open it (run 84); the 5% derates on the two clock
  paths, with no reconvergence credit between an input's reference
  register and its capture register, make about 50 ps of it at SS and 30
  ps at FF. A shorter tree or a later early budget on `id_data` at the top
  are the untried ways out. The top has room for a budget 50 ps later: on
  its pass 7 global route the tiles' `id_data` pins have -23.3 to +83.2 ps
  of hold slack at FF and 96.5 to 266.1 ps of setup slack at SS, enough
  for the delay that tiles 0 and 4 would then need (run record *Tile back
  end*, Pass 8). The ECO's
  route stopped at its time bound after its incremental pass (27,746
  violations). Resumed once, it counted 25,839 and then needed 136.5
  minutes for row 3, which left 18,029 (the whole tile's route took
  25,832 to 3,678 in 73). Most of them lie at y = 50 to 80 um, where the
  ECO's hold repair put 1,197 of its 2,428 added cells (1,498 HB4xp67
  among them) beside the wave buffers whose scan inputs it mended. That
  route was handed over unfinished (`ROUTE_ITERATIONS=3 make tile-eco
  ...`) and timed by signoff (see the table): hold at the scan inputs and
  the SE pins' slew are mended, but setup is -255.2 ps on the unfinished
  wires and the `id_data` window stays. Its snapshot, with row 4 next,
  was lost with the machine's build folder. The tile's open misses
  (the `id_data` window in the tree, the VSS drop at the `l1_out`
  drivers, the hold mending and full global route of the global route
  stage) are changes upstream of the route, so the next step is a rebuild
  with them rather than more rows of this route.
- The route handed to the ECO keeps its 32 violations within 2 um of
  (183, 68) um and at three single places. That spot is the densest group
  of clock cells in the tile: 41 BUFx16f clock buffers, 32 of the tile's
  784 clock gates and 44 scan flip-flops in 5.5 x 7.5 um, where the gates'
  enables, the roots of the gated clocks and data nets cross. A mending
  stage (`make tile-mend`, `flow/tile/mend.py`) reroutes the nets around
  such violations with every other wire held in place, so that a router
  run need not recheck the whole tile; its window check fails on the
  unmended route (49 markers). On this route it rerouted 315 nets and went
  from 3,888 violations after its first pass to 88 after its nineteenth
  (the route had 32 before), no faster than the router's own rows, and was stopped by the
  out-of-memory killer (24 GB beside the top's route) before it wrote
  anything (run record *Tile back end*, Pass 7: mending the route handed
  to the ECO). Three trials of the clock tree stage (runs 77 to 79) found that the
  tree builder uses its root buffer, BUFx16f, for 2,435 of its 3,173
  buffers (BUFx12 instead: utilization 59.0% to 57.8%, setup -24.0 ps
  after the stage), and that neither padding, groups of 64 nor placing
  each gate copy at a register spreads the copies (up to 30 to 32 in 25
  um2). Pass 8 found the cause: the tree builder moves every gate back
  among its registers. Held in place on slots of their own, the copies
  stand at most 4 in a bin (runs 86 and 88); whether that clears the
  router's spot is for pass 8's detailed route to show. The top's passes 5
  to 8 took the views of run 69's tile, which were lost with the machine's
  build folder; `make tile-final` and later stages take pass 8's route.
  Setup repair at global route crashed OpenROAD in its buffer-removal
  move, which the ECO leaves out.
- The tile starts at 39.05% utilization, not the planned 54%, because at 54% it
  grew to 72% and did not route, and at 44% and 36% its detailed route took more
  than a working session. The miss is listed in `signoff/pending`,
  and the CI floorplan check reports it as a listed miss. The tile is 3.4
  times as wide as tall, against the near-square target, because its height
  is fixed at 93.6 um by the bank group beside it.
- Tile setup: of signoff's 5,554 failing endpoints on the routed tile of
  pass 3, 3,483 are the wave buffer entries behind the `owner` selects
  (-340.8 ps) and 166 the enables of the split clock gates (-448.7 ps).
  Those nets span the tile and the global router had put long stretches of
  them on M2 and M3; with the router weighing layer resistance (pass 7)
  the first route reads -43.7 ps. After the hold repair the worst paths are
  the `id_data` inputs to the footprint register, lengthened by hold delay
  cells (-194.9 ps). Setup repair at global route with incrementally kept
  routes ran for over two hours without ending and is left to the routed
  ECO (run record *Tile back end*, pass 7).
- The top's pass 6 (commit d64af98, 15% of each layer held back) routed
  globally without overflow and repaired to -35.4 ps setup and -6.3 ps
  hold. Its detailed route converges far more slowly than pass 5's (25%
  held back, 47 violations after ten passes): run again to 30 passes, it
  stood at 1,027 after pass 10, 227 after pass 21 and 226 after pass 24,
  and was stopped in pass 25 (run record *Top back end*, Pass 6: the
  detailed route again). The stage kept no database between
  passes, so the route is lost; it now writes one after each pass. No
  signoff check has run on pass 6. Pass 7 (commit b8d0422) holds back 25% again and
  runs the repairs on overflow; its global route ends without overflow at
  -122.2 ps setup and -34.6 ps hold (run 90), and its detailed route
  ended after 30 passes with 18 violations: 16 spacing markers, one at
  each lower bank macro against the upper macro's `read_data[0]` wire,
  and two shorts (run 92, run record *Top back end*, Pass 7). Pass 8
  (commit 9575854) flips the upper banks, which removed that marker: its
  detailed route ended after 31 passes with 17 violations, all in the
  inner channel of tile row 0's bank group 0 at x = 310.6 to 319.8 um and
  y = 21.3 to 34.0 um, where pass 5 also left its 47 (run 95). That
  channel spot, the top's timing at global route (-326.4 ps, from the
  fill registers' clock skew to the banks and a hold buffer on rerouted
  wire, run 94), fill, GDS and signoff's checks are next. Pass 5, below,
  is the last top with signoff figures.
- Each resume of the tile's detailed route pays a whole incremental pass
  (about an hour on 8 threads) before its repair rows, and on pass 8 the
  first three attempts stopped on DRT-1231 part-way through that pass at
  pins that the previous attempt had not met. Every pin had a preferred
  access point in the database after the router's pin access, so the
  cause is not there; it was not found.
- Pass 5 was built on the views of the tile's capped route of pass 3.
  Its global route overflowed by one or two tracks in 59 gcells at
  the south end of the spine (picture in the run record *Top back end*:
  80 to 95% of the adjusted capacity over every bank), so no repair ran before detailed routing:
  pass 5 reads -504.4 ps setup and -177.7 ps hold in the flow's final
  report (flat timing of pass 4: -1,012.5 ps and -186.4 ps), and the tiles'
  clocks were -46.4 to +87.0 ps from the top's mean at SS in pass 4. The
  top's ECO stage (`make top-eco`) repaired pass 4 to -320.3 ps and -10.8
  ps before routing and was killed for memory in its router's first pass;
  it has not run on pass 5.
- The top's grid was rebuilt in pass 5 (commit c5761c6, run record *Top
  back end*, pass 5): the channel straps now reach the rails beside the
  blocks, M8 and M9 carry 2 um straps every 6.25 um, M7 is denser over the
  tiles, and the V4, V5 and V6 arrays use the kit's wide cuts. Signoff's IR
  drop fell from 11.9% to 2.28% on VDD and from 6.15% to 2.12% on VSS,
  against 1.9%. The drop at the tiles is mostly the solver's model: it
  feeds a block's supply pin at the centre of each pin rectangle, so a
  tile's whole current enters at the middle of its M6 straps. With the
  straps cut into pieces the estimate at the tiles falls from 8.4 mV to
  0.2 mV. The VSS figure (14.8 mV) is a clock buffer at the spine's south
  end, so the grid over the top's own cells there still misses (run record
  *Top back end*, Where the drop at the tiles sits).
- The top's DRC: on pass 4 signoff's process ran out of memory on the
  grid's via markers. On pass 5 it ran to its end alone (36 minutes, 7.9
  GB) with 18 rules failing: 12,193 V6 spacing markers in the grid's V6
  arrays, whose cuts the grid now spaces at 80 nm (not rebuilt), and 2 to
  618 markers of each other rule at the tiles' unfinished route of pass 3
  and at the top's 47 router violations. The V7 cuts under the M8 straps
  break rule V7.M8.AUX.2 with any cut shape tried on a test layout; signoff
  accepts that class as a stock block's. LVS alone reached 40 GB in 17
  minutes on pass 4 and was stopped. The top's fill now puts decap cells
  first (commit 3e220a0), which cut pass 5's fill from 1,535,854 cells to
  183,374, but LVS on that refilled pass 5 rose the same way (43 GB after
  16 minutes, stopped with no memory left), so the fill is not the cause.
  The top's GDS holds eight copies of the tile's, and the tile has no run
  in which drc and lvs passed (run record *Top back end*, Pass 5
  refilled). The whole signoff run of the top has not been recorded in
  `runs/signoff.csv`.
- Four-state reset simulation, coverage, mutants and the function checks
  pass at both levels.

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
  mutants check has not run again since, so it still lists the four.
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
| `make tile-route`, `make top-route` | scan, clock tree, global and detailed routing (the tile's route takes longer than a session; `TILE_ROUTE_ITERATIONS` caps it and `ROUTE_RESUME=1` resumes it from its last database, within `ROUTE_MINUTES`) |
| `make tile-eco` | timing ECO on the routed tile and its route; `TILE_ECO=1` takes its result to fill and the final database (by default the final tile comes from the detailed route) |
| `make tile-mend` | reroutes the nets around the router's last violations with every other wire held, then checks the windows with the router's checker; `TILE_MEND=1` puts it before fill |
| `make top-eco` | timing ECO on the routed top (not in the chain to the final database yet) |
| `make flat`, `make top-checks` | flat timing of the die; scan shift through every chain, port-register skew and the SLVT share |
| `make signoff` | every level to GDS, then `signoff run`, flat timing, port-register skew, the SLVT share and the reset simulation (not yet run through) |
| `make handoff` | the GDS, abstract LEF, slow and fast Liberty, netlist, SPEF and the SDC of each mode of both levels in `build/handoff/`, from their final databases, which make builds first if they are missing (see the integration notes, Hand-off views); not yet run on final databases (`TILE_VIEWS_FROM=place TOP_VIEWS_FROM=place` writes the views and SDC from the placed ones) |
| `make model` | the cycle model that sized the wave storage |
| `make formal`, `make formal-bounded` | proofs for mutants that the benches cannot catch; the tile's wave-storage checks over the first cycles after reset |
| `make pictures`, `make tile-pictures`, `make top-pictures` | the layout pictures in `runs/`, placed and routed |
| `make top-route TOP_ROUTE_ITERATIONS=30` | the top's detailed route with 30 passes after the first, as pass 8 ran; give the later top targets the same value, since it is part of the route's checksum |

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
