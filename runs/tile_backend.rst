Tile back end
=============

Each pass ran ``make -f flow/tile.mk`` from synthesis or placement with the
thread count pinned (8 to 14). Figures are setup at the slow corner with 5%
OCV, hold at the worse of the two corners, and utilization of the core by
cells and taps.

Pass 1: 208.224 um tile at 54% (commit fbca656)
-----------------------------------------------

Scan stitched 18,724 flip-flops into 16 chains of 1,170 and 1,171, and the
project's shift simulation passed on every chain. The clock tree and its
repair took the tile from 54.5% to 72.0%::

  cts: 99 clock gates split into 816, at most 32 registers each
  cts: 3244 clock buffers
  cts: done, 74561 cells, utilisation 72.0%, insertion 417.8 ps slow and 227.7 ps fast,
       setup WNS -48.4 ps, TNS -1478.7 ps, hold WNS -24.0 ps

Global routing ended without overflow at 63% of M2 and 62% of M3, with
routing usage near 100% over most of the core. Detailed routing ran its first
pass for 67 minutes on 8 threads and 25.6 GB, and left::

  [INFO DRT-0199]   Number of violations = 72516.
  eolKeepOut on M2: 25338, Short on M2: 5965, Metal Spacing on M3: 5791

That many after the first pass would take several hours to clear, so the
pass was stopped. The cause is density. Scan flops (+1,365 um2), 3,244 clock
buffers and 2,179 hold buffers add a third to the placed area, so 54% at the
start ends at 72%, and the router then finds too few free M2 tracks for pin
access. DRT also warned of nets with up to 227 pins.

Pass 2: 254.448 um tile at 44%
------------------------------

The starting utilization went to 44%, chosen so that the same growth ends
near 58%, and repair got a fanout limit of 24 in the flow (not in the
constraints). With the placer's density at a fixed 0.64 the logic stayed
packed in the middle of the tile and the congestion map looked as before.
The density was then taken from the padded utilization (0.558), and clock
nets were routed on M4 to M6 only, near the M5 wire model that the tree is
built with.

That placement cost timing. The clock-gate enables of the dispatch port and
skid registers came from ``disp_ready`` and missed by 177 ps at global route,
because a gate's clock runs about 180 ps ahead of its registers::

  groute: done, 78479 cells, overflow 0, setup WNS -176.6 ps, TNS -32800.7 ps, hold WNS -56.2 ps

The first pass of detailed routing on that database took 50 minutes on 10
threads and 28.4 GB and left 51,992 violations, of which 21,180 were
end-of-line keep-outs on M2. The run was stopped once the RTL changed.

Pass 3: dispatch registers loaded by enable
-------------------------------------------

The dispatch skid and port registers now load through an enable in their
data path. At the clock tree the worst path is ``disp_ready`` into those 600
registers (-50.0 ps), and hold repair stops at the bank capture registers
(RSZ-0064), which are clocked up to 80 ps after the tile's mean arrival. The
flow then puts the kit's delay cells in front of each data pin that still
misses (``flow/tile/hold.tcl``, 530 cells)::

  cts: done, 78184 cells, utilisation 59.1%, insertion 445.5 ps slow and 247.5 ps fast,
       setup WNS -50.0 ps, TNS -42552.2 ps, hold WNS -29.7 ps
  groute: done, 80125 cells, overflow 0, setup WNS -518.1 ps, TNS -309485.9 ps, hold WNS -44.5 ps

The worst setup paths at global route end at the split clock gates of the
wave buffers. Their enable nets run about 200 um from the recompaction
control to gate copies that the spread placement left at the far end of the
tile, and one such net carries 64.8 fF with a 1,042 ps slew after the second
global route.

Detailed routing now stops after the router's first pass
(``TILE_ROUTE_ITERATIONS`` = 0); a cap of one still ran the second pass,
which was a fifth done after 15 minutes. On 12 threads the first pass took
48.9 minutes with a peak of 32.5 GB, and the routed tile keeps::

  [INFO DRT-0199]   Number of violations = 52445.
  eolKeepOut on M2: 21339, Recheck on M2: 4285, EOL on M2: 3516, Short on M2: 2501

Two routing runs side by side on this machine ran out of memory (exit 137),
so the tile routes alone. The fill step then stopped on the first run of
the finish stage (DPL-0050, no fill for the LVT implant) and now fills with
both flavours. The finish stage extracts the routed wires and reports the
slow corner alone, which is far better than the global route's estimate::

  finish: done, 77749 cells (13876.8 um2), 2376 taps, 332796 fill, die 24058.9 um2,
          setup WNS -79.4 ps, TNS -28422.8 ps, hold WNS -2.9 ps (slow corner)
  gds: done, build/csl_tile/final.gds, 131 cells, 0 without layout

The GDS was streamed with KLayout's warning that the DEF's 1,000 units per
micron differ from the technology LEF's database units; the layout has not
been read back or checked by DRC or LVS. The fast-corner hold, the views
from this tile and its ``signoff run`` have not been run.

Pass 3 routed further, and its first signoff timing and IR runs
----------------------------------------------------------------

The pass 3 database was routed again from its global route with the router's
own limit of 64 passes, on 10 threads. The second pass took 85.5 minutes and
a peak of 35.1 GB and left 14,668 violations::

  [INFO DRT-0199]   Number of violations = 52445.   (pass 0, 50.3 min)
  [INFO DRT-0199]   Number of violations = 14668.   (pass 1, 85.5 min)

The run was stopped in the third pass to free the memory, since the passes
that rip up every net take 50 to 90 minutes each and a full route would not
end inside the working window. A full route of the tile needs the machine to
itself for about five hours.

``signoff run signoff/csl_tile.toml --only timing`` and ``--only layout`` read
the capped route (first pass only, 52,445 violations), so their wire delays
are not those of a clean route. They found these faults, which are in the
flow and not in the routing:

- The split clock-gate copies had been hung on the scan-enable buffers while
  case analysis held ``scan_en``, so repair never saw those nets: 968 SE
  pins at 3.6 ns slew and 12 enable buffers at up to 231 fF against 92 fF.
