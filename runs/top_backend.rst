Top back end
============

Passes 1 and 2 ran ``make -f flow/top.mk TILE_VIEWS_FROM=place THREADS=4`` with
the views of the placed 254.448 um tile, which carry no clock tree. Their
clock pin is the bare register net of the tile (about 2 pF), so the tile's
branch of the tree cannot be balanced and the paths to and from the tiles
are left out of repair and of the summaries (``leave_out_tile_paths``). Every
figure here is an estimate on those views.

Pass 1: fill RTL of commit 58d2ad1
----------------------------------

Scan stitched 3,674 flip-flops into 8 chains of 459 and 460, each chain on
``clk`` first and ``aclk`` after. The clock tree splits the ``clk``
registers into sixteen groups with a tree each, under a binary trunk from
the pin, and hangs each bank and list macro on a buffer of its own beside a
leaf. Hold repair used the kit's delay cells, which took the hold buffers
from 9,822 to 3,150 in the functional mode and 720 in the shift mode::

  cts: setup WNS -110.6 ps, TNS -25.7 ns, hold WNS 0.0 ps
  register mean 696.1 ps slow, 433.8 ps fast; registers 622 to 762 ps and 401 to 486 ps
  macro clock pins 701 to 801 ps and 429 to 511 ps

Global routing did not clear its overflow in 20 passes (205 edges: M3 168,
M6 16, M4 10, M7 7, M5 4). Of the 178 congestion markers, 164 were on one
net, from ``disp_N_ready`` to ``wave_taken``, whose long-wire buffers the
repair had placed in the channels above and below a tile, so that the wire
between them had to cross the tile. The other 14 were bank read and write
data at the south end of the west spine. Setup before repair at global
route was -177.4 ps, on the L2 write data to the far banks, the fill's list
address, the bank 4 address and ``disp_N_ready`` into ``wave_taken``.

Pass 2: ready decided a cycle ahead, ``wave_taken`` at the pins
---------------------------------------------------------------

With the new fill RTL and the ``wave_taken`` flops held beside the
dispatch pins in placement::

  place: bank capture 351.5 ps, bank request 1048.3 ps, fill write 29.9 ps (target -42 ps: met)
  place: done, 56902 cells and taps, channel utilisation 7.9%, WNS -385.7 ps, TNS -3233.8 ps
  cts: groups from 540.2 to 877.4 ps at the slow corner, 15 delayed
  cts: done, 63464 instances, clk 943.2/571.6 ps, setup WNS -839.5 ps, TNS -86519.9 ps, hold WNS 0.0 ps
  groute: overflow 175 after the first route

Holding the ``wave_taken`` flops at the die's edges made things worse. The
group that held them needed an 877 ps tree, every other group was delayed to
it, and the mean insertion rose from 696 to 943 ps. The flops themselves
were clocked at 413 to 458 ps, 500 ps before the mean, which is the -839.5
ps. The overflow stayed (269 edges, one track each at most, after 44
minutes), so the change was taken out again.

The top's global route stage now hands such overflow to the detailed router
with a warning and leaves repair to an ECO. A detailed route of this
database was started by hand from the congested global route and stopped
after its pin access, because the tile's route needed the memory; no routed
top, GDS or signoff run of the top exists yet.

What the next pass needs, from these runs:

- a ``clk`` tree whose groups are balanced at a lower insertion, with any
  far register on a branch of its own rather than setting a group's depth;
- the tile views of the routed tile, so that the tile branch is balanced and
  the tile paths are timed;
- the cause of the M7 shortage over the tiles that the pass 1 overflow
  showed, and the L2 write bus to the northern bank groups.

============  ==========  ==========  ==========  ========  ==========
Pass, stage   Setup WNS   Setup TNS   Hold WNS    Overflow  Instances
============  ==========  ==========  ==========  ========  ==========
1 place       -164.6 ps   -0.6 ns     --          --        56,940
1 cts         -110.6 ps   -25.7 ns    0.0 ps      --        61,959
1 groute      -177.4 ps   -46.5 ns    -27.0 ps    205       --
2 place       -385.7 ps   -3.2 ns     --          --        56,902
2 cts         -839.5 ps   -86.5 ns    0.0 ps      --        63,464
2 groute      --          --          --          269       63,464
============  ==========  ==========  ==========  ========  ==========

Pass 3: views of the routed tile
--------------------------------

This pass ran ``make -f flow/top.mk THREADS=3`` on the views of the routed
tile (``make -f flow/tile.mk tile-views``, one corner a run). That tile comes
from a capped first routing pass with 52,445 router violations, so its
timing views are estimates, but they carry its real clock tree::

  abstract: done, slow corner, clock insertion 387.2 ps, setup WNS -439.1 ps, hold WNS -11.5 ps
  abstract: done, fast corner, clock insertion 229.2 ps, setup WNS -34.1 ps, hold WNS -31.9 ps

The routed tile is 257.040 um wide, so the die is 716.632 x 424.080 um.

Clock tree
~~~~~~~~~~

The tiles' registers sit about 390 ps behind the tile's clock pin at the
slow corner, and they must be clocked within 30 ps of the top's mean. The
northern tile pins are 450 um from the ``clk`` pin, so the trunk to them
sets the top's insertion. A balanced tree of BUFx12f buffers reached them
at 550 ps (260 ps slew at the pin); a chain of LVT BUFx24 buffers up the
centre channel, with a BUFx16f tap beside each tile clock pin, reaches them
at 429 ps. The top's registers are then delayed to the tiles, which puts
the mean near 800 ps. The far registers (the ``wave_taken`` flops, now held
at their ``disp_N_ready`` pins, and the counter stage beside them) have a
tree for each die half and no longer set a group's depth. Two faults of
the first attempts are fixed: the tree builder's repeaters on the ``clk``
net stayed on the trunk once the branches replaced that net (146 fF, 674 ps
at the first branch buffer), and balancing to the latest group after each
round ratcheted the target from 697 to 749 ps.

