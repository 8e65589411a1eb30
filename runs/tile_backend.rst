Tile back end, first pass
=========================

Runs: ``make tile-scan tile-cts tile-groute tile-route THREADS=8`` in a
working copy of commit e1a8b91 with the back-end scripts of this commit
(``flow/tile/scan.tcl``, ``cts.tcl``, ``groute.tcl``, ``route.tcl``).

Scan stitched 15,620 flip-flops into 16 chains of 976 and 977, ordered by
location, and the project's shift simulation pushed a pattern through every
chain of the scanned netlist. On a copy with one chain cut it failed::

  scan_shift_sim: FAIL chain 14: scan_out[14] does not follow scan_in[14]
  15 passed, 1 failed

The clock tree and its repair::

  cts: 81 clock gates split into 656, at most 32 registers each
  cts: 2636 clock buffers
  cts: done, 70626 cells, utilisation 74.0%, insertion 408.8 ps slow and 220.9 ps fast,
       setup WNS -197.8 ps, TNS -53495.5 ps, hold WNS -26.2 ps

Hold repair inserted 4,746 buffers and could not repair every hold check
(RSZ-0064); together with 2,636 clock buffers that took the tile from 54.5%
to 74.0% utilization. Global routing had no overflow::

  groute: done, 74383 cells, overflow 0, setup WNS -161.8 ps, TNS -321785.7 ps, hold WNS -59.1 ps

Detailed routing was stopped by the end of the session at 70% of its first
iteration, after 36 minutes, with 31,489 violations and 20.7 GB of memory.
It had not converged, so no routed database, GDS or whole signoff run of the
tile exists yet.

The diagnosis so far: the setup loss from placement (+50.7 ps) to the clock
tree (-197.8 ps) comes with the tree's 409 ps insertion at the slow corner
and its skew between gated and free branches, and the hold buffers crowd the
rows. The next run must keep the clock gates' fanout groups together, set
the clock wires' RC as the closing notes give it, and repair hold with a
margin at the fast corner only, before it starts detailed routing again.

============  ==========  ==========  ==========  =========  ===========
Stage         Setup WNS   Setup TNS   Hold WNS    Overflow   Cells, util
============  ==========  ==========  ==========  =========  ===========
placement     +50.7 ps    0           --          --         64,125
clock tree    -197.8 ps   -53.5 ns    -26.2 ps    --         70,626, 74%
global route  -161.8 ps   -321.8 ns   -59.1 ps    0          74,383
============  ==========  ==========  ==========  =========  ===========
