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

![Top level after placement: eight tiles (blue), the bank spine (orange, red edge = pins), list macros (green), the top's own cells (grey) and pins (red)](runs/top_placement.png)

**Status: not signed off.** The RTL passes its testbench and its mutant and
coverage checks at both levels, and both levels are placed on their designed
floorplans. Placed timing still misses, and nothing is routed yet. The
figures below come from the commits and runs named in each row; the run
records are in `runs/`.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Fill rate, eight materials | 32.0 pixels a clock | 32.000 | bench `+test=workload`, commit 8086d7c |
| Fill rate, uneven screen tile | 32.0 pixels a clock | 32.000 | bench `+test=uneven`, commit 8086d7c |
| Power virus, L2 beat every cycle | 20,000 cycles | every cycle | bench `+test=virus`, commit 8086d7c |
| Testbench | every run passes | 10 of 10 runs (14 of 14 items) | `signoff run --only lock,design,bench`, both levels, commit c4d199a |
| Mutants | 26 of 30, 14 of 20 control | top 29 of 30 and 18 of 20; tile 27 of 30 and 19 of 20 | `signoff run --only mutants` at both levels, bench of commit c4d199a |
| Coverage | 90% lines and branches | pass at both levels, nothing uncovered | `signoff run --only mutants,coverage`, commit 8086d7c |
| Tile cells | about 25,000 (ceiling 50,000) | 66,582 synthesized | tile synthesis, commit 8086d7c (miss, see below) |
| Top cells | about 14,000 (ceiling 28,000) | about 15,500 | top synthesis, commit 8086d7c |
| Tile setup at placement, SS | WNS at least -42 ps | +50.7 ps, TNS 0 | `make tile-place`, commit e1a8b91 |
| Top setup at placement, SS | WNS at least -42 ps | -84.8 ps (L2 ready only); bank paths +60.4 ps and better | `make top-place`, commit 9e61863 (miss) |
| Tile shape | near-square, 54% start | 208.224 x 93.6 um, 54.0% | `make tile-floorplan`, commit 8086d7c (aspect miss) |
| Channels | at most 10 um | 9.936 um | `make top-floorplan`, commit 1c4791a |
| Setup and hold, every mode and corner, routed | no violation | not run | |
| Static IR drop | tile 0.5%, top 1.9% | not run | |
| SLVT share | at most 28% of cells | 0% at synthesis | tile synthesis, commit 8086d7c |
| DRC, LVS | clean | not run | |
| Landing checks | `make ci` passes | pass in 11 min 53 s on a clean clone with an empty home | `.ci/run`, commit fbca656 |

## Open items

- The tile is 66,582 cells against an estimate of 25,000. Three materials a
  pass and a pool of twelve wave buffers are what keep the fill rate (see
  `runs/sizing.rst`); the storage alone is 13,900 flip-flops.
- Because the tile height is fixed at 93.6 um by the bank group beside it,
  the tile is 2.2 times as wide as tall, against the near-square target.
- Placed timing meets at the tile and misses at the top's own logic. The
  causes and fixes are in `runs/first_placement.rst` and
  `runs/top_placement.rst`.
- The back end is scripted but not through: the tile's scan (16 chains of
  976 and 977, shift simulation passing), clock tree and global route (no
  overflow, setup -161.8 ps, hold -59.1 ps) ran, and its detailed route had
  not converged when it was stopped (`runs/tile_backend.rst`). The top's
  scan ran and its clock tree waits for the routed tile's views
  (`runs/top_backend.rst`). No GDS, hand-off view, power, IR drop, flat
  timing or whole `signoff run` exists yet.
- Surviving mutants: the list macro written on every access and the list
  enable stuck at 1 (equivalent: only the word of the slot being released
  can be overwritten, and it is refilled before it is read), a wave-buffer
  clock gate's clock inverted (zero-delay simulation writes the same data
  half a cycle early), the twelfth entry of the closing-order queue (never
  used: the dispatch select keeps a buffer until its fourth beat leaves), and
  two over-reservations in the issue rule, which move throughput by less
  than the layouts already vary (60 to 81 cycles a screen tile on the uneven
  layout with a backlog). No test separates the last two.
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
| `make ci` | the landing checks: testbench and mutants at both levels, the tile flow through placement with its floorplan check, and `signoff run --early` on both levels |
| `make tile-place`, `make top-place` | one level through placement; every stage reruns only when the content of its inputs changes |
| `make tile-route`, `make top-route` | scan, clock tree and routing (scripted; not yet converged, see `runs/tile_backend.rst`) |
| `make signoff` | every level to GDS, then `signoff run` and the project's own checks (not yet run through) |
| `make model` | the cycle model that sized the wave storage |
| `make pictures` | the layout pictures in `runs/` |

The test command is `make ci`, which `.ci/run` calls. Set `THREADS` to pin
the thread count of the flow (4 by default).

## Documents

- `doc/spec.rst`: the specification (function, pipeline, sizing, clocks and resets)
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/physical.rst`: floorplan, pins, power grid, clocks and budgets
- `doc/integration.rst`: what the block expects from the chip around it
- `doc/design_review.rst`: review findings and the test or run for each
- `runs/runs.rst`: the table of runs and their records
