Greenfinch-CSL specification
============================

Greenfinch-CSL is the coarse-shading quad launcher of a deferred-shading GPU.
It reads the visibility buffer that the raster pass wrote, finds for each
material of a screen tile the pixels that it covers, groups them into coarse
or fine 2x2 quads, packs the quads into 32-lane waves per material and sends
the waves to the shader clusters. One block serves one shader engine.

The block is built as eight identical tiles (``csl_tile``) and a top level
(``csl_top``). The top holds the visibility data in 32 bank macros, fills
them from two 512-bit L2 ports, keeps the material lists, schedules screen
tiles onto tiles and holds the AXI4-Lite registers. Each tile scans one
16x16-pixel screen tile at a time, one 4x4-pixel footprint per cycle, and
sends its waves on its own 256-bit dispatch port.

The ports, registers and transfer rules are given in the interface
specification (*Greenfinch-CSL interface specification*). This document
gives the function, the pipeline, the sizing and the physical plan.

Data formats
------------

Visibility word
~~~~~~~~~~~~~~~

=========  =============  ==========================================
Bits       Field          Meaning
=========  =============  ==========================================
31:27      material       material ID, 0 to 31
26:16      instance       instance ID
15:0       triangle       triangle ID within the instance
=========  =============  ==========================================

Screen tile, footprint and coarse pixel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A screen tile is 16x16 pixels and arrives as 16 beats of 512 bits. Beat
*f* carries footprint *f*, the 4x4 pixels at footprint row ``f / 4`` and
footprint column ``f % 4``. Within a beat, pixel *i* (word bits
``32i+31:32i``) is at row ``i / 4`` and column ``i % 4`` of the footprint.

A footprint holds four coarse pixels. Coarse pixel *c* covers rows
``2*(c/2)`` and ``2*(c/2)+1`` and columns ``2*(c%2)`` and ``2*(c%2)+1`` of
the footprint. Its four pixels, in lane order, are the top-left, top-right,
bottom-left and bottom-right pixel.

Material list
~~~~~~~~~~~~~

A material list entry is 46 bits. Bits 2:0 hold the material count minus
one (1 to 8 materials). Material *k* (0 to 7) is in bits ``5k+7:5k+3``.
Bits 45:43 are reserved: they are stored and otherwise ignored. A material
ID may be listed more than once, and is then processed once for each entry.

Quad
~~~~

A quad is four 32-bit lanes (lane *l* in bits ``32l+31:32l``) with a
10-bit descriptor:

=========  =============  ==========================================
Bits       Field          Meaning
=========  =============  ==========================================
9:6        mask           lane *l* is live when bit *l* is set
5:2        footprint      footprint of the quad, 0 to 15
1:0        coarse_pixel   coarse pixel of a fine quad; 0 for a coarse quad
=========  =============  ==========================================

A quad slot that carries no quad has data and descriptor zero.

Wave
~~~~

A wave is up to eight quads of one material from one pass over one screen
tile, sent as four beats of two quads each (quads ``2b`` and ``2b+1`` in
beat *b*). Its header is held for all four beats:

=========  =============  ==========================================
Bits       Field          Meaning
=========  =============  ==========================================
4:0        material       material ID
12:5       x              screen tile column
20:13      y              screen tile row
24:21      count          quads in the wave, 1 to 8
32:25      coarse         bit *q* set when quad *q* is a coarse quad
=========  =============  ==========================================

Function
--------

Passes
~~~~~~

A screen tile with *N* listed materials takes ``ceil(N / MATERIALS)``
passes. Pass *p* handles list entries ``MATERIALS*p`` to
``MATERIALS*p + MATERIALS - 1`` that exist; their position in the pass is
the material slot. ``MATERIALS`` is 3 (see Sizing). Each pass reads the 16
footprints in order, one a cycle.

Quad forming
~~~~~~~~~~~~

For each footprint and each material slot of the pass:

1. A pixel matches when its material field equals the slot's material ID.
   A coarse pixel is covered when one or more of its pixels match.
2. A coarse pixel is uniform when its four visibility words are equal.
3. If the footprint has no covered coarse pixel, no quad is formed.
4. If every covered coarse pixel is uniform, one coarse quad is formed. Lane
   *c* holds the top-left word of coarse pixel *c*, and mask bit *c* is set
   when coarse pixel *c* is covered.
5. Otherwise one fine quad is formed for each covered coarse pixel, in
   coarse-pixel order. Lane *l* holds pixel *l* of the coarse pixel, and mask
   bit *l* is set when that pixel matches.

A footprint therefore gives zero to four quads per material slot.

Wave packing
~~~~~~~~~~~~

