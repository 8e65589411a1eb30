Surviving mutants
=================

Runs: ``signoff run signoff/csl_tile.toml --only lock,design,bench,mutants,coverage -j 2``
before and after commit b7bc936, ``signoff run signoff/csl_top.toml`` with
the same checks after it, and ``make formal`` and ``make formal-bounded``
on the harnesses in ``formal/``.

The mutants check left three survivors at each level. A survivor that a
test can see gets a better test. One that no test can see needs a proof of
the property that makes it harmless:

=====  =====  ====================================================  ==========================================
No.    Level  Mutant                                                Answer
=====  =====  ====================================================  ==========================================
23     tile   lane sum of slot 2 in the issue rule, bit 1 stuck at  caught by the new tile bench
              1, so that an issue comes a cycle late
6      tile   clock of buffer 0, position 7 inverted at its gate    proved harmless (tasks pool and queue)
105    tile   ``arrive[11]`` of the closing-order queue stuck at 1  proved equivalent (tasks pool and queue)
93     top    ``arrive[11]`` stuck at 0 in tile 3                   proved equivalent (tasks pool and queue)
17     top    list macro of column 1 written on every access        proved harmless (task reread), with the
                                                                    macro model's read-during-write
100    top    list macro enable stuck at 1                          proved equivalent
=====  =====  ====================================================  ==========================================

Issue rule against a cycle reference
------------------------------------

