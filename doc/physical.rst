Greenfinch-CSL physical plan
============================

The block is one hard macro, ``csl_top``, in which the eight tiles are
placed as copies of one hardened partition, ``csl_tile``. The floorplan
follows the data flow: the visibility banks stand in a spine down the middle
of the die, each tile sits beside its own four banks, the L2 fill enters at
the south end of the spine and the shader clusters take their waves at the
die's west and east edges. All sizes below are computed in the flow scripts
from the netlist and the macro views; this page gives the derivation and the
values of the run named with each figure.

Tile
----

The tile height is set by the bank group beside it, two banks of 46.8 um, so
the tile is 93.6 um tall and every tile row of the die has the same pitch.
The width follows from the synthesized cell area at the starting
utilization:

  width = cell area / (utilization x core height)

The plan's 54% did not route. Scan flops, the clock tree and hold buffers
add about a third to the placed area, so a tile that starts at 54% ends near
72%, and its first detailed routing pass left 72,516 violations (run record
*Tile back end*, pass 1). At 44% (59% after the clock tree) the detailed
route needed more than a working session, and at 36% still did (run record
*Tile back end*, Pass 9). This misses the plan's 54% and is listed as an
open item in signoff/pending.

Every legalisation keeps one free site on each side of a cell, so that the
pins of abutting cells stand apart. Most of what the router then left on
M2 lay inside single cells: the AND-OR cells of five inputs (AO221x1,
AO32x1) put five input pins side by side 54 nm apart, each reaching two or
three M2 tracks, and the router set neighbouring pins' M1-M2 vias on one
track, where their M2 pads stand 26 nm apart against the 31 nm end-to-end
spacing. Synthesis and repair therefore leave out the AND-OR and OR-AND
cells of five or more inputs. The cell area grows by 8.5%, and the tile
keeps the outline of the 36% start (722 width steps) at 39.05%. Its first
two router passes leave 44,875 and 9,106 violations, against 60,819 and
16,230 with those cells, and the route ends with none after its tenth
pass (run record *Tile back end*, Pass 10).

==========================  ==============================================
Quantity                    Value (tile flow of pass 10, runs 108 and 115)
==========================  ==============================================
Synthesized cells           78,711 (11,108.1 um2), no scan yet
Tile outline                314.064 x 93.6 um
Core                        311.904 x 91.26 um, 338 rows
Starting utilization        39.0% (39.3% with taps)
After the clock tree        97,108 cells, 51.5%
Final                       95,047 cells (14,644.1 um2), 51.7%
==========================  ==============================================

The tile is 3.4 times as wide as it is tall, against the near-square target.
The cell count is 2.5 times the first estimate, because the wave storage of
twelve buffers of eight quads (see *Greenfinch-CSL specification*, Sizing)
holds 13,900 flip-flops. A near-square tile would need a tile row pitch of
about 160 um, which no longer matches the bank group; the bank-group pitch
was kept, because the bank read path is the one that sets the tile's input
budget.

Tile pins
~~~~~~~~~

=============  =====================================  ==========  =======
Edge (in R0)   Ports                                  Layer       Count
=============  =====================================  ==========  =======
East (spine)   ``id_*``, ``work_*``, ``clk``,         M4          620
               ``rst_n``, ``scan_*``
West (outer)   ``disp_*``                             M4          312
South          ``l1_in``                              M3          512
North          ``l1_out``, bit *i* above              M3          512
               ``l1_in[i]``
=============  =====================================  ==========  =======

``id_data[255:0]`` sits beside the lower bank and ``id_data[511:256]``
beside the upper bank, in bit order, so the read data of each bank crosses
the tile channel straight. The east copies of the tile are mirrored (MY),
which puts their spine edge to the west.

Tile power grid
~~~~~~~~~~~~~~~

The grid runs from the M1 and M2 rails through M5 straps to M6 straps,
which are the tile's supply pins. The strap pitches are derived in the grid
script from the tile's share of the static drop, 0.5% of the supply at
power-virus power. The power density is taken as 9 W/mm2 everywhere, the
worst 5 x 2.7 um window of the first power run (1.43 W/mm2 on average; the
L1 slice rows and the port buffers along the edges run at four to six times
the average). The rails, the M2 to M5 stacks and the M5 straps each take a
third of the estimate, and the estimate is held to 40% of the share,
because signoff's drop came out 2.2 times the estimate on a trial grid.

=====================  =============================================
Layer                  Width and pitch
=====================  =============================================
M1, M2                 0.018 um rails on every row
M5                     0.216 um, VDD and VSS every 5.760 um
M6 (supply pins)       0.288 um, 20 pairs every 4.736 um, the outer
                       pairs over the first and last rows
=====================  =============================================

The first grid, sized for 2.5 W/mm2 with M5 every 18.528 um and no M6 strap
over the outer 4 um of rows, dropped 3.04% (run record *Tile back end*).
The present grid read 0.389% on VDD and 0.428% on VSS in a trial on that
tile's cells and wires.

Top
---

Seen from the south, from west to east:

=========================  ==========  ===========================================
Band                       Width (um)  Contents
=========================  ==========  ===========================================
West tiles 0 to 3, R0      tile width  tiles stacked south to north
Tile channel               9.936       bank read data and requests to the tiles
Bank column A, MY          33.25       pair 0 of each tile, pins facing east
Inner channel              9.936       read multiplexers, bank control
Bank column B, R0          33.25       pair 1 of each tile, pins facing west
Centre channel             9.936       clock and reset trunk, scheduler, fill,
                                       list macros