Quads are appended to the open wave of their material slot in footprint
order, and within a footprint in coarse-pixel order. A wave closes when it
holds eight quads. After footprint 15 of a pass, every material slot that
holds an open wave closes it, so every material of every pass ends with its
own wave. A material with no quad in a pass sends no wave.

Waves are sent in the order in which they close. Waves that close on the
same footprint are sent in material-slot order, and within one slot the full
wave goes before the wave closed at the end of the pass.

A screen tile whose *N* list entries name different materials, on whole
coarse pixels, gives at most ``64/8 + N - 1`` waves, 15 for eight materials.
A material listed again adds its waves once more for each further entry.

The dispatch port sends one wave every four cycles, so 16 waves fit in the 64
cycles that a tile has for each screen tile at the fill rate (see
Throughput). Every screen tile that needs at most 16 waves keeps the fill
rate, whatever its quads. Screen tiles that need more slow the fill ports,
and nothing is lost.

L1 return bus slice
~~~~~~~~~~~~~~~~~~~

Each tile carries a 512-bit slice of the neighbouring L1's return bus from
its south edge to its north edge through one register (``l1_out`` is
``l1_in`` one cycle later). The top chains the four tiles of a column, so
``l1_c_out`` is ``l1_c_in`` exactly four cycles later for every bit. The
slice is data only: it has no reset and no valid bit.

Tile pipeline
-------------

==========  ====================  ================================================
Cycle       Stage                 Work
==========  ====================  ================================================
0           issue                 decides and registers ``id_read``, ``id_pair``,
                                  ``id_addr``
1           bank                  the bank pair reads the word at the clock edge
                                  that ends cycle 1, and ``id_data`` carries it
                                  in cycle 2
2           footprint register    captures ``id_data`` and the pass state
3           match                 registers the per-slot pixel matches, coarse
                                  coverage and uniformity, and each slot's exact
                                  quad count
4           quad former           registers up to four compacted quads per slot
5           recompaction          writes the quads into the wave buffers at each
                                  slot's wave pointer; closes full and final waves
6 to 8      dispatch              takes a closed wave from the queue (6), reads its
                                  beat into a staging register (7) and loads the
                                  port register (8)
9 onward    dispatch port         offers the first beat; four beats per wave
==========  ====================  ================================================

The pipeline from the bank read to the wave append never stalls. Capture of
bank data in the tile and the wave pointer advance are single-cycle paths and
are timed as such, without exceptions.

Wave storage and the issue rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wave storage is a pool of ``WAVE_BUFFERS`` = 12 buffers of eight quads,
shared by the material slots. A slot takes a free buffer when its first quad
of a wave arrives; the buffer returns to the pool after its fourth beat has
been sent. Closed waves wait in a queue of buffer numbers in closing order.

The issue stage starts a footprint only when the pool can take every quad
that may still arrive. For each material slot the pending quads are the exact
counts of the footprints in the match and later stages, plus four for each
footprint that is not yet counted and whose pass has a material in the slot:
the one being issued, the one in the request register, the one on
``id_data`` and the one in the footprint register. Pending quads of the pass
that owns the slot's open wave may use the free lanes of that wave; pending
quads of the next pass may not, because the open wave closes first. With no
wave open, the quads of each pass count on their own. The condition is

  buffers in use + sum over slots of
  ( ceil(max(0, pending_same - free lanes of the open wave) / 8)
  + ceil(pending_next / 8) ) <= 12

The rule is evaluated over two cycles: the lane sums for both outcomes of the
current decision are formed in the cycle before, and the exact count from the
match stage corrects them in the decision cycle. A buffer returns to the pool
when its fourth beat is loaded into the dispatch staging register. With
``disp_ready`` held high that load ends the cycle after the one in which the
wave's first beat is offered, and the buffer counts as free from the
decision of the following cycle.

``disp_ready`` is registered at the tile boundary. It reaches only the port
register and one skid register beside it, so the tile holds up to three
beats between the staging register and the port; every other part of the
dispatch works from the registered ready.

Sizing
~~~~~~

The choice of ``MATERIALS`` and of the storage was made with a cycle model
of this pipeline (``model/tile_cycle_model.py``, run with its defaults: 40
screen tiles, seed 1, four uncounted footprints). It gives cycles per screen
tile with eight materials and dispatch always ready, startup included:

=========================  ===========  ===========  ===========  ===========
Screen tile                MATERIALS 2  MATERIALS 3  MATERIALS 3  MATERIALS 3
                           3 a slot     3 a slot     pool of 10   pool of 12