- Port-register skew: 2 of 1,790 port registers over the 41.7 ps bound (an
  L1 slice register 56.6 ps after the mean at SS). Clock-pin slew at TT: 28
  of 18,724 pins over 60 ps (131.9 ps).
- Static drop 3.04% on VDD and 2.94% on VSS against the tile's 0.5%, at
  33.2 mW. The drop was worst in the outer 4 um of rows, under the L1 slice
  registers and the port buffers, which lie beyond the last M6 strap, and
  midway between M5 straps, which were 18.5 um apart. The power in those
  rows is 4.3 times the tile's average, and up to 8.9 W/mm2 in 5 x 2.7 um
  windows against 1.43 W/mm2 on average.

::

  fail drop/VDD: 3.0366 % (at most 0.5), 21.3 mV at clkload270 (204.579, 2.43)
  fail drop/VSS: 2.9353 % (at most 0.5), 20.5 mV at output1569 (111.645, 91.8)
  fail setup/func/SS: -0.44873 ns, 5544 of 38222 endpoints miss
  fail hold/func/FF: -0.031919 ns, 282 of 38222 endpoints miss

The whole ``signoff run signoff/csl_tile.toml --record`` was then run on the
same database with the RTL of commit 635ce36. Its verdict is SIGNOFF OPEN:
19 checks pass, among them the bench, coverage, mutants, gate simulation,
equivalence, structure, crossings, power, grid and sdc, and the seven that
fail are each listed in ``signoff/pending``. DRC found 341 violations of
13 rules in the GDS and LVS traced 2,024 shorts, both from the unfinished
route. Its gate simulation had first failed all 20 runs at time 0, where the
bank groups' assertion saw a read request and a fill enable from all-ones
registers before reset; the assertion now waits for the end of reset.
The run's figures are in ``runs/signoff.csv``::

  SIGNOFF OPEN csl_tile (not signed off): 19 passed; open: routing, ir, drc, lvs, slack, clocks, electrical

The project's own scripts on the same database::

  scan_shift_sim: 16 passed, 0 failed        (final.v, 18,724 scan flops)
  check_vt: PASS csl_tile SLVT share 0.0% of cells, limit 28%
  check_vt: utilisation 60.0% (13876.8 um2 of cells and 69.3 um2 of taps in 23260.3 um2)

Pass 4: scan chains by clock leaf, scan enable repaired
-------------------------------------------------------

After the tree, each chain was restitched so that registers on one leaf net
follow each other, to spare the hold delay cells that most shift links
needed. Links across leaves fell from 16,458 to 9,616 and the delay cells on
SI pins after the tree from 3,469 to 1,714. The chains' own wire, however,
grew from 27 mm to 110 mm (642 links over 20 um), and the global route's
wire from 1,031,674 to 1,221,733 um, with M4 at 73% and M2 at 72%. That
costs more routing than the delay cells saved, so the restitch was taken out
again. The scan enable is now repaired with ``scan_en`` free right after the
gates are split, which leaves no slew or capacitance violation in shift mode
after the tree (1,019 before)::

  cts: done, 76497 cells, utilisation 58.3%, insertion 463.1 ps slow and 256.8 ps fast,
       setup WNS -56.4 ps, TNS -43869.7 ps, hold WNS -24.5 ps
  groute: done, 78643 cells, overflow 0, setup WNS -418.6 ps, TNS -384318.9 ps, hold WNS -48.8 ps

Grouping the registers of one leaf only inside windows of 8, 16 or 32
registers of the location order was tried on the pass 5 tree without
changing the database: it cut the links across leaves by 8%, 14% and 22%
for 6%, 21% and 71% more chain wire, so the chains stay in location order.

Placement in routability mode changed nothing: the placer's own congestion
estimate (0.51) stayed under its target, and no cell was inflated.

Pass 5: grid for the measured power density
-------------------------------------------

The grid is now sized for 9 W/mm2 everywhere, and the M6 straps are fitted
to the core's height so that the first and last pairs lie over the outer
rows. To check a grid before the tile is rebuilt, the straps of the pass 3
database were replaced by a new grid and ``signoff run --only power,ir``
was run on it (the signal wires stayed as routed):

============================  ===========  ===========  ============
Grid                          VDD drop     VSS drop     Estimate
============================  ===========  ===========  ============
M5 18.528 um, M6 8.064 um     3.04%        2.94%        3.13 mV
M5 6.912 um, M6 4.736 um      0.534%       0.534%       1.67 mV
M5 5.760 um, M6 4.736 um      0.389%       0.428%       1.31 mV
============================  ===========  ===========  ============

The second trial also kept the old grid's pin shapes, which no strap fed
any more. Signoff's drop was 2.2 times the script's estimate on that grid,
so the estimate is now held to 40% of the tile's share, which gives the
third grid (commit 56f52a0)::

  pass drop/VDD: 0.389 % (at most 0.5), 2.72 mV at place16110 (162.675, 2.43)
  pass drop/VSS: 0.42786 % (at most 0.5), 2.99 mV at u_l1_slice.slice_out[365]$_DFF_P_ (180.063, 2.7)

These trials rest on the pass 3 cells and wires with a grid put in after
routing. The tile was then rebuilt with this grid (placement and the clock
tree are unchanged by it) and taken to global route, which ends without
overflow. The denser stacks and straps raised the routing use after repair
to 69% on M3 and 65% on M4 (64% and 62% with the old grid), and the
flow's setup estimate after repair fell to -2,178 ps, on a buffer net of
127 fF that the second global route had detoured (about 2 ns of wire)::

  cts: done, 78509 cells, utilisation 59.2%, insertion 463.1 ps slow and 256.8 ps fast,
       setup WNS -59.9 ps, TNS -51081.1 ps, hold WNS -23.3 ps
  groute: done, 80482 cells, overflow 0, setup WNS -2178.0 ps, TNS -2117963.7 ps, hold WNS -73.8 ps

