.. ============================================================================
.. change2_bench.rst : bench checks of change 2 and release 1.1
.. ============================================================================

==============================
Bench checks of change 2
==============================

1. Checks
=========

The tile and block benches, their vectors and the bench patch of change 1
are locked, and both benches check results by value. Two checks in new files
add what they cannot see. Each runs as an ``[[extra_bench]]`` of its level,
with the locked bench's own runs, so the mutant and coverage checks count it.
The next table lists them.

=========================  ===================================  ==============================
Check                      Files                                Levels
=========================  ===================================  ==============================
Lockstep with release 1.0  ``tb/lp/ste_tile_lockstep.sv``,      ``ste_tile_lp``
                           ``scripts/prefix_modules.py``,
                           ``flow/lp_checks.mk``
Offer spacing              ``tb/eco/trk_offer_spacing.sv``      ``ste_trk_eco``, ``ste_trk_lp``
=========================  ===================================  ==============================

1.1 Lockstep with release 1.0
-----------------------------

``make lp-tree`` also writes ``build/lp/reference/rel10_ste_tile.sv``, a
copy of release 1.0's tile RTL from the committed tree (the files of
``designs/ste_tile.json``) in which every module declared there carries the
prefix ``rel10_``. Kit cells and SRAM models keep their names. The bench file
binds a module into ``ste_tile`` that runs ``rel10_ste_tile`` on the tile's
own inputs and clocks. At every rising edge of ``clk_core`` and of
``clk_ring``, from the first edge after each reset was seen, it compares
every output port of the two tiles, ``ring_out`` and ``scan_out`` included.
The first difference is an ``$error`` with the port, the clock, the
``clk_core`` cycle and both values. A run that ends prints the number of
edges compared and of differences.

1.2 Offer spacing
-----------------

The interface document (node dispatch) states the rule: from release 1.1 the
top raises ``node_valid`` at any tile no earlier than 576 cycles after the
edge that transferred the previous node to any tile, and the first node of a
volume is offered at once. The check is bound into the dispatcher and reads
its ports alone (``rst_n``, ``run_mode``, ``node_valid``, ``node_ready``).
``node_ready`` reaches the dispatcher through the clamps, which pass it in
the same cycle while the tiles run. A take is an edge at which
``node_valid`` and ``node_ready`` are high at one tile. An offer is raised at
the edge before the first edge that samples ``node_valid`` high, or at a
take under a ``node_valid`` that stays high. An offer raised less than 576
edges after the last take of the same volume is an ``$error``. A core reset,
an abort and the end of a volume all leave ``run_mode`` low, so the spacing
of the next volume counts only from its own takes, as the counter's clear at
an accepted start gives. The run prints its takes, offers, offers checked
against a take and the least spacing seen.

The patched dispatcher loads its counter with 575 one cycle after the take,
when the registered capture behind the clamps sees it, and raises
``node_valid`` through a register, so its least spacing at the ports is 577
edges. A counter of 574 gives 575 edges and fails. The load checker of the
locked bench counts from a load's first read request, and a spacing of 574
still passes it.

2. Runs that show each check failing
====================================

Both faults were made in scratch copies of the patched tree outside the
repository, with a scratch configuration whose design names the copy and
whose bench takes the check file, and run with ``signoff run ... --only
bench``. The same configuration without the check file shows what the locked
bench sees.

2.1 Tile one cycle late
-----------------------

In a copy of ``build/lp/tree`` the fit unit's ``done`` went through one more
register before it reached ``fit_done`` in ``ste_tile.sv``, so every result
comes one cycle later with the same value. The locked tile bench passed all
10 runs on it (``PASS bench 14 of 14 items``). With the lockstep file every
run failed at its first result, as in these lines of the workload and edges
runs::

    LOCKSTEP res_valid differs at a clk_ring edge in cycle 6497 (6496.7 ns): ste_tile 0, release 1.0 1
    LOCKSTEP res_valid differs at a clk_core edge in cycle 6541 (6540.5 ns): ste_tile 0, release 1.0 1

2.2 Offer spacing of 574
------------------------

In a copy of ``build/eco/tree`` the dispatcher's ``STAGGER_CYCLES`` was set
to 574. The locked block bench passed all 12 runs (``PASS bench 16 of 16
items``, ``FIGURE lost_runs_load_spacing 576``). With the check every run
that dispatches nodes failed, 11 of 12 (``scan_power`` dispatches none), for
example::

    OFFERS node_valid 00000010 raised 575 cycles after the take at edge 11223 (edge 11798, 11798.6 ns), under 576

3. Runs on the design
=====================

3.1 Low-power tile
------------------

At commit 195135e, after ``make lp-tree``, ``signoff run
signoff/ste_tile_lp.toml -j 3 --only lock,design,bench --out
build/signoff/ste_tile_lp_function`` read PASS for design and bench (14 of
14 items each). Lock read N/A there, as it does in any checkout without the
locked copies beside it. The bench check runs the design's own bench alone, not
the ``[[extra_bench]]`` entries. The lockstep runs pass in the coverage and
mutant checks of ``signoff run signoff/ste_tile_lp.toml -j 3 --only
mutants,coverage --out build/signoff/ste_tile_lp_mutants``, with no
difference on any edge, as the next table gives.