=========================  ===========  ===========  ===========  ===========
eight materials of 8       74.7         57.7         52.8         48.3
coarse pixels, shuffled
one material of 57 coarse  86.2         70.2         63.2         60.2
pixels and seven of 1
the same, shuffled         91.0         75.0         64.6         60.2
random split of 64         82.6         66.0         55.9         50.4
coarse pixels
=========================  ===========  ===========  ===========  ===========

A tile must finish a screen tile in 64 cycles to keep the fill rate. With two
materials a pass it misses even for evenly sized materials. With three
materials a pass, three buffers for each slot miss on uneven screen tiles
within the 16-wave bound, and a shared pool of ten buffers misses on the
shuffled uneven one (the RTL measured 65.9 cycles there). A pool of twelve
keeps every case within 60.2 cycles. The RTL with twelve buffers is about
41,600 cells before scan and buffering (see the synthesis record in
``runs/``).

Work descriptors
~~~~~~~~~~~~~~~~

The tile holds one descriptor for the screen tile that it is reading and can
hold the next one. It asks for the next descriptor (``work_ready``) only when
its holding register is empty and it is idle or has issued the first read of
the last pass of the current descriptor, so a released descriptor names a
pair that the tile will read within one pass. When the next descriptor is
held, its first read follows the last read of the current one in the next
cycle. A descriptor taken in the cycle of that last read starts one cycle
later.

``work_done`` pulses in the cycle after the last bank read of a descriptor,
seven cycles before the first beat of a wave closed on the descriptor's last
footprint is offered. From then the tile never reads that slot again.

Bank pairs and scheduling
-------------------------

Each tile owns two bank pairs of four screen-tile slots each. A pair word is
512 bits, bits 255:0 in the pair's lower bank and 511:256 in its upper bank.
Slot *s* of a pair holds footprint *f* at address ``16*s + f``. The banks are
single-port, so a pair is never read and written in the same cycle.

Fill
~~~~

L2 port 0 fills tiles 0 to 3 and port 1 tiles 4 to 7. Burst *n* of a port
since reset goes to tile ``4c + (n mod 4)`` of column *c*. A burst is 16
beats and fills one slot. Before it starts, the fill unit chooses the pair:

- a pair is a candidate when it has a free slot and the tile holds no
  released, unfinished descriptor in it;
- of two candidates the one with fewer free slots is taken, and pair 0 on a
  tie;
- the lowest free slot of that pair is filled.

If the tile has no candidate pair, the port waits (``l2_c_ready`` low) until
it has one. Once chosen, the pair is marked as filling until the last beat
has been written to the banks. A burst under way (*Greenfinch-CSL interface
specification*, section L2 fill ports) is never held up, so within it the
port accepts a beat in every cycle in which the L2 offers one.

Release and the pair rule
~~~~~~~~~~~~~~~~~~~~~~~~~

Filled slots of a tile are released to it in the order in which they were
filled. The head of that order is released only when the tile asks for work
and no burst into the head's pair is under way. A burst into a pair starts
only when the tile holds no released, unfinished descriptor of that pair.
These two rules keep every pair either filled or read, never both, and the
roles of the two pairs change only between bursts.

In steady state each tile receives one burst every 64 cycles and reads
continuously. Its reads of one screen tile never span a burst into the same
pair, so neither rule delays anything once the tiles keep the fill rate.

Whether ``l2_c_ready`` is offered for a first beat is decided from the slot
state two cycles before, and the burst's pair and slot are chosen from the
slot state of the cycle before. Ready offered for a first beat that has not
been taken is withdrawn when a release to that tile waits, and the release is
made first. The port then offers ``ready`` three to seven cycles after the
release has been made. A release into the pair of a burst under way waits
until the burst's last beat has been written.

Releases are requested in one cycle and granted in the next, and
``work_valid`` follows three cycles after the grant, so from the cycle in
which ``work_ready`` rises a descriptor arrives five cycles later at the
earliest. When a tile falls behind the fill rate, its released descriptors
can hold both pairs, and the port then waits for that tile as well.

Throughput
~~~~~~~~~~

The raster pass writes 38.4 Gpixel/s. At 16 pixels a beat on each of two
ports that is 1.2 GHz. Each port serves four tiles, so each tile receives one
screen tile every 64 cycles, and with eight materials a tile needs 48 of
them. The workload run measures ``fill_pixels_per_cycle``, the pixels accepted
by both L2 ports per cycle in steady state, which must be 32.0.

Clocks, resets and modes
------------------------

============  =========================  ===========  ==========
Clock         Domain                     Functional   Scan shift
============  =========================  ===========  ==========
``clk``       everything but registers   833.3 ps     10 ns
``aclk``      ``csl_regs``               1666.6 ps    10 ns
============  =========================  ===========  ==========

