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
row says so. The architecture as the specification then changed it was
reviewed once more, and section 2 keeps that review. Section 3 keeps the
review of change 1, which release 1.1 contains, section 4 that of change 2,
section 5 that of change 3, section 6 that of change 4, the 1.1 GHz grade,
and section 7 that of change 5, the derivative on the 64x256 SRAM.

1. Findings
===========

The findings are listed in the next table, with the testbench run or the
flow or sign-off run that covers each. The top testbench runs are named
workload, jitter, placement, seeds, reset_core, reset_ring, power, glitch,
errors and abort, and the tile's own testbench is ste_tile_tb.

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
       tile_ready clears whenever the tiles stop, and every entry into run
       resets the tiles for 16 cycles after the synchronized pwr_good, so a
       power request is accepted whatever pwr_good reads. A regulator may
       keep VDD_TRK on while pwr_req is 0, and a request gated on pwr_good
       seen low would then be refused for as long as VDD_TRK stays on.
     - glitch, reset_ring, kept_on, reset_ring_kept_on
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
     - The manager keeps up to 64 read bursts outstanding, in order per ID, and
       the integration notes require the memory system to accept them. The
       limit was 48 until T1 raised it.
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
     - edges run of the tile testbench (cases at every volume edge)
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
       and about 6,342 cycles.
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

2. Review of the changed architecture
=====================================

This review covers the changes that the specification made to the plan:
kernel loads, power sequencing, the ring clamps, the abort reset, table parity
and mapping, ring commands, scan chain 11 and the volume bound. The read
channel figures come from a cycle model of the channel with one beat per
cycle, a fixed latency, beats in issue order and at most 48 bursts
outstanding, or 64 where a row says so. Rows T1 to T12 are faults and rows T13
to T20 record cases that held. The faults are listed in the next table, whose
last column names the run meant to cover each case, not its result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 36 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The tiles start 576 cycles apart, but a load holds the read channel for
       about 600 cycles. With 48 bursts outstanding, the 32 kernel bursts and
       the first 16 region bursts carry 128 beats, so the channel idles for
       about 24 of the 150 cycles of latency. Each first load of a volume then
       waits about 26 cycles longer than the one before. The model gives
       6,548 cycles for tile 7's first node at 150 cycles of latency and 6,990
       at 192, against 6,500. For the same reason 48 bursts cover only 128
       cycles of latency in the kernel part of a load, not the 192 that the
       specification (5.4) and the integration notes state.
     - serious
     - Fixed. The manager keeps up to 64 bursts outstanding, and the
       integration notes require the memory system to accept them. The model
       gives 6,342 cycles for every first node at 150 cycles and at most 6,414
       at 192. A scratch harness of the top RTL, started cold, measured 6,344
       to 6,348 cycles for the eight first nodes at 150 cycles and 6,391 to
       6,444 at 192, where the RTL with 48 bursts took up to 6,578. The
       stagger stays at 576 cycles.
     - workload, jitter
   * - T2
     - The volume bound stops at the last node's result, but a volume ends
       only when the last result write has its response. With 8 nodes,
       6,366-cycle nodes and write responses after 150 cycles, tile 7 starts
       at 4,032, offers its result at about 10,400 and the volume ends at about
       10,560, beyond the bound of 10,532. With 16 nodes about 100 cycles of
       margin remain only once T1 is fixed.
     - medium
     - Changed. The bound of the specification's section on volume time adds
       one result write round trip, and T1's fix keeps the stagger at 576
       cycles.
     - workload (16 nodes); no run of 8 nodes exists yet
   * - T3
     - The top segment sits at the input end of the ring, so every top bit
       leaves through the tile segments and their ``clk_ring`` clamps. After a
       pwr_good fall with the tiles in the ring, the whole ring reads 0 until
       the next update, the top segment included. busy and aborted read 0, so
       the volume sequence of the integration notes takes the aborted volume
       as complete. A write that starts from such a capture writes iso_req 0,
       pwr_req 0 and a zero configuration, which also clears the power fault.
       A core reset held for a while does the same, and a short one zeroes
       the top bits that cross a tile boundary while its clamp is set.
     - serious
     - Fixed. Beside each tile segment a 32-bit top shadow register shifts the
       same data (same ring_shift and input, 0 at a capture, on clk_ring,
       cleared by the ring reset) and stands in for the segment's output while
       that tile's ring clamp is set. The ring keeps its length, the top
       segment reads back intact and only the tile's own status reads 0.
     - glitch, reset_core, four-state clamp simulation
   * - T4
     - A write whose capture comes before a power fault and whose update comes
       after it writes iso_req back as 0, which clears iso_req and power_fault.
       Every write leaves 181 to 437 shift cycles for this. The fault is lost,
       and the tiles enter run again on pwr_good alone, which the interface
       document (9.3) rules out.
     - medium
     - Fixed. While power_fault is 1, an update clears iso_req and
       power_fault only if it writes power_fault (bit 159) back as 1, which
       only a capture taken after the fault supplies. Otherwise both stay set.
     - glitch
   * - T5
     - A pwr_good low pulse of 2 ns is seen by the ``clk_core`` synchronizer
       only. The sequencer leaves run, and as soon as pwr_good reads 1 again
       the run condition holds, so the tiles enter run (16-cycle reset,
       tile_ready, clamps open) about 20 ns later. The set iso_req arrives up
       to about 60 ns after the fall and takes them out again. tile_ready and
       the clamps pulse, and a ring read in progress is partly clamped.
     - minor
     - The run condition also requires that no power fault is on its way to
       iso_req, and the sequencer holds the fault until it sees iso_req set.
       Written into the interface document (9.1, 9.3) and the crossing table
       of the specification. Checked by a scratch harness of the RTL, in which
       a 2 ns pwr_good dip does not let tile_ready rise again.
     - glitch
   * - T6
     - An abort taken in the cycle in which the last write response arrives
       both completes the volume (parity flips) and aborts it (parity does not
       flip). If parity flips while aborted reads 1, software starts the same
       volume again as the integration notes advise, and its seeds are then
       this volume's results, so every node moves twice.
     - medium
     - The abort prevails. aborted is set and parity does not flip, also when
       the last node becomes done while the abort drains. Written into the
       interface document (8.4 and the table of section 11). Checked by a
       scratch harness of the RTL, in which an abort in the same cycle as the
       last write response, or one or two cycles after it, leaves aborted at 1
       and parity unflipped.
     - abort
   * - T7
     - The AXI manager takes every request of one tile up to rdreq_last before
       another tile's, and the dispatcher keeps a record per tile until its
       result. An abort that resets tile 3 after 100 of its 160 requests
       leaves both waiting for a request and a result that never come. After
       the next start no other tile's load is served and no tile is free.
     - medium
     - At an abort the dispatcher clears its records, and the manager drops the
       load it serves and the loads waiting behind it. Written into the
       interface document (9.4). Checked by a scratch harness of the RTL, in
       which an abort in the middle of a load followed by a start completes
       all 16 nodes, each once.
     - abort
   * - T8
     - Commands have no acknowledge, and their outcome reaches the status up to
       7 ``clk_ring`` cycles after the update (4 to take the command and 3 to
       cross back). A controller that captures at the next edge after the
       update reads busy 0 and the previous refused, so the volume sequence of
       the integration notes treats a refused or not yet started volume as
       finished.
     - medium
     - A capture that checks a command comes 7 or more ``clk_ring`` cycles
       after its update. Written into the interface document (8.4) and the
       integration notes (4). No RTL change.
     - workload, seeds
   * - T9
     - The ``clk_ring`` clamps and their tile_ready synchronizers act only on
       ``clk_ring`` edges, and nothing required ``clk_ring`` to run between
       accesses. A controller that stops its clock when idle, as test clocks
       often are, leaves each tile's ``ring_out`` and chain 11 output
       unclamped after a power fault, so ``ring_out`` and ``scan_out`` become
       unknown once VDD_TRK is off. With the clock running the clamp sets
       within about 66 ns, inside the 100 ns hold.
     - minor
     - The integration notes require ``clk_ring`` to run without pause and
       give both clamp delays, and the interface document (9.3) gives the
       66 ns. No RTL change.
     - four-state clamp simulation, glitch
   * - T10
     - A command given in the last ``clk_ring`` cycle before a core reset ends
       still has its pulse high when the reset ends. An edge detector that
       leaves reset at 0 takes it, although the interface document said that
       a command reaching the core in reset is dropped, so a testbench that
       checks for the drop fails on a sound design.
     - minor
     - Such a command may be taken or dropped. Written into the interface
       document (8.4). No RTL change.
     - reset_core
   * - T11
     - pwr_req is forced to 1 in scan mode, but VDD_TRK takes time to come up.
       A scan test that starts shifting as scan_mode rises with VDD_TRK off
       shifts through unpowered tile chains.
     - minor
     - The integration notes (5) say to wait for pwr_good before the first
       shift. No RTL change.
     - scan shift simulation
   * - T12
     - After a core reset a start is refused until a seed load, but the
       integration notes did not say which seeds to load. The result area of
       the interrupted volume holds new positions for the nodes already done
       and stale entries for the rest, and a restart from it moves the done
       nodes a second time.
     - minor
     - The integration notes (4.4) say to load the seeds that the interrupted
       volume started from. No RTL change.
     - reset_core

   * - T21
     - With the position table pairs at 15% of the spine's width either side of
       its middle, each table blocks M1 to M4 over 84 of the spine's 92 um and
       the pairs face the pin edges of tiles 1, 2, 5 and 6, where the most nets
       run along the spine. The top's first global route was 282,140 tracks
       over, all horizontal and at the two pairs.
     - serious
     - Changed. Each pair is centred on the channel between columns 0 and 1
       or 2 and 3, the spine's M6 straps cross a table only in a band across
       its middle, and M2, M4 and M6 keep no global routing reserve. Global
       routing ends with no edge over. The specification's floorplan section
       moves the tables accordingly.
     - top layout run record, section on the position tables

