The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a damaged copy to see it
fail. The copies were made outside the repository and thrown away.

=================================  ==============================================  ===============================================
Check                              Damage                                          Result
=================================  ==============================================  ===============================================
``check_floorplan_tile.tcl``       ``clk`` moved to the west edge, ``l1_out[3]``   FAIL on ``pin_sides`` and ``bus_order``, exit 1
                                   moved one track
``check_floorplan_top.tcl``        bank group 2's lower pair-0 bank turned to R0,  ``check_floorplan_top: FAIL, 13 findings``:
                                   ``disp_5_valid`` moved to the north edge        overlap, orientation, inner channel of
                                                                                   -23.314 um, pins not facing, cells in keep-outs,
                                                                                   pin on the wrong edge; exit 1
``check_floorplan_top.tcl``        the top's placement of pass 7, whose upper      ``check_floorplan_top: FAIL, 24 findings``:
                                   banks abut their lower banks unflipped          8 orientations, and 16 times ``pin rd_out[0]
                                                                                   lies 0.048 um from the edge shared with`` the
                                                                                   lower bank; exit 1
Tile flow, unmatched constraint    an SDC name that matches nothing                the stage stops
Tile flow, unconstrained endpoint  a port without an output delay                  placement stops at ``check_setup``
Top flow, unmatched constraint     a dispatch port name that does not exist        ``1 names match nothing``, the stage stops
Top flow, unconstrained endpoint   the L1 output delays dropped                    ``1024 output ports missing set_output_delay``,
                                                                                   placement stops
Top flow, unconnected supply       a missing VSS connection                        PSM-0069, the grid stage stops
``reset_x_sim.sh``                 resets never asserted (``+reset_cycles=0``)     ``reset_x: FAIL, 40 cycles with an unknown
                                                                                   control output``, exit 1
Bank pair assertion                a forced read and write of one pair in one      the assertion in ``csl_bank_group`` fires in
                                   cycle                                           Verilator and Icarus
``flat_timing.tcl``                every tenth net of the tile's parasitics        ``66274 drivers without parasitics``, the loaded
                                   removed                                         ones named, exit 1
``flat_timing.tcl``                a tile folder without its netlist               ``flat: FAIL no .../final.v``, exit 1
``flat_timing.tcl``                every ``INVx1_ASAP7_75t_R`` of the tile         ``flat: FAIL black boxes in the netlists``,
                                   renamed to a cell that no library holds         exit 1
``port_skew.tcl``                  the placed top, before its clock tree           FAIL on every tile's mean (-449 to +7186 ps
                                                                                   from the top's) and every register group,
                                                                                   exit 1
``check_vt.tcl``                   every third logic cell of the tile swapped to   ``FAIL csl_tile SLVT share 33.3% of cells``,
                                   its SLVT twin                                   exit 1
``check_vt.tcl``                   the top without the tile database beside it     ``check_vt: FAIL no database
                                                                                   build/csl_tile/final.odb``, exit 1
``scan_shift_sim.py``, top         one top chain link moved to a flop of another   ``FAIL u_tile_3 scan_in[5] comes from
                                   chain, and bit 5 of ``u_tile_3.scan_in`` moved  scan_tile_in[54]``, ``FAIL csl_top chain 2``,
                                   to the next port's buffer                       ``FAIL u_tile_3 chain 5``, ``134 passed,
                                                                                   3 failed``, exit 1
``bump_sources.tcl``               the top's floorplan database, which has no      ``bumps: no net VDD in
                                   supply nets yet                                 build/csl_top/2_floorplan.odb``, exit 1
``grid_drop_estimate.tcl``         pass 5's clock-tree database with ``u_tile_5``  ``drop estimate: 7 tiles found, 8 expected``,
                                   removed, ``SPLIT_PINS=2.72``                    exit 1
Tile route, ``ROUTE_RESUME=1``     no snapshot in the snapshot folder              ``route: ROUTE_RESUME=1 but no snapshot``,
                                                                                   exit 1
Tile route, ``ROUTE_RESUME=1``     a snapshot whose global route checksum differs  ``route: the snapshots ... come from another
                                                                                   build/csl_tile/7_groute.odb``, exit 1
Tile route, ``ROUTE_RESUME=1``     ``drt_step.next`` holding ``x``, then ``70``    ``route: .../drt_step.next holds no schedule
                                   beside a ``drt_step.odb``                       row``, both times, before the router starts