``aclk`` comes from the same source as ``clk`` at half its frequency, and
each rising ``aclk`` edge coincides with a rising ``clk`` edge. The SDC
creates both from one period variable (``aclk`` exactly twice ``clk``) and
times paths between them as synchronous. No synchronizer is needed.

Events are passed between the domains as follows, so that each event acts
exactly once whatever its phase:

- Counters of ``clk`` events (screen tiles filled and done, waves, stall
  cycles) count in the ``clk`` domain. The register block reads the totals.
- A command from the register block (``CTRL.CLEAR``) is a one-``aclk``-cycle
  pulse, which lasts two ``clk`` cycles. The ``clk`` side acts on its rising
  edge only, so it acts once.
- ``CTRL.FILL_EN`` is a level and is used as it is.

Resets
~~~~~~

Both resets are synchronous and active low. Only control state is reset.
Footprint data, quad and wave data and the L1 slice are not.

=============  ==========  ============================================  ===========
Reset          Domain      Path                                          Minimum
=============  ==========  ============================================  ===========
``rst_n``      ``clk``     a port register and three pipeline registers  8 ``clk``
                           to every unit, so that the top and all tiles  cycles
                           enter and leave reset in the same cycle
``aresetn``    ``aclk``    a port register, and the port itself to the   2 ``aclk``
                           AXI4-Lite ready and valid registers           cycles
=============  ==========  ============================================  ===========

The ``clk`` logic enters reset four cycles after ``rst_n`` falls and leaves
it four cycles after ``rst_n`` rises. Counting the first ``clk`` edge that
samples ``rst_n`` low as edge 1, the L2 ports accept beats up to edge 4, a
dispatch port can hand over a beat up to edge 5, and counter reads accepted
from edge 7 return zero. Counting the first ``clk`` edge that samples
``rst_n`` high as edge 1, the L2 ports can accept a beat from edge 7.

The minimum length of eight cycles covers the reset pipeline and the work
and dispatch handshakes between the top and the tiles, which are registered on
both sides. While the ``clk`` logic is in reset, ``l2_c_ready`` and
``disp_N_valid`` are low, every slot is free, and every open wave and queued
wave is dropped. A burst cut by the reset is lost, and the L2 must start
again with a first beat.

``rst_n`` clears ``L2_ERROR`` one ``clk`` edge before the counters and
leaves ``CTRL`` and ``SCRATCH`` as they are. ``aresetn`` alone returns ``CTRL`` and ``SCRATCH``
to their reset values and drops any AXI4-Lite transfer in progress. The
``clk`` side goes on, and its counters and ``L2_ERROR`` keep their values.

Modes
~~~~~

In ``func`` both clocks run at their functional periods and ``scan_en`` is 0.
In ``shift`` ``scan_en`` is 1 and both clocks run at 100 MHz. The tile has 16
scan chains and the top 8; tile chains reach the top's ``scan_tile_in`` and
``scan_tile_out`` ports directly (tile *t*, chain *k* on bit ``16t+k``).

Physical plan
-------------

The floorplan, clock plan and power plan are in *Greenfinch-CSL physical
plan*. Their main sizes are derived there from the first synthesis.

RTL freeze
----------

The RTL is frozen. The changes made since are listed at the end of this
section. The back end gives this outline. The tile is wider than at the
freeze (257.040 um wide at 44%, die 716.632 um), so that its detailed
route ends in fewer passes, and synthesis leaves out the cells of five or
more inputs whose pins crowd M2; it starts at 39.05% utilization (see
*Greenfinch-CSL physical plan*, Tile):

==========  ======================  =======================================
Level       Outline                 Source
==========  ======================  =======================================
csl_tile    314.064 x 93.6 um       tile floorplan at 39.05% utilization
csl_top     830.680 x 424.080 um    two tile columns, the bank spine and
                                    channels of 9.936 um
==========  ======================  =======================================

From here on an RTL change needs a reason from a signoff report, a review
finding or a failing test, and the landing checks measure coverage at both
levels.

Changes after the freeze:

==========  ==========================================  ====================================
Module      Change                                      Reason
==========  ==========================================  ====================================
recompact   the wave-buffer check waits until the tile  signoff's gate simulation of the top
            has been through a reset                    from all-ones registers failed 20 of
                                                        20 runs at the first clock edge
regs        the response valids and responses reset at  a testbench case with both responses
            the first aclk edge that samples aresetn    waiting through aresetn failed
            low                                         against the AXI4 reset rule (slave
                                                        drives RVALID and BVALID low during
                                                        reset)
==========  ==========================================  ====================================