The cases tried on each change that held are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 10 54 30

   * - Case
     - Change
     - Case tried
     - Covered by
   * - T13
     - Kernel loaded with the region
     - Kernel and region beats of one node interleaved in any order at one
       beat per cycle. Each beat finds its macro idle, because the search
       starts only after all 576 beats. From the second node on, the tiles
       start as far apart as their first nodes ended (about 602 cycles in the
       model), so loads no longer queue and a node takes 6,366 cycles.
       Checked, holds.
     - ste_tile_tb, workload
   * - T14
     - Power sequencing
     - Power-down from run with 48 reads outstanding and a result on offer.
       Mask, clamp, clock stop and reset fall on four consecutive ``clk_core``
       edges, so no transfer is torn, and the ``clk_core`` clamps engage about
       6 ns after pwr_good falls. A ring reset alone sets iso_req and the
       bypass at one ``clk_ring`` edge, and every later entry into run resets
       the tiles for 16 cycles with clocks running. Checked, holds.
     - power, reset_ring
   * - T15
     - Ring clamp
     - A tile losing power in the middle of a 437-bit shift. The clamp changes
       data only and the bypass select changes only at an update, so the ring
       keeps its length. At the update that clears the bypass the clamp opens
       at the same edge as the multiplexer. Checked, holds for the length. The
       data is T3.
     - glitch, four-state clamp simulation
   * - T16
     - Abort reset
     - Abort command during coarse search with a result on offer. The tiles
       are reset for 16 cycles with clocks running and the masked result is
       dropped. The next command comes at least 4 ``clk_ring`` cycles (80
       ``clk_core`` cycles) later, so a start never meets a tile in that
       reset. Checked, holds.
     - power, glitch
   * - T17
     - Parity and seeds
     - Abort at node 500 of 1,024, then a start of the same volume. Every
       result write rewrote the table v half with the value read at dispatch,
       so table v is unchanged and parity did not flip. After a core reset
       parity and seeds_valid are 0, so no start can read a table of unknown
       parity. Checked, holds.
     - seeds, reset_core
   * - T18
     - Table mapping
     - A seed load of 1,023 nodes. Beat 255 writes nodes 1,020 to 1,022 into
       word 255 of macros 0 to 2 and leaves macro 3 alone. Every beat is four
       writes to four macros in one cycle, and the dispatch read and the
       result write of node n use the same macro and word. Checked, holds.
     - seeds
   * - T19
     - Command pulses
     - Ring reset while idle and during a start pulse. The pulse register
       returns to 0 without a rising edge, so the reset gives no command. Two
       updates one cycle apart merge into one pulse and give one command.
       Checked, holds.
     - reset_ring
   * - T20
     - Scan chain 11
     - VDD_TRK off in the four-state simulation. The last flop of chain 11 is
       a ``clk_ring`` register, and its output passes the ``clk_ring`` clamp,
       which is set while the tile is bypassed or not ready, so scan output
       8 + 12k + 11 reads 0. In scan mode every clamp is open and pwr_req
       is 1. Checked, holds.
     - four-state clamp simulation, scan shift simulation

The volume bound of the specification (5.2) has no row of its own here,
because it fails in T1 and T2.

3. Review of change 1
=====================

