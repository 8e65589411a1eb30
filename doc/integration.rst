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

``make handoff`` writes the GDS, LEF, Liberty (slow and fast corner),
netlist, SPEF and SDC of both levels under ``build/handoff/``. Figures that
rest on the SRAM macros' typical-only views are estimates.
