Top placement, first run
========================

Run: ``make top-place THREADS=4`` on commit 1c4791a, with the tile views of
the placed tile (no clock tree in them).

The die is 564.568 x 424.080 um with every channel at 9.936 um. The bank
path groups meet the placement target::

  place: bank capture 379.2 ps, bank request 1063.5 ps, fill write 49.5 ps (target -42 ps: met)
  place: done, 56050 cells and taps, channel utilisation 8.8%, WNS -235.2 ps, TNS -17767.1 ps

The bank request figure is not meaningful yet: the placed tile's view gives a
negative clock-to-output, because its clock pin carries no tree. The failing
paths are all in the top's own logic: the reset gated into ``l2_c_ready``
(-235 ps), ``l2_c_valid`` into the fill's ready logic (-233 ps), the
scheduler into the list macro address (-231 ps), the reset fanout into the
counters (-215 ps) and counter reads from ``clk`` into ``aclk`` (-72 to
-112 ps). The fixes are registered outputs, a registered list address, one
reset register per unit, and counter reads from flip-flops only.

Run 5 (commit 9e61863, with the tile views of the placed tile of commit
e1a8b91) has those fixes and the wave counter split by die half::

  place: bank capture 370.5 ps, bank request 1095.4 ps, fill write 60.4 ps (target -42 ps: met)
  place: done, 55854 cells and taps, channel utilisation 8.3%, WNS -84.8 ps, TNS -247.3 ps

Four endpoints still fail, all on the L2 ready: the port register to the pin
(-84.8 and -65.0 ps), where the placer leaves the register between the fill
logic in the centre channel and the pin at the south edge, and the
scheduler's slot state into the ready registers (-48.9 ps). Moving the port
register to its pin was tried and made it worse (WNS -261.6 ps), because the
eleven levels of logic in front of it then carried the wire. The fix in hand
is to decide ready a cycle earlier for both values of l2_c_valid, so that
only a 2:1 select stands in front of a register at the pin.

===  ==========  ========
Run  WNS (ps)    TNS (ns)
===  ==========  ========
3    -235.2      -17.8
5    -84.8       -0.25
===  ==========  ========

Not run: clock tree, hold, global route on this placement, IR drop.
