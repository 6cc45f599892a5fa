.. ============================================================================
.. verification_closure.rst : surviving mutants, reset tests, window figures
.. ============================================================================

======================
Verification closure
======================

1. Starting point
=================

The whole sign-off runs of both levels (tile at fa034d9, top at 856ee70, see
"Sign-off runs", sections 2 and 4) passed the mutant check with survivors. The
tile left 4 of its 30 mutants over all modules and 3 of its 20 control mutants,
the top 4 and 4. The draw is fixed by the text of the RTL, which is frozen, so
these runs use the same draw. Every survivor was run against the RTL first, by
emulating it in a scratch copy of the RTL outside the repository. The
emulations survived the old benches exactly as the sign-off run had, which
confirmed the reading of each mutant below.

The benches were then changed in ``tb/`` only. The new runs are those of
section 5, made with ``signoff run signoff/LEVEL.toml -j 3 --only
bench,mutants --out build/signoff/mut_LEVEL``.

2. Mutants killed
=================

Three top survivors sit in single tiles and change results only for some
seeds or after many nodes. The top's ``table_words`` run now ends with a
volume of 264 nodes in which node n takes the seed of dispatched vector node
(n mod 8 + n div 8) mod 12. The tiles take nodes in turn, so every tile tracks
every one of the 12 dispatched seeds and takes 33 nodes. The run checks every
result, that each tile tracked each seed, that each tile took more than 32
nodes, and each tile's ring segment.

.. list-table::
   :header-rows: 1
   :widths: 6 10 56 28

   * - #
     - Draw
     - Mutant
     - Killed by
   * - 90
     - control
     - Tile 1 kernel hold registers loaded in every cycle, so hold half 0 takes
       the half 1 word in the prologue
     - table_words, results
   * - 92
     - control
     - Tile 7 cube point 24 written outside final sums, so that it holds the
       sum of point 23
     - table_words, results
   * - 101
     - control
     - Tile 4 nodes_done bit 5 stuck at 0
     - table_words, tile 4 segment after 33 nodes

3. Mutants that change nothing at the ports
===========================================

The other 11 survivors cannot change any output. Each is listed with the
reason. Where the condition that a mutant needs depends on the inputs, a bench
check now shows in every run that the condition does not occur. Where it
depends only on the design's own sequence, no port can show it, and the bench
may not reach inside the design, so the argument stands alone.

3.1 Tile
--------

.. list-table::
   :header-rows: 1
   :widths: 6 10 56 28

   * - #
     - Draw
     - Why no port changes
     - Bench check in every run
   * - 2
     - all
     - Cube point 4 is also written at range count 0. The refinement visits
       range counts 0, 1 and 2 of that row in this order, and the write at
       count 1 replaces it before the fit starts.
     - None possible (internal order)
   * - 13
     - all
     - The half 1 kernel hold register loads on the falling edge. The fill of
       half 1 lands in a cycle in which the operand multiplexer selects half 0,
       so the early load is never seen in a zero-delay simulation. With the
       gate's test enable high it would be, which scan_en does only in shift.
     - scan_en and scan_mode stay 0
   * - 15, 92
     - all, control
     - The prologue fills the kernel hold registers again at steps 2 and 3,
       from the same two words. The kernel macros are written only while
       loading, which ends before the search starts.
     - None possible (internal sequence)
   * - 24
     - all
     - Kernel macro 1 is also written without a beat, with the last beat's
       data, at the slot of the next kernel beat. That slot is written by its
       own beat later, because a load ends only after all 64 kernel beats, and
       after the 64th the count's bit 1 is 0.
     - No read beat outside a load, and res_valid only after all 576 beats
   * - 109
     - control
     - Bank 3 is also written by kernel beats, at the slot of the next region
       beat, which that beat then writes. At the end of the region the count
       aliases slot 0, but bank 3's offset then blocks the write.
     - None possible; the edges and jitter runs deliver kernel beats after the
       whole region
   * - 110
     - control
     - The shift-and-add multiplicand is not loaded in the clamp state but in
       the centre state just before it, with the same plane width, unless
       cfg_size_a changes between the two cycles.
     - The configuration holds from 5 edges before each node to its result

3.2 Top
-------