The first pass of the detailed router on this database was started on 6
threads beside the top's route and stopped at 70% of the pass, with 27,934
violations against 23,627 at 60% and 34,227 at 80% in pass 3, when memory
on the machine ran short (28.3 GB resident). The tile with this grid has not
been routed further or checked by signoff.

Pass 6: cell padding, and the causes of the setup misses
--------------------------------------------------------

The router's violations in pass 3 are spread evenly over the tile (100 to
300 in every 10 x 10 um window), and 21,339 of the 52,445 are end-of-line
keep-outs on M2 between pins of abutting cells. Every stage that legalises
now keeps a free site on each side of every cell
(``set_placement_padding``). The global placer already padded cells by one
site; the legaliser did not. Pass 6 is pass 5 with that change, from
placement on::

  cts: done, 78544 cells, utilisation 59.2%, insertion 437.5 ps slow and 244.6 ps fast,
       setup WNS -44.7 ps, TNS -28288.2 ps, hold WNS -29.4 ps
  groute: done, 80332 cells, overflow 0, setup WNS -485.6 ps, TNS -679908.7 ps, hold WNS -104.6 ps

Routing use after repair is 67.8% on M2, 67.7% on M3 and 65.2% on M4, close
to pass 5. Whether the padding helps the detailed router has not been
measured: a first router pass on this database was stopped at 20% of the
pass, before it reported a violation count that could be compared, to
leave the machine to the top's signoff runs.

The flow's final report of pass 3 (-79.4 ps) was wrong. Its SPEF read back
into a fresh session gives -448.7 ps on the same path as signoff, so the
finish stage now reports from the SPEF that it writes, and the ECO stages
time from a written SPEF too. Signoff's 5,554 failing endpoints of pass 3
fall into a few groups:

=========================================================  =========  ==========
Paths (pass 3, signoff, slow corner)                       Endpoints  Worst
=========================================================  =========  ==========
``u_recompact.owner`` to the wave buffer entries           3,483      -340.8 ps
``id_data`` ports to ``u_footprint.footprint_data``        505        -138.9 ps
``disp_ready`` to the dispatch skid and data registers     445        -44.6 ps
``u_match`` to ``u_quad_former.former_data``               330        -58.1 ps
``u_dispatch.position`` to ``u_dispatch.stage_data``       171        -439.4 ps
clock gate enables of the wave buffer positions            166        -448.7 ps
=========================================================  =========  ==========

Each ``owner`` bit selects the data of one wave buffer for every entry flop
of that buffer (1,112 flops in buffer 2), through four levels of buffers.
The 139 flops of one wave buffer position are spread over the whole tile,
so the split gate copies of a position (eight of them for buffer 5,
position 7) stand from x = 21 um to x = 214 um, and so does their enable
net. On the worst path one 58 fF segment of that net takes 407 ps, and the
gate copy is clocked 198 ps before the launching flop. Both point at the
same cause: the wave buffer flops are not placed by buffer. Placing each
buffer's flops together, as a register file is, would shorten the ``owner``
trees and the enable nets at once; it has not been tried.

Pass 7: resistance-aware global routing
---------------------------------------

The placement estimate of pass 6 gave the worst paths positive slack
(``owner`` to the entries +22.4 ps, the clock-gate enable +57.9 ps, the
dispatch position to ``stage_data`` +47.0 ps) and global routing took them
to -300 to -500 ps. On the routed pass 3 the worst enable net ran 318 um,
135 um of it on M2 and M3, whose wires the platform gives 46 and 36 ohm/um
against 12 on M6; its last buffer (BUFx12, 32 fF) took 407 ps. The global
router had placed long nets on the lowest layers with room.

Two trials started from the clock-tree database of pass 6:

=====================================================  ===========  ===================
Trial (pass 6 cells)                                   First route  After design repair
=====================================================  ===========  ===================
repairs each followed by an incremental route          -505.4 ps    -310.1 ps
as above, router weighing layer resistance             -62.4 ps     (stopped)
=====================================================  ===========  ===================

In pass 6 itself, setup repair had reached -57.0 ps on the first route's
wires, and the full route that followed the hold repair read -485.6 ps on
its new routes. The flow now routes with ``-resistance_aware`` and follows
each repair with an incremental route of what it changed, legalised,
instead of one full route at the end.

Pass 7 is the tile of the RTL of commit e747b82 (its netlist differs from
pass 6 in names only) with the flow of pass 6 to the clock tree::

  cts: done, 78212 cells, utilisation 59.0%, insertion 438.6 ps slow and 245.1 ps fast,
       setup WNS -30.4 ps, TNS -7286.9 ps, hold WNS -27.7 ps
  groute: first route, setup WNS -43.7 ps, TNS -23065.0 ps, hold WNS -19.9 ps
  groute: after design repair, setup WNS -59.4 ps, TNS -27415.9 ps, hold WNS -32.4 ps

Its first setup repair on the incrementally kept routes (2,213 endpoints)
had not finished after 2 hours 7 minutes and was stopped; on pass 6 the
same repair without incremental routes took 35 minutes. With an incremental
route after the design repair, the hold repair that followed had not ended
after 70 minutes either, and was stopped. The stage now repairs design
rules and hold on the first route's wires and routes the changed nets once
at the end; setup is left to the ECO on the routed tile. That run (in a
copy of the tree with the same inputs, its database then placed in the
build folder; ``make`` rebuilds it)::

  groute: overflow 0 after hold repair
  groute: done, 79107 cells, overflow 0, setup WNS -194.9 ps, TNS -99417.6 ps, hold WNS -48.0 ps

Against pass 6 (-485.6 ps, -679.9 ns, -104.6 ps) setup TNS fell by 85%.
The worst path is now an ``id_data`` input to the footprint register
through two hold delay cells, one from the clock-tree stage and one that
the hold mending added on the first route's estimate (HB4xp67, 132 ps).

.. image:: tile_groute_congestion.png