Tile route, ``ROUTE_RESUME=1``     ``drt_noaccess.txt`` naming ``u_nothing/SE``    ``route: .../drt_noaccess.txt names
                                   (the two pins of the last resume's DRT-1231     u_nothing/SE, which is no pin of the tile``;
                                   found and their nets' wires destroyed, on a     the two real pins: ``wires of net18574``
                                   copy of ``drt_step.odb`` loaded by hand)        and ``net18717`` destroyed
Tile bench, issue reference        survivor 23 by hand: the lane sum of slot 2     ``ERROR id_read is 0, the issue rule gives 1``,
                                   with bit 1 held at 1                            9 of 10 seeds fail, seeds 1 and 2 among them
``csl_list.sby``, take             the list taken one cycle after the grant        ``failed assertion ... csl_list_check.sv:166``
                                   (``in_flight[0]``), checked to 32 cycles        at step 25, ``DONE (FAIL, rc=2)``
``csl_list.sby``, reread           the macro model asserting the opposite (a read  ``failed assertion ... fakeram_bad.sv:29`` at
                                   finds a word not written since), 32 cycles      step 26, ``DONE (FAIL, rc=2)``
``csl_tile.sby``, bounded          the queue bound lowered from 11 to 1, checked   ``failed assertion ... csl_tile_check.sv:91`` at
                                   to 20 cycles                                    step 13, ``DONE (FAIL, rc=2)``
``csl_tile.sby``,                  the issue rule allowing 13 buffers (scratch     induction step fails, ``DONE (FAIL, rc=2)``
pool_reservations                  copy of ``csl_issue.sv``)
``csl_list.sby``, reread_counts    a release requested with no closed fill         induction step fails, ``DONE (FAIL, rc=2)``
                                   waiting (scratch copy of
                                   ``csl_slot_state.sv``)
``mend_check.tcl``                 the tile's route before mending (run 69's       ``mend_check: 49 markers in the mended
                                   route), read with the mending trial's           windows``, exit 1
                                   windows
``check_scan_chains.tcl``, tile    the SI of chain 3's 500th flop moved to the     ``FAIL chain 3: 0 links after 499 flops``,
                                   QN net of chain 5's 500th flop, on a copy of    ``FAIL chain 5: 2 links after 500 flops``,
                                   the scanned tile                                ``FAIL 1342 scan flops are in no chain``,
                                                                                   exit 1
``check_scan_chains.tcl``, top     flops 9 and 10 of chain 2 taken out of it,      ``FAIL 2 scan flops are in no chain``,
                                   and ``u_tile_3/scan_in[5]`` moved to the net    ``FAIL chains of 458 to 461 flops are not
                                   of ``scan_in[6]``, on a copy of the scanned     balanced``, ``FAIL u_tile_3/scan_in[5] comes
                                   top                                             from 'scan_tile_in[54]', not
                                                                                   scan_tile_in[53]``, exit 1
``check_scan_chains.tcl``, top     flop 100 of chain 4 clocked from ``aclk``       ``FAIL chain 4 is clocked by clk then aclk
                                                                                   then clk then aclk``, exit 1
``check_scan_chains.tcl``          a database that does not exist                  ``FAIL no database ...``, exit 1
``check_floorplan_top.tcl``        ``u_tile_1`` moved 2 um north and bank group    ``check_floorplan_top: FAIL, 17 findings``:
                                   6's upper pair-1 bank turned from R180 to R0,   ``channel below u_tile_1 is 11.936 um``,
                                   on a copy of the placed top                     ``orientations MX and R0, expected MX and
                                                                                   R180``, overlap, cells in keep-outs; exit 1
``check_block_power.py``           the top's configuration as it stood, with       ``FAIL csl_tile: macro_mw fixes 33.2 mW instead
                                   ``macro_mw = { csl_tile = 33.2 }``              of its signoff run's power``, exit 1
``check_block_power.py``           the tile's report given as another run's        ``FAIL csl_tile: report is
                                   (``build/signoff-runs/other/report.json``)      'build/signoff-runs/tile-full/report.json',
                                                                                   its signoff run writes ...``, exit 1
``grid_drop_estimate.tcl``, tile   a tile report without a ``power_mw`` figure     ``drop estimate: no power_mw figure in ...``,
power                              (its reading part, run alone in OpenROAD)       error
=================================  ==============================================  ===============================================

Back-end checks
---------------

