.. ============================================================================
.. w256_bench.rst : runs of the derivative's new benches
.. ============================================================================

==========================================
Run record of the derivative's new benches
==========================================

1. Benches
==========

The derivative on the 64x256 SRAM keeps release 1.3's ports and cycle
behaviour, and the locked benches of release 1.3 run on it unchanged. Three
new bench files stand beside them, each run by a target of
``flow/w256_checks.mk`` in the simulator. The next table lists them.

======================================  ====================  =======================================================
Bench                                   Target                Checks
======================================  ====================  =======================================================
``tb/w256/ste_tile_w256_lockstep.sv``   ``w256-lockstep``     release 1.3's tile beside the derivative tile on every
                                                              run of the tile bench, every output at every
                                                              ``clk_core`` and ``clk_ring`` edge
``tb/w256/position_tables_tb.sv``       ``w256-tables``       the table wrapper alone against a word model, every
                                                              word of both tables read back at the end of each run
``tb/w256/ste_trk_full_volume_tb.sv``   ``w256-full-volume``  16 nodes, every seed dispatched, against the volume
                                        ``-rel13``            bound (design review, case E5)
======================================  ====================  =======================================================

The copy of release 1.3's tile is written by ``make w256-tree`` from the
metal tree's tile files and macro models, every module renamed with the
prefix ``rel13_``. The vectors of the full volume are written by
``model/gen_full_volume.py`` into ``tests/cases/w256`` from the metal tree's
model and its first two volumes.

2. Runs on the design
=====================

The derivative's RTL patch had not landed when these runs were made. They
used its working copy, applied to a copy of the metal tree in the build
folder, and must be repeated once the patch is on the main branch. The
table bench and the full volume also ran on release 1.3's RTL. The results
are given in the next table.

=========================  ==================  ===================================================================
Runs                       RTL                 Result
=========================  ==================  ===================================================================
w256-lockstep, 10 runs     derivative          10 of 10 pass, 0 differences (95,775 ``clk_core`` edges in the
                                               longest run)
w256-tables, 6 runs        derivative          6 of 6 pass
w256-tables, 6 runs        release 1.3         6 of 6 pass
w256-full-volume           derivative          pass, 16,955 cycles against 17,232, least result margin 152
w256-full-volume-rel13     release 1.3         pass, 16,955 cycles against 17,232, least result margin 152
=========================  ==================  ===================================================================

The full volume ends 277 cycles inside its bound, as section 5.2 of the
specification expects (about 280). Each result is also held to its own share
of the bound, (n div 8 + 1) x 6,500 + (n mod 8) x 576 + 200 cycles for node
n, with write responses of 150 cycles.

3. Faults shown
===============

Each targeted run was seen to fail on a faulty copy made in the build folder
and never committed. The table faults were edits of the derivative's
``position_tables.sv``. The faulty wrappers of (a) and (b) write the row two
cycles after its read, merged from the macro output. The next table gives
each fault with the first failure line.

===========================  =========================================  ================================================
Run                          Faulty copy                                First failure
===========================  =========================================  ================================================
tables next_row (a)          a read of another row of the macro is      ``TABLE next_row partner offset 0: node 1 table
                             granted between the read and the write     0 reads 00010011079adfb4, expected
                                                                        0001000124234424``
tables row_pair (b)          a second write to the macro starts its     ``TABLE row_pair spacing 1: node 0 table 0 reads
                             read before the first is written           0001000085ebca6b, expected 00c900002621ee03``
tables reset (c)             the enables and the write go on through    ``TABLE resolve: node 0 table 0 reads
                             a reset, with the written half cleared     0000000000000000, expected fed3ffff0faeca9b``
full_volume                  the first offer of a volume waits 576      ``node 0 result due 7105 cycles after the start,
                             cycles (design review, case E3)            its bound is 6700``, and ``volume took 17526
                                                                        cycles, bound 17232``
full_volume                  the offer spacing restarts at each tile    ``node 8 result due 13482 cycles after the start,
                             result as well as at each take             its bound is 13200``
lockstep workload            the bank wrapper reads lane w xor 1        ``LOCKSTEP res_entry differs at a clk_ring edge in
                                                                        cycle 6497``
===========================  =========================================  ================================================

Fault (a) also fails both random runs, and fault (b) both random runs. The
other runs pass on each faulty copy, as expected. The seed run claims no
fault. The table bench first passed fault (b), because it accepted a word's
value from before a write at any later time. A word may now read as that
value only within 12 cycles of the write's grant, or as the outcome of a
write that a reset cut.

4. Tile survivors of the block bench
====================================