The picture is the router's usage map of pass 7 from ``make tile-groute``
(``flow/tile/congestion.tcl``, which routes the database once more without
timing, so without the resistance weighting), reduced to 800 pixels with
ImageMagick (``convert -resize 800x -strip -colors 96``). Against capacity
after the layer adjustments, most gcells of the tile's middle stand at 70
to 90%, hotter along the horizontal centre line.

Pass 7: detailed route, and the ECO tried before it
----------------------------------------------------

The detailed route of pass 7 (``make tile-route THREADS=14``) took 56.8
minutes for the router's first pass, with a peak of 34.6 GB, and left
82,656 violations (pass 3: 52,445 in 48.9 minutes on 10 threads)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0   1754      0   3206      0   1769      0
  EOL                  0   2435      0    336      0   1678      0    733      0    104
  Metal Spacing      824    670      0   2686      0   3871      0   4184      0   1931
  Recheck             13   3819      0   3118      0   2558      0   1595      0    397
  Short                0   1085     22    455    112   2435    440   3325    231   2496
  eolKeepOut           0  19236      0   1211      0   9027      0   4317      0    582

With the router weighing resistance, the global route moved wire from M2
(87,672 um against 138,405 um in pass 3) to M4 to M6, and the violations
moved with it: M4 to M6 and the cuts between them hold 44,880 of them, against 10,123
in pass 3. Those layers also carry the grid's M5 straps, its M6 supply
pins and the via stacks between them. The second pass had reached 10% in
12 minutes, which put the whole route well past a working session, and the
run could not be resumed once stopped. It was stopped, and the route stage
now writes the database after each pass of the router
(``set_debug_level DRT snapshot 1``, ``detailed_route_debug
-snapshot_dir``); with ``ROUTE_RESUME=1`` it starts from the newest of
those, if they come from the same global route, and the router then routes incrementally (its first three passes
route only what is open, the later ones repair violations).

The route was started again at once with the snapshots. Its first pass
came out as before (82,656 violations in 57 minutes), and its second took
91.4 minutes, with a peak of 39.2 GB, and left 23,435 (pass 3: 14,668)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0    661      0    773      0    269      0
  EOL                  0   1057      0    168      0    674      0    290      0     45
  Metal Spacing      523    363      0   1666      0   1132      0    861      0    380
  Recheck              3    697      0    437      0     44      0      0      0      0
  Short                0    663     13    265     10    603     23    391     12     81
  eolKeepOut           0   5649      0    678      0   3303      0   1503      0    195

Its third pass was killed by the kernel's out-of-memory killer (exit 137)
after 16 minutes, when the landing checks were started beside it with
8 GB of the machine left. The snapshot of the second pass was kept, and
the route was resumed from it (``make tile-route THREADS=14
ROUTE_RESUME=1``). With routes present the router works incrementally, so
its first pass rechecked every worker without ripping up: 48.0 minutes,
37.3 GB, 25,832 violations counted, against the 23,435 the second pass had
left. Its passes from the fourth on repair only around violations. The
resumed route was stopped at the session's landing in its second pass.

The routed ECO was tried first at one thread, on pass 7's global route (the
route read back from its guides, from which the tool estimates no
parasitics, so its slacks differ from the stage's report) and, up to its
reroute, on the capped route of pass 3 with extracted wires. On pass 7,
setup repair crashed in its buffer-removal move::

  Signal 11 received
   3# rsz::Resizer::stitchTrees(...)
   4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   6# rsz::UnbufferMove::doMove(rsz::Path const*, float)

The ECO and the top's setup repair now leave buffer removal out. Hold
mending after setup repair cost setup again, so the ECO follows it with a
second setup repair restricted to threshold swaps, sizing and pin swaps,
which leave wires in place. On pass 3 that second repair broke hold that
the mending had fixed, so the ECO mends hold once more after it, where
setup allows:

=====================================================  ===========  ===========  ===========
Trial step                                             Setup WNS    Setup TNS    Hold WNS
=====================================================  ===========  ===========  ===========
pass 7 global route, start                             -123.7 ps    -21.4 ns     -16.0 ps
setup repair (383 threshold swaps, 10 upsized), 18 s   0.0 ps       0            -17.7 ps
hold repair (no cell) and mending (94 delay cells)     -43.6 ps     -0.8 ns      +0.1 ps
second setup repair (23 threshold swaps)               0.0 ps       0            +0.1 ps
pass 3 capped route, extracted, start                  -448.7 ps    -304.5 ns    -31.9 ps
design rule repair (100 buffers)                       -448.7 ps    -185.8 ns    -31.9 ps
setup repair                                           -302.5 ps    -20.2 ns     -47.5 ps
hold repair and mending (1,079 and 541 cells)          -302.5 ps    -40.6 ns     -16.4 ps
second setup repair                                    -302.5 ps    -17.0 ns     -62.8 ps
second hold mending (524 cells)                        -302.5 ps    -45.1 ns     -16.9 ps
=====================================================  ===========  ===========  ===========

The trial on pass 7 repaired setup without the ECO's 5 ps margin. The
pass 3 trial ran the ECO script itself and changed 4,906 cells and 8,750
nets; its reroute was not run. Pass 3's wires are not clean, and its worst paths are the ones that
pass 7 shortened, so only pass 7's routed database can tell how far the
ECO gets.

Pass 7: the route resumed by steps
----------------------------------

The router keeps no violation markers in the database. On a database that
has routes, its own schedule runs its first three passes in incremental
mode, and each of them rechecks every worker: the resume of the last
session spent 48 minutes on the first of them and would have spent as long
on each of the next two before its first repair pass. When it resumes, the
route stage now steps the router from ``flow/tile/route_resume.tcl``
(``detailed_route -single_step_dr``, then ``drt::step_dr`` for each pass
and ``drt::step_end``): one incremental pass counts the violations, and the
repair passes follow the router's own schedule (rows 3 to 64 of OpenROAD's
FlexDR strategy table) from the row where the last run stopped.
``ROUTE_MINUTES`` bounds the run. A pass is not begun when the pass before
it, taken again, would overrun the bound; the route then goes to
``route_snapshots/drt_step.odb`` with the next row in ``drt_step.next``,
and the stage stops without an ``8_route.odb``.