The back-end checks were first run before any routed database existed, on
stand-ins kept in a scratch folder (``$SCRATCH`` below): the tile after
global route, with its netlist and parasitics estimated from the global
routes, and the top after placement, with parasitics estimated from
placement. The top had no clock tree yet, so every clock figure of the flat
runs is far off and says nothing about the design. The runs show only that
each script reads its inputs and fails where it should. Neither flat script
has passed yet, and will not until the routed top with its clock tree is
read.

Flat timing with the tile's parasitics damaged::

  $ CORNER=slow TOP_DIR=$SCRATCH/csl_top TILE_DIR=$SCRATCH/damaged_tile \
      sta -no_init -threads 1 -exit scripts/flat_timing.tcl
  flat: slow corner, top from $SCRATCH/csl_top, tiles from $SCRATCH/damaged_tile
  flat: linked 662120 instances, 8 tiles
  flat: FAIL 66274 drivers without parasitics, among them u_tile_0/_52090_/Y,
    u_tile_0/_52092_/Y, u_tile_0/_52100_/Y, ... with loads

Flat timing with a logic cell that no library holds::

  $ CORNER=fast TOP_DIR=$SCRATCH/csl_top TILE_DIR=$SCRATCH/black_box_tile \
      sta -no_init -threads 1 -exit scripts/flat_timing.tcl
  flat: fast corner, top from $SCRATCH/csl_top, tiles from $SCRATCH/black_box_tile
  flat: FAIL black boxes in the netlists: INVx1_ASAP7_75t_X, TAPCELL_ASAP7_75t_R

Port skew on the top before its clock tree::

  $ CORNER=slow TOP_DIR=$SCRATCH/csl_top TILE_DIR=$SCRATCH/csl_tile \
      sta -no_init -threads 1 -exit scripts/port_skew.tcl
  port_skew: slow corner, top's mean clk arrival 7183.2 ps over 3601 registers, 153393 registers in all
  port_skew: FAIL u_tile_0 mean, 18724 registers, -449.1 ps from the top's mean, limit 30 ps, spread 140.4 ps
  port_skew: FAIL u_tile_3 mean, 18724 registers, +7185.9 ps from the top's mean, limit 30 ps, spread 182.8 ps
  port_skew: FAIL top port registers at the top, 1169 registers, -5009.7 to +3006.3 ps from their level's mean, limit 30 ps
  port_skew: FAIL tile pin registers in the tiles, 11792 registers, -116.5 to +31.4 ps from their level's mean, limit 30 ps
  port_skew: FAIL slow corner, u_tile_0 mean; u_tile_1 mean; ...

SLVT share of the damaged tile::

  $ LEVEL=csl_tile ODB=$SCRATCH/tile_slvt.odb openroad -no_init -exit scripts/check_vt.tcl
  check_vt: csl_tile, 73742 cells, RVT 41456, LVT 7706, SLVT 24580
  check_vt: FAIL csl_tile SLVT share 33.3% of cells, limit 28%
  check_vt: utilisation 72.7% (13578.7 um2 of cells and 59.4 um2 of taps in 18766.0 um2), 0 fill cells
  check_vt: FAIL csl_tile SLVT share

The tile floorplan check reports a target as a listed miss only when
signoff/pending holds a row ``tile_floorplan_NAME``. With that file moved
away, on the placed tile of pass 3 (run record *Tile back end*)::

  $ TILE_DB=build/csl_tile/4_place.odb openroad -no_init -exit scripts/check_floorplan_tile.tcl
  check: FAIL utilisation: 43.5% at the start, 54% planned
  check: FAIL, 1 targets missed
  (exit 1)

With the row in place the same line reads
``check: MISS utilisation: ... (listed in signoff/pending)`` and the check
passes, as in the landing checks.

Scan shift through the whole die
--------------------------------

The scan shift simulation now also runs on the top with the tile's netlist
under each of the eight copies (``make top-scan-sim``). It keeps only the
cells that reach a scan output (28,445 of 412,921 tile cells and 4,399 of
58,202 top cells), drops the timing sections of the kit's flop models and
gives each flop output 10 ps, since with zero delay a flop behind a longer
clock branch captured the data of the same edge. On the top of pass 4 (run
record *Top back end*) with the tile of pass 3::

  scan_shift_sim: simulated 1427 cycles in 1039 s
  136 passed, 0 failed                     (final.v; 5_scan.v the same)

The top chains hold 461, 461 and six times 460 flops (3,682), and each
tile's 16 chains 1,171 or 1,170 (18,724). The run takes 18 minutes and
4.8 GB. On the damaged copy in the table above it names both broken
chains and the misrouted tile port.