.. list-table::
   :header-rows: 1
   :widths: 6 10 56 28

   * - #
     - Draw
     - Why no port changes
     - Bench check in every run
   * - 6
     - all
     - The stagger counter is not cleared by the core reset. Every accepted
       start clears it and run mode follows only an accepted start, so no
       volume runs with an old count.
     - No read outside a volume; every volume checks that tile k loads no
       earlier than 576 k cycles after its start
   * - 8
     - all
     - Tile 1 latches node_cycles in state codes 100 and 101. Code 101 is not
       in the tile's Gray sequence.
     - None possible (the ring maps unused codes to 0)
   * - 15
     - all
     - Tile 0's clock is never gated. The tile then takes its core reset while
       the top holds it stopped, but its outputs are clamped, or in scan mode
       masked, from before the clock stops until after the 16 reset cycles of
       the next power-up.
     - Clamps read open only with tile_ready set
   * - 29
     - all
     - Tile 5 reads both kernel macros in every cycle, at the current fill
       address, so each hold register reloads the word of its own half and
       group, or a word that no computation uses.
     - None possible (internal sequence)
   * - 96
     - control
     - Tile 2 updates its best azimuth in cycles without a final sum too, when
       that sum is lower than the best. It never is: the final sum changes only
       with a final valid, after which the best is at most that sum, and a
       start resets the best with coarse_done clear.
     - None possible (internal order)

The bench checks named above were each seen to fail once on a bad input: a
configuration change 2 edges before a node transfer and one during a node, a
scan_en pulse and a read beat between nodes in scratch copies of the tile
bench, and at the top a design copy whose clamps never engage.

4. Resets, power and new checks
===============================

The specification now has a test plan (section 11.1) that names the run for
each reset alone, in mid-traffic, the access right after each reset and the
power-down and power-up sequences. Two cases were missing and were added to
existing runs, since the benches' run lists are fixed in ``designs/``:

- ``reset_core`` ends with a core reset with no traffic. The seed load command
  is shifted in before the reset and updated at the first ``clk_ring`` edge
  after the reset ends (4.2 ns after it in the run). The seeds must be read
  and a volume then run. A design copy that drops commands for 40 cycles after
  the reset failed this run.
- ``power`` gives the start command from the update that clears iso_req and
  again about every 4 ``clk_ring`` cycles. The first read request came 59
  cycles after that update, after 5 commands, within the bound of 120 cycles
  and 5 ring cycles, and a start during the volume is refused. A bound of 20
  cycles failed.

At the top the first access after the clamps release cannot come in their
first cycle, because a start needs the tiles to run and reaches the core
through a synchronizer. The tile's ``reset`` run covers that cycle at the tile
port: a node offered from the first cycle after the core reset is taken at the
second edge, which is when the clamps open.

5. Runs
=======

Both runs, and the coverage runs of section 7, were made at commit bd03e24,
the last commit that changes a bench. The commits after it change documents
only.

::

    ste_tile (build/signoff/mut_ste_tile):
    PASS  bench        14 of 14 items passed, 18 s
    PASS  mutants      2 of 2 items passed, 164 s
            note: survivor 2 (all): rtl/tile/ste_tile_compare.sv:127: ...
            (and 13, 15, 24, 92, 109, 110 as in section 3.1)
    figures: ... bench_search_all_banks_read_pct=31.72 bench_search_bank_reads_pct=31.72
             bench_search_read_beats_per_cycle=0

    ste_trk (build/signoff/mut_ste_trk):
    PASS  bench        15 of 15 items passed, 124 s
    PASS  mutants      2 of 2 items passed, 975 s
            note: survivor 6 (all): rtl/top/dispatcher.sv:363: '!rst_n' stuck at 0, ...
            (and 8, 15, 29, 96 as in section 3.2)
    figures: ... bench_peak_all_banks_read_pct=0 bench_peak_bank_reads_pct=28.5
             bench_peak_read_beats_per_cycle=0.3146 bench_peak_beam_toggle_pct=50.01

The run's mutant list gives the run that caught each of the three new ones::

    90,control,caught,test=table_words,"...u_tile1.u_kernel_store.read_valid_q stuck at 1 ..."
    92,control,caught,test=table_words,"...'final_valid && coarse_done' inverted, ... u_tile7 ..."
    101,control,caught,test=table_words,"...u_tile4.nodes_done_next[5] stuck at 0 ..."