Resumed from the snapshot of the last session (``make tile-route
THREADS=14 ROUTE_RESUME=1 ROUTE_MINUTES=270``, commit f11d027), with a peak
of 42.1 GB in row 3 and 33 to 39 GB after it::

  route: incremental check, 25832 violations after 44.8 min
  route: row 3, 3678 violations after 73.2 min
  route: row 4, 1897 violations after 42.1 min
  route: row 5, 1235 violations after 29.7 min
  route: row 6, 878 violations after 21.4 min
  route: row 7, 594 violations after 19.5 min
  route: row 8, 398 violations after 19.3 min
  route: row 9, 339 violations after 18.7 min
  route: stopped at the time bound with 339 violations; resume from row 10 with ROUTE_RESUME=1

Violations by layer after row 9 (none left on M1)::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0     23      0      9      0      2      0
  EOL                  1      0      2      0     11      0      1      0      1
  Metal Spacing       22      0     53      0     43      0     22      0     10
  Short               17      1     19      0     15      0      3      0      0
  eolKeepOut           6      0     15      0     51      0      9      0      3

Row 3 took 86% of the violations away, rows 4 to 8 took 29 to 48% each,
and row 9 took 15% (398 to 339); the passes shortened from 73 to 19
minutes. From row 10 the schedule raises the cost of each violation. The
stage stopped at its bound after row 9 (``== 8_route took 16186 s``) and
wrote ``drt_step.odb`` with row 10 as the next; the incremental pass of
the next resume counts its violations again. The route held 896,133 um of
wire.

That next resume (``ROUTE_MINUTES=48``, the same commit, the machine
otherwise idle) stopped after 23 minutes, half-way through its incremental
pass, on an error of the router::

  Completing 30% with 1472 violations.
  [ERROR DRT-1231] Pin u_recompact.g_buffer\[2\].g_position\[5\].entry\[21\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_recompact.g_buffer\[7\].g_position\[4\].entry\[53\]$_DFF_P_/SE does not have access point
  Error: route.tcl, 57 DRT-1231

Both pins are scan enables of wave-buffer flip-flops, on nets that the
repair rows had routed; read back from ``drt_step.odb``, the router found
no way into them. ``drt_step.odb`` was left as it was (the stage writes it
only at the bound). The kit's notes give the cure seen on an ECO: destroy
the wires of the nets named and route again. The resume does not do that
yet, so the route cannot go on from ``drt_step.odb`` until it does. The
incremental pass itself counted 1,472 violations in its first 30% of
workers, against the 339 left by row 9, and took about as long per worker
as the one at 25,832 (10% in 4.8 minutes both times).

Pass 7: the route resumed past pins without access points
----------------------------------------------------------

The resume now meets DRT-1231 in two ways (commits fd15b30 and 4640dc9).
A repair row that stops on such a pin goes on with the next row in the
same run, since the router keeps the state of its last whole batch. The
incremental pass cannot be cut short, so it writes its route to
``drt_step.odb`` and stops, and ``flow/tile/route_stage.sh`` lists the
pins in ``drt_noaccess.txt`` and runs the stage again, whose resume first
destroys the wires of those pins' nets. The two pins of the last resume
were listed by hand for the first run.

The first run (``make tile-route THREADS=14 ROUTE_RESUME=1
ROUTE_MINUTES=265``, commit fd15b30) routed past both pins and then met a
third in row 11, before the in-row handling existed::

  route: wires of net18574 destroyed for a pin without access
  route: wires of net18717 destroyed for a pin without access
  route: incremental check, 3223 violations after 43.4 min
  route: row 10, 552 violations after 49.3 min
  [ERROR DRT-1231] Pin u_recompact.g_buffer\[6\].g_position\[0\].entry\[80\]$_DFF_P_/SE does not have access point
  route_stage: attempt 1 stopped on DRT-1231 at 1 pins, listed in build/csl_tile/route_snapshots/drt_noaccess.txt

Its second attempt was stopped five minutes into its incremental pass, and
the stage was run again at commit 4640dc9 (``ROUTE_MINUTES=160``), with a
peak of 40.2 GB::

  route: wires of net18574 destroyed for a pin without access
  route: wires of net18998 destroyed for a pin without access
  route: wires of net18717 destroyed for a pin without access
  route: incremental check, 2351 violations after 42.5 min
  route: row 11, 432 violations after 47.4 min
  route: row 12, 189 violations after 17.3 min
  route: row 13, 91 violations after 14.4 min
  route: row 14, 32 violations after 31.9 min
  route: stopped at the time bound with 32 violations; resume from row 15 with ROUTE_RESUME=1

No pin stopped a row of this run. Violations left after row 14, with
896 to 897 mm of wire throughout::

  Viol/Layer          M2     M3     V3     M4     V4     M6
  CutSpcTbl            0      0      3      0      1      0
  EOL                  0      0      0      2      0      0
  Metal Spacing        4      6      0      7      0      1
  Short                0      2      0      0      0      0
  eolKeepOut           0      0      0      6      0      0

Every incremental pass on a database read back from a snapshot adds about
2,000 metal-spacing violations on M1 and M2, where the route had none
before it was written (after row 9: 339 in the router, 3,223 counted after
the read, 722 of them on M1 and 2,174 on M2; after row 11's partial pass:
2,351, 458 and 1,530). The next row clears them, in about 48 minutes. A
resume therefore spends about an hour and a half before it gains, and the
cause in the written or the read database has not been found.

Pass 7: the ECO's repairs on the route after row 9
---------------------------------------------------

The ECO's repairs (``flow/tile/eco.tcl`` up to its reroute) ran at eight
threads on a copy of ``drt_step.odb`` placed as ``8_route.odb`` in a copy
of the tree at commit f11d027, on the wires extracted from it (6.5
minutes, 3.5 GB); its route was not run. A second trial also kept the
first mending's delay cells out of the second setup repair
(``set_dont_touch``):

=====================================================  ===========  ===========  ===========
Step                                                   Setup WNS    Setup TNS    Hold WNS
=====================================================  ===========  ===========  ===========
routed, extracted                                      -183.7 ps    -257.2 ns    -37.4 ps
design rule repair                                     -183.7 ps    -204.7 ns    -37.4 ps
setup repair                                           -28.0 ps     -5.0 ns      -52.0 ps
hold repair and mending (428 delay cells)              -105.7 ps    -22.2 ns     -13.2 ps
second setup repair                                    -28.0 ps     -1.9 ns      -52.0 ps
second setup repair, mending cells kept                -87.0 ps     -5.9 ns      -52.0 ps
second mending (second trial, 296 delay cells)         -105.8 ps    -23.4 ns     -10.3 ps
=====================================================  ===========  ===========  ===========

Setup repair alone takes the routed tile to -28.0 ps; the worst path left
is ``disp_ready`` to the dispatch skid register, whose 410 ps input
budget leaves the tile 316 ps. Hold and setup then trade on one group of
paths, the ``id_data`` inputs to the footprint register: the mending puts
an HB4xp67 (103 to 108 ps at the slow corner, against the 72 ps that the
mending's setup guard assumes) on each, the second setup repair brings
the hold miss back to -52.0 ps with or without those cells kept, and the
second mending then adds a second delay cell to paths that had one
(``id_data[450]``: two HB4xp67, -105.8 ps). Which cells the second setup
repair changed on the hold paths was not traced. The footprint
register's clock arrives 62 ps before the tile's mean at the slow corner
and 43 ps after it at the fast corner (405.7 ps against 467.7 ps, and
263.2 ps against 220.5 ps), so its branch of the tree squeezes the
``id_data`` window from both sides. The ECO's mending guard now takes
each delay cell's slower edge at the slow corner (HB4xp67 at 100 ps,
commit 1efb548), and the ECO has not run with it. The register's clock
balance across the corners is not changed.

Pass 7: the global route after hold repair, full or incremental
----------------------------------------------------------------

After the hold repair the stage legalises and routes again only what
changed. On pass 7 that was more than it looked: 98 design-rule buffers
and 273 hold delay cells went in, legalisation moved neighbours by 5,610
um in all (at most 19.8 um), and the incremental route rerouted 37,328 of
the 76,712 nets. Rerouted one at a time with the resistance weighting,
they went to M5 and M6, and the first route's layer balance was lost. The
detailed router's violations then sat on those layers (44,880 of 82,656
after its first pass on M4 to M6 and their cuts).

