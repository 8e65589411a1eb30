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
=================================  ==============================================  ===============================================