The command reads rtl_simulation_s as 8.4 s at the top and 2.5 s at the
tile. Run one after the other on the RTL, the top's runs took 12 s of wall
time, 3.6 s of it in table_words with its 264-node volume, within the 40 s
that the sign-off command asks for.

The next table compares the mutant counts before and after.

========  =======  ====================  ====================
Level     Draw     Before (caught)       After (caught)
========  =======  ====================  ====================
ste_tile  all      26 of 30              26 of 30
ste_tile  control  17 of 20              17 of 20
ste_trk   all      26 of 30              26 of 30
ste_trk   control  16 of 20              19 of 20
========  =======  ====================  ====================

6. Power window figures
=======================

The workload runs print the activity of their power windows at the AXI and
beam ports. The bank reads are counted by ``make rates-ste_tile`` and ``make
rates-ste_trk``, which run the same workload with a trace bound to the bank
macro model and read it over the window that the run prints. The next table
gives the figures. The top's window is
from the run at the 4.3 ns ring clock, and the run at the signed-off 20 ns
gave the same figures but a beam toggle rate of 50.03%.

=====================================  ===============  ===============
Figure                                 Tile search      Top peak
=====================================  ===============  ===============
Window                                 5,608 cycles     2,314 cycles
Cycles with all 8 banks of a tile      31.72%           0.00% for all
reading                                                 64 at once
Bank reads, share of bank-cycles       31.72%           28.50%
AXI read beats per cycle               0 (no load)      0.3146
Beam bus toggle rate                   no beam bus      50.00%
=====================================  ===============  ===============

A tile's eight banks always read together, in the 4 fill cycles of each group,
so its share of all-bank cycles equals its share of bank reads. The tiles are
staggered, and their fill cycles did not line up in any cycle of the window. The peak workload of
the specification's section 8.2 (all banks reading in every cycle, AXI reads at
one beat per cycle) is therefore not what either window measures: the banks read in about
a third of the cycles, and the read channel runs at full rate only while the
last tile loads, 576 of the 2,314 cycles. The power and IR checks take every
macro at its estimate for an access in every cycle, so the macro part of
their figures stays above the measured rate.

The benches read only the ports of the design. The trace of bank reads is
bound into the bank macro model in a file of its own (``tb/measure``), which
only the rates targets compile, and which reads the clock, enable and write
pins of the model. Its script fails on a log without the window figures and
on a trace line that it cannot parse, and was seen to do both.

7. Coverage
===========

Coverage is to run in CI from the RTL freeze on, so each level's coverage
check was run alone at 3 threads (``--only coverage -j 3``, folders
``build/signoff/cov_ste_tile`` and ``build/signoff/cov_ste_trk``). Both pass,
as the next table shows.

========  ==========  ======================  =====================
Level     Wall time   Lines                   Branches
========  ==========  ======================  =====================
ste_tile  22 s        100% (685 of 685)       100% (300 of 300)
ste_trk   80 s        99.36% (1240 of 1248)   99.26% (533 of 537)
========  ==========  ======================  =====================

The top's four branches not reached are the same as in the whole run at
856ee70::

    rtl/tile/ste_tile_fit.sv:212       elsif  if (!curved) begin
    rtl/top/axi_manager.sv:387         if     end else if (ar_drop) begin
    rtl/top/dispatcher.sv:152          elsif  if (abort_take) begin
    rtl/top/power_sequencer.sv:59      elsif  if (!run) begin

8. What stays unchecked
=======================

- The 11 survivors of section 3 stay survivors in the counts. Seven of them
  (2, 15, 92, 109 at the tile, 8, 29, 96 at the top) depend only on the
  design's own sequence and have no bench check.
- No run reaches two first requests in one cycle, several commands in one
  update, a seed load while busy, an abort while idle, an update at the edge
  of a power fault, a configuration update within 4 ring cycles of a command,
  or a read and a write of one address. The interface document lists each of
  them with its outcome, in its section 11.
- The order in which waiting tile results are written is not checked.
- No top run aborts a seed load, leaves run during the 16 start cycles of the
  tiles or drops a read address held in the skid register at an abort, which
  are three of the four branches that the top's coverage does not reach.
- The bank read share and the AXI read rate of the power windows are well
  below the peak workload of the specification's section 8.2, as section 6
  gives.