The figures below are from the last run of the pass (L2 pins under the
bank columns)::

  cts: groups from 663.9 to 685.5 ps at the slow corner, target 678.5 ps, 0 delayed
  cts: tile rows from 390.1 to 403.2 ps at the slow corner, target 403.8 ps, 0 delayed
  cts: clk_delay_16232437 trimmed with BUFx6f, offset 1.4 ps slow and 5.1 ps fast
  cts: done, 63200 instances, clk 799.1/512.2 ps, tiles -3.6/-6.1 ps from it (slow/fast), setup WNS -213.7 ps, TNS -58467.5 ps, hold WNS 0.0 ps

=========================  ====================  ====================
Clock arrival              Slow corner           Fast corner
=========================  ====================  ====================
clk register mean          799.1 ps              512.2 ps
clk registers              748.1 to 874.7 ps     480.2 to 586.4 ps
Tile clock pins            391.4 to 408.2 ps     251.2 to 290.4 ps
Tile registers             786.2 to 803.0 ps     489.2 to 528.5 ps
Tiles against the mean     -3.6 ps               -6.1 ps
Macro clock pins           783.1 to 880.8 ps     494.3 to 575.3 ps
aclk registers             +26.8 ps              -81.4 ps
=========================  ====================  ====================

Every tile's registers are within 30 ps of the mean at both corners (tile
registers are the pin arrival plus the midpoint of the view's shortest and
longest clock path). The insertion is not lower than in pass 1 (696 ps),
whose tiles were left unbalanced; at this floorplan it cannot be, because
the tile's own 390 ps and the trunk's 400 ps to the northern tiles come
before any top register is clocked.

The balancing is done at the slow corner only, and that is now the main
fault. The northern tile row's longer wire keeps it 39 ps later than the
southern one at the fast corner, the ``aclk`` branch (RVT delay buffers)
runs 81 ps early there, and the far groups, whose delay is mostly wire,
run late there, so hold repair put five HB4xp67 cells (545 ps at the slow
corner) in front of each ``wave_taken`` flop::

  disp_2_ready -> u_sched.u_counters.wave_taken[2]$_DFF_P_/D   -210.2 ps (slow)
  u_tile_7/disp_valid -> u_sched.busy$_DFF_P_/D                 -213.7 ps (slow)

Constraints
~~~~~~~~~~~

In the functional mode the tile chain ports now carry no setup check
(``set_false_path -setup`` from ``scan_tile_in`` and to ``scan_tile_out``,
with its reason in the SDC). The tile's view keeps the arcs of its chain
ends, since a view carries no case analysis, and with half the period
outside the top and 310 ps inside the tile they left 81 ps for 400 um
(-372 ps on 2,312 endpoints, where setup repair stopped making progress).

Global routing
~~~~~~~~~~~~~~

The M7 shortage over the tiles came from the global router's top layer.
With M7 as its top layer, the router left M7 no capacity over the tiles
(free in 1 of 451 gcells across a tile), although the tile's abstract
blocks only M1 to M6 and the grid's M7 straps take a tenth of the width. It
stayed so with the tile's M6 obstruction or the whole grid taken out.
Every net that crossed a tile row then overflowed by one track in each of
the 164 gcells over the tile: in the first route of this pass, the far
east clock tree and a long-wire repeater net, and in pass 1 the
``disp_N_ready`` net. The router now has M8 as its top layer with no
capacity, which leaves M7 its tracks over the tiles (M7 resources 1.82 M to
3.33 M); the detailed router stays on M2 to M7::

  groute: overflow 688 after the first route        (M7 the router's top layer)
  groute: overflow 490 after the first route        (M8 at zero capacity)

All the remaining overflow is at bank group 0 of the west spine (bank
column A 439 tracks, inner channel 244, bank column B 181). The L2 port 0
pins reached under the west tile channel, and the fill's write logic
followed them there (``bank_data[0]`` driven from x = 274.2 um), so every
write data bit crossed bank column A on M6 to the inner channel. The L2
pins now stand under the bank columns only.

=====================  ==========  ==========  ==========  ========  ==========
Pass 3, stage          Setup WNS   Setup TNS   Hold WNS    Overflow  Instances
=====================  ==========  ==========  ==========  ========  ==========
place (G)              -420.7 ps   -2.2 ns     --          --        57,598
cts (E)                -213.4 ps   -47.5 ns    0.0 ps      --        63,009
cts (G)                -213.7 ps   -58.5 ns    0.0 ps      --        63,200
groute, M7 top (E)     -638.3 ps   -577.8 ns   -138.1 ps   932       63,009
groute, M8 top (E)     --          --          --          989       63,009
groute, M8 top (G)     --          --          --          67        63,200
=====================  ==========  ==========  ==========  ========  ==========

Setup at placement is with ideal clocks, under which the tile outputs come
out the tile's insertion delay late. No repair ran at global route, since
it overflowed. Run E had the L2 pins across the tile channels and run G
under the bank columns only. Global routing of run G took 59 minutes and
left 67 tracks of overflow in 17 gcells, one track each, 13 of them in the
east inner channel at bank group 4 (write data ``bank_data``) and 4 at the
east edge of the west bank column A. The runs of this pass stopped the stage
on any overflow; it now again hands overflow of this size to the detailed
router with a warning and skips the repair, so that the top can be routed
and its faults measured before they are cleared. Not run in this pass:
detailed routing, fill and the final database, the GDS, the bumps from the
final grid, signoff, flat timing and the port skew script.

Pass 4: routed, filled, streamed and signed off once
-----------------------------------------------------

The top was taken from synthesis to GDS with ``make top-gds`` (RTL and
flow of commit 8bb371f, 6 threads) on the views of the routed tile of
pass 3 (run record *Tile back end*), whose capped route is the only routed
tile. Synthesis, floorplan, grid, placement and scan took 5 minutes, the
clock tree 10, global routing 31 and detailed routing 84::

  cts: done, 63853 instances, clk 781.1/502.7 ps, tiles +13.4/+2.7 ps from it (slow/fast),
       setup WNS -217.2 ps, TNS -68786.7 ps, hold WNS 0.0 ps
  groute: overflow 40 after the first route
  groute: WARNING 40 edges overflow by one track or more, repair skipped
  groute: done, 63853 instances, overflow 40, setup WNS -596.3 ps, TNS -600028.3 ps, hold WNS -163.4 ps
  [INFO DRT-0199]   Number of violations = 21696.     (pass 0)
  [INFO DRT-0199]   Number of violations = 421.       (pass 3)
  [INFO DRT-0199]   Number of violations = 17.        (pass 10)

The overflow (68 tracks in 40 gcells: M4 28, M5 14, M6 10, M7 10, M3 5,
M2 1) lies in the bank columns at the south end of the spine (x = 308 to
320 um and 396 to 407 um, y = 20 to 68 um). The detailed router routed
through it. Of the 17 violations left after the router's tenth pass, 16 are M4
spacing at the ``read_data[0]`` pin of a bank macro, the pin at the
macro's corner, and one is an M6 short at a pin of ``u_tile_2``.

Because the global route overflowed, no repair ran after it, and the
routed top keeps the drivers that placement chose for wires that routing
made long. Flat timing of the whole die (``make flat``, both netlists with
their parasitics) shows it::

  flat: slow corner: setup WNS -1012.5 ps, TNS -3042289.6 ps, hold WNS -159.9 ps;
        into the tiles setup -1012.5 ps, hold -22.3 ps; out of the tiles setup -489.8 ps, hold -93.2 ps
  flat: fast corner: setup WNS -401.7 ps, TNS -4419.1 ps, hold WNS -186.4 ps;
        into the tiles setup -401.7 ps, hold -44.9 ps; out of the tiles setup 42.0 ps, hold -160.0 ps

The worst path runs from a bank group's ``data_select`` register through an
AO22x1 that drives the wire to ``u_tile_0``, so the tile's first hold cell
on ``id_data`` takes 880 ps on the slew it receives.

The final stage first wrote a netlist that Verilog readers refuse: each
group buffer of the clock tree carried the name of the net that it drives
(``clk_far_east`` and 90 more). The stage now renames such cells, and the
final report read -646.0 ps and -739.9 ns, against -598.9 ps and -381.6 ns
in the first run before the renaming. The cause of that difference was not
looked into; a fresh session on the final database and SPEF reads the same
-646.0 ps as the stage.

ECO
~~~

``flow/top/eco.tcl`` (``make top-eco``, outside the chain to the final
database) repairs the routed top on its extracted wires, routes the
changed nets and then lets the router work on the rest. Its first run
reached::

  eco: before, setup WNS -598.9 ps, TNS -381584.5 ps, hold WNS -167.3 ps
  eco: after hold repair, setup WNS -320.3 ps, TNS -73194.7 ps, hold WNS -10.8 ps
  eco: 5366 cells added or resized
  eco: 10042 nets rerouted

and was killed for memory in the router's first pass (9,807 violations at
10%), when signoff's run of the top ran beside it. It has not completed.