Change 1 writes the result of a node that reaches the volume edge as lost and
spaces the offers to the tiles in the whole volume, as an ECO of the routed
top. It was reviewed in one round, before the patch, by a reviewer who had no
part in it and had the requirements, the specification of release 1.0 and the
change. The cases were worked by hand from the specification and the 1.0 RTL,
cycle by cycle where it mattered, so no figure below comes from a simulation.
They covered normal volumes, abort, core reset, read errors, power-down and
power-up, parity, N not a multiple of 8, seeds already lost, the offer spacing
and the ECO procedure. The findings are listed in the next table, each with
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 36 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - 33 lost nodes at the start of a volume, for example a ring of nodes
       that reached the elevation edge in an earlier volume. Each write-back
       takes about 19 cycles (8 writes outstanding, 150 cycles of response),
       so the node after them is offered about 600 cycles late. The start
       stagger counts from the volume start only, so tiles 0 and 1 are both
       free and take nodes 33 and 34 a few cycles apart. The manager serves
       tile 0's 576 beats first, and tile 1's node takes about 6,900 cycles.
       With 300 lost nodes first, tile 7's takes about 10,400. A shorter run
       already overlaps two loads in part, because tile 1 may start 576
       cycles after the volume start however late tile 0 took its node. From
       about 10 lost nodes at the start node_cycles exceeds 6,500. Release 1.0
       has the same weakness for runs of lost seeds, and the change makes such
       runs common, because lost nodes never return.
     - serious
     - A node is offered no earlier than 576 cycles after the previous node
       was taken, in the whole volume, by a new next state of the
       start-stagger counter. No register is added.
     - Run lost_runs of the ECO bench (40 lost seeds at the volume start and
       40 in mid-volume): node_cycles 6,414 and loads at least 578 cycles
       apart on the patched RTL; on the 1.0 RTL loads 492 cycles apart and
       node_cycles 6,506, so it fails (run record, Change 1 as an ECO,
       section 5)
   * - E2
     - Regenerated vectors make the edge nodes 2 and 3 of volume 1 lost, so a
       4-node second volume dispatches node 0 alone. The slow-memory part of
       the jitter run, the abort rerun and the second volume of the seeds run
       lose their loads. The top's mutant score stands at 26 of 30, the bar
       itself, so one mutant that only those loads caught fails the mutant
       check at the ECO level.
     - serious
     - The vectors keep at least eight dispatchable nodes in the second
       volume, nodes 0 to 3 among them. Node 1 is lost in every volume of the
       1.0 vectors, so another node takes the lost-seed case. A 16-node
       volume with four seeds not dispatched then has room for four edge
       nodes, one for each axis alone and one for all three, which is also
       the least that catches a mutant dropping one input of the OR. The
       other edge cases (low and high edge of each axis, edge flag with a read
       error) go to other runs or to a volume with more nodes.
     - Mutant check on the patched bench before the layout work: 27 of 30 and
       19 of 20 (run record, Change 1 as an ECO, section 5)
   * - E3
     - The rule of 576 cycles after the previous take says nothing of the
       first node of a volume, which has no previous take. If every offer
       waits for 576 counted cycles, node 0 goes out about 576 cycles after
       the start. The power run then misses its bound, which wants the first
       read request within 120 cycles and 5 ``clk_ring`` cycles (about 220
       cycles) of the update that clears iso_req. A volume of 16 dispatched
       nodes that ends at about 16,950 cycles ends at about 17,530, beyond the
       bound of 17,232.
     - medium
     - The start-stagger counter is zero at an accepted start, so the first
       node of a volume is offered at once and each later node no earlier
       than 576 cycles after the previous take in the same volume. Written
       into the specification (4.2, 5.2) and the interface document (7.1),
       and the volume bound is derived from that rule.
     - Power run of the ECO bench, on the RTL and the final netlist (it failed
       on the netlist of ECO run 1, whose counter was wrong); the volume of
       E5 was not added
   * - E4
     - The lost-run workload case may pass on the 1.0 RTL. The bench memory
       answers writes after 2 cycles by default, so a lost write-back costs
       about 5 cycles rather than 19, and 40 lost seeds at the start take
       about 200 cycles, which misses 6,500 by only about 46. A run of 40
       placed right after the eighth tracked node is written back while all
       eight tiles are in their first node, so no tiles bunch up. A spacing
       counted from the volume start alone would then pass the whole case.
     - medium
     - The case runs with write responses at least as slow as the 150
       cycles of the volume bound, so that a lost write-back costs at least
       19 cycles. Its mid-volume run follows a node taken at a tile's finish
       (the ninth tracked node or a later one) and lasts more than 2 x 576
       cycles, so that it covers two tile finishes, which at 150 cycles takes
       at least 61 lost seeds. The mid-volume run is also run alone in a
       volume of its own, which must fail on the 1.0 RTL.
     - Run lost_runs of the ECO bench with 300-cycle write responses, which
       checks that tiles 1 and 2 are both free before its mid-volume run ends;
       on the 1.0 RTL the start run and the mid-volume run (nodes 90 to 95)
       each fail the spacing. The mid-volume run was not run alone in a volume
       of its own
   * - E5
     - No check sees an offer that comes too late. node_cycles counts from
       the first read request, so it never includes the wait before a take,
       and only the volume bound does. The workload volume dispatches 12 of
       its 16 nodes and ends about 2,700 cycles inside its bound, and in the
       lost-run case every lost node adds about 812 cycles to the bound. A
       first offer 576 cycles late (E3), or a spacing counted from the result
       instead of the take, passes every run.
     - medium
     - A volume in which all 16 nodes are dispatched is added to the workload
       run. Its bound leaves about 280 cycles, so both faults miss it. A
       latest offer time at the node ports was not taken, because it would
       count from the seed's table read, which no port shows.
     - Not added, and open. The workload and lost_runs runs check instead
       that each of the first eight loads, which find a tile free, starts at
       most 576 + 4 cycles after the previous one, which a late offer to a
       free tile fails; a late first offer is covered by the power run (E3)
   * - E6
     - An added ``clk_core`` flop stitched into "the nearest top chain" can
       land in chain 7, which holds every ``clk_ring`` flop and runs along
       the whole spine past the dispatcher. The chain would then mix two
       clock domains, which the specification (9) rules out.
     - minor
     - An added flop goes into the ``clk_core`` chain (0 to 6) whose strip
       holds it. Those chains hold 61 to 636 flops, so there is room. The
       patch adds no register, so the rule stands for later changes.
     - Scan shift simulation through all 104 chains of the ECO's final
       netlist (make scan-ste_trk_eco); the patch adds no register
   * - E7
     - The ``[frozen]`` placement kind allows no start cell to be removed,
       yet cells_removed is one of the ECO's targets and no except list was
       planned. The patch leaves the per-tile stagger register, its compare
       and its decode without function. Removing them fails placement and,
       for the flops, the clock tree's sinks. Keeping them breaks the rule
       that every cell serves the function and leaves registers that the
       equivalence proof cannot match. The plan's list of changed logic also
       left out the spacing logic.
     - medium
     - The cells without function are removed, listed under the except list
       of ``[frozen]`` with their reason, and counted in cells_removed, and
       the scan chain that held a removed flop is closed over it. If the
       counter's flops sit behind a clock gate, only the gate's enable
       changes and the flops keep their gate. The counter has no clock gate.
       The specification (13.2) names the spacing logic among the changes.
     - frozen, equiv and rtl checks of the ECO level's sign-off run, and the
       scan shift simulation of its final netlist (run record, Change 1 as an
       ECO)
   * - E8
     - The spacing is seen at the tile node ports, yet only the entry
       sections of the interface document were to change. Its meeting table
       still said that the dispatcher hands out a node at most every 3
       cycles, the specification (4.2) said that the tiles stay staggered
       for the whole volume, which lost runs break, and the interface document
       defined lost as a node that is not tracked, while a 1.1 result with
       lost set carries a new position, the tile's flags and its best sum.
     - minor
     - Written into the interface document (5.1, 7.1, the meeting table)
       and the specification (4.2), each with what a user of release 1.0
       sees differently.
     - none needed

