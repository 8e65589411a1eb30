Sizing of the wave storage and MATERIALS
========================================

Runs: ``make model`` (``model/tile_cycle_model.py``, 40 screen tiles, seed
1), the first tile synthesis on commit 2136638 and the testbench on commits
0057907 and 8086d7c.

The first RTL had ``MATERIALS`` = 3 and a pool of ten wave buffers, from a
cycle model that counted a footprint as soon as it sat in the footprint
register. The testbench then measured::

  FIGURE uneven_pixels_per_cycle 30.976

on the screen tile of one material on 57 coarse pixels and seven on one each,
with every wave correct and 194 L2 stall cycles. The tile took 65.9 cycles
per screen tile against the 64 that the fill rate allows. The RTL registers
``id_read`` at the tile boundary, so four footprints are uncounted when the
issue rule decides, not the two or three that the first model assumed. With
four uncounted footprints the model gives:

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

``MATERIALS`` stays at 3 (two materials a pass miss even on the even
workload) and ``WAVE_BUFFERS`` went from 10 to 12. After the change every
bench run passes::

  FIGURE fill_pixels_per_cycle 32.000
  FIGURE uneven_pixels_per_cycle 32.000

Cell counts
-----------

First synthesis (commit 2136638, pool of ten): 58,000 tile cells, of which
the wave buffers and their write network (``u_recompact``) were 33,817 and
the dispatch read multiplexer 13,229. With the pool of twelve (commit
8086d7c) the tile is 66,582 cells. The top's own logic is about 15,500 cells
(abc mapping, tiles and macros as black boxes). The requirements estimated
25,000 a tile, and ``MATERIALS`` was to be chosen nearest that; both choices
of ``MATERIALS`` are far above it, and only 3 keeps the fill rate, so the
size target is a miss that stays open (see the README).