Clocks at the routed top
~~~~~~~~~~~~~~~~~~~~~~~~

The tree was balanced on placement's wire estimate, where the tiles came
out +13.4 ps (slow) and +2.7 ps (fast) from the mean of the top's
registers. Routed and extracted, the tile means spread much further
(``make top-port-skew``)::

  port_skew: slow corner, top's mean clk arrival 840.6 ps over 3609 registers
  port_skew: FAIL u_tile_4 mean, 18724 registers, +87.0 ps from the top's mean, limit 30 ps
  port_skew: FAIL u_tile_7 mean, 18724 registers, -46.4 ps from the top's mean, limit 30 ps
  port_skew: FAIL top port registers at the top, 1177 registers, -188.0 to +214.8 ps from their level's mean
  port_skew: FAIL u_tile_4 mean, 18724 registers, +42.2 ps from the top's mean, limit 30 ps   (fast)
  port_skew: FAIL u_tile_7 mean, 18724 registers, -33.5 ps from the top's mean, limit 30 ps   (fast)

Five tiles miss at the slow corner and two at the fast one. The taps of
the trunk need trimming on the routed wires, tile by tile, as an ECO.

Signoff runs
~~~~~~~~~~~~

The first whole ``signoff run`` of the top stopped on the final netlist
(the cell and net names above) and on the macro views for the power corner,
which ``make top-macro-views`` had not yet written. Its structure check
then asked for the two constant response bits, and no longer found the
reserved list bits unread, since the list macros store them; the
configuration was changed to match. Its gate simulation from all-ones
registers failed all 20 runs at the first clock edge on the tile's
wave-buffer check, and its crossing search took the tile chain inputs,
which carry no setup check in the functional mode, as asynchronous. Both
were fixed (commits 8ff1bee and e747b82) and pass in the later runs.