Two trials ran the stage again in a copy of the tree, at one thread, from
the build's clock-tree database, with one change each. The figures are the
stage's own report at the slow corner and the router's usage of each
layer's adjusted capacity:

=====================================================  =========  =========  ========  =====  =====  =====  =====  =====
Route after the hold repair                            Setup WNS  Setup TNS  Hold WNS  M2     M3     M4     M5     M6
=====================================================  =========  =========  ========  =====  =====  =====  =====  =====
incremental, resistance-aware (the stage, pass 7)      -194.9 ps  -99.4 ns   -48.0 ps  33.1%  33.1%  56.6%  74.8%  90.7%
incremental, without the resistance weighting          -757.1 ps  -594.1 ns  -68.8 ps  71.3%  70.1%  65.4%  38.8%  42.8%
full route, resistance-aware, 50 congestion passes     -164.8 ps  -62.0 ns   -23.0 ps  62.4%  60.3%  58.7%  49.5%  64.1%
(first route, before any repair, for comparison)       -43.7 ps   -23.1 ns   -19.9 ps  61.4%  59.7%  57.4%  45.1%  57.8%
=====================================================  =========  =========  ========  =====  =====  =====  =====  =====

Without the weighting the long nets fell back to M2 and M3 and setup went
to -757 ps. A full route after the repair kept the first route's layer
balance (M6 at 64% instead of 91%) and gave the best timing of the three,
for 2.6% more wire (1,135,275 um against 1,106,259 um). It is not in the
flow: the detailed route of pass 7 rests on the present global route, and
a change to the stage starts that route again. The full route is the
change for the tile's next rebuild.

Pass 7: the ECO through its route
---------------------------------

The route stopped at 32 violations after row 14 was handed to the ECO
rather than resumed, because every resume first pays an incremental pass
of about 45 minutes that adds some 2,000 M1 and M2 spacing violations, and
the ECO's own route pays the same pass. ``make tile-route
TILE_ROUTE_ITERATIONS=14 ROUTE_RESUME=1`` writes ``drt_step.odb``, whose
next row is 15, as ``8_route.odb`` without a pass of the router (34 s). The
ECO is now two stages: ``9_eco_cells`` (``flow/tile/eco.tcl``) repairs
timing on the extracted wires, legalises the new and resized cells,
removes the wires of every net that changed and guides them, and
``9_eco`` routes that database with the resumed route's stepping
(``ROUTE_STAGE=eco``, the same DRT-1231 handling and ``ROUTE_MINUTES``).

The first run of the cell stage showed what the hold mending had done all
along::

  eco: after the second setup repair, setup WNS -30.8 ps, TNS -2089.8 ps, hold WNS -52.4 ps
  hold: round 1, 591 endpoints under 5 ps, 591 delay cells
  eco: 591 delay cells from the second hold mending, setup WNS -95.3 ps, TNS -28253.2 ps, hold WNS -10.7 ps

Every miss got a cell. The mending read both slacks through
``sta::time_sta_ui``, but ``get_property`` already gives them in ps, so
each came out 10^12 times too large: the miss asked for the largest cell
and the setup guard saw only the sign of the setup slack. An HB4xp67
(about 100 ps at the slow corner) went on every endpoint with positive
setup slack. This, and not the delay tables, is what took setup from
-28.0 to -105.7 ps in the earlier trials. The ECO's mending
(``flow/tile/mend_hold.tcl``) reads the slacks as they are. The global
route stage's copy (``flow/tile/hold.tcl``) keeps the fault until the
tile's next rebuild, because the present route rests on that stage.