The cases that held are these. The OR into the lost bit acts on the
tile-result branch only and reaches both the table word (table 1 - v, under
either parity) and the result write, while the table v half still rewrites
the seed that was read. One edge flag, all three, and an edge flag with
read_error are written as lost with every other field kept, and lost and
outside seeds are unchanged. N not a multiple of 8, the last dispatch of a
volume and the end of a volume are unaffected. After an abort while an edge
result waits, table v is unchanged and the rerun writes the same entry. After
a core reset a seed load is needed, as in release 1.0, and with the tiles
powered down or coming up results are taken only with the clamps open. Under
the spacing a run of L lost seeds delays the waiting tiles by its own length,
about 19L cycles, while it adds about 812L cycles to the bound, so the volume
bound holds once E3 is settled. In steady state eight loads take 4,608
cycles of a tile's period of about 6,381, and at 150 cycles of read latency
one load's last beat and the next load's first beat come in consecutive
cycles, so the loads do not overlap but have no margin. The slow-memory part
of the jitter run still queues its loads, because each of them takes about
4,000 cycles there. No port changes, so the pins, the pin order and the
outline can be kept.

4. Review of change 2
=====================

Change 2 gates the clock of each region bank and kernel SRAM of the tile with
that SRAM's chip enable, through the clock-gate wrapper with scan_en as its
test enable, and binds the new tile's views into the routed block of release
1.1. It was reviewed in one round by a reviewer who had no part in it. The
review read the change as a patch before its sign-off: the SRAM patch applied
to release 1.1's tree, the tile level's flow settings and its sign-off
configuration at commit e7eff83, beside the specification and release 1.1's
RTL. The cases were worked by hand from the RTL, cycle by cycle where it
mattered.

The figures come from three sources. Release 1.1's tile figures are those of
the closing sign-off run at b74bbe2 (the tile's report, its per-instance
power and its activity). The new tile's figures come from the change's own
tile build at e7eff83 (the clock tree stage log, the views and the routed
netlist). Block timing with the new tile comes from a scratch static timing
run of release 1.1's routed block (its sign-off database and FF and SS
parasitics at b74bbe2, with the block's constraints), once with each build's
tile view. That run is not kept in the project. Power figures of the gated
tile are arithmetic on release 1.1's run and are estimates. The findings are
listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 36 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A first aim of 10% of the tile's whole 74.0 mW, mainly by new clock
       enables. Release 1.0 already gates 3,842 of the tile's 6,398 flops,
       and a holding flop's clock costs 1 to 2 fJ a cycle, so gating every
       other flop for the whole window saves at most about 5 mW. The 33.0 mW
       of macro estimates cannot move.
     - serious
     - The aim is put on logic and clock power, the tile's power less the
       macro estimates, at most 36.9 mW (10% below 41.0 mW), and a breakdown
       of release 1.1's power run by unit and kind comes first. C7 and C8
       show that the locked goal measures another figure and that 28.64 mW
       of the 41.0 mW is the SRAMs' own Liberty power, so the breakdown lists
       that power as a unit of its own.
     - Power breakdown of release 1.1's tile, and the closing logic power
       figure of the new tile's power run (C7)
   * - C2
     - A gate that delays fit_done by one cycle passes every locked bench
       run. Results are checked by value, node_cycles stays under 6,500 and
       the block spaces its offers 576 cycles apart. The power window ends at
       the result, so a tile 100 cycles slower reads about 0.7 mW lower with
       no energy saved.
     - serious
     - Locked goals hold the windows to release 1.1's (5,608 ns in the tile,
       2,296 ns in the block), and the new tile is compared with release
       1.0's. For this patch a proof with the gates taken as enables cannot
       close, because the gated pins are the clock pins of black-box macros,
       so the lockstep run is the comparison. It does see the patch: an SRAM
       gate enabled by the read enable alone drops every loader write, and
       the node's result then differs at res_entry.
     - Window goals of both levels. Both tiles' RTL in lockstep on the tile
       bench's runs, every output compared in every cycle
   * - C3
     - The tile's macro entry (LEF, Liberty, GDS, report) sits in the include
       that both top configurations share, and an include cannot be
       overridden, so ste_trk_lp would link release 1.0's tile at 74.0 mW and
       read about 635 mW.
     - medium
     - The configuration of ste_trk_lp binds the new tile's LEF, Liberty, GDS
       and sign-off report itself and does not take the common include. The
       new views keep the cell name ste_tile, so the report must be named,
       since a lookup under the cell name would find the passing run of
       release 1.1's tile. The block's RTL takes the tile from the patched
       tree only, since the level check wants the tile run's RTL.
     - Block configuration of ste_trk_lp binding the new tile's views and
       report, and the level check of its sign-off run
   * - C4
     - A new tile whose input-port registers see the clock 7 to 10 ps later
       at FF stays inside a 10 ps window but breaks top-to-tile hold, which
       was repaired to about 6 ps (scan_in[79] into tile 5 was -29.4 ps
       before repair). About 3 fF more on the tile's clock pin (10.4 fF now)
       takes the top's tile clock gate past the 60 ps slew limit, and the
       frozen tree cannot resize it.
     - medium
     - At FF no input-port register sees the clock later and no output-port
       register earlier than in release 1.0's tile, at SS every port register
       is within 10 ps, and each clock pin's capacitance is within 1 fF. A
       project script checks the views before they are bound. The change's
       own views fail the first two rules (C9). Their clock pins hold
       (clk_core 10.45 fF against 10.41 fF at SS, clk_ring 7.25 fF against
       6.32 fF).
     - View check script on the new tile's views
   * - C5
     - A per-gate assertion in a bench file cannot reach inside the design,
       an assertion in the RTL cannot know the window, and sign-off already
       proves a forced-on enable mutant harmless. The tile's mutants stand at
       26 of 30, the bar, with the benches locked.
     - medium
     - Each gate's closed share is read from the power run's per-instance
       figures by a project script. An SRAM gate's share shows in its SRAM's
       row, whose internal power was 2.69 mW in release 1.1, not in the
       gate's own row. Survivors are answered by new runs in new bench files.
     - Closed share of each gate from the power run's per-instance figures,
       and survivors answered by new runs in new files
   * - C6
     - CI is at 30 min 49 s against an aim of 20, and the new levels add a
       tile function run, a flow to global placement, equivalence, views,
       early runs and a second block function run, about 45 to 50 minutes
       in all.
     - medium
     - CI is restructured to come back near 20 minutes with the new levels
       in it. The change adds ste_tile_lp to the Makefile's levels but no
       step to CI, so the patched tile is not yet tested on landing.
     - CI restructured, timed in a clean clone
   * - C7
     - The locked goal logic_power_mw is power_mw less macro_power_mw, and
       sign-off's macro_power_mw holds the ten SRAMs' own Liberty power as
       well as the 33.0 mW of estimates. In release 1.1's tile run
       macro_power_mw is 61.64 mW (28.64 mW of SRAM Liberty power and
       33.0 mW of estimates) and power_mw is 74.04 mW, so logic_power_mw is
       12.41 mW. Release 1.1's tile already meets the 36.9 mW goal with
       24.5 mW to spare. The patch's whole saving falls in macro_power_mw and
       leaves the figure near 12.4 mW, and a tile with 20 mW more logic
       power would pass as well.
     - serious
     - Not fixed in change 2. The goal must hold power_mw less the 33.0 mW
       of estimates to 36.9 mW, that is power_mw to at most 69.9 mW. Release
       1.2 gave power_mw beside logic_power_mw and did not count the goal as
       met. From release 1.3 the limits hold that figure as
       power_less_estimates_mw (power_mw - 33.0, at most 36.9 mW): release
       1.1's tile reads 41.04 mW and fails it, release 1.2's reads 21.99 mW.
     - Tile power run: power_mw, macro_power_mw and the SRAM rows of the
       per-instance figures (release 1.1: 74.04 mW, 61.64 mW and 2.86 mW
       for each SRAM); from release 1.3 the goal power_less_estimates_mw of
       the low-power tile's sign-off run
   * - C8
     - The patch saves none of the tile's own logic and clock power. It saves
       clock-pin energy of the kit's SRAM model, whose Liberty charges
       1.345 pJ on each clock edge whatever ce_in is, the same for the
       256x64 and the 64x256 macro. Sign-off adds that energy to the
       specification's estimates, which already count an access in every
       cycle. The banks are enabled in 31.72% and the kernel SRAMs in 17.15%
       of the window's cycles (release 1.1's activity), so the ten SRAMs'
       internal power falls from 26.92 mW to about 7.75 mW. The tile then
       reads about 54.9 mW and the block about 481 mW against its goal of
       602 mW, all of the gain from the model. The aim of change 2 counts
       those 28.64 mW as logic and clock power that can move.
     - medium
     - The breakdown lists the SRAMs' Liberty power apart from logic and
       clock. Every figure of the gated SRAMs is marked as an estimate that
       rests on the kit's abstract SRAM model, and the aim states whether it
       counts that power. Without it the patch gains nothing toward the aim,
       since the tile's logic and clock power without the SRAMs stays at
       about 12.4 mW, and the other levers of the change are still needed.
     - Power breakdown (C1) with the SRAM rows apart, and the tile and block
       power runs
   * - C9
     - The change's own views break the view rules. In the build at e7eff83
       the tile's clk_core insertion (the views' clock tree path, rising) is
       2.4 to 12.3 ps later at FF and 9.7 to 14.5 ps later at SS than in
       release 1.1's views, 19.7 ps at SS on the falling edge. The hold
       requirement at rst_core_n of tile 0 rises by 12.5 ps at FF. With the
       new fast view the routed block's worst hold into a tile falls from
       +29.3 ps to +16.3 ps (u_tile0/rst_core_n), and with the slow view the
       worst setup through a tile port from 188.9 ps to 172.8 ps. The block
       would still meet timing, but the view check must refuse these views.
       The tree was rebuilt with a gate level added on the ten SRAM branches
       and came out later as a whole.
     - medium
     - Not fixed in the change. The tile's flow must hold the port
       registers' arrival to release 1.0's, for example by clocking each
       SRAM gate from a tap early enough that its SRAM pin keeps its former
       arrival, and the views are checked again before they are bound.
     - View check script (C4) on the new build, and the block's timing of
       ste_trk_lp at SS and FF in every mode
   * - C10
     - The new tile has 2,860 hold cells against 2,659 in release 1.1's
       routed netlist, 201 more, where the change's method expected fewer
       hold buffers on the macro inputs. At FF its SRAM clock pins arrive 1.4
       to 14.9 ps later against the registers' mean than before (mean
       +16.2 ps against +9.5 ps), which hold at the SRAM inputs has to make
       up. Where the added cells sit was not traced.
     - minor
     - As for C9, the SRAM gates are clocked early enough that the SRAM pins
       keep their arrival. The tile's run record gives the hold cell count
       beside release 1.1's.
     - Routed cell counts in the tile's run record, and the macro clock
       arrival check of the clock tree stage