Release 1.3's block bench leaves three mutants of the tile alive, at the
metal-only level in the closing run of release 1.4 (28 of 30 and 19 of 20
caught, sign-off runs record, section 10). The derivative's patch replaces
only the bank wrapper in the tile and the table wrapper in the top, and none
of the three modules, so the same three stand against it. The sign-off's mutant
list of the metal-only level gives them as follows::

    8,all,survived,,"...rtl/tile/ste_tile.sv:258: u_tile1.state[0] stuck at 0 in 'state == TILE_RESULT',
        in the logic of u_tile1.node_cycles (Yosys's $eq, pin A, bit 0 of 3)"
    29,all,survived,,"...rtl/tile/ste_tile_kernel_store.sv:74: u_tile5.u_search.kernel_fill_valid stuck at 1
        in 'if (!reset_n) begin', in the logic of u_tile5.u_kernel_store.request_valid_q"
    96,control,survived,,"...rtl/tile/ste_tile_compare.sv:69: u_tile2.u_sad_array.final_valid stuck at 1 as the
        condition of 'end else if (final_valid) begin', in the logic of u_tile2.u_compare.best_azimuth"

Each mutation was made in a copy of the tile RTL in the build folder, never
committed, and the copy was run in the lockstep bench in place of the tile,
with the unchanged copy of release 1.3 as the reference. Every output is then
compared at every ``clk_core`` and ``clk_ring`` edge of the ten tile runs. The
results are given in the next table. The derivative rows use the working copy
of its RTL patch, applied to a copy of the tree, since the patch is not yet on
the main branch.

========  ====================  ========  ==============================================
Mutant    Rest of the RTL       Runs      Result
========  ====================  ========  ==============================================
8         release 1.3           10        10 pass, 0 differences
8         derivative            10        10 pass, 0 differences
29        release 1.3           10        10 pass, 0 differences
29        derivative            10        10 pass, 0 differences
96        release 1.3           10        10 pass, 0 differences
96        derivative            10        10 pass, 0 differences
========  ====================  ========  ==============================================

The same runs see a change of the best azimuth. A copy that stores the
inverted azimuth count failed the workload run with ``LOCKSTEP res_entry
differs at a clk_ring edge in cycle 6497 (6496.7 ns): ste_tile
610050f040203d2, release 1.3 60004d8040203d2``.

No port can tell any of the three from the design, as sections 4.1 to 4.3
show. No kill run was therefore written, and no make target or extra bench
entry was added for them. They stay survivors in the counts, listed as in the
verification closure record, section 3.2.

4.1 Node cycles in an unused state (8)
--------------------------------------

The mutant copies ``cycle_count`` into ``node_cycles`` at a taken result in
state codes 100 and 101, where the design does so in code 100 alone. The
state register is set to 000 by the registered core reset and is written
only by the node sequence, whose assignments use the six codes 000, 001, 011,
111, 110 and 100. Code 101 is never reached under any input sequence, so
``node_cycles`` (interface document, section 8.2) holds the same value in
every cycle. A result is also taken only while ``res_valid`` is set, which
happens only in state 100.

4.2 Kernel reads in every cycle (29)
------------------------------------

The mutant's request register is set in every cycle after the core reset.
The kernel store then behaves as if the search controller asked for a kernel
fill in every cycle, at the half, row and plane that it presents in that
cycle. The kernel operand stays the design's at every computed step, for the
following reasons:

- The kernel macros are written only while the loader's ``loading`` flag is
  set, and it clears before the search starts. In a cycle with a write and a
  read the write keeps the macro's address, so the macros hold the design's
  words.
- A fill requested in cycle c loads its half at the end of cycle c + 4. A
  compute step in cycle s takes its half's word at the end of cycle s + 4.
  Fills land in the order requested and reach only later steps.
- Within a group of C cycles the controller presents half 1 of the current
  group in steps 0 to C - 2 and half 0 of the next group in step C - 1. The
  design fills half 1 in step 0 and half 0 in step C - 1 (specification,
  section 2.5). The extra fills of steps 1 to C - 2 write half 1 with the word
  that it already holds.
- In step C - 1 of the last group of a pass, where the design makes no fill,
  the mutant writes half 0 with a word that is never computed. It lands after
  that group's last use of half 0 in step C - 2, in the slot that every other
  group's fill uses.
- Outside the run phase no step is computed, and the accumulators and the
  final sum take no operand. Each pass begins with 4 prologue cycles. Both
  designs fill half 0 and half 1 of group 0 in prologue steps 0 and 1, and
  the mutant fills them again in steps 2 and 3 with the same words. Every
  earlier fill lands before these, so the pass starts on the design's words.

This holds with ``scan_en`` low. With ``scan_en`` high the hold register's
gates open in both designs, which the interface defines for shift only, and
every bench run holds ``scan_en`` low (verification closure record, section
3.1, mutant 13).

4.3 Best azimuth between final sums (96)
----------------------------------------

The mutant also updates ``best_azimuth`` in cycles without a final sum,
whenever the held final sum is below the best sum and the coarse search is
done. That cycle does not occur:

- ``final_sum`` and ``final_valid`` are loaded at the same edge, so the final
  sum changes only at an edge that sets ``final_valid`` or at a core reset.
  A core reset also clears ``coarse_done``.
- Final sums never come in consecutive cycles. A compute step is final only
  in half 1, that is in an odd step, and every group ends on an odd step (13,
  5 or 3). The SAD pipeline keeps that spacing.
- At a final sum the best sum becomes at most that sum, and it keeps its
  value until the next final sum, except at a start or a reset. Both set it
  to all ones and clear ``coarse_done`` at the same edge, and ``coarse_done``
  is set again only at a final sum.

So in every cycle with ``coarse_done`` set and ``final_valid`` clear the final
sum is at least the best sum, the comparison is false, and the mutant keeps
``best_azimuth`` as the design does. The visit order and the strict
comparison of the specification, section 3.3, are unchanged.

5. Runs in the sign-off's bench simulator
=========================================

The sign-off builds and runs every bench in Verilator (``--binary
--timing``, warnings not fatal), with ``+period_ns`` of the first clock
added last. The lockstep bench and the full-volume bench had only run in
the simulator, so each was built there with 3 threads and run with
``+period_ns=1.0``, on both RTL trees. The kit's clock-gate cell came from
the copy of the platform's cell models that the project's checks make, where
the sign-off adds its own. The results are given in the next table.

======================  ============  =========  ======  ==================================================
Bench                   RTL           Build      Runs    Result
======================  ============  =========  ======  ==================================================
lockstep, tile runs     release 1.3   13.8 s     10      10 pass, 0 differences, at most 0.8 s a run
lockstep, tile runs     derivative    12.9 s     10      10 pass, 0 differences, at most 1.1 s a run
full volume             derivative    19.3 s     1       pass, 16,955 cycles, margin 277, result margin 152
full volume             release 1.3   16.8 s     1       pass, 16,955 cycles, margin 277, result margin 152
======================  ============  =========  ======  ==================================================

No bench file needed a change. Every build ended without an error. The
warnings were ZERODLY for the benches' delays from plusargs, width warnings
(11 in ``tb/w256/ste_trk_full_volume_tb.sv``, more in the release 1.3 bench
models), and ignored specify blocks in the cell model. The lockstep compares
one ``clk_core`` edge more than in the simulator (65,046 against 65,045 in
the workload run), because the two order the processes of the last edge,
at which the bench calls ``$finish``, differently.

The lockstep prints its count from a final block, after BENCH PASS, as the
1.1 GHz grade's lockstep bench does, whose runs passed that grade's
sign-off bench and mutant checks. The full volume reads its volumes from
``build/w256/tree/tests/cases`` unless ``+cases`` names a folder, so its runs
need ``make w256-tree`` first.

6. Not done
===========

- The three tile survivors of section 4 have no kill run, because no port
  shows them. They stay survivors in the counts.
- No run was made by the sign-off command. ``signoff/ste_tile_w256.toml``
  names ``designs/ste_tile_w256.json``, which is not in the repository yet,
  so the tile's bench and mutant checks cannot run. The Verilator builds of
  section 5 stand in for the bench check's build alone.
- The derivative's RTL patch is not on the main branch, so
  ``build/w256/tree`` still equals the metal tree. Its rows in sections 4 and
  5 rest on the working copy of the patch, and must be repeated once it
  lands.
- The derivative's own block bench configuration and design description
  did not exist yet, so the extra bench entries of the table bench and the
  full volume are not in ``signoff/ste_trk_w256.toml``. Only the lockstep
  entry is in ``signoff/ste_tile_w256.toml``.
- The frozen-source check fails on the vectors in ``tests/cases/w256``. The
  frozen tile levels read ``tests/cases`` as bench data, and the tree
  targets copy it into every patched tree, so the check reads both files as
  unlisted sources of ``ste_tile``, ``ste_tile_lp``, ``ste_tile_spare``,
  ``ste_trk_spare`` and ``ste_trk_metal``. It stays failing until the tree
  copies and the check leave that folder out.