The run also showed how much the ECO disturbed. It freed every cell whose
cell name changed, so each threshold swap was legalised with padding,
moved, and had its nets rerouted, clock nets of swapped registers
included. The kit's threshold flavours of a cell differ only in the
implant layer (the R, L and SL abstracts of all 212 cells match but for
it), so a swap now keeps its place and wires. The ECO compares each
cell's footprint and connections before and after: new and resized cells
are freed, and the old and new nets of every pin whose net changed are
rerouted. Pin swaps, which keep the cell, were not rerouted before, which
would have left wires on the wrong pins. Compared with the routed
database, the cell stage added 2,155 cells, resized 1,025, swapped 846
threshold flavours in place and moved 440 cells, none of them with an
unchanged footprint; 6,634 nets were rerouted.

``global_route -end_incremental`` on those nets spent over 40 minutes in
its congestion rounds (``FastRouteCore::mazeRouteMSMD`` in every stack
sample) and was stopped. A full route with the global route stage's
settings skips every net that has wires and guided the 6,634 nets in 4.4
minutes (101,802 um, no overflow).

The ECO's route then counted 4.3 million violations at 80% of its
incremental pass, spread evenly over the tile, at 46 GB, and was
stopped. The cell stage had extracted the routed wires before its
changes, and extraction rewrites the wires of the database it reads; the
database that the stage wrote back held 1.1 million wire items against
6.4 million in ``8_route.odb`` (``net18907``, which the ECO did not touch:
75 items and 370 um against 369 items and 768 um). The parasitics are now
extracted in a run of their own (``flow/tile/eco_extract.tcl``), and the
cell stage reads the SPEF. The top's ECO stage had the same order, which
is the likely reason its route never finished; it has the same change.
Its extraction, run alone on pass 5's routed top, writes the SPEF; the
top's ECO itself has not run since.

With the wires kept, the cell stage gave (``make tile-eco THREADS=14
TILE_ROUTE_ITERATIONS=14``, commit af4a92a, 712 s)::

  eco: before, setup WNS -185.0 ps, TNS -263461.1 ps, hold WNS -37.2 ps
  eco: after setup repair, setup WNS -30.8 ps, TNS -4119.9 ps, hold WNS -55.4 ps
  hold: round 1, 524 endpoints under 5 ps, 350 delay cells
  eco: after the second setup repair, setup WNS -30.8 ps, TNS -2100.9 ps, hold WNS -52.4 ps
  hold: round 1, 584 endpoints under 5 ps, 179 delay cells
  eco: 179 delay cells from the second hold mending, setup WNS -30.8 ps, TNS -2100.9 ps, hold WNS -35.7 ps
  eco: done, setup WNS -60.8 ps, TNS -828.0 ps, hold WNS -19.9 ps, on the extracted wires with the changed nets estimated

The last line times the changed nets on the global route's estimate. Its
worst setup paths are ``id_data`` inputs to the footprint register (-60.8
to -19.3 ps) and one ``l1_in`` input (-29.1 ps); its worst hold path is a
match-stage register to a wave-buffer entry (-19.9 ps). Hold repair
itself (``repair_timing -hold``) added 1,494 HB4xp67 while its summary
line reported one buffer; the area column (+1.1%) and the database agree
with the larger figure.

The mending's guard now works as meant, and what is left on the
``id_data`` inputs is the window of the footprint register's clock. At
``id_data[48]`` the reference register of the port budgets (a wave-buffer
entry behind a clock gate) sees the clock at 469.0 ps at the slow corner
and 220.3 ps at the fast one, the footprint register at 406.5 ps and
262.2 ps. Its branch of the tree (``delaybuf_19_clk``, a long wire, then
six buffer levels) has more wire and fewer gates than the gated branches,
so it is early where gates are slow and late where they are fast: 62.5 ps
of setup lost at the slow corner and 41.9 ps of hold at the fast one. No
delay cell fits that window, since each costs about twice at the slow
corner what it gives at the fast one. The fix belongs in the clock tree
(the same gate depth for the footprint register as for the gated
registers), at the tile's next rebuild.

The ECO's route (``9_eco``, ``ROUTE_MINUTES=100``) ran its incremental
pass in 55.7 minutes at up to 37 GB and counted 27,746 violations, most of
them around the 6,634 rerouted nets; the time bound then stopped it with
row 3 next in ``build/csl_tile/eco_snapshots/drt_step.odb``. The earlier
stepped route took 25,832 violations to 339 in rows 3 to 9, about six
hours.

Signoff on the route handed to the ECO
--------------------------------------

To see what the layout checks make of a nearly clean route before the
ECO's route is done, the route stage's database (32 router violations, no
ECO) was finished in a copy of the tree at commit af4a92a, with
``flow/tile/finish.tcl`` on it as the ECO's database (4.2 minutes,
336,493 fill cells) and the GDS streamed as ``make tile-gds`` does, and
the whole ``signoff run signoff/csl_tile.toml -j 14 --record`` was run on
it (37 minutes)::

  SIGNOFF FAIL csl_tile (not signed off): 19 passed; failed: drc, clocks; open: routing, ir, lvs, slack, electrical

DRC and the clock checks failed only on their pending rows, which no
longer had anything under them; both rows were removed, and ``signoff run
--only drc,clocks`` on the same database confirms it::

  PASS  drc          3 of 3 items passed, 349 s
  PASS  clocks       10 of 10 items passed, 1957 s

The deck ran on 52 of the tile's 260 windows, and 59,536 markers lie in the 12
rule classes that stock blocks break too. LVS traces only the router's
two shorts. The static drop passes on VDD and reads 0.634% on VSS (4.44
mV in the bottom row), against 3.04% and 2.94% with the first grid. The
figures are in ``runs/signoff.csv``.