The cases that held are these. A cycle without ce gives the SRAM no clock
edge, and the SRAM model neither writes nor changes its read data in such a
cycle, so the read data held after a cycle without ce is what release 1.1
holds. Every write is a cycle with ce set, so it gets its edge. The loader
writes only before the search, because the search starts after all 576 beats
and the specification removed kernel prefetch, so no write meets a fill read.
A beat with a read error is written like any other, and its flag stays in
the loader. A core reset alone, the abort reset and the power sequencer's
tile reset all reach the tile as rst_core_n. beat_valid clears at the first
edge and read_enable_q and loading at the second, since the tile registers
its reset once, so the last access is a read that release 1.1 makes too, and
the SRAMs hold after it. A ring reset alone reaches these terms only through
the abort that it causes. At power-up the enables are unknown until the first
reset edge, so the SRAMs may be clocked with an unknown ce, as they were with
the ungated clock of release 1.0, and every node reloads them before use.
The enable is read_enable_q or a decode of the loader's registers (loading,
beat_valid, beat_kernel and the beat counts), all clocked by clk_core, so it
changes only while the gate's latch is closed and settles before the latch
opens. The new tile's flow met setup at SS with 59.8 ps and hold at FF with 6.3 ps
in its final report. In scan shift scan_en opens every SRAM gate, so the SRAMs
are clocked as in release 1.0, and in capture the gate follows ce. The
wrappers add no flop, so the chains are unchanged. The cycle behaviour of
every port is unchanged, so the windows hold, and the lower power can only
lower the IR drop.

The fixes stand as follows after the change's runs (the change 2 run record).
C2's lockstep run is an extra bench of the tile's sign-off configuration and
fails all ten runs on a tile whose fit_done comes one cycle late. C3's block
configuration names the new tile's report. C5's closed shares match the
prediction within 0.01% for every gate. C6's CI runs three lanes side by
side and took 10 minutes 15 seconds in a clean clone. For C7 a project check
(make logic-power-ste_tile_lp) holds power_mw less the macro estimates to
36.9 mW, and fails on release 1.1's tile at 41.04 mW; the locked goal was left
as it was and not counted as met in release 1.2. Release 1.3's limits replace
it with power_less_estimates_mw, the same figure as the project check. C9 is not fixed: the view check fails on
the bound tile, and a second attempt on the tree, with the SRAM gates fed by
a tree of their own, brought the registers' mean back but still failed the
rule register by register and raised the clk_core pin capacitance by 1.29 fF,
so it was not taken. The block reads the same hold as release 1.1 with the
new views. C10 stands as found.

5. Review of change 3
=====================

