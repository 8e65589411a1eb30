Top back end, first pass
========================

Runs: ``make top-scan top-cts THREADS=4`` in a working copy of commit
9e61863, with the tile views of the placed tile (no clock tree in them).

Scan stitched the top's own flip-flops into 8 chains::

  scan: done, 56030 instances, 3674 flops in 8 chains of 459 to 460, WNS -294.8 ps, TNS -657.6 ps

The clock tree script takes the 34 macro clock pins and the 8 tile clock
pins off the tree, hangs the macros on the register tree and gives the tiles
a branch of their own, to be driven early by the tile's insertion delay::

  cts: 34 macro and 8 tile clock pins taken off the clock
  cts: 34 macro clock pins on 462 register leaves
  cts: tiles' branch of 6 buffers
  cts: offset tiles -4018.7 ps at the slow corner

The offset is meaningless with placement views, whose clock pin carries no
insertion delay, so the tile branch cannot be balanced until the routed
tile's views exist. Global and detailed routing, the GDS, the bump sources,
the power views of the macros without internal power
(``scripts/strip_macro_power.py``) and flat timing (``scripts/flat_timing.tcl``)
are scripted but have not run on this design.
