Integration notes
=================

Greenfinch-CSL is delivered as one hard block, ``csl_top``, with the eight
shading tiles already placed inside it. This page tells you what the block
expects from the chip around it. Port behaviour is in *Greenfinch-CSL
interface specification*.

Clocks
------

Drive ``clk`` at 1.2 GHz and ``aclk`` at 600 MHz from the same source, so
that every rising edge of ``aclk`` falls on a rising edge of ``clk``. The
block times all paths between the two clocks as synchronous. There is no
synchronizer inside; a free-running ``aclk`` from another source is not
supported. In scan shift both clocks run at 100 MHz.

Resets
------

Both resets are synchronous. Hold ``rst_n`` low for at least 8 ``clk``
cycles and ``aresetn`` low for at least 2 ``aclk`` cycles. The L2 ports can
still accept beats for a few cycles after ``rst_n`` falls, and those beats are
lost with the rest of their burst, so start every burst again after the
reset. The ``clk`` edges at which the L2 and dispatch ports stop and start
are given in *Greenfinch-CSL specification*, section Resets.

Port timing
-----------

=================  =====================  ===========================
Ports              Budget outside block   Clock
=================  =====================  ===========================
``l2_*``           450 ps                 ``clk``
``disp_*``         330 ps                 ``clk``
``l1_*``           375 ps                 ``clk``
``axi_*``,         833.3 ps               ``aclk``
``aresetn``
other ports        416.7 ps               ``clk``
``scan_*``         5 ns in shift          ``clk``
=================  =====================  ===========================

Budgets count from the block's mean clock arrival at its registers. Every
input and output has a buffer at the port. The tile chain ports
(``scan_tile_in``, ``scan_tile_out``) carry data only while ``scan_en`` is
high, so their setup is checked in the shift mode alone; the chip's test
logic must sample ``scan_tile_out`` only in shift. The L2 and AXI4-Lite pins are at
the south and north ends of the spine, the L1 slices on the south and north
edges above each tile column, and each tile's dispatch pins on the die edge
beside that tile.

Power
-----

The block is fed from supply bumps on a 50 um grid over its whole area,
VDD and VSS in a checkerboard. M8 and M9 carry supply only. The block's
static drop share is 1.9% of the supply at the top and 0.5% in the tiles at
power-virus power.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final
databases into ``build/handoff/csl_tile/`` and ``build/handoff/csl_top/``,
each file named after its level (``csl_tile`` or ``csl_top`` for NAME
below). Make first builds whatever final database is missing, which takes
hours.

=====================  ================================  ====================================
File                   Contents                          Written from
=====================  ================================  ====================================
``NAME.gds``           layout                            the final GDS
``NAME.lef``           abstract: outline, pins and       the final database, in the slow
                       obstructions                      corner's run
``NAME_ss.lib``        timing model, slow corner         the final database with its SPEF,
                                                         one OpenROAD run for each corner
``NAME_ff.lib``        timing model, fast corner         as above
``NAME.v``             netlist                           the final database
``NAME.spef``          parasitics                        extraction in the finish stage
``NAME_func.sdc``      constraints, functional mode      the mode's constraints, read by the
                                                         timer on the final database with its
                                                         SPEF and written out
``NAME_shift.sdc``     constraints, scan shift mode      as above
=====================  ================================  ====================================

The top's netlist holds each tile as an instance of the cell ``csl_tile``,
so read the tile's netlist and SPEF with it for flat timing. The top's GDS
already contains the tiles' layout. The SRAM macros (``fakeram7_64x256``
and ``fakeram_32x46``) stay empty cells in it, because the kit ships no
layout for them, so you must merge the memory layouts at the chip.

The timing models carry no derate and no clock uncertainty, and their
clock ports are undriven, so apply your own. The block's own margins (5%
on-chip variation, 10% on the SRAM macros, 25 ps setup and 8 ps hold
uncertainty) are in the SDC files. The area in a timing model is the sum
of its cells' areas; the outline is in the LEF.

Each SDC file is valid for the layout it was written from. Its port
budgets name the register that the final clock tree clocks nearest the
mean arrival (``-reference_pin``), and its clocks are propagated. One
SPEF serves both corners, because the kit's extraction rules have a single
corner. Figures that rest on the SRAM macros' typical-only views are
estimates.