Change 3 places spare cells in the routed tile and block and then clears
read_error and write_error only at an accepted seed load or a core reset,
with metal and via layers alone on the spare block. It was reviewed in one
round by a reviewer who had no part in it, from the plan of the change with
release 1.2's RTL, layouts and sign-off configurations. The review's five
findings come first in the next table (S1 to S5). Four more were found by
the change's own runs (S6 to S9) and are listed with them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 36 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The metal-only level kept M1 among its frozen layers. The frozen
       check records a via on every layer that it joins, ASAP7 pins are on
       M1 and the top routes from M2, so using a spare adds a V1 via on its
       M1 output pin and a gate left without function loses one. Keeping
       every supply layer would also take in M2's followpin rails. No
       change could pass.
     - serious
     - The level keeps layers M8 and M9 alone, with base_layers, which
       already holds every cell, spare and fill in its place.
     - The metal-only level's frozen check (base_layers, pins, pin order,
       outline, clock tree, M8 and M9)
   * - S2
     - Change 1's patch script copies each gate of the patched cone as a new
       cell of any kit master, makes new tie cells for constants and sweeps
       cells left without a load, so the stage would read cells_added and
       cells_removed above the locked 0 and fail base_layers.
     - serious
     - A mapping step of the metal-only stage rebuilds each gate from the
       spare kinds on the nearest free spare, takes constants from the
       clusters' tie nets and ties freed gates in place. The stage stops
       before routing if any instance differs from the start.
     - Frozen check and the locked goals at 0; make spare-map-refusal (a
       patch with a register stops the mapping) and make
       metal-stage-refusal (the finder's own patch stops the stage)
   * - S3
     - The top's clusters were allotted by the registers of the dispatcher,
       AXI manager, ring, sequencer and clamps, in "spine and channels".
       The beam pipeline's 1,056 flops sit in exclusive fences at the west
       and east edges, the clamp bands and clock-root rows are fences too,
       and the channels have no other rows, so a first-stage beam register
       is at least 23 um from any site that a spare may take and the reach
       check fails on every build.
     - serious
     - Clusters cover every register of the top, beam strips included; a
       cluster cell inside a beam strip or clamp band joins the fence's
       group, and the clock-root rows stay free. The bound is derived from
       the free sites that a cluster may take (specification 15.3).
     - make reach-ste_trk_spare (5,118 registers within 33.6 um, bound
       46 um) and its self-test
   * - S4
     - The spare levels excepted fill from placement and tie nets from the
       netlist check. Placement ignores cells without signal pins and the
       netlist check lists instances and output ports, so both exceptions
       match nothing, and the frozen check fails on an exception that
       matches nothing.
     - medium
     - Only the added ``spare_*`` instances are excepted, and the clusters'
       tie cells carry the prefix too.
     - The spare levels' frozen checks (netlist: 336 and 372 changes
       excepted)
   * - S5
     - The reach check failed on an untied spare input and was to run on
       every new level. At the metal-only level the used spares keep their
       names, since a rename counts as a removal and an addition, and
       their inputs carry functional nets, so the check would fail on every
       build.
     - medium
     - At ste_trk_metal the spares that the patch lists as used are exempt,
       and the gates left without function, with their inputs tied, count
       as spares.
     - make reach-ste_trk_metal (4 used, 2 freed)
   * - S6
     - Sign-off takes at most twelve runs a bench, and the block bench has
       twelve, so a thirteenth run for the new clear rule fails the design
       check.
     - medium
     - The hold of the error flags runs at the end of the errors run, which
       makes the same checks (change 3 bench record).
     - The errors run, which fails on release 1.2's RTL
   * - S7
     - At change 1's 16,384 patterns the patch finder finds no changed
       point, because the flags differ from release 1.2's only at an
       accepted start with a flag or an error set, and passes with an empty
       patch.
     - serious
     - The metal-only level runs the finder with 131,072 patterns, at which
       it finds both points, and the mapping stops on a patch that rebuilds
       no point. Sign-off's equivalence check is the proof.
     - The level's equiv check against the synthesized patched RTL
   * - S8
     - Release 1.2's block already holds the ``eco_net_*`` nets of change 1,
       on which the finder's new names collided, and 54 points came out
       wrong.
     - medium
     - The finder takes a name prefix; change 1 keeps ``eco`` and its patch
       rebuilds byte for byte, and change 3 uses its own.
     - Release 1.1's level rebuilt identically in the closing run
   * - S9
     - Flat timing read the final stages' own extraction, whose nets carry
       a median 10% more capacitance at the top and 13% in the tile than
       sign-off's extraction of the same layout, and read the block's worst
       register path 58 ps below sign-off's.
     - medium
     - Flat timing reads each level's sign-off extraction; the path then
       reads within 2.7 ps of sign-off's (flat timing record).
     - make timing-flat-* on every block level

The review worked the new clear rule through seed load, start, volumes,
errors, abort, refused commands, core reset, ring reset, trk_off and scan
shift, and found it to hold, with seeds_valid set at the end of a clean seed
load, since the load's own acceptance clears read_error. It also found the
spare counts, the tile's utilization (+0.1%), tied inputs and open outputs,
equivalence, scan and crossings with no spare flop, SLVT, power and IR, the
locked metal-only goals against base_layers, the timing of the flags' short
cones and the CI time to hold.

6. Review of change 4
=====================