The run was then killed by the kernel for memory: signoff's own process
held 45 GB while the DRC deck went through 310 of 620 windows of the GDS.
A second whole run, alone on the machine, held 24 GB after 83 windows,
which had found 89,201 markers, and was stopped. Nearly all markers are
on the top grid's vias (V5.M6.AUX.2 30,692, V4.M5.AUX.2 12,827, V7.M8.AUX.2
12,019, V6.M7.AUX.2 9,408) and M4 spacing (10,980). A run of the remaining
layout and timing checks without DRC was killed for memory in turn (36 GB,
with the port skew script's 13 GB beside it). LVS alone grew to 40 GB in 17
minutes and was stopped before the machine ran out; the top's 1,535,854 fill
cells of one or half a site are the largest part of its layout.

The checks were then run in groups on the same database (RTL of commit
e747b82, configuration of commit 716b9f2 for power and IR):

=============================================  ===============================================================
Checks                                         Result
=============================================  ===============================================================
lock, size, design, structure, equiv, rtl      pass (second whole run, stopped in DRC)
crossings, coverage, bench, gatesim (20 of     pass (second whole run)
20), grid, mutants, power, macros
placement                                      pass
routing                                        fail: the router's 17 violations
power, IR                                      439 mW; drop 11.9% on VDD and 6.15% on VSS against 1.9%
corners, parasitics                            pass
slack                                          fail: setup -646.0 ps at SS (6,040 endpoints), hold -186.4 ps
                                               at FF (1,431 endpoints)
electrical                                     fail: 1,001 slew and 23 capacitance violations at SS
clocks                                         fail: port-register skew 214.8 ps at SS (566 of 1,184), clock
                                               slew 102.2 ps at TT (6 pins)
exceptions, constrained, sdc                   pass
DRC                                            not finished (memory)
LVS                                            not finished: stopped at 40 GB after 17 minutes
=============================================  ===============================================================

::

  fail drop/VDD: 11.919 % (at most 1.9), 83.4 mV at clkbuf_1_1_1_clk_far_east (582.498, 216)
  fail drop/VSS: 6.153 % (at most 1.9), 43.1 mV at u_tile_3 (138.456, 365.976)
  fail setup/func/SS: -0.64596 ns (at least 0), g_bank[2].u_bank_group.data_select[0]$_DFF_P_/QN
       to u_tile_2/id_data[415]; 6040 of 24630 endpoints miss, by 640.8 ns in all
  fail hold/func/FF: -0.18639 ns (at least 0), u_sched.g_column[0].u_column.g_tile[3].u_state.ready_seen$_SDFF_PN0_/QN
       to u_sched.g_column[0].u_column.request_held[3]$_SDFF_PN0_/D; 1431 of 24758 endpoints miss

The IR run counts each tile at 33.2 mW, the tile's power at the power-virus
workload in its own whole run. Signoff takes a macro's power only from its
Liberty and that entry, and the tile's timing views carry no power. The top grid was sized for the top's own cells and the banks, and
has not been checked against the tiles' current.

Pass 5: the grid sized for the tiles' current, resistance-aware routing
-----------------------------------------------------------------------

The drop of pass 4 was read from signoff's voltage files by location. Half
the die's instance pins dropped under 7.5 mV, but the channel row at
y = 216 um, between tile rows 1 and 2, dropped 62 to 83 mV over most of the
east half, at its taps as much as at its clock buffers. The channel's M5
straps ended 0.5 um short of that row's rail, because the macro grids of the
tiles and banks kept 1 um from the blocks, so that rail was fed only at the
ends of its channel. The same held beside every tile and bank.

The grid of commit c5761c6 (``flow/top/grid.tcl``, table in the physical plan)
changes four things: the macro grids keep 0.3 um in y; M8 and M9 straps are
2 um wide, a pair every 6.25 um (1.6 um every 25 um before); M7 is a
0.288 um pair every 5.44 um over the die and every 2.72 um over the tiles;
the list macros get M5 and M6 straps of their own, since their rails met
the channel's M5 at a single cut each. The M5 and M7 widths are the ones
for which the kit generates cuts that span the strap (rule AUX.2), and the
offsets put the strap edges on the layers' grids. Checked in the grid stage
of the placed pass 4 floorplan: every V4, V5 and V6 array uses the kit's
wide-cut rules; the 72 crossings where only narrow V6 cuts fit get none.

Each step was judged with ``make top-drop-estimate`` on the routed cells of
pass 4 (OpenROAD's grid analysis at the slow corner's 0.63 V, 400 mW with
0.2 activity and 33.2 mW a tile, bumps of 16 um every 50 um; not signoff's
model, and used only to compare grids on the same cells):

==============================================================  =========  =========
Grid                                                            VDD (mV)   VSS (mV)
==============================================================  =========  =========
pass 4 as routed                                                60.6       31.4
AUX.2 widths, M8 1 pair / 12.5 um, M9 / 6.25 um, 1 um halos     47.8       18.4
as above, 0.3 um halos                                          18.9       18.4
M8 every 6.25 um, V7 arrays of 12 cuts                          14.0       13.4
M8 and M9 at a tenth of their resistance (trial)                13.8       13.1
M6 and M7 at a tenth of their resistance (trial)                9.0        8.2
grid over the list macros                                       11.5       10.5
M7 every 2.72 um over the tiles                                 7.3        8.5
V7 arrays of 6 cuts (grid of commit c5761c6, pass 5)            9.0        8.5
V6 cuts 80 nm apart, V7 arrays of 12 cuts (commit b4cc8b1)      8.4        7.3
==============================================================  =========  =========

The two trials show where the drop sat once the halos were fixed: in the
M6 and M7 path to the tiles, not in M8 and M9. With signoff's 83.4 mV for
the 60.6 mV estimate of pass 4, the committed grid scales to about 12 mV,
1.8% of 0.7 V; signoff's figure on a routed pass 5 decides.

The AUX.2 lines of the kit's deck were run with KLayout on a small test
layout of single crossings: a wide-rule cut passed for V4 under a 0.216 um
M5 and for V6 under a 0.288 um M7; square cuts failed under a 0.12 um M5 and
a 0.544 um M7; every V7 tried under an M8 strap failed (square cuts, and
bars as long as the strap's width in either direction), and so did the
kit's wide V5 cut, which the tile's signoff DRC also reports and which stock
blocks share. The V7 cuts are therefore capped at six a crossing (30,000
arrays, against 147 cuts in each of the 2,278 arrays of pass 4). Signoff's
DRC of the pass 5 GDS has not run.

The tile's global route of pass 6 timed at -505 ps on its first route and
-62 ps when the router weighed each layer's resistance for timing-critical
nets (``global_route -resistance_aware``; run record *Tile back end*,
pass 7). The top's global route, ECO and congestion picture route that way
from this pass on.

Pass 5 was built by ``make top-gds`` in a copy of the tree at commit
5fcbc44 (the grid script's comments aside), on the views of the tile's
capped route of pass 3, as pass 4 was. Placement and the clock tree came
out as in pass 4. The global route had been started once without the
resistance weighting and was stopped and rerun with it::

  groute: done, 63853 instances, overflow 59, setup WNS -424.8 ps, TNS -351981.1 ps, hold WNS -114.3 ps
  route: done, 47 violations, 0 antenna violations
  finish: done, 41423 cells (5193.4 um2), 22388 taps, 1535854 fill, die 716.6 x 424.1 um,
          setup WNS -504.4 ps, TNS -602580.1 ps, hold WNS -177.7 ps

The overflow (61 tracks over 59 gcells, one or two each) is again at the
south end of the spine, on the inner channel between the banks of tile
row 0 (x = 300 to 320 um and 390 to 407 um, y under 100 um), so the flow
skipped the repair and routed as placed. Setup at global route improved
from -596.3 ps to -424.8 ps with the resistance weighting; the final report
from the extracted wires reads -504.4 ps against -646.0 ps in pass 4. The
router's ten passes left 47 violations (25,682 after the first), 18 end-of-
line keep-outs, 19 spacing, 5 shorts and 5 end-of-line spacing, all in the
inner channel at x = 312 to 316 um, y = 31 to 33 um.

Signoff's power and IR checks on this database, with the bump sources
written from it by ``make top-bumps`` (15 columns and 9 rows, 270 straps
under the pads)::

  PASS  power        4 of 4 items passed, 324 s
  OPEN  ir           0 of 2 items passed, 880 s
        fail drop/VDD: 2.2844 % (at most 1.9), 16 mV at u_tile_0 (138.456, 55.752)
        fail drop/VSS: 2.1164 % (at most 1.9), 14.8 mV at clkbuf_1_1__f_clk_group_9 (404.73, 17.01)
  figures: power_mw=439.59

From 11.9% and 6.15% in pass 4 at the same power. The eight tiles read 15.4
to 16.0 mV on VDD and 14.0 to 14.8 mV on VSS; the top's own cells read at
most 13.3 mV, in the spine, and 99% of all pins under 8.3 mV. The remaining
drop lies mostly in the path from M8 to the tiles' M6 pins (the trial with
M6 and M7 at a tenth of their resistance above). The estimate with twelve
V7 cuts a crossing instead of six read 7.3 mV against 9.0 mV on VDD and the
same on VSS; closer M7 pairs over the tiles have not been tried. Neither
has been built.

Signoff's DRC of pass 5 ran to its end alone in 36 minutes with 7.9 GB
resident (pass 4 ran out of memory at 45 GB): 264,245 markers, 18 rules
failing. The largest failing rule, V6.S.1-2-3 (12,193), sat in the top
grid's V6 arrays: pdngen put the wide cuts 66 nm apart across the strap,
34 nm edge to edge against the deck's 45. The grid now gives that
connection a cut pitch of 80 nm (commit b4cc8b1; not rebuilt). The
other failing rules hold 2 to 618 markers each, at the tiles' own
unfinished route of pass 3 and at the top's router violations in the inner
channel. The largest classes that signoff accepts as a stock block's were
V5.M6.AUX.2 (73,738), V2.M3.AUX.2 (72,861), V7.M8.AUX.2 (29,353), M4.S.5,
M1.S.2 and LIG.S.4-5. Since V7.M8.AUX.2 is among them, the grid's V7 arrays
now take twelve cuts again, which the drop estimate on pass 4's cells puts
at 8.4 mV against 9.0 mV on VDD (estimate of the committed grid).

Signoff's timing of pass 5, in a run of its own::

  fail setup/func/SS: -0.5044 ns, g_bank[2].u_bank_group.data_select[0]$_DFF_P_/QN
       to u_tile_2/id_data[210]; 5245 of 24630 endpoints miss, by 536.2 ns in all
  fail output_setup/func/SS: -0.12779 ns, u_tile_3/l1_out[315] to l1_0_out[315]; 14 of 3561
  fail hold/func/FF: -0.17771 ns, u_regs.clear$_SDFF_PN0_/QN
       to u_sched.u_counters.clear_seen$_SDFF_PN0_/D; 1412 of 24758 endpoints miss
  fail port_skew/func/SS/clk: 0.1931 ns (at most 0.041665); 344 of 1184 port registers over
  fail slew/func/TT: 97.805 ps (at most 60), u_reset.stage[1]$_DFF_P_/CLK; 1 of 3682 pins over
  electrical: 918 pins over the slew limit and 32 over capacitance at SS
  PASS parasitics, corners, exceptions, constrained, sdc

Pass 5 refilled: signoff's LVS with decap cells as fill
--------------------------------------------------------

Signoff's LVS of the top ran out of memory on pass 4 (40 GB in 17
minutes), when the top held 1,535,854 fill cells of one or two sites. The
top's fill stage now puts decap cells first, from DECAPx10 down, as the
platform's own fill list does (commit 3e220a0). That stage and the GDS
were run by hand on pass 5's routed database (``flow/top/finish.tcl`` of
commit 3e220a0 and ``flow/top/gds.py`` with the arguments of ``make
top-gds``, in the copy of the tree that built pass 5)::

  [INFO DPL-0001] Placed 183374 filler instances.
  finish: done, 41423 cells (5193.4 um2), 22388 taps, 183374 fill, die 716.6 x 424.1 um,
          setup WNS -504.4 ps, TNS -602580.1 ps, hold WNS -177.7 ps
  gds: done, build/csl_top/final.gds, 297 cells, black boxes fakeram7_64x256, fakeram_32x46, 0 without layout