====================  ===============  ===============
Run                   clk_core edges   clk_ring edges
====================  ===============  ===============
workload              65,046           3,251
jitter                47,960           2,397
edges                 95,776           4,787
fit                   140,936          7,045
errors                39,048           1,951
backpressure          23,554           1,176
reset                 38,126           1,905
ring                  48,846           2,441
jitter, seed 7        48,107           2,404
errors, seed 3        39,062           1,952
====================  ===============  ===============

Coverage read 100% of 685 lines and 100% of 300 branches. The mutant check
read 27 of 30 over all modules (90%, bar 85%) and 17 of 20 in the control
logic (85%, bar 70%), the same as the tile bench alone. Nine mutants were
set aside by rule (SRAM idle pins and the like) and redrawn, and one control
mutant was proved equivalent.

3.2 Block of release 1.1
------------------------

At commit 195135e, ``signoff run signoff/ste_trk_eco.toml -j 3 --only bench
-D removed_cells=signoff/ste_trk_eco_unbuilt.toml --out
build/signoff/ste_trk_eco_bench`` read PASS (16 of 16 items). As at the tile,
that run does not include the extra bench, so the check ran with the
scratch configuration of section 2 on the unchanged patched tree, where it
passed every run with the figures of the next table.

=============  =====  ======  =======  ==============
Run            Takes  Offers  Checked  Least spacing
=============  =====  ======  =======  ==============
workload       12     12      11       577
jitter         29     29      26       577
seeds          21     21      18       577
reset_core     22     22      17       577
reset_ring     8      8       6        577
power          11     11      9        577
glitch         12     12      9        577
errors         12     12      11       577
abort          21     21      17       577
table_words    264    264     263      577
lost_runs      16     16      15       577
scan_power     0      0       0        none
=============  =====  ======  =======  ==============

The offers not checked are the first of each volume and the first after a
core reset or an abort.

``signoff run signoff/ste_trk_eco.toml -j 3 --only mutants -D
removed_cells=signoff/ste_trk_eco_unbuilt.toml --out
build/signoff/ste_trk_eco_mutants`` at the same commit, with the offer
spacing bench counted, read 27 of 30 over all modules and 19 of 20 in the
control logic, as the change 1 record gives for the patched bench alone. The
draw holds one mutant of the spacing counter, its reset term, which was
proved equivalent, so the new check caught none that the bench missed. The survivors are the four of that
record (8, 15, 29 and 96), in tile logic of release 1.0.

4. Mutant survivors of the low-power tile
=========================================

The six survivors lie in tile logic that change 2 does not touch. The
lockstep runs saw no difference at any output in any cycle under any of
them, and each one below was read against the RTL. Emulations in scratch
copies of the RTL (mutants 24 and 109, the latter on bank 2) passed the tile
bench and the lockstep runs, as the mutant check had found. Mutant 109 on
every bank at once fails the edges run, whose kernel stream comes after the
region, so the drawn mutant sits in one of banks 2, 3, 6 and 7. Mutant 110
was read from the mutated netlist alone and not emulated.

=====  =======  ================================================  ==========================================================
#      Draw     Mutant                                            Why no port shows it
=====  =======  ================================================  ==========================================================
2      all      cube point 4 also written at range count 0        point 4 is written again at range count 1, after it
15     all      kernel hold loaded at prologue steps 2 and 3      the hold halves load the same words again
92     control  the same, by the whole compare                    as 15
24     all      kernel macro 1 written between beats              the write goes to the next kernel beat's word, which
                                                                  that beat writes; count 64 after the last beat selects
                                                                  macro 0
109    control  one bank written on kernel beats                  during a load the next region beat writes the same word;
                                                                  after it the region count of 512 selects banks 0, 1, 4
                                                                  and 5 only, so a bank of 2, 3, 6 and 7 (bank 2 emulated)
                                                                  never keeps the write
110    control  multiplicand loaded outside the clamp state       it holds the plane width from the idle and centre states
                                                                  into the clamp state, and the sizes change only while
                                                                  the tile is idle
=====  =======  ================================================  ==========================================================

No new test can tell these mutants from the design within the interface
document's rules, so none was added. The bars hold with them.

5. Not run or open
==================

- The fully dispatched volume of 16 nodes of design review case E5 was not
  added. The locked block bench reads its vectors from a fixed folder
  (``CASES``, a local parameter, ``build/eco/tree/tests/cases``) and its map
  through ``trk_map.svh``, with no plusarg to choose another set, so a new
  case folder under ``tests/cases/`` cannot reach it. The model's generator
  writes one fixed set of 16 top nodes, in which the workload volume
  dispatches 12, and has no option for a set in which every seed is
  dispatched. The run needs a new block bench file that seeds, starts and
  times a volume with the locked bench's memory, ring driver and regulator,
  and a generator entry for its vectors. The ``table_words`` run does
  dispatch every node of a 264-node volume (214,370 cycles, against 218,732
  of the specification's bound), but the locked bench checks no bound there.
- The equivalence proof of the two tiles with registers matched was not
  tried. Change 2 alters only the clock pins of the SRAM macros, which a
  proof takes as black boxes, so the proof needs a model of the macro's
  chip enable beside the gate. The lockstep runs stand in.
- ``signoff lock`` read LOCK PASS (0 of 29 locked files missing or changed)
  on an export of commit 195135e (``git archive``) placed beside the locked
  files. In the worktree the lock check reads N/A.
- The offer spacing check has not run on the block of change 2
  (``ste_trk_lp``) by its own configuration. With the scratch configuration
  of section 2 on ``build/lp/tree`` it passed every run with the figures of
  section 3.2.
