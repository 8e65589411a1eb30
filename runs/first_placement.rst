Tile placement, first runs
==========================

Runs: ``make tile-place THREADS=4`` on commits 2136638 and 8086d7c.

Run 1 placed 62,919 cells at 57.0% with WNS -388.9 ps. The worst paths::

  -388.9  depth 34  u_quad_former.former_valid -> u_issue.pass_active[*]
  -364.2  depth 22  u_recompact.wave_fill[*] -> u_recompact.g_buffer[*].g_position[*].entry[*]
  -314.5  depth 23  u_recompact.queue_entry_buffer[*] -> u_dispatch.disp_data[*]

The issue rule was evaluated in one cycle from the quad former's output to
the issue state. It now runs over two cycles: the lane sums for both outcomes
are formed in the cycle before and the match stage's exact count corrects
them in the decision cycle.

Run 2 placed 69,740 cells at 56.0%, WNS -179.3 ps, TNS -129.6 ns. The worst
paths now start at the ``disp_ready`` pin, which the dispatch, the wave pool
and the issue rule used in the same cycle (-179 to -78 ps), at the dispatch
read multiplexer (-171 ps, 256 endpoints, depth 16) and at the wave pointer
into the buffer entries (-74 ps, 4,917 endpoints). The fixes in hand are a
registered ``disp_ready`` with a skid beat, a staging register with a one-hot
buffer select ahead of the output register, and write masks computed one
stage earlier.

Run 4 (commit e1a8b91) has those three fixes, and the rotation by the wave
pointer moved into the quad former as a one-hot registered a cycle early. The
worst slack is now positive::

  +50.7  depth 15  u_dispatch.skid_valid -> u_dispatch.position[*]
  +53.4  depth 9   u_match.match_coarse[*] -> u_quad_former.former_data[*]
  +57.9  depth 15  u_recompact.queue_size[*] -> u_recompact.queue_entry_buffer[*]

The first beat of a wave now leaves two cycles later (cycle 9 after the
issue, not 7), which the specification states.

==========  ==========  ========  ===========
Run         WNS (ps)    TNS (ns)  Placed cells
==========  ==========  ========  ===========
1           -388.9      -2994.3   62,919
2           -179.3      -129.6    69,740
4           +50.7       0         64,125
==========  ==========  ========  ===========

Not run: clock tree, hold, routing.