Column B', MY; inner       mirrored    east spine
channel; column A', R0
Tile channel               9.936
East tiles 4 to 7, MY      tile width
=========================  ==========  ===========================================

  die width  = 2 x tile width + 4 x 33.25 + 7 x 9.936
  die height = 9.936 + 4 x (93.6 + 9.936)

The channels are one routing track short of 10 um (9.936 um, 207 tracks of
M4 and M5), because the macro placer moves a macro by up to one track to put
its pins on the track grid. With the tile of 314.064 um the die is
830.680 x 424.080 um (``make top-floorplan``, run 102).

The orientations in the table are those of the lower banks. Each upper bank
is flipped about its width (MX over R0, R180 over MY). The bank's lowest pin
lies 48 nm from its south edge, and the M4 rule asks 72 nm between a minimum
wire and the wide obstruction of an abutting bank, so with both banks in one
orientation the wire on that pin broke the rule at each of the 16 upper banks
(the top's pass 7). Flipped, the two banks
meet at their north edges, whose nearest pins are 168 nm away. The floorplan
check fails on any bank pin within 72 nm of an abutting bank.

Because the two pairs of a tile face each other across the inner channel,
bit *i* of pair 0 and bit *i* of pair 1 leave their banks on the same M4
track, and each read multiplexer sits between them. The two list macros are
backed against their bank columns in the centre channel with their pins
facing the 3.856 um that remain.

Pins at the top
~~~~~~~~~~~~~~~

The L2 ports, ``clk``, ``rst_n`` and ``scan_en`` are at the south end of the
spine, the AXI4-Lite ports and the top scan ports at the north end. Each L1
slice enters at the south edge above its tile column and leaves at the north
edge. Each tile's dispatch pins are on the die edge beside that tile, facing
its dispatch pins across the edge strip.

Top power grid
~~~~~~~~~~~~~~

=======  ======================================  =============================
Layer    Use                                     Width and pitch (um)
=======  ======================================  =============================
M1, M2   rails in the channels
M5, M6   mesh in the channels                    0.216 and 0.288, 5.4 pitch
M5, M6   macro grid over the banks               0.216 and 0.288, 10.8 pitch
M5, M6   macro grid over the list macros         0.216 every 2.88, 0.288 every 2.8
M7       straps to the tiles' M6 pins            0.288, a pair every 5.44;
                                                 every 2.72 over the tiles
M8       supply only                             2.0, a pair every 6.25
M9       supply only, bumps on M9                2.0, a pair every 6.25
=======  ======================================  =============================

The supply bumps sit on a 50 um grid, VDD and VSS in a checkerboard, centred
on the die. The static drop budget of 3% at 1.2 times power-virus power is
2.5% at that power, shared as 0.5% in the tiles and 1.9% at the top.

The strap widths follow the kit's via rules. Each via layer's rule AUX.2 asks
a cut to span the width of the metal above it; the kit generates such cuts
for M5 straps of 0.216 um over M4, for M6 straps of 0.288 um over M5 and for
M7 straps of 0.288 um over M6, so the M5 and M7 straps take those widths
and the M6 to M7 connection refuses the kit's narrow-cut rule (a crossing
that only the narrow cuts would fit gets no via); its cuts stand 80 nm
apart across the strap, for the deck's 45 nm between V6 cuts. No kit rule
spans an M8 strap, so the V7 cuts under M8 break AUX.2; signoff treats that
rule as one that stock blocks break too, and the V7 arrays take twelve cuts. M5 and M7 strap edges sit on their layers' 24 nm and
32 nm grids, for which the tiles facing west and east take offsets of their
own.

The macro grids over the tiles and banks keep 0.3 um from the blocks'
north and south edges, not 1 um: with 1 um, the channel's M5 straps stopped
short of the rail nearest each block, which then fed whole channel rows
from their ends. That rail held the worst drop of the first routed top
(83 mV at a clock buffer of the east channel).

Clocks
------

``clk`` enters at the south end of the spine and runs up the centre channel.
The top's tree drives each tile's clock pin early by the tile's own insertion
delay, so that the tile's registers are clocked within 30 ps of the top's
mean arrival at the slow and the fast corner. The banks' clock pins are
balanced to the registers that they talk to: the tile's request registers and
footprint register on the read side, and the fill's port register on the
write side. ``aclk`` drives only ``csl_regs`` at the north end.

Every register one step from a port or a tile pin is clocked within 30 ps of
its own level's mean arrival, and each tile's mean within 30 ps of the top's,
at the slow and the fast corner. The port budgets below assume exactly that;
``make top-port-skew`` measures it on the routed die.

Timing budgets at the tile boundary
-----------------------------------

Each tile budget is the top's budget plus 50 ps for the port buffer and the
channel wire, plus the 30 ps allowed between the top's clock and the tile's
registers.

===============  ============  ============  ==========================
Tile pins        Top budget    Tile budget   Note
===============  ============  ============  ==========================
``l1_*``         375 ps        455 ps        in and out
``disp_*``       330 ps        410 ps        in and out
``id_data``      inside        550 ps        bank clock to tile pin
``id_*`` out     inside        400 ps        due 400 ps before the edge
``work_*``       inside        400 ps        registered on both sides
every input      0 (hold)      -30 ps        hold budget
===============  ============  ============  ==========================

Flat timing of the whole die at both corners decides whether the split
holds. It has run once, on the routed top of pass 4 with the tile of pass 3
(``make flat``, both netlists with their parasitics): setup -1,012.5 ps at
SS and hold -186.4 ps at FF, the worst into ``id_data`` from a top driver
that no repair resized after the top's global route overflowed (run record
*Top back end*, Pass 4). Whether the split holds is therefore not shown
yet.