=====================  =====================================  ==========================================
Check                  Pass 3, first router pass (run 27)     Pass 7, route handed to the ECO
=====================  =====================================  ==========================================
routing                52,445 router violations               18 in signoff's count, 2 of them shorts
drc                    341 violations of 13 rules             pass
lvs                    2,024 shorts                           2 shorts
setup, SS              -448.7 ps, 5,544 endpoints             -184.3 ps, 6,308 endpoints
hold, FF               -31.9 ps, 282 endpoints                -37.2 ps, 632 endpoints
clocks                 skew 56.6 ps, slew 131.9 ps            pass
ir                     3.04% VDD, 2.94% VSS                   pass VDD, 0.634% VSS
electrical             968 SE pins over, 12 drivers           1,131 pins over (clock gates' SE), 1 driver
power                  33.2 mW                                34.3 mW
=====================  =====================================  ==========================================

The project's own scripts on the same database: the scan shift passes
all 16 chains of the final netlist, and the SLVT share is 0%::

  16 passed, 0 failed
  check_vt: PASS csl_tile SLVT share 0.0% of cells, limit 28%
  check_vt: utilisation 59.4% (13779.2 um2 of cells and 69.3 um2 of taps in 23299.8 um2), 336493 fill cells

Where the VSS drop sits, read from the run's ``ir/VSS.voltage.csv``,
``ir/VSS.current.csv`` and ``power/instances.tsv``: the four lowest bands of
1.08 um (the bottom 4.3 um of the core) draw 4.4 mW of the tile's 34.3 mW,
up to five times the mean density, and their pins drop 0.7 to 1.2 mV on
average against 0.1 mV in the rest of the tile. They hold the ``l1_out``
drivers, whose buffers draw 7 to 10 uW each under the power virus. The
worst pins (4.44 mV) are four such BUFx3 at x = 157 um, midway between the
M2-to-M5 stacks at x = 153.6 and 159.4 um, whose cuts on that rail
carry 101 and 114 uA (the most of any stack is 117 uA, also in the bottom
rows; a stack higher up carries a few uA), so the drop lies in those
stacks' cuts and the rail between them. The grid was sized for an even density. The fix is denser M5
straps over the L1 port rows, or those drivers spread along them, at the
tile's next rebuild.

The routing markers and both shorts sit within 2 um of (183, 68) um, among
the clock nets of the wave-buffer gates. The setup and hold figures are
the route stage's, without the ECO's repairs; the hold misses are the
wave buffers' scan inputs, which the ECO's mending covers. The worst slew
is on the scan-enable nets of the wave-buffer clock gates, which the
ECO's design-rule repair buffers with ``scan_en`` free (67 nets).

.. image:: tile_routed.png

The routed tile of this run from its GDS, M2 to M6 (``make
tile-pictures``); M6 carries both the supply straps and most of the long
signal wire, so it covers the picture at this scale. A 12 x 4.4 um window
at (130, 44) um shows the layers apart, with the M5 and M6 straps:

.. image:: tile_routed_window.png

All passes
----------

============  ==========  ==========  ==========  =========  =============
Pass, stage   Setup WNS   Setup TNS   Hold WNS    Overflow   Cells, util
============  ==========  ==========  ==========  =========  =============
1 place       +50.7 ps    0           --          --         64,125, 54.5%
1 cts         -48.4 ps    -1.5 ns     -24.0 ps    --         74,561, 72.0%
2 place       -214.9 ps   -33.3 ns    --          --         65,500, 44.8%
2 groute      -176.6 ps   -32.8 ns    -56.2 ps    0          78,479
3 place       -283.8 ps   -120.9 ns   --          --         66,723, 44.9%
3 cts         -50.0 ps    -42.6 ns    -29.7 ps    --         78,184, 59.1%
3 groute      -518.1 ps   -309.5 ns   -44.5 ps    0          80,125
3 droute 0    --          --          --          --         52,445 violations
3 final       -79.4 ps    -28.4 ns    -2.9 ps     --         77,749 (see pass 6)
3 droute 1    --          --          --          --         14,668 violations
3 signoff     -448.7 ps   -303.9 ns   -31.9 ps    --         77,749
4 cts         -56.4 ps    -43.9 ns    -24.5 ps    --         76,497, 58.3%
4 groute      -418.6 ps   -384.3 ns   -48.8 ps    0          78,643
5 cts         -59.9 ps    -51.1 ns    -23.3 ps    --         78,509, 59.2%
5 groute      -2178.0 ps  -2118.0 ns  -73.8 ps    0          80,482
5 droute 0    --          --          --          --         27,934 at 70%, stopped
6 cts         -44.7 ps    -28.3 ns    -29.4 ps    --         78,544, 59.2%
6 groute      -485.6 ps   -679.9 ns   -104.6 ps   0          80,332
7 cts         -30.4 ps    -7.3 ns     -27.7 ps    --         78,212, 59.0%
7 groute      -194.9 ps   -99.4 ns    -48.0 ps    0          79,107
7 droute 0    --          --          --          --         82,656 violations
7 droute 1    --          --          --          --         23,435 violations
7 resumed 0   --          --          --          --         25,832 violations
7 stepped 9   --          --          --          --         339 violations
7 stepped 14  --          --          --          --         32 violations
7 groute C    -164.8 ps   -62.0 ns    -23.0 ps    0          79,107 (trial)
7 eco cells   -60.8 ps    -0.8 ns     -19.9 ps    --         81,262
7 eco incr    --          --          --          --         27,746 violations
7 signoff     -184.3 ps   -262.6 ns   -37.2 ps    --         76,731
============  ==========  ==========  ==========  =========  =============

The signoff row is signoff's own timing run on the capped route, with hold
at the fast corner; the other rows are the flow's reports at the slow
corner (hold at both corners from the clock tree on). Row *7 stepped 9*
is the route resumed by steps, after row 9 of the router's schedule, and
row *7 stepped 14* the same route after row 14; row *7 groute C* is the trial with a full route after the hold repair, which
is not in the flow. Row *7 eco cells* is the ECO's cell stage with its
rerouted nets estimated, *7 eco incr* its route's incremental pass, and
*7 signoff* signoff's own run on the route handed to the ECO, before the
ECO.