Change 4 adds a 1.1 GHz speed grade of the tile and the block, a new layout
of both levels from release 1.3's patched tree with ``clk_core`` at 909 ps
(specification 16). The plan of the change was reviewed in one round by a
reviewer who had no part in it. The review's three findings are listed in the
next table. Faults that the grade's own runs found follow them as G4 to G9,
with the run that found each. Where a figure of a run is still to come, the
coverage cell points to the run record of the grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 36 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The window goals could never pass. Sign-off runs each bench with
       ``+period_ns=0.909``, the benches make the clock with a delay of half
       the period, and at a time precision of 1 ps the simulator rounds
       454.5 ps to 455 ps. The simulated period is then 910 ps, so the
       tile's window reads 5,608 x 0.910 = 5,103.3 ns against 5,098.1 ns and
       the block's 2,296 x 0.910 = 2,089.4 ns against 2,087.5 ns. Even at
       909 ps the benches print each end of the window in whole ns, so the
       block's 2,087.06 ns reads 2,088 in about one start phase in sixteen.
     - high
     - The grade's design and sign-off configurations set the bench time
       precision to 100 fs (1ns/100fs), at which the half period is exactly
       454.5 ps, and the locked benches stay unchanged. The goals are
       bounded in whole ns, 5,098 ns in the tile and 2,088 ns in the block
       (specification 16.7), and the limits were corrected before they were
       locked.
     - The power runs of ``ste_tile_1100`` and ``ste_trk_1100`` read
       windows within 5,098 and 2,088 ns. Window and simulated period: run
       record of the grade
   * - G2
     - make signoff was to sign off four of the ten levels and show that the
       other six rebuilt equal to checksums recorded at their release, but
       no such list exists, since the committed list holds source checksums
       only. Layouts depend on the thread count: a rebuild of the top at 4
       threads placed spine cells differently and moved VDD by 0.15 mV, and
       a build at another thread count read -0.3 ps of hold. With two more
       flows in the same 15 threads the split changes, and byte-equal
       rebuilds are not assured. Six whole block-level runs of about 75
       minutes, two at a time, would also take at least 225 minutes before
       any build.
     - medium
     - Every level's layout steps run at a thread count fixed in make (6). A
       committed generator writes the checksum list of each earlier level's
       final DEF and netlist from the closing run of this release, and make
       signoff compares the rebuilt files with it. The earlier levels' whole
       sign-off has a target of its own and the seeded DRC repeats another
       (specification 16.10). Running all ten levels in every make signoff
       was not taken, because it leaves no room in a working session for a
       repeat after a fault.
     - make signoff's comparison with the checksum list, and its failure on
       a changed file: run record of the grade
   * - G3
     - The plan read the tile's +59.9 ps as its worst register path and the
       shortfall at 909 ps as 31 ps. That figure is the ``res_ready`` input
       under the tile's 600 ps outside budget. Flat timing reads the same
       path at +252.4 ps, and the tile's worst register path is +70.8 ps,
       about 20 ps short at 909 ps.
     - low
     - The plan was corrected. The tile's port budgets are derived again for
       the grade (specification 16.3), 509 ps outside each ``clk_core`` port,
       so the port paths are judged against the new split.
     - Port and register paths of both levels in the run record of the grade
   * - G4
     - Found in the grade tile's first global route: placed for 909 ps, the
       kernel store's logic packs closer to the east kernel SRAM, and one
       horizontal gcell edge at its lower pin corner ended a track over its
       adjusted capacity, in three routes of four.
     - medium
     - The soft strip beside the kernel SRAMs' pins reaches eight rows below
       the macros in the grade (``kernel_strip_below``), so that the wires to
       the lowest pins turn in free rows.
     - The grade tile's global route ends with no overflow; run record of
       the grade, section 1.1
   * - G5
     - Found in the grade tile's first sign-off run: the static VDD drop read
       0.510% against the tile's 0.5% share at 60.5 mW, at the ``rd_data``
       port buffers that fill the bottom row and at the clock tree's final
       buffers. Release 1.3's tile had its worst node at the same buffers.
     - high
     - The grade tile's M5 straps come every 2.7 um in place of 5.4 um. The
       M6 straps and supply pins stay, and the abstract stays byte for byte
       the 1.0 GHz tile's.
     - The tile's IR check; run record of the grade, section 1.2
   * - G6
     - Found in the grade tile's first sign-off run: placement's buffer tree
       on ``scan_en`` left 16 clock gate and scan enable pins at 405 ps of
       slew against 320. Case analysis holds ``scan_en``, so the flow's
       timer never saw it, and a repair on placed wires found no miss.
     - medium
     - The routed repair of the grade tile checks and repairs the limits
       with the held ports switching (``held_port_repair``).
     - The tile's electrical check; run record of the grade, section 1.3
   * - G7
     - Found in the grade block's first sign-off slack run: the wire from
       ``scan_in[59]`` to its buffer in the spine crosses a tile on 175 um of
       M7, where no buffer may stand, and read 337 ps of slew against 320.
       The flow's own extraction read 244 ps.
     - medium
     - The grade block's routed repair routes every input port wire whose
       slew at its buffer reads over 200 ps in the flow again at twice the
       M7 width and spacing.
     - The block's electrical check; run record of the grade, section 2.1
   * - G8
     - Found in the grade block's rebuilds: synthesis mapped each tile's
       ``scan_out[10]`` clamp gate to the LVT AND2x2, which the power intent
       does not name, and with a hold margin of 6 ps sign-off read two AXI
       read data inputs 0.4 ps short of hold at FF.
     - medium
     - The floorplan gives a clamp gate of another flavour the named cell;
       the grade block's hold repair aims 10 ps past the checks.
     - The power intent check, and the block's slack check; run record of
       the grade, sections 2.2 and 2.3
   * - G9
     - Found in the grade block's first frozen check: the top's pin step
       leaves the beam, ring and scan pins to the pin placer, whose choice
       follows the netlist, and 1,076 pins moved against ``ste_trk_metal``.
     - high
     - The grade's pin step copies every pin that the placer would choose,
       shape for shape, from the metal-only level's final layout.
     - The block's frozen check; run record of the grade, section 2.4

The review found the following to hold. The AXI ports leave
909 - 450 - 30 = 429 ps from the pin to the first register, with about 50 ps
for 165 um of unbuffered M7 over a tile. The beam segments have 479 ps at the
ends and 879 ps in the middle. The SRAM read path (clock pin +17.6 ps and
218 ps clock to output with its derate) leaves about 620 ps of the 879 ps, and
the SRAM address setup holds with its hold buffers. The ring crossings, the
clamps and scan shift do not depend on the period. Power comes to about
60.5 mW a tile against 68.6 mW and about 531 mW at the block against 602 mW.
IR at 1.1 GHz comes to about 0.473% in the tile against 0.5%, and at the top
to 1.764% on VDD, 1.626% on VSS and 1.066% on VDD_TRK against 1.9%. All these
figures are the review's estimates, made before any layout of the grade.

7. Review of change 5
=====================

Change 5 is a derivative of the tracking domain in which every macro is a
fakeram7_64x256: the eight region banks and the two kernel macros of each
tile, and eight position-table macros at the top in place of four
(specification 17). The plan of the change was reviewed in one round by a
reviewer who had no part in it, from the requirements and the plan alone.
The review's seven cases are listed in the next table. Its figures are
estimates made before any synthesis or layout of the derivative, on the kit's
typical-only SRAM model where they concern a macro.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 36 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - The plan kept change 2's bound on logic and clock power, 36.9 mW, on
       top of the new macro estimates of 45.0 mW a tile, so a tile could draw
       81.9 mW. A derivative tile with 30.0 mW of logic and clock power
       (1,536 more flops, about 3,900 more hold cells and a clock tree over
       60% more area) meets that bound with 6.9 mW to spare. The block then
       reads 8 x 75.0 + 42.5 = 642.5 mW against its 602 mW, and the miss
       shows only after the tile is signed off.
     - serious
     - The tile is held to its share of 602 mW beside release 1.3's top of
       42.5 mW, (602 - 42.5) / 8 = 69.9 mW. That leaves 24.9 mW of logic and
       clock power over the estimates, 2.9 mW more than release 1.3's tile
       (21.99 mW). The position tables count by their activity, and the
       holding registers are clock-gated through the search window
       (specification 17.2 and 17.7).
     - Power check of the whole sign-off of ``ste_tile_w256`` (69.9 mW) and
       of ``ste_trk_w256`` (602 mW), both limits in the levels' sign-off
       limits
   * - W2
     - Three of the four table runs first planned could not fail on a
       wrapper whose read-modify-write is not atomic. A dispatch read of node
       2k + 1 between the read and the write of node 2k reads the half that
       the write keeps, and the macro output still holds that row when the
       write is made. A seed load writes whole rows and reads nothing. A core
       reset between the read and the write finds nothing granted between
       them in either wrapper. The order that does corrupt a row, a request
       for another row of the same macro (node 2k + 16) granted between the
       read and the write, was not among the runs.
     - medium
     - Each run names the faulty wrapper that it must fail on. A dispatch
       read of node n + 16 in the cycle after node n's read fails on a
       wrapper that grants the other row between and takes the kept half
       from the macro output. Results or write-backs of the two nodes of one
       row back to back fail on a wrapper that reads the second row before
       writing the first. A core reset between the read and the write of a
       result fails on a wrapper that still writes after the reset with
       cleared data. A seed load followed at once by dispatch runs as well
       and claims no fault (specification 17.8).
     - The three table runs in new bench files, each seen to fail once on
       its faulty wrapper, a copy that is not committed (bench record of the
       derivative), and the seed run
   * - W3
     - Counting release 1.0's 6,398 flops into chains of 800, the 1,536
       holding flops seemed to need two more ``clk_core`` chains a tile, and
       so 32 more scan ports at the block.
     - not a fault
     - None needed. Release 1.3's tile has 11 ``clk_core`` chains of 572 or
       573 flops and one ``clk_ring`` chain of 61. With about 1,552 new flops
       a ``clk_core`` chain holds about 717 flops against 800, and no scan
       port changes (specification 17.7).
     - Scan check of ``ste_tile_w256``: 11 ``clk_core`` chains, each within
       800 flops
   * - W4
     - The statement of work names eight 256x64 banks a tile, four 256x128
       tables and 84 macros. The derivative places 88 macros, all
       fakeram7_64x256, and about 2,100 more cells a tile at synthesis, yet
       the plan claimed that every target holds without naming the departure.
     - medium
     - The departure is stated in the specification and the README. The
       levels with the statement's memories, releases 1.3 and 1.4, stay the
       design of record with their ``tool:`` rows, and the derivative is
       offered beside them without changing their verdict.
     - Specification 17 and the README
   * - W5
     - make signoff was to sign off six levels, three rounds of block runs in
       place of two. The derivative's layouts are about 1.6 (tile) and 1.5
       (block) times release 1.3's, so the run would take near five hours and
       leave no room in a working session.
     - minor
     - make signoff signs off the 1.0 GHz pair and the derivative's pair.
       The 1.1 GHz grade's whole sign-off joins the earlier levels' target,
       its layouts held by the checksum list, and the run's duration is
       planned from each step's measured time (specification 17.8).
     - The step list of make signoff (``scripts/signoff_steps.py --list``)
   * - W6
     - A square tile at the die-area ceiling of 42,000 um2 is 204.94 um on a
       side. The block is then 865.76 x 511.88 um, 443,166 um2, above the
       first block ceiling of 443,000 um2.
     - minor
     - The block ceiling is 443,400 um2, (4 x 205 + 46) x (2 x 205 + 102) um,
       and the limits were written so before they were locked.
     - Die-area limit of ``ste_trk_w256``
   * - W7
     - The hold plan said that the read path out of the macro pays for the
       early macro clock. An early macro clock adds time to that path. The
       time is taken from the paths into the macros, the longest of which
       are the loader's lane 3 and the kernel data over about 250 um, with
       about 750 ps left at SS (an estimate on the typical-only model).
     - minor
     - The plan names the paths into the macros, and the specification's
       clock plan takes the skew from them (specification 17.5).
     - Clock plan of specification 17.5, and the macro paths of each level's
       sign-off timing