The top's bench sees the tiles only through the dispatch ports, long after
the issue decision, and its screen tiles reach each tile when the scheduler
releases them. It could not tell an issue one cycle late from a correct one.
The tile bench (``tb/csl_tile_tb.sv``, signoff's extra bench of the tile)
drives the tile's own ports: work descriptors after random gaps, a bank
model behind ``id_read`` and a dispatch port that is always ready. A
reference model follows the specification's issue rule cycle by cycle,
with the buffers in use, the open waves of each slot, the exact counts of
the footprints in the match stage and later, and four quads for each
uncounted footprint. It checks ``id_read``, ``id_pair`` and ``id_addr`` in
every cycle, ``work_done`` two cycles after the last read, and every
dispatch beat in the cycle that the pipeline table gives, against the waves
of the reference model.

Three points of the rule were not plain in the specification and are now
stated there: the four quads are reserved only for a slot that has a
material in the footprint's pass, the quads of each pass count on their own
when no wave is open, and a returned buffer counts from the decision two
cycles after its wave's first beat is offered.

With 40 screen tiles of every stimulus kind the reference matches the RTL
over 40 seeds (seed 1: 1,376 issues, 1,671 stall cycles and 738 waves).
Survivor 23, applied by hand to a scratch copy of the RTL, fails 9 of 10
seeds, among them seeds 1 and 2, which signoff runs::

  [523] ERROR id_read is 0, the issue rule gives 1 for the cycle before (buffers in use 7, fill 5 0 2)
  [524] ERROR read of pair 1 address 45, expected pair 1 address 46

The tile's mutants check, before and after (``mutants.csv``)::

  before  all: 28 of 30 caught (2 others proved equivalent); control: 19 of 20
          survivor 23 (all): rtl/tile/csl_issue.sv:324: u_issue.g_lanes[2].exact_same[1] stuck at 1
  after   all: 29 of 30 caught (2 others proved equivalent); control: 19 of 20
          23,all,caught,csl_tile_tb.seed=2,"rtl/tile/csl_issue.sv:324: ...exact_same[1] stuck at 1"

At a release only the design's own bench counts, and it catches 28 of 30
(93.3%). Coverage stays at 100% of lines (338) and branches (133).

============================  ==========  ==========
Tile function check           Before      After
============================  ==========  ==========
Simulation, all bench runs    3.1 s       3.5 s
Tile bench, each of 2 runs    --          0.03 to 0.06 s
Whole check, ``-j 2``         10 min 58   14 min 33
============================  ==========  ==========

The simulations stay where they were. The check as a whole takes longer by
the tile bench's three builds (bench, coverage and mutants), each about a
minute and a half on two loaded cores.

The top's check, which the tile bench does not touch, gives 29 of 30 and 18
of 20 with the same three survivors as before, now answered by the proofs
below, with coverage at 100% of 603 lines and 257 branches::

  note: survivor 17 (all): rtl/top/csl_list_ram.sv:14: u_sched.g_column[1].u_column.list_write stuck at 1 at pin we_in ...
  note: survivor 93 (control): rtl/tile/csl_recompact.sv:403: u_tile_3.u_recompact.arrive[11] stuck at 0 ...
  note: survivor 100 (control): rtl/top/csl_sched_column.sv:170: 'write_first | granted' stuck at 1 ...

Proofs
------

``formal/csl_list.sby`` holds one column's fill unit and scheduler with
the real list macro wrapper, every L2 input, ``FILL_EN`` and the reset free
after a first reset. Each tile is modelled only as far as the scheduler
relies on it: one ``work_done`` for each descriptor taken. A model of the
list macro checks the accesses at its pins.

- Task ``take`` (survivor 100): each tile takes ``list_data`` only in the
  cycle after the macro was enabled. The read data of the macro changes only
  at an enabled edge, so an enable held at 1 changes nothing that is used.
  Proved by k-induction (smtbmc, Yices, depth 6) in under a second::

    SBY  9:50:50 [build/formal/list_take] summary: successful proof by k-induction.
    SBY  9:50:50 [build/formal/list_take] DONE (PASS, rc=0)

- Task ``reread`` (survivor 17), then run by PDR: every read finds a word
  written since the last read of its address, so the word that the mutant
  overwrites at a read is written again before it is read. PDR ran for 20
  minutes to frame 154 and was stopped without a result. The property is
  not proved.

``formal/csl_tile.sby`` holds the whole tile with free inputs. The script
cuts the match stage's counts free, and the harness keeps them within 0 to
4 and at zero for a slot without a material. It checks that the
closing-order queue never holds twelve waves (survivors 105 and 93), that
the dispatch never stages a buffer in a cycle in which one of its quads is
written (survivor 6, whose gate writes its position half a cycle early in
a zero-delay simulation), and the pool assertion of ``csl_recompact``.

- Task ``prove`` (PDR): stopped at its 20-minute limit in frame 18 with
  no result. The properties are not proved::

    SBY  9:48:48 [build/formal/tile_prove] DONE (TIMEOUT, rc=8)
- Task ``bounded`` (ABC's bmc3, ``make formal-bounded``): no assertion
  fails in the first 24 cycles from the start, two of them in reset (4 min
  50 s). The queue bound lowered to one wave fails at cycle 13. This is a
  bounded check and not a proof. Each further cycle took about twice as long
  as the one before::

    SBY  9:28:46 [build/formal/tile_bounded] engine_0: 23 + : Var =   73195. Cla =   249720. ...  286.74 sec
    SBY  9:28:46 [build/formal/tile_bounded] DONE (PASS, rc=0)

Inductive invariants
--------------------

Runs: ``sby -j 1`` on each task below, one solver at a time under a 4 GB
memory limit, in a build folder outside the checkout.

The property checked for survivors 105 and 93 was too weak for 93. With
``arrive[11]`` stuck at 0, a wave that arrives at place 11 in a cycle in
which the queue also moves goes to place 10 as the stale entry 11. The
queue then still holds eleven waves, so a queue held below twelve does not
make 93 harmless. The property that covers both mutants is that no wave
ever arrives at place 11, which needs twelve closed waves at once with one
of them just taken by the dispatch. ``arrive[11]`` is then constant 0, and
with the queue below twelve, entry 11 is never read.

The queue and staging properties now have their own harness,
``formal/csl_recompact_check.sv`` in ``formal/csl_recompact.sby``, around
``csl_recompact``, ``csl_dispatch`` and the quad former, with the match
counts, pass ends and ``disp_ready`` free. It takes three facts of the tile
as assumptions, and the tile harness checks each of them as an assertion:
at most four quads per slot (task ``count``), no two pass ends in three
consecutive appends (task ``facts``), and a pool candidate for every buffer
taken (the assertion in ``csl_recompact``, task ``prove``). The invariants
say that every buffer in use is the open wave of one slot, a queue entry or
the wave held by the dispatch, with ``buffers_used`` counting exactly those,
that the candidate and spare lists hold distinct free buffers as a prefix,
how the look-ahead registers follow the wave pointers, and what the queue
can hold in the two cycles after the dispatch was idle.

The list harness gained the slot invariants: each slot index of a tile is
free, being filled, or in the fill order between ``done_pointer`` and
``fill_pointer``, the slots from ``release_pointer`` on hold a word written
since their last read, ``unfinished`` counts the released slots per pair,
the pin registers of the macro carry the write of the burst that opened or
the read of the slot released a cycle before, and the fill's ready
registers allow a first beat only while the tile has a free slot in an
available pair. Writing them showed that the harness let ``work_ready``
fall without a transfer, which no tile does. The fill can then offer a
first beat to a tile whose release is granted in the same cycle, and the
slot that it opens may not be free. The harness now assumes that a tile
holds ``work_ready`` until it takes a descriptor or is reset, and task
``facts`` proves this of ``csl_tile``.

=========================================  ==================================================
Task                                       Result
=========================================  ==================================================
``csl_tile.sby`` ``count``                 proved, k-induction depth 2, 2 s
``csl_tile.sby`` ``facts``                 proved, k-induction depth 4, 2 s
``csl_tile.sby`` ``pool``                  undecided, induction depth 1 stopped at 1200 s
``csl_recompact.sby`` ``queue``            proved, k-induction depth 1, 4 min 14 s
``csl_list.sby`` ``take``                  proved again, k-induction depth 6, under 1 s
``csl_list.sby`` ``reread``                undecided, induction depth 1 stopped at 1200 s
``csl_list.sby`` ``reread_pdr``            undecided, stopped by hand at frame 222 after 5 min
``csl_tile.sby`` ``prove``                 not run again
``csl_recompact.sby`` ``bounded``          no failure in 9 steps, stopped in step 10
=========================================  ==================================================

::

  SBY 21:22:03 [tile_count] summary: successful proof by k-induction.
  SBY 21:22:03 [tile_count] DONE (PASS, rc=0)
  SBY 21:23:25 [tile_facts] summary: successful proof by k-induction.
  SBY 21:23:25 [tile_facts] DONE (PASS, rc=0)
  SBY 21:32:15 [recompact_queue] summary: successful proof by k-induction.
  SBY 21:32:15 [recompact_queue] DONE (PASS, rc=0)
  SBY 21:15:38 [list_reread_induction] summary: engine_0 (smtbmc yices) returned pass for basecase
  SBY 21:15:38 [list_reread_induction] DONE (TIMEOUT, rc=8)

The queue task proves, for every reachable state of the harness, that the
queue holds at most eleven waves, that no wave arrives at place 11 and
that the dispatch never stages a buffer in a cycle in which it is written.
This would make survivors 105 and 93 equivalent to the design, and
survivor 6 harmless, whose gate writes its position half a cycle early.
The proof rests on the pool assertion, which task ``pool`` below checks
in the whole tile and which is not yet proved, so the three survivors stay
open.

The list task, run under its earlier name ``reread_induction`` with the
same options, passes its base case and then spends its 20 minutes on the
one induction step. The same step with Z3 was stopped after 400 s, and PDR
on the strengthened property (task ``reread_pdr``) was still adding frames
when it was stopped. A bounded check of the same harness from reset finds
no failing assertion in 40 cycles (19 s), which covers a whole burst, its
release and the read of its list. The task ``take`` was run again because
its harness now also assumes the held ``work_ready``. Depth 1
induction fails within a second whenever an invariant is missing. Every
such failure while the invariants were written came from a missing
invariant or from the harness itself (the ``work_ready`` point above),
none from the design. The queue task behaved the same way until the
invariants on the recent history of the queue were added.

Each new task was seen to fail on a damaged copy:

=============================  ===============================================  ==========================
Task                           Damage                                           Result
=============================  ===============================================  ==========================
``count``                      bound lowered to three quads                     FAIL in the base case
``facts``                      ``work_ready`` cleared in the cycle after it     FAIL at step 5 from reset
                               rises
``reread``                     release requested with no closed fill waiting    FAIL in the base case
``bounded`` (recompact)        queue bound lowered to three waves               FAIL at step 6
``pool``, bounded from reset   pool lowered to one buffer in the reservation    FAIL at step 7
                               bound
=============================  ===============================================  ==========================

Pool reservations
-----------------

Runs: ``sby -j 1`` on task ``pool`` and on scratch copies of its harness,
one solver at a time under a 4 GB memory limit, in a build folder outside
the checkout. Tasks ``count`` and ``facts`` were run again after the
harness was rearranged around them, and both are still proved at the same
depths in 2 s.

Task ``pool`` of ``formal/csl_tile.sby`` (harness define ``POOL_CHECK``)
checks the pool assertion of ``csl_recompact`` in the whole tile. It
assumes the match counts, which task ``count`` proves, and the facts of
the issue order, which task ``facts`` proves. Everything else is asserted,
the buffer states of the queue proof included, so that the task does not
rest on the queue proof, which itself assumes the pool assertion. ``make
formal`` runs it after ``count`` and ``facts``.

The reservations are counted per slot in buffers beyond the open wave, in
the way the issue rule counts them. The footprints in the quad former and
match stages count exactly, every footprint behind them counts four quads
if its pass has a material in the slot, and a pass end still in the
pipeline splits them into the pass of the open wave and the next one. The
harness asserts that:

- the issue decision's sum, registered a cycle earlier and corrected by
  the exact count, equals the current reservation with the candidate, plus
  the buffers taken by the append of the cycle before;
- an append and an exact count only lower the reservation;
- the buffers in use after the last decision, the reservation that it
  allowed and the buffer released in the cycle before fit the twelve
  buffers, because that buffer is not yet on the lists and no decision
  before its release counted it as free;
- the spare list is full, or every free buffer in neither list was
  released in the cycle before;
- a slot's reservation covers the buffer that this cycle's append takes
  and the one that the footprint in the match stage will take.

The last three give the pool assertion a cycle later. The candidate list
then holds three buffers, or every free buffer except the one just
released, and either leaves one for each slot that needs one.

The induction step at depth 1 did not finish in 20 minutes. The property
is not proved, and no counterexample was found::

  SBY 22:49:44 [pool] summary: engine_0 (smtbmc yices) returned pass for basecase
  SBY 22:49:44 [pool] DONE (TIMEOUT, rc=8)

Two runs on scratch copies of the harness show where the time goes. With
the buffer states assumed instead of asserted, the reservations and the
pool assertion are proved by induction at depth 1 in 8 s. That is not a
proof, because the queue proof assumes the pool assertion in turn. With
the reservations assumed instead, the buffer states alone were still
undecided when stopped at 150 s. The same states took 4 min 14 s in the
smaller harness of the queue proof. Two earlier versions of the
invariants, which left the decision's sum to the induction at depth 2 and
3, were stopped at 300 s and 1200 s. Each quick failure on the way came
from the start-up cycles of the harness, none from the design.

A bounded check of the same harness from reset (smtbmc, Yices, scratch
copy with mode ``bmc``) finds no failing assertion in steps 0 to 18, and
was stopped in step 19 at 420 s. The same check with the pool lowered to
one buffer in the reservation bound fails at step 7, the first issue with
two materials in its pass. PDR (``abc pdr``) on a scratch copy of the task
was stopped at its 600 s limit without a result, with 112 of the separate
assertions proved on their own and the rest still open::

  SBY 22:50:04 [damaged] summary:   failed assertion csl_tile_check._witness_.check_9082 at csl_tile_check.sv:515.7-516.33 step 7
  SBY 22:50:04 [damaged] DONE (FAIL, rc=2)
  SBY 23:09:20 [pool_pdr] DONE (TIMEOUT, rc=8)

Lemma tasks
-----------

Runs: ``make formal`` with ``FORMAL_DIR`` outside the checkout, on the
harnesses as committed with this record, ``sby -j 1`` for every task in
turn under a 3 GB memory limit (646 s in all).

Neither undecided induction lacked an invariant. Checked one group at a
time with the others assumed, almost every group of the pool and reread
invariants closes in seconds; the time went to Yices refuting all of them
at once, and within that to two groups: the 66 pairwise "queue places
distinct" assertions of the pool, and the list's window facts written as
``order[release_pointer + k]``. Both groups are now written in an
equivalent form (each of the twelve buffers in at most one place, and
each array place of the list marked waiting or held by its distance from
the pointers), and each harness splits its invariants into groups, each
proved by a task of its own.

A register ``all_held``, 1 from the start, records whether every group
held in every cycle before. The task of a group proves that the group
holds whenever ``all_held`` is 1, and assumes only the groups of the tasks
before it, under the same condition. The closing task assumes every group
under that condition and proves ``all_held`` and the design's own
assertion, unchanged: the three copies of the pool assertion in
``csl_recompact`` and the list macro model's read check. No task assumes
its own group or a later one. At the first cycle in which any group fails,
``all_held`` is still 1 and the groups before the first failing one hold,
so that group's task covers the cycle, which is how the chain stays sound.
``make formal`` runs the tasks in this order and stops at the first that
fails or times out.

=========================================  ==================================================
Task                                       Result
=========================================  ==================================================
``csl_tile.sby`` ``count``                 proved, k-induction depth 2, 2 s
``csl_tile.sby`` ``facts``                 proved, k-induction depth 4, 2 s
``csl_tile.sby`` ``pool_buffers``          proved, k-induction depth 1, 38 s
``csl_tile.sby`` ``pool_queue``            proved, k-induction depth 1, 28 s
``csl_tile.sby`` ``pool_counts``           proved, k-induction depth 1, 7 s
``csl_tile.sby`` ``pool_places``           proved, k-induction depth 1, 40 s
``csl_tile.sby`` ``pool_reservations``     proved, k-induction depth 1, 7 s
``csl_tile.sby`` ``pool``                  proved, k-induction depth 1, 3 s
``csl_recompact.sby`` ``queue``            proved, k-induction depth 1, 5 min 52 s
``csl_list.sby`` ``take``                  proved, k-induction depth 6, 1 s
``csl_list.sby`` ``reread_counts``         proved, k-induction depth 1, 16 s
``csl_list.sby`` ``reread_order``          proved, k-induction depth 1, 70 s
``csl_list.sby`` ``reread_written``        proved, k-induction depth 1, 69 s
``csl_list.sby`` ``reread_reads``          proved, k-induction depth 1, 1 s
``csl_list.sby`` ``reread``                proved, k-induction depth 1, 1 s
=========================================  ==================================================

::

  SBY  1:57:07 [tile_pool] summary: successful proof by k-induction.
  SBY  1:57:07 [tile_pool] DONE (PASS, rc=0)
  SBY  2:05:41 [list_reread] summary: successful proof by k-induction.
  SBY  2:05:41 [list_reread] DONE (PASS, rc=0)

The queue places hold because a buffer enters the queue only when its
open wave closes, the pushes of one cycle land at distinct places, a new
buffer comes from the free candidates, open and free buffers are never
queued, and a pop shifts every place down by one. In the list, the places
between ``done_pointer`` and ``fill_pointer`` name distinct slots that are
not free and not the slot being filled, ``unfinished`` of each pair equals
its held places, and every waiting place holds a word written since its
last read, since the word is written at the burst's first beat and the
macro model's written bit clears only at a read of the head slot in the
cycle after its grant.

Each chain was seen to fail on damaged copies, in a scratch folder:

=============================  ===============================================  ==========================
Task                           Damage                                           Result
=============================  ===============================================  ==========================
``pool_reservations``          issue rule allowing 13 buffers                   FAIL in the induction step
``reread_counts``              release requested with no closed fill waiting    FAIL in the induction step
``pool``, lemmas assumed       queue bound lowered to one wave                  FAIL at step 13
``reread``, lemmas assumed     macro model's assertion inverted                 FAIL at step 26
=============================  ===============================================  ==========================

The four buffer-state tasks still pass with the issue rule damaged, as
they should, since they do not depend on it. The last two rows show that
the lemmas as assumptions do not cut the traces that the earlier damaged
runs reached. The tile's whole-harness ``prove`` task (PDR) is left out of
``make formal``, since ``queue`` proves its properties from ``count``,
``facts`` and ``pool``; it stays in the harness file. Task ``reread_pdr``
was removed, because with the lemmas its model would assume what it
checks.

Survivor 17 is harmless only with the macro's read-during-write behaviour
as modelled: ``macros/fakeram_32x46.sv`` returns the old word in a cycle
that also writes. The proof shows that every read finds a word written
since the last read of its address, so the word that the mutant writes
at a read is written again before it is read, and the read itself
returns the stored word. A macro that returned the new word on a write
would need the proof again.

Open
----

The mutants check has not been run again since the proofs closed, so
``mutants.csv`` still lists 6, 105, 93 and 17 as survivors; their answers
are the proofs above. Whether the recompact harness's free environment
covers every behaviour of the tile around it was argued when the harness
was written and was not checked again here.