Signoff's LVS alone on that GDS (``signoff run signoff/csl_top.toml -j 2
--only lvs``), with a script that sampled the machine's free memory every
20 seconds and stopped the run under 6 GB:

=====================  ==============================================
Time from start        Resident memory of the run
=====================  ==============================================
0 to 7 min             up to 4 GB (database export, routing shapes)
7 to 15 min            14 to 17 GB
15 to 16 min           37 GB, then 43 GB; stopped with 0 GB free
=====================  ==============================================

One eighth of the fill changed neither the size nor the time of the step
that fills the memory, so the fill is not its cause. The step runs inside
signoff's own process after its export and routing-shape scripts have
ended, and it wrote no folder of its own before it was stopped. The top's
GDS holds the tile's GDS eight times, and the tile has had no run in
which drc and lvs passed, which signoff asks of a macro of the project's
own before it takes the macro's layout as right (signoff's help, *decks*);
whether a tile with such a run would be traced more cheaply at the top
was not tried. The global route of a top rebuilt with the grid of commit
b4cc8b1 and the new fill was started beside this run and was stopped
after 14 minutes of its global route, to give the machine to the tile's
route; nothing was measured on it.

Where the drop at the tiles sits
--------------------------------

OpenROAD's grid analysis was run by hand on pass 5's clock-tree database
with the drop estimate's power (0.2 activity, 33.2 mW a tile, 16 um bumps
every 50 um, the slow corner's 0.63 V) and signoff's sheet resistances for
M1 to M9, and its IR-drop heat map was written out layer by layer
(``gui::dump_heatmap``). Over tile 0 the worst drop was 1.7 mV on M8,
6.7 mV on M7 and 9.0 mV on the tile's M6 pins, and all three sat in one
column, x = 130 to 150 um, the middle of the tile. The rest of the tile
stayed under 0.3 mV. The solver feeds a block's supply pin at the centre of
each of its rectangles, so the whole current of a tile enters the grid at
the middle of its M6 straps. The drop there is the spreading resistance
around those points, which the tile, whose cells draw along the whole
strap, does not have. Signoff's IR check runs the same solver, so its
16.0 mV at u_tile_0 (138.456, 55.752), the centre of the tile, comes from
this model more than from the grid.