The review worked the following through and found them to hold. The bank's
row and lane mapping puts one azimuth and elevation line in a row, and a
region beat's four words go to banks 2eb, 2eb + 1, 2eb + 4 and 2eb + 5
mod 8. Each bank's lanes 0 to 3 arrive on the four beats of one region
burst, so the row is whole in the cycle in which release 1.3 wrote lane 3,
whatever kernel beats, 4 KB splits or error beats come between, and an abort
or reset leaves stale lanes that the next load overwrites first. The eight
lines of a gather group lie in eight banks, and the 4:1 lane multiplexer
fits the macro-read cycle (about 500 ps at SS). The table mapping covers the
1,024 nodes once each, and the read-modify-write stays atomic for every
order of result writes, write-backs and dispatch reads. The macro and cell
areas give a core of 39,926 um2 and a tile near 202 um, two columns of four
banks (187.2 um) fit a 200 um core with their pins inward, and the block
comes to 854 x 506 um (1.69 : 1). The block reads 578.4 mW before any logic
growth. The peak workload's macro power is 288 mW for the banks and 10.3 mW
for the kernel macros, and the power density over the tiles falls from about
1.9 to about 1.5 W/mm2. The windows' cycle counts are unchanged. The slew of
an AXI wire over about 217 um of tile could not be settled from the plan's
figures and stays a named risk (specification 17.4).

7.1 Faults found by the derivative's own runs
---------------------------------------------

The derivative's layouts found four more faults in the plan, which the next
table lists in the same way. Their figures are those of the runs named in
the run record of the derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 36 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W8
     - With every SRAM on the registers' clock leaves, behind its clock gate,
       the SRAM clocks arrived 10 to 23 ps after the registers' mean, and
       hold repair put 5,822 buffers on the tile's 2,620 SRAM inputs.
     - medium
     - Each SRAM's clock gate moves up the tree to lead by about 45 ps at FF,
       a lane select register that ran on the SRAM's gated clock moves to
       the ungated clock, and the tile's hold buffers fall to about 2,420
       (specification 17.5).
     - The tile's clock tree stage, which stops on an SRAM clock outside its
       bounds, and the clock and slack checks of the tile's sign-off
   * - W9
     - The plan gave every port wire of the north and south edges the wide
       M7 rule from the first route. On the derivative's block, 880 nets
       under the rule left the detailed router resting after its first pass
       with 220,000 to 320,000 violations.
     - serious
     - The rule takes only the routed block's input port wires whose slew
       reads over 200 ps, as at the 1.1 GHz grade (specification 17.4).
     - The block's detailed routing stage, and the electrical check of the
       block's sign-off
   * - W10
     - Eight tables of 520 pins an edge in the spine: under the tile columns
       they doubled the block's wire length, and in the middle of the spine
       beside the dispatcher and the AXI manager they overflowed global
       routing by 4,640 tracks.
     - medium
     - Two pairs on each of release 1.3's two table channels, 40 um apart,
       with wider pin strips (specification 17.4).
     - The block's global routing stage, which fails on any overflow
   * - W11
     - The table wrapper's entry selection, written beside each macro, was
       folded by synthesis into gates that joined bits of tables on both
       channels, and one select register drove 4,096 pins; the routed block
       read -462.5 ps of setup at SS.
     - serious
     - The entry selection is a module that synthesis keeps whole beside
       each macro, and each macro's row multiplexer has select registers of
       its own (specification 17.3).
     - The slack check of the block's sign-off, and the table runs

8. Faults found after release 1.4
=================================

Three faults of the plan were found in the blocks that a chip takes after
release 1.4. The next table lists them in the same way; their figures are
those of the run record of the power request mend, the bump lattice and
peak IR.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 36 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - A regulator that keeps VDD_TRK on while pwr_req is 0 never lowers
       pwr_good, so after a second power-down, or a ring reset alone, every
       power request was refused and the tiles could not be powered up
       again.
     - serious
     - A request is accepted whatever pwr_good reads, and pwr_armed only
       reports a low pwr_good; the tiles still enter run only after the
       synchronized pwr_good and the 16-cycle tile reset (interface 8.3).
     - kept_on, reset_ring_kept_on, and their failing runs without the patch
   * - P2
     - The bumps stood in an array centred on each tile, 71.5 um apart
       across a channel and off the spine's columns, which no chip array at
       50 um can match.
     - serious
     - Every bump stands on one lattice, checked in the grid stage, with
       VDD over the table pairs and VSS beside them (specification 8.2).
     - The grid stage, make bump-lattice-refusal, the ir checks
   * - P3
     - The drop was judged at a window in which the banks read in a third
       of the cycles and the read channel at a third of its rate, below the
       peak workload that the limit names.
     - moderate
     - A peak configuration of each level takes the design's own peak: a
       fill in which every bank reads, and the last tile's load at full
       rate with every tile at its peak power. The 1.1 GHz block misses its
       VDD_TRK share there, 2.006% against 1.9%, while the rail's sum stays
       within the limit.
     - The peak configurations' power and ir checks
