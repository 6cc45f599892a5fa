.. ============================================================================
.. design_review.rst : failing cases found in review and their fixes
.. ============================================================================

==============================
Tracking domain: design review
==============================

The architecture was reviewed before design work by reviewers who had only the
requirements and the plan, and again after the architecture changed. Each
review worked concrete cases through the design and kept only faults that it
could show. Rows R1 to R18 come from the first review and rows S1 to S5 from
the second. Where the second review's changes altered a first-review fix, the
row says so.

1. Findings
===========

The findings are listed in the next table, with the testbench run or the
flow or sign-off run that covers each. The top testbench runs are named
workload, jitter, placement, seeds, reset_core, reset_ring, power, glitch and
errors, and the tile's own testbench is ste_tile_tb.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 36 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - First nodes of a volume start without a prefetched kernel. With tiles
       started 512 cycles apart, tile 7's first node needs 6,822 cycles, and
       with kernels read only in gaps tile 0's needs about 9,960.
     - serious
     - Every node now loads its kernel with its region, the tiles start 576
       cycles apart, and the volume bound counts that stagger. The plan's fix
       for the first node was extended to all nodes when prefetch was removed
       (S1).
     - workload, jitter
   * - R2
     - With prefetch and one record per tile, tile 0 is handed node 8 while
       still on node 0, so node 0's result lands in word 8 and node 0's new
       entry is never written.
     - serious
     - Changed with the removal of prefetch. A tile holds one node at a time
       and the dispatcher keeps one record per tile, so results always match
       their node.
     - workload, seeds
   * - R3
     - Kernel beats in memory order put 16 beats in a row into one kernel
       macro, while refinement reads it on 2 of every 6 cycles. The read-data
       port has no ready, so beats are lost.
     - serious
     - Changed with the removal of prefetch. Kernel beats arrive during the
       load, when the kernel macros are otherwise idle, and successive bursts
       still alternate between the macros. The 4-beat credit and the write
       buffer are gone.
     - ste_tile_tb, jitter
   * - R4
     - Sums of (40, 20, 0) or (1000, 1300, 1600) give a zero denominator, and
       an offset of 0 reports the cube centre, one voxel from the best sample.
     - serious
     - The offset is taken from the middle sample. A zero or negative
       denominator returns the lowest sample with the flat flag.
     - ste_tile_tb
   * - R5
     - Clamps and tile clock gates switched on clk_ring cut clk_core paths at
       any phase. Isolation set while a tile offers a result tears the valid
       from its data and can leave the capturing flop metastable.
     - serious
     - A clk_core sequencer owns the valid masks, the clamps, the tile clocks
       and the tile resets. With S2 the rules became stricter. The tiles run
       exactly while pwr_good is high and isolation is clear, and leaving run
       masks, clamps, stops the clocks, resets and clears tile_ready in that
       order.
     - power, sign-off crossing check
   * - R6
     - After pwr_good falls with isolation clear, the ring still runs through
       dead segments, so status reads 0 and the next update writes zeros behind
       them.
     - serious
     - The bypass select is isolation OR NOT tile_ready, loaded at an update
       only, and is readable. With the new sequencer rules a ring clamp driven
       by tile_ready also feeds zeros from a dead segment until that update.
     - glitch, power, four-state clamp simulation
   * - R7
     - A pwr_good dip with isolation clear lets the clamps open on a tile that
       was never reset, and after a ring reset a new power request counts the
       still-high pwr_good as power-up.
     - serious
     - Changed with the new sequencer rules. A pwr_good fall sets isolation,
       tile_ready clears whenever the tiles stop, every entry into run resets
       the tiles for 16 cycles, and a power request is accepted only after
       pwr_good was seen low.
     - glitch, reset_ring
   * - R8
     - A core reset with 38 reads outstanding and one write address without its
       data lets stale beats fill the next node's region and pairs the next
       write data with the old address.
     - serious
     - rst_core_n is also the interconnect's ARESETn, and the AXI handshake
       outputs go low from its asynchronous assertion.
     - reset_core
   * - R9
     - At about 1.9 W/mm2 over the tiles and 50 um bumps, the top's share of
       the IR limit leaves almost no margin.
     - serious
     - The split is 0.5% in the tile and 1.9% at the top, with dense M8 and M9
       straps, pad-footprint sources and an IR run from the first top
       placement.
     - sign-off IR check at both levels, early grid IR run in the flow
   * - R10
     - With 16 reads outstanding and 150 cycles of latency a region load takes
       about 1,232 cycles.
     - medium
     - The manager keeps up to 48 read bursts outstanding, in order per ID, and
       the integration notes require the memory system to accept them.
     - workload, jitter
   * - R11
     - Nothing writes the first volume's seeds into the position tables.
     - medium
     - Seed load over AXI, four entries to a beat, writing whole table words.
     - seeds
   * - R12
     - Starting the search before the load ends contends for the single-port
       banks and reads rows that are not yet in.
     - medium
     - Dropped. The search starts after the whole load.
     - none needed
   * - R13
     - An elevation of 3.0 with a displacement of -3.5 wraps to 2047.5 in
       unsigned 11.5.
     - minor
     - Each axis saturates to the volume and sets its edge flag.
     - placement, ste_tile_tb
   * - R14
     - A reset on the beam pipeline drops live beam data during a core reset,
       and the beam bus has no ready.
     - minor
     - The beam registers have no reset.
     - reset_core
   * - R15
     - A read error on a prefetched kernel flags the node being searched
       instead of the node that uses the kernel.
     - minor
     - Changed with the removal of prefetch. The kernel belongs to the node
       being loaded, so an error on any beat of the load flags that node.
     - errors, ste_tile_tb
   * - R16
     - A dispatch read and a result write can meet on one table macro.
     - minor
     - Arbitrated, and the order is free because they never touch the same
       entry in one volume. Stated in the interface document.
     - workload
   * - R17
     - The cell counts leave out hold buffers on about 1,100 macro inputs per
       tile and the port buffers, so the routed top lands nearer 19,000 cells.
     - minor
     - Noted in the budgets. Synthesis counts are compared with the estimates
       and the routed counts reported beside them.
     - synthesis and layout run records
   * - R18
     - The line buffer refill has no slack in refinement, and its column order
       depends on the coarse range offset.
     - minor
     - The specification fixes the refill slot of every column for each range
       offset.
     - ste_tile_tb
   * - S1
     - A kernel prefetch cannot finish within the 4-beat credit, so nodes take
       about 11,000 cycles.
     - serious
     - Prefetch removed. Every node loads its kernel with its region, 576 beats
       and about 6,366 cycles.
     - workload, jitter
   * - S2
     - Tiles restart only on a pwr_good rise, and tile_ready survives a normal
       power-down, so a later isolation clear opens the clamps on stopped
       tiles.
     - serious
     - tile_ready clears whenever the tiles are stopped or pwr_good is low, and
       the start sequence runs whenever pwr_good is high and isolation clears.
     - power, glitch
   * - S3
     - After an abort or a core reset the next volume can read the wrong table.
     - serious
     - Parity flips only when a volume completes, and after a core reset a
       start is refused until a seed load.
     - reset_core, power
   * - S4
     - During scan shift the power request register takes chain data and can
       switch VDD_TRK off.
     - serious
     - pwr_req is forced on while scan_mode is 1.
     - scan shift simulation
   * - S5
     - The volume-time check of ceil(N/8) x 6,500 ignores the 7 x 576-cycle
       start stagger and cannot pass with 16 nodes.
     - medium
     - The bound is ceil(N/8) x 6,500 + 7 x 576.
     - workload