``make top-drop-estimate`` now takes ``SPLIT_PINS`` (um), which adds a
copy of each block's supply pins cut into pieces no longer than that, and
reports the worst pin of the tiles, the macros and the other cells. On
pass 5's clock-tree cells with the committed grid (commit b4cc8b1)::

  drop estimate: VDD worst tile 8.44 mV at u_tile_4 (578.1780, 55.7520)
  drop estimate: VDD worst macro 7.60 mV at u_sched.g_column[0].u_column.u_list.u_macro (356.3880, 15.3600)
  drop estimate: VDD worst cell 6.46 mV at clk_tile_row_0_delay_13032782 (448.1190, 46.9800)

and with ``SPLIT_PINS=2.72``, the M7 pitch over the tiles::

  drop estimate: block supply pins split into 3741 pieces of at most 2.72 um
  drop estimate: VDD worst tile 0.22 mV at u_tile_2 (138.8470, 262.8240)
  drop estimate: VDD worst macro 6.90 mV at u_sched.g_column[0].u_column.u_list.u_macro (355.8440, 15.3600)
  drop estimate: VDD worst cell 6.46 mV at clk_tile_row_0_delay_13032782 (448.1190, 46.9800)
  drop estimate: VSS worst tile 0.23 mV at u_tile_3 (138.8470, 365.9760)
  drop estimate: VSS worst macro 7.08 mV at u_sched.g_column[1].u_column.u_list.u_macro (360.7880, 36.5280)
  drop estimate: VSS worst cell 6.10 mV at clk_tile_tap_0_u_tile_4 (447.9300, 46.7100)

With the current spread along the straps, the tiles drop 0.2 mV. The list
macros at the south end of the centre channel drop about 7 mV either way,
and the worst standard cells are the tiles' clock delay chains in the east
tile channel of row 0. Signoff's VSS figure of pass 5 (14.8 mV at a clock
buffer of the spine's south end) is a top cell, not a tile, so the IR miss
stands on the top's own cells as well; the grid over the south end of the
spine and over the channels' clock cells is where the next change goes. The
trial with M6 and M7 at a tenth of their resistance in the table above
measured the same spreading resistance at the tiles' pin centres. The
estimate was seen to fail on a damaged copy of the database (run record
*The project's own checks on bad inputs*).

.. image:: top_groute_congestion.png

The picture is the global router's usage map of pass 5's spine
(``flow/top/congestion.tcl`` on pass 5's clock-tree database, which routes
once more without timing), reduced with ImageMagick (``convert -strip
-colors 96``). Over every bank the router uses 80 to 95% of what the layer
adjustments leave. The banks block M1 to M4, so the read data of each tile
crosses bank column A, and the write data column B, on M6, the only
horizontal layer left over them. The centre channel stays under half full.
The
darkest gcells sit in the inner channels at the pin edges of the banks,
and in row 0, where the south strip's fill logic adds to them, they
overflow. The spine as a whole has little routing to spare, so a fix of
row 0 alone may move the overflow to the next row.

Pass 6: the global route without overflow
-----------------------------------------

The congestion report of pass 5 showed the overflow as horizontal edges of
capacity 6 with a demand of 7, at x = 308 to 321 um and 406 um, on the
``id_data`` and ``bank_data`` nets at the bank mouths, while the die as a
whole used 20% of its adjusted tracks, and the router itself suggested a
smaller layer adjustment (GRT-0704). The first global route of the top was
run again on pass 5's clock-tree database with 15% of M2 to M7 held back
instead of 25% (``scripts/top_groute_trial.tcl``, one thread, 24 minutes,
beside the tile's ECO route, nothing written)::

  trial: adjustment 0.15, overflow markers 0, setup WNS -341.2 ps, TNS -33552.1 ps, hold WNS -44.1 ps

against 59 overflow markers and -424.8 ps (TNS -351,981.1 ps) with 25% in
pass 5. The route took 15 of its 20 extra passes to clear the overflow;
total wire fell from 1,560,928 um to 1,304,958 um, and no layer is above 22%
of its capacity. The stage, its congestion picture and the top's ECO now
hold back 15% (commit d64af98). With no overflow the stage runs its
repairs and the incremental route after them, which pass 4 and pass 5
skipped.

Pass 6 was then built with ``make top-groute THREADS=1`` in a copy of the
tree at commit d64af98, beside the tile's ECO route, on the views of the
tile's route handed to the ECO (pass 7 of the run record *Tile back end*,
written by ``flow/tile/abstract.tcl`` one corner a run). That tile is
257.472 um wide, so the die is 717.496 x 424.080 um::

  place: done, 57499 cells and taps, channel utilisation 7.9%, WNS -184.7 ps, TNS -1985.7 ps
  scan: done, 57772 instances, 3682 flops in 8 chains of 460 to 461, WNS -209.2 ps, TNS -5743.7 ps
  cts: done, 62776 instances, clk 780.0/502.4 ps, tiles +9.3/-1.1 ps from it (slow/fast),
       setup WNS -223.7 ps, TNS -58584.2 ps, hold WNS 0.0 ps
  groute: overflow 0 after the first route
  groute: before repair, setup WNS -346.2 ps, TNS -36937.8 ps, hold WNS -59.3 ps
  groute: done, 62947 instances, overflow 0, setup WNS -35.4 ps, TNS -195.4 ps, hold WNS -6.3 ps

For the first time the stage's repair ran: design rules (16 cells resized,
4 buffers), setup (27 buffers, 1,679 cells resized, 1,393 of them by
threshold) and hold (24 hold buffers), then the incremental route, again
without overflow. Setup at global route went from -424.8 ps in pass 5 to
-35.4 ps.

