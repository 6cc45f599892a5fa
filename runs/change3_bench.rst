.. ============================================================================
.. change3_bench.rst : bench checks of change 3
.. ============================================================================

========================
Bench checks of change 3
========================

1. Hold of the error flags
==========================

The block bench of release 1.2 is locked, so change 3's bench change is a
patch, ``eco/metal/4_bench.patch``, which make applies to the metal-only
level's tree after the RTL and model patches. It adds the task
``test_error_hold`` to ``ste_trk_tb``. Sign-off takes at most twelve runs a
bench and the block bench already has twelve, so the task runs at the end of
the ``errors`` run, after release 1.2's own error checks, with the memory
model's error beats cleared in between. ``+test=error_hold`` runs it alone.
The task reads the status through ring captures, as a host does, and checks
the sequence in the next table.

==  =====================================================================  ===============================
#   Step                                                                   Expected flags
==  =====================================================================  ===============================
1   Seed load, start of a volume with a read error on a tile beat          read_error 1 at the volume's end
2   Next accepted start, with a write error on one result write            read_error held from the start
3   Start and seed load refused while that volume runs                     both held, refused 1
4   End of the volume                                                      read_error 1, write_error 1
5   Next start, aborted in a load, and started again to its end            both held through abort and start
6   Start refused while idle (node count 0)                                both held
7   Seed load with a seed beat error                                       read_error 1, write_error 0,
                                                                           seeds_valid 0
8   Clean seed load                                                        both 0, seeds_valid 1
9   One volume with a region beat error and a result write error           both 1
10  Ring reset alone, with a capture at the first ring edge after it       both held
11  Core reset alone, with a capture at the first ring edge after it       both 0
==  =====================================================================  ===============================

Every accepted start in the task is also checked to clear aborted, refused
and nodes_done.

2. Runs
=======

The runs are given in the next table. The release 1.2 RTL run takes release
1.2's tree with the bench patch alone, through a scratch configuration that
differs from the metal-only level's only in the tree it reads.

======================================  =====================================  ===============================================
Run                                     Command                                Result
======================================  =====================================  ===============================================
Patched bench, release 1.2's RTL        ``signoff run`` (scratch copy),        bench FAIL, 15 of 16: the errors run fails with
                                        ``--only design,bench``, at 571ae55    34 checks, the first "read_error after the
                                                                               start that follows a tile beat error reads 0,
                                                                               expected 1"
Patched bench, patched RTL              ``signoff run                          design 14 of 14, bench 16 of 16, node_cycles
                                        signoff/ste_trk_metal.toml -j 3        6,342
                                        --only lock,design,bench``, at
                                        571ae55
Mutants and coverage                    ``signoff run                          mutants 28 of 30 (93.3%) and 19 of 20 (95.0%),
                                        signoff/ste_trk_metal.toml -j 4        coverage 3 of 3 (lines 99.4%, branches 99.3%)
                                        --only lock,design,mutants,coverage``
                                        at 571ae55
======================================  =====================================  ===============================================

The mutant score equals release 1.2's block (28 of 30 and 19 of 20). The
three survivors lie in the tile: a stuck state bit in the node cycle counter
(``ste_tile.sv``, the comparison with TILE_RESULT), a kernel fill valid held
at reset in the kernel store, and the compare unit's best azimuth taken on a
stuck final_valid. None of them is in the dispatcher, and no mutant of the
changed flags was drawn. No new run answers them in this change, and they
stand as open items of the block bench.

3. Not checked
==============

The combined run was built after a first bench patch that listed
``+test=error_hold`` as a thirteenth run, which sign-off's design check
refused ("13 runs (at most 12)"). The mutant and coverage figures above are
of the final patch. No formal proof of the flags' next-state function was
made; the level's equivalence check compares the final netlist with the
synthesized patched RTL.
