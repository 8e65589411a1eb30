Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the tile boundary and the corners, the clock and power plans, and the
design's own hazards. Each fault below was shown with a failing case. The
table gives the fix in the specification and the test or run that covers
it. The status of each run is kept in the README.

==== ======== ============================================ ============================================ ============================================
ID   Severity Failing case                                 Fix, or reason for none                      Test or run
==== ======== ============================================ ============================================ ============================================
R1   high     Two 8-quad buffers per material cannot hold  Wave storage holds a partial wave, every     Bench ``+test=workload``: FIGURE
              four footprints in flight at four quads      quad in flight and waiting waves. Exact      ``fill_pixels_per_cycle`` at least 32.0.
              each, so a pass took 22 to 40 cycles instead quad counts at the match stage limit the     Cycle model table in the specification,
              of 16 and a screen tile of eight materials   worst-case reservation to three footprints.  section Sizing.
              14 to 24 pixels a clock.                     Sized by a cycle model (see R9).
R2   medium   One dispatch port keeps pace only with at    The specification states the 16-wave bound.  Bench ``+test=workload`` as R1. Bench
              most 16 waves per screen tile. A virus with  The workload and the virus put each          ``+test=virus`` asserts that both L2 ports
              the material changing per pixel needs 32     material on whole coarse pixels (at most 15  accept a beat on every one of its 20,000
              waves and stops the fills.                   waves).                                      cycles.
R3   high     ``aclk`` at 1666.7 ps is not twice ``clk``   Both periods come from one variable, 833.3   ``signoff run --only timing`` in ``func``
              at 833.3 ps; a 0.1 ps window failed a        and 1666.6 ps. The testbench divides         at every corner, ``clk`` to ``aclk`` paths
              ``clk`` to ``aclk`` path by 94.9 ps.         ``clk`` to make ``aclk``.                    in the report. Ran on pass 5's routed top:
                                                                                                        the paths are timed against the 1666.6 ps
                                                                                                        edge; 5 of the 146 register-file endpoints
                                                                                                        miss setup at SS, the worst by 124.8 ps
                                                                                                        from a ``clk`` register (``busy``), listed
                                                                                                        in ``signoff/pending``; hold passes at FF.
R4   high     A pair swap inside a 16-beat fill burst:     A burst into a pair starts only when the     Bench ``+test=backpressure +seed=1``
              a tile with dispatch held low drains its     tile holds no unfinished descriptor in it,   (long random dispatch backpressure,
              read pair and reads the pair being filled.   and a descriptor of a pair is released only  scoreboard) with the assertion in
                                                           when no burst into it is under way.          ``csl_top`` (bank groups) that a pair is
                                                                                                        never read and written in one cycle
                                                                                                        after reset.
R5   medium   Pairs taken by row make every read mux       Pairs face each other across the inner       Top global route: overflow and congestion
              choose between banks 46.8 um apart and climb channel, pair 0 in column A and pair 1 in    map over the bank groups. Passes 4 and 5
              through a full channel.                      column B, bits 255:0 in the lower bank.      overflowed by one or two tracks in 59
                                                                                                        gcells of the inner channel at tile row 0's
                                                                                                        banks; pass 6, with 15% of each layer held
                                                                                                        back instead of 25%, routes without
                                                                                                        overflow (pictures in the run record *Top
                                                                                                        back end*). Pass 6's detailed route stalled
                                                                                                        at 226 violations after 25 passes (run 80),
                                                                                                        against 47 after ten on pass 5. Pass 7, at
                                                                                                        25% with the repairs run on overflow, ends
                                                                                                        its global route with no overflow (run 90);
                                                                                                        its detailed route ends at 18 violations
                                                                                                        after 30 passes, 16 of them one marker at
                                                                                                        each lower bank macro (run 92).
R6   high     Shipped fakeram views charge 3.2 mW per      Signoff reads a run-time copy of each        Top ``signoff run``: power/instances.tsv.
              macro plus write-pin energy on top of the    fakeram view without internal and leakage    Pass 5, power in a run of its own: the 34
              locked ``macro_mw``.                         power.                                       macros show no internal or leakage power
                                                                                                        and 1.14 mW of pin switching in all.
R7   medium   Tile budgets did not add up with the top's,  The top's tree clocks tile registers within  Flat timing across the hierarchy at SS and
              and no target bounded the tile clock offset  30 ps of its mean arrival. Tile budgets are  FF, and the skew script at port registers.
              (85 ps seen).                                the top's plus 50 ps plus 30 ps.             Both ran on pass 4 and miss (listed in
                                                                                                        ``signoff/pending``); the tile's own
                                                                                                        footprint register sits 62.5 ps early at
                                                                                                        SS and 41.9 ps late at FF (pass 7).
R8   medium   ``cells = 50000`` (tile) and ``28000`` (top) No change: the cell counts are estimates     First synthesis: cells per unit and level
              read as a relaxation.                        that choose ``MATERIALS``, not bars. The     in ``runs/``. Floorplan check in CI.
                                                           floorplan check holds 54% and reports the
                                                           tile's 39% as a listed miss, because 54%
                                                           did not route (run record *Tile back end*).
R9   high     Three buffers per material do not keep pace  ``MATERIALS`` is 3 and the tile has a pool   Bench ``+test=uneven``: FIGURE
              for uneven materials inside the 16-wave      of twelve wave buffers shared by the         ``uneven_pixels_per_cycle`` at least 32.0.
              bound: one material of 57 quads and seven of material slots. The cycle model gives 60.2   Cycle model.
              one took at least 67 cycles of the 64.       cycles for that screen tile.
R10  high     The tile idled at every pair swap: the next  The tile asks for its next descriptor during Bench ``+test=workload`` over a window long
              descriptor was released only after the swap, the last pass of the current one, and pairs  enough to pass through every slot of every
              so a tile needed 258 cycles for work that    are chosen per burst, so no swap waits for   tile several times.
              arrived every 256 (31.75 pixels a clock).    a drained pair.
R11  medium   Counters in the ``aclk`` domain missed       Events are counted in the ``clk`` domain and Bench ``+test=axi`` (counters against the
              one-cycle ``clk`` events after a pause, and  read as totals. The ``clk`` side acts on the bench's own counts after gaps in the L2
              an ``aclk`` command could act twice.         rising edge of the ``CLEAR`` pulse only.     traffic, CLEAR acting once) and
                                                                                                        ``+test=reset_both`` (reset in each cycle
                                                                                                        of the transfer).
==== ======== ============================================ ============================================ ============================================

Checked and found sound: the fill port rate (two ports of 16 pixels a clock),
single-port bank use, the list macro traffic, the slot count (four a pair, 32
list entries a column), the list entry width (43 of 46 bits), the wave size
(1,024 bits in four beats), the L1 slice latency of four cycles, the resets
alone and together, the change into and out of ``shift``, and the binding of
every clock and port entry in the limits in both modes.