.. image:: top_groute_congestion_pass6.png

The global router's usage map of pass 6's spine, drawn as for pass 5
(``flow/top/congestion.tcl``, which routes once more without timing, now
with 15% held back). The scale is of what the adjustments leave, so the
spine reads as full as before, but no gcell overflows; the darkest bands
run along the bank columns' outer edges in each tile row.

The detailed route of pass 6 (``make top-route THREADS=8``, the same copy
of the tree, with the tile's summary signoff run beside it at first and
then the landing checks) was stopped during its ninth pass, unfinished,
when the time left for this run ran out; the router's counts after each
pass, with its minutes::

  pass 0  32,693  31.5 min  (pass 5 of the top: 25,682)
  pass 1  10,732  35.7 min
  pass 2  10,812  15.2 min
  pass 3   3,249  13.4 min  (pass 5 of the top: 421)
  pass 4   2,381   8.8 min
  pass 5   1,953   8.5 min
  pass 6   1,686   7.8 min
  pass 7   1,498   7.2 min

at up to 19.7 GB. It converges more slowly than pass 5's route, whose
wires the placement's detours had spread out; where its violations lie
was not read. Nothing after the route (fill, the final database, the
GDS, signoff) has run on pass 6.

Pass 6: the detailed route again, without an end in the session
-----------------------------------------------------------------

The route of pass 6 was run again from its global route with up to 30
router passes (``make top-route THREADS=8 TOP_ROUTE_ITERATIONS=30``, the
same copy of the tree at commit d64af98, on the views of run 69's tile),
beside the tile's route mending and clock tree trials. Its first eight
passes repeated the stopped run's counts exactly (the thread count is
pinned), and it went on::

  pass  8   1,449   8.7 min      pass 15     388   6.9 min
  pass  9   1,156  11.8 min      pass 16     387  11.1 min
  pass 10   1,027   9.0 min      pass 17   1,458   6.4 min
  pass 11     845   8.1 min      pass 18     695  14.9 min
  pass 12     638  11.0 min      pass 19     487  11.8 min
  pass 13     556   8.2 min      pass 20     419   9.5 min
  pass 14     481   9.7 min      pass 21     227   6.5 min
                                 pass 22     227   5.1 min
                                 pass 23     226  17.3 min
                                 pass 24     226   7.1 min

