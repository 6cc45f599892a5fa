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

4. Not done
===========

- The three tile mutants that survive the block bench (the node cycle
  counter's state bit against TILE_RESULT, the kernel store's fill valid
  held at reset, and the compare unit's best azimuth on a stuck final_valid)
  were not answered. No new run was written and no mutation was emulated.
  Neither was a new proof written. They stay listed, with the readings of
  the verification closure record, section 3.2.
- No run was made by the sign-off command, and none in the second
  simulator that the sign-off's bench check uses.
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