at up to 25.5 GB, with passes 0 and 1 taking 35.8 and 40.9 minutes beside
the tile's mending. It was stopped in pass 25, after 5 hours, to leave
time for the landing checks. Pass 17 follows the router's schedule in ripping up
whole workers at a new offset, hence its rise. From pass 21 it stalls at
226 to 227. The route converges far more slowly than pass 5's, which held back 25% of each layer in
global routing (47 violations after ten passes, with 59 overflowing
gcells): holding back 15% removed the overflow and let the stage's
repairs run, but left the detailed router less room. The stage wrote no
database between passes, so the route was lost when it was stopped; the route stage now writes one after each pass
(``route_snapshots``, as the tile's does). Nothing after the route has run
on pass 6.

Pass 7: a quarter held back again, with the repairs
---------------------------------------------------

The stalled route of pass 6 counted its 226 violations on every layer
from M2 to M6 (in its last pass: 91 end-of-line keep-outs, 53 shorts, 44
spacing, 26 end-of-line and 12 cut-spacing markers), so no single layer
held the stall; it spread with the wire that 15% of holding back let the
global router pack. On pass 6's own clock-tree database the first global
route with 25% held back (``scripts/top_groute_trial.tcl``, one thread,
34 minutes) overflowed in 89 gcells, all at x = 303 to 409 um and y = 13
to 70 um, the bank mouths of tile row 0 (run 81)::

  trial: adjustment 0.25, overflow markers 89, setup WNS -507.8 ps, TNS -242739.8 ps, hold WNS -51.9 ps

with a total overflow of 94 tracks over M2 to M7 and 1,548,296 um of wire.
To hold back less only over that box, the trial script takes a region
(``REGION``, ``REGION_ADJ``), which it hands to
``set_global_routing_region_adjustment`` for each of M2 to M7. With 25%
outside and 15% inside (run 82) the router counted M2, M3 and M4 with
about ten times their tracks (M2: 25,920,969 instead of 2,359,045) and
printed 744 capacity underflows::

  [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65524

so the region's adjustment wraps round where the layer adjustment has
already taken the capacity, and the trial was stopped after an hour in its
overflow passes. The stage therefore holds back 25% again, and now runs its
repairs and the incremental route after them whatever the overflow, which
pass 5 skipped; it fails only if the repairs raise the overflow (commit
b8d0422). Pass 7 is pass 6's placement and clock tree (the same database,
on the views of run 69's tile) routed by that stage, then the detailed
route with up to 30 passes (``make build/csl_top/8_route.odb THREADS=8
TOP_ROUTE_ITERATIONS=30`` in a copy of the tree)::

  groute: overflow 89 after the first route
  groute: WARNING 89 edges overflow by one track or more, left to the detailed router
  groute: before repair, setup WNS -507.8 ps, TNS -242739.8 ps, hold WNS -51.9 ps
  groute: overflow 0 after repair
  groute: done, 64190 instances, overflow 0, setup WNS -122.2 ps, TNS -20535.6 ps, hold WNS -34.6 ps

in 2 hours 34 minutes on one thread (pass 6: 42 minutes), most of it in
the hold repair, which ran over 1,300 iterations on 1,445 endpoints while
its worst endpoint (``u_tile_4/disp_ready``, -34.4 ps) did not move. The
setup repair stopped at -231.1 ps (RSZ-0062; 244 buffers, 3,577 cells
resized, 2,579 of them by threshold), and the incremental route after the
repairs cleared every overflowing gcell, so the stage ends with no
overflow and 25% held back. Setup at the end is -122.2 ps on a fill
register's path into a bank macro (``u_fill_1.data[411]`` to
``g_bank[7]``), against -35.4 ps on pass 6 with 15% held back: the longer
routes around the bank mouths cost timing that the repairs did not win
back. Hold is -34.6 ps at an L2 input (``l2_1_data[488]`` to
``u_fill_1``). The detailed route was first started and stopped before its first pass,
to leave the machine's memory to the tile's detailed route of its Pass 8
(run 90 is the global route alone). Once the tile's route had written the
snapshot after its first pass, the top's detailed route ran in the same
copy of the tree (``make build/csl_top/8_route.odb THREADS=12
TOP_ROUTE_ITERATIONS=30``, run 92), with the router's count after each
pass::

  pass  0  34,182  17.0 min      pass  8     163      pass 16      20
  pass  1   7,798  18.3 min      pass  9     146      pass 17      30
  pass  2   7,578   7.8 min      pass 10     113      pass 18-20   26
  pass  3   1,151   5.3 min      pass 11     113      pass 21      20
  pass  4     493   2.6 min      pass 12      50      pass 22-24   18
  pass  5     341                pass 13-15   40      pass 25      21
  pass  6     250                                     pass 26-27   20
  pass  7     221                                     pass 28-29   18

  route: done, 18 violations, 0 antenna violations

in about 85 minutes for the stage at up to 24.9 GB (pass 6 at 15%: 10,732 after pass
1, 1,027 after pass 10, 226 after pass 24). The 18 left are 16 metal
spacing markers, one at each of the 16 lower bank macros of the pairs, at
x = 310, 320, 396 and 406 um in every tile row (y = 56, 160, 263 and 367
um), each between the lower macro and the upper macro's ``read_data[0]``
wire, and two shorts: a ``read_data`` wire of bank 4 against VDD on M3 at
(400.3, 20.5) um, and ``id_data[474]`` against the edge of ``u_tile_3`` on
M6 at (267.3, 390.4) um. The repeated one is a matter of the macros' pin
or obstruction geometry against one wire that every pair routes alike, not
of congestion; it was read from the router's report, and its fix (a halo,
a blockage or an ECO of that wire) is not made. Nothing after the route
(fill, the final database, the GDS, signoff) has run on pass 7, and its
route database stays in that copy of the tree.


Pass 8: the upper banks flipped
-------------------------------

The 16 repeated markers of pass 7 were read back from its routed database
(a probe of the macros' pins and obstructions near the marker of bank 0,
pair 0). Each upper bank abutted its lower bank at y = 56.736 um, both in
the same orientation. The bank's LEF blocks M1 to M4 over its whole area,
and its lowest pin (``rd_out[0]``, M4) lies 48 nm above its south edge::

  obs   g_bank[0]...u_lower.u_macro M4 277.3440 9.9360 310.5940 56.7360
  pin   g_bank[0]...u_upper.u_macro/rd_out[0] M4 310.5580 56.7840 310.5940 56.8080

so the wire on that pin stood 48 nm from the lower bank's obstruction, a
wide shape, where the M4 spacing table asks 72 nm between wide and
minimum metal. The marker box (x = 310.558 to 310.594, y = 56.736 to
56.784) is exactly that gap. The bank's highest pin (``clk``) lies 168 nm
below its north edge. The floorplan now flips each upper bank about its
width (MX over R0, R180 over MY), so that the two banks of a pair meet at
their north edges, and the grid stage has macro grids for the two new
orientations with the halos of their mirror images (commit 9575854). The
floorplan check fails on a bank pin within 72 nm of an abutting bank; on
pass 7's placement it found the 16 pins.

Pass 8 is that floorplan built from the top's synthesis through global
route in a copy of the tree (``make top-groute THREADS=4`` on the views of
run 69's tile, run 94). The flip reverses the order of the upper banks'
pins from south to north. The first global route overflowed in 25 gcells
(pass 7, on pass 6's placement: 89)::

  cts: done, 62419 instances, clk 792.6/502.1 ps, tiles -3.2/-0.7 ps from it (slow/fast), setup WNS -186.8 ps, TNS -53632.4 ps, hold WNS 0.0 ps
  groute: overflow 25 after the first route
  groute: before repair, setup WNS -380.9 ps, TNS -299671.5 ps, hold WNS -118.6 ps
  groute: overflow 0 after repair
  groute: done, 63480 instances, overflow 0, setup WNS -326.4 ps, TNS -99153.6 ps, hold WNS -86.7 ps

in 2 hours 6 minutes for the stage. The setup repair stopped at -150.6 ps
(RSZ-0062) and the hold repair at -20.8 ps, so most of the final miss
comes from the incremental route after the repairs. The worst path is a
fill register into bank 3's lower macro (``u_fill_0.data[107]``), whose
launch clock (885.2 ps) is 110 ps later than the bank's (775.3 ps), and on
which the hold repair put an HB4xp67 that now drives 22.8 fF of rerouted
wire at a 530 ps slew (306.8 ps of delay)::

     2   22.8  529.9  306.8 1333.7 ^ hold36593/Y (HB4xp67_ASAP7_75t_R)

The fill registers feed every bank group, from the south end of the spine
to tile row 3, so the near banks' hold and the far banks' setup pull the
same nets both ways; the clock tree does not yet balance the banks to the
fill registers. The stage runs no design-rule repair after its incremental
route, which leaves slews like that one to the top's ECO.
