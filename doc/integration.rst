.. ============================================================================
.. integration.rst : integration notes for the tracking domain
.. ============================================================================

===================================
Tracking domain: integration notes
===================================

The tracking domain ``ste_trk`` is delivered as a hardened block with eight
hardened ``ste_tile`` partitions inside. It needs a memory system on its AXI4
manager port, a controller for its register ring, a regulator for the
switched rail VDD_TRK, and the chip's scan controller. The beam bus of the
beamformer passes through it. This note gives what the chip must provide and
how software runs the block. The ports and registers are defined in the
interface document of the specification.

1. Pins
=======

Every signal pin lies on the die edge that faces its partner, on the layers in
the next table. Positions are the span of pin centres along the edge, in um
from the die's south-west corner (die 684.72 x 422.01 um). The LEF of the
block gives every pin's shape.

=========================== ======= ========== ======== =====================
Group                       Edge    Layers     Pins     Span (um)
=========================== ======= ========== ======== =====================
AXI read address            north   M7         51       255.2 to 270.9
AXI read data, response     north   M7         265      271.1 to 342.4
AXI write address           north   M7         51       342.5 to 349.7
AXI write data, strobes     north   M7         291      349.8 to 437.3
AXI write response          north   M7         8        437.5 to 440.0
Beam bus in                 west    M4, M6     528      181.5 to 239.4
Beam bus out                east    M4, M6     528      181.3 to 239.5
Clocks, resets, ring, power south   M3, M5     13       337.7 to 347.7
Scan in and out             south   M3, M5     208      165.6 to 519.2
=========================== ======= ========== ======== =====================

The beam pins of the two edges stand at the same heights, so the bus can pass
straight through the spine. The clocks enter in the middle channel
(``clk_core`` at x = 344.9 um on M5, ``clk_ring`` at 339.7 um on M3).

2. Memory system
================

The read channel carries the voxel loads of all eight tiles at about 73% of
its capacity, and the block's throughput rests on the memory system's
behaviour. Its requirements are listed in the next table.

=============================== ===============================================
Requirement                     Value
=============================== ===============================================
Outstanding read bursts         64 accepted at once, in any mix of IDs
Read latency                    150 cycles nominal. Up to 192 cycles keeps
                                the read channel at full rate
Read data order                 In order per ID. Interleaving between IDs
                                is allowed at beat granularity
Read data acceptance            RREADY is always 1, so every beat is taken
Write responses                 BREADY is always 1. At most 8 writes are
                                outstanding
Burst types                     INCR only, no burst crosses 4 KB
Reset                           rst_core_n is also the interconnect's ARESETn
=============================== ===============================================

The block drives no AXI4 lock, cache, protection, quality of service, region
or user signals. The interconnect ties them. The values in the next table suit
the block's traffic, which is plain data without exclusive access.

=============== ========= =========================================
Signal          Value     Reason
=============== ========= =========================================
AxLOCK          0         Normal access
AxCACHE         0011      Normal, non-cacheable, bufferable
AxPROT          000       Unprivileged, secure, data
AxQOS           0000      No priority scheme
AxREGION        0000      One region
=============== ========= =========================================

Volumes, seeds and results are placed by software. Every base address is a
beat address (byte address divided by 32). The volume layout, the seed format
and the result format are given in the interface document, sections 4 and 5.

3. Power
========

VDD and VDD_TRK are both 0.7 V. The regulator of VDD_TRK must meet the
requirements in the next table.

=============================== ===============================================
Requirement                     Value
=============================== ===============================================
Switch on                       When ``pwr_req`` is 1
Switch off                      Allowed when ``pwr_req`` is 0
pwr_good                        1 only while VDD_TRK is within its range
VDD_TRK after a pwr_good fall   Within range for at least 100 ns
pwr_good low pulse              At least 2 ns, so that the clk_core
                                synchronizer sees it
=============================== ===============================================

The 100 ns hold lets the block take the tiles out of run and engage the clamps
before the tiles' outputs become unknown. The ``clk_core`` clamps take about 6
ns and the ``clk_ring`` clamps at most about 66 ns. ``pwr_req`` is forced to 1
while ``scan_mode`` is 1, so VDD_TRK stays on through scan test.

Bumps stand on one lattice of 50 um pitch, VDD_TRK and VSS over the tiles
and VDD and VSS over the spine, as the specification gives in its section on
the power grid and IR drop. The lattice's columns stand 25 um either side of
the die's middle line and its rows 25 um either side of the spine's middle
line, so the chip's bump array must take the block at a place where its own
lattice meets these lines. M8 and M9 carry power only.

The block's supply pins and bumps are given in the next table. The pins are
the straps of each net in the block's LEF, and the bumps stand over the M9
straps of their net. The grid stage writes each bump's centre and its feed
points to ``build/ste_trk/reports/bumps.rpt`` and
``flow/top/power_sources.toml`` (``flow/top/power_sources_w256.toml`` for
the derivative), which the chip's bump plan must match. The counts are those
of the 1.0 GHz and 1.1 GHz blocks, with the derivative's in parentheses.

=========== ============================ ========= ==========================================
Net         Pin layers in the LEF        Bumps     Bump centres
=========== ============================ ========= ==========================================
VDD_TRK     M7, M8, M9                   40 (56)   Over the tiles, 5 a tile (6 or 8)
VSS         M1 to M3, M5 to M9           60 (90)   Over the tiles and channels, and the
                                                   spine columns beside each table pair
VDD         M1 to M3, M5 to M9           12 (14)   Over the spine, both rows over each
                                                   table pair and alternate sites elsewhere
=========== ============================ ========= ==========================================

3.1 Clamps
----------

While VDD_TRK is off, every tile output is held by a clamp gate in the
always-on spine, an AND gate with the tile output and an open signal. The
clamp values by output class are given in the next table. ``scan_mode`` opens
every clamp.

=============================== ======= ===============================================
Tile outputs                    Value   Clamped by
=============================== ======= ===============================================
node_ready, rdreq_valid,        0       The tile's ``clk_core`` clamp register, and the
rdreq_last, res_valid                   asynchronous assertion of ``rst_core_n``
rdreq_addr, rdreq_len,          0       The same as the handshakes
rdreq_kernel, res_entry
scan_out bits 0 to 10           0       The ``clk_core`` clamp register
scan_out bit 11, ring_out       0       The tile's ``clk_ring`` clamp register
=============================== ======= ===============================================

While a tile is clamped, its ring segment is bypassed by the top, so the ring
reads back through the top segment and the bypass registers alone. The clamps
engage at a power-down before ``pwr_req`` falls and release at a power-up only
after the synchronized ``pwr_good`` (section 5). The four-state simulation of
the final block netlist with every tile output unknown while VDD_TRK is off
(``make clamp-ste_trk``) shows no unknown register or block output and reads
the ring back through the bypassed segments.

4. Clocks and resets
====================

``clk_core`` runs at 1.0 GHz and ``clk_ring`` at 50 MHz, with no phase relation
between them. ``clk_ring`` must run without pause, also between ring accesses,
because the clamps on the tiles' ring outputs and the synchronizers of the
commands and the status act only on its edges. Both resets may be asserted at
any time and released at any time, since the block synchronizes their release.
A core reset leaves the ring registers, the power controls and the position
table contents as they are, and a ring reset returns the power controls to
their off state. The beam pipeline has no reset, so the beam bus keeps flowing
through a core reset.

What each reset does alone is given in the next table. The interface document,
section 10, gives the full behaviour, and no port accepts a transfer while
the logic behind it is in reset.

=============== ============================================ =============================================
Reset alone     Cleared                                      Kept
=============== ============================================ =============================================
``rst_core_n``  Dispatcher, AXI manager, sequencer, tile     Ring registers, power request, bypass
                core logic, busy, seeds_valid, parity and    select, tile ring segments, position table
                status flags. Clamps engage, tile clocks     contents, beam pipeline
                stop. AXI handshake outputs low at once
``rst_ring_n``  Every ring register: iso_req set, pwr_req    clk_core state, apart from the abort that
                clear, configuration 0, bypass select set    the set iso_req causes; a running seed load
                                                             continues
=============== ============================================ =============================================

4.1 Port budgets and clock insertion
------------------------------------

The constraints outside the block's ports are given in the next table. They
hold at SS, 0.63 V, 100 C, with 30 ps of setup and 8 ps of hold uncertainty.

=============================== =================== ===============================
Ports                           Clock               Input and output delay
=============================== =================== ===============================
AXI4 (north)                    clk_core, 1.0 GHz   450 ps
Beam bus (west in, east out)    clk_core            400 ps
Ring, power, resets (south)     clk_ring, 50 MHz    9 ns
Scan (south), shift mode        100 MHz             30% of the period
=============================== =================== ===============================

The port budgets count the block's own clock insertion delay inside the block.
The chip's clock tree must therefore reach the block's clock pins earlier than
the chip's own registers by that insertion delay, which the next table gives
as the earliest and latest arrival at a register clock pin of the routed
block, derates included (``make level-report`` in the closing ``make signoff`` run at commit 0dff7e5).

=========== =============== =============== ===============
Clock       Corner          Earliest (ps)   Latest (ps)
=========== =============== =============== ===============
clk_core    SS              253.2           528.6
clk_core    FF              165.3           329.5
clk_ring    SS              299.3           450.2
clk_ring    FF              172.9           263.1
=========== =============== =============== ===============

5. Software sequences
=====================

The ring controller writes the top segment by a capture, a shift of the whole
ring and an update, and reads it by a capture and a shift. The outcome of a
command (busy, refused) is shown only by a capture taken 7 or more ``clk_ring``
cycles after the update that gave it. A write should always start from a
capture, so that fields that are not meant to change are written back with
their present values. Commands read back as 0, so they are never repeated by a
write-back. The ring holds 181 bits while the tiles are bypassed and 437 bits
once they are in.

5.1 Power-up
------------

The sequence for power-up is:

#. Write pwr_req = 1, keeping iso_req = 1.
#. Capture and check that pwr_req reads 1. pwr_good may already read 1 where
   the regulator kept VDD_TRK on.
#. Wait until pwr_good reads 1.
#. Write iso_req = 0.
#. Wait until tile_ready reads 1 and clamped reads 0.
#. Perform one more update. It clears the bypass select, and the tile segments
   are in the ring from then on.

5.2 Power-down
--------------

The sequence for power-down is:

#. Wait until busy reads 0, or write cmd_abort = 1 and then wait until busy
   reads 0.
#. Write iso_req = 1. The tile segments leave the ring at this update.
#. Wait until tile_ready reads 0 and clamped reads 1.
#. Write pwr_req = 0.

After a power-good fall the block sets iso_req and power_fault itself and
aborts a running volume. Software then runs the power-down sequence from step
4, or the power-up sequence from step 1 once pwr_good has returned. The write
that clears iso_req must start from a capture taken after the fault, because
only a write that returns power_fault as 1 clears it.

5.3 Seed load
-------------

The seeds are 64-bit entries, four to a 32-byte beat, in node order. A seed
load needs no power on VDD_TRK. The sequence is:

#. Write node_count and seed_base.
#. Write cmd_seed = 1.
#. Wait until busy reads 0. Check that refused, aborted and read_error read 0
   and that seeds_valid reads 1.

5.4 Volume
----------

Each new volume is tracked against the previous one. The sequence is:

#. Write node_count, the three sizes, cur_base (the new volume), prev_base
   (the volume before it) and result_base.
#. Write cmd_start = 1.
#. Check that refused reads 0. A start is refused while busy, before a seed
   load, after a core reset until the next seed load, while the tiles are not
   running, and for a node count or size out of range.
#. Wait until busy reads 0. nodes_done counts up to node_count meanwhile.
#. Check aborted, read_error and write_error. The results are in memory at
   result_base, and parity has flipped, so the next volume starts from these
   results. From release 1.3 read_error and write_error hold every error
   since the last seed load, so a set flag may come from an earlier volume,
   and each node's result entry marks its own read error.

The next start may follow at once with new base addresses. If a volume is
aborted, parity stays as it was, and the same volume can be started again from
the same seeds. After a core reset the seeds must be loaded again before the
interrupted volume is started again. They are the seeds that volume started
from, which are the results of the last completed volume (or the first seeds),
not the partial results of the interrupted one.

6. Scan
=======

The scan pins are on the south edge and listed in the next table.

=============== ===== =======================================================
Pin             Width Use
=============== ===== =======================================================
``scan_en``     1     Shift enable, also the test enable of every clock gate
``scan_mode``   1     Held at 1 for the whole test
``scan_in``     104   Bits 7 to 0 top chains, bits 8 + 12k to 8 + 12k + 11
                      tile k's chains
``scan_out``    104   Same assignment as scan_in
=============== ===== =======================================================

Shift runs at 100 MHz on clk_core and clk_ring. If VDD_TRK is off when
scan_mode rises, the forced pwr_req turns it on, and the test waits until
pwr_good is 1 before the first shift. Every chain holds at most 800 flops of
one clock domain. In scan mode the reset synchronizers are bypassed, so the
reset pins act directly, the clamps are open, and pwr_req is 1. The tile chains
run through the top's clamps between the tile and the scan_out port.

7. Beam bus
===========

The beam bus enters on the west edge and leaves on the east edge, within the
band of the spine. ``beam_out`` follows ``beam_in`` by exactly two
``clk_core`` cycles. Its ports have 400 ps of input and output delay outside
the block.

8. Hand-off views
=================

The Makefile builds the views of both levels from a clean checkout with
``make handoff-ste_tile`` and ``make handoff-ste_trk``, which leave them in
``build/LEVEL/views/``. They are listed in the next table, with the make
target that builds each alone.

=================== ======================================= ==================================
View                Files                                   Target
=================== ======================================= ==================================
GDS                 LEVEL.gds, the tile's layout merged     ``gds-LEVEL``
                    into the block's
LEF                 LEVEL.lef                               ``views-LEVEL``
Liberty             LEVEL_slow.lib, LEVEL_typical.lib,      ``views-LEVEL``
                    LEVEL_fast.lib, one session a corner
Netlist             LEVEL.v, the final netlist              ``route-LEVEL``
SPEF                LEVEL_slow.spef, LEVEL_typical.spef,    ``route-LEVEL``
                    LEVEL_fast.spef
SDC                 LEVEL_func.sdc, LEVEL_shift.sdc, and    ``handoff-LEVEL``
                    ste_trk_trk_off.sdc
UPF                 LEVEL.upf                               ``handoff-LEVEL``
=================== ======================================= ==================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. Each SDC is the level's constraints for one mode
written out flat, with no helper script. The tile has no trk_off mode, since
it is unpowered there. The block's Liberty views time the block with its
tiles, and the tile views serve only a chip that places the tile alone.

9. Timing views against flat timing
===================================

The timing views of both levels are written from their routed databases with
the extracted wires of the final stage, one corner in each session. ``make
view-ports-ste_tile`` and ``make view-ports-ste_trk`` time each view as the
one cell of a wrapper beside flat timing of the level's routed netlist and
wires, with the level's constraints and 30 ps of slew at every input. They
compare setup and clock-to-output max at SS and hold and clock-to-output min
at FF, port by port. The largest differences, view less flat, are listed in
the next table. The tile's figure comes from top run 14 of the run records, at
commit 405aa89, and the block's from the closing ``make signoff`` run at
commit 0dff7e5 (the tile is the same in both).

========== ============================ ========= ========================================
Level      Ports compared               Largest   Where
========== ============================ ========= ========================================
ste_tile   every port, 524 with clocks  -0.4 ps   rdreq_kernel, clock-to-output min at FF
ste_trk    AXI, beam and ring, 1,695    -3.5 ps   ring_shift, setup at SS
========== ============================ ========= ========================================

The block's view reads the setup of its AXI and ring inputs short of flat
timing by an amount that grows with the input slew. At ``axi_rdata[0]`` it is
1.1 ps at 20 ps of slew, 2.6 ps at 30 ps and 3.9 ps at 40 ps, and at the ring
inputs up to 4.7 ps at 40 ps. With no slew the two agree. These inputs have
long wires to their first buffer on the spine (22 fF at ``axi_rdata[0]``),
while the beam inputs stay within 0.9 ps. Hold at FF agrees within 1.4 ps at
every compared port. The chip's timing with the block's view should keep
5 ps of setup margin at the AXI and ring inputs.

Inside the block, the top's own timing with the tile's views lies within
3.3 ps of flat timing at the tile edges, as the specification gives in its
section on clocks and resets.

10. Estimates
=============

The kit's SRAM macros have abstract layouts and a timing model at the typical
corner only. Every figure on an SRAM path is an estimate, with the SRAM delays
derated by 10% for that reason. The macro power in the power and IR analyses
is the specification's estimate of 3.0 mW for each 256x64 and 4.5 mW for each
64x256 or 256x128 macro accessed every cycle, so every power and IR drop
figure is an estimate as well. Nothing in this note rests on silicon.

11. Release 1.1
===============

Release 1.1 contains change 1, made as an ECO of the routed block. The ports,
the pins of the views, the supply pins and bumps, the power sequence, the
clamps, the ring and the AXI transactions are those of release 1.0, so a chip
that integrates release 1.0 takes release 1.1 without change. Two things
differ at the system level. A node whose new position reaches the volume
edge on any axis is written with lost set and drops out of every later
volume, keeping its last position, until software loads seeds again. Fewer
nodes are then dispatched from volume to volume, and the downstream
processing should end a trajectory where lost is first set. The tiles also
take their nodes at least 576 cycles apart in the whole volume, so the read
channel carries one load at a time even after a run of lost nodes. The read
traffic of a volume is otherwise the same, and the requirements of the memory
system in section 2 still hold. The interface document gives the rules in its
sections on the entries and on node dispatch. The hand-off views of release
1.1 are those of the level ``ste_trk_eco``, built as section 8 gives by
``make handoff-ste_trk_eco`` into ``build/ste_trk_eco/views``, where every
file carries the block's own name, ``ste_trk``. The ECO keeps the clock tree
and every port's cells, so the clock insertion and port budgets of sections
4 and 9 hold for release 1.1 as well.

12. Release 1.2
===============

Release 1.2 contains change 2, a low-power tile bound into the routed block
of release 1.1. The tile's ports, its abstract, the block's layout, netlist
and parasitics, the power sequence, the clamps and the AXI transactions are
those of release 1.1, so a chip that integrates release 1.1 takes release 1.2
without change, with the new GDS and timing views. The tile now stops each
SRAM's clock in a cycle without its chip enable, which lowers the block's
power over the workload window from 634.9 mW to about 482 mW by the kit's
SRAM model. That figure is an estimate, since it rests on the clock-pin
energy that the kit's SRAM views charge on every edge, and a compiled SRAM
may save less. The static drop stays within its share. The hand-off views of
release 1.2 are those of the level ``ste_trk_lp``, built by ``make
handoff-ste_trk_lp`` into ``build/ste_trk_lp/views``, and the tile's by
``make handoff-ste_tile_lp`` into ``build/ste_tile_lp/views``, every file
named after its block (``ste_trk``, ``ste_tile``). The tile's clock reaches
its port registers up to 12.5 ps later at FF and 28.4 ps later at SS than in
release 1.0's tile, which the block's hold and setup absorb (hold +6.6 ps at
FF, as in release 1.1); a top that times the tile by other budgets than this
block's should take the new views' arcs, not release 1.0's.

13. Release 1.3
===============

Release 1.3 contains change 3. The tile and the block carry spare cells in
their routed layouts, and the block's read_error and write_error status bits
are cleared by an accepted seed load and by a core reset alone, so that they
hold every error since the seeds were loaded (interface 6.4, 8.4, 8.5). An
accepted start no longer clears them. Software that read the flags after each
volume (5.4) sees an error of an earlier volume of the same seed load as
well; each node's result entry still marks its own read error. The ports,
pins, abstracts, clamps, power sequence, AXI transactions, result entries and
cycle counts are those of release 1.2, so a chip that integrates release 1.2
takes release 1.3 with the new GDS and timing views.

The spare tile's abstract equals release 1.0's and release 1.2's byte for
byte. The hand-off views of release 1.3 are those of the metal-only level
``ste_trk_metal``, built by ``make handoff-ste_trk_metal`` into
``build/ste_trk_metal/views``, and the tile's by ``make
handoff-ste_tile_spare`` into ``build/ste_tile_spare/views``, every file named
after its block (``ste_trk``, ``ste_tile``). The spare block ``ste_trk_spare``
is the base layers that the metal-only level keeps: every cell, spare and
fill cell of ``ste_trk_metal`` stands where it stands in ``ste_trk_spare``.

A later fix with metal and via layers alone is made as change 3 was
(specification 15.4 and 15.5): the new RTL as patches, its synthesis, the
patch finder, the mapping onto the free spares of the nearest clusters, and a
stage that rewires and reroutes on M2 to M7 with every cell in its place. Each
cluster offers two inverters, a buffer, two NAND2, a NOR2, an AOI21, an AOI22,
an OAI21 and an XOR2, all RVT, and every register of the tile lies within
29 um and every register of the top within 46 um of a free spare. Change 3
used four spares of clusters 08 and 18 at the top and none in the tile. A fix
that needs a register, or more gates than the clusters near its cone hold,
needs new base layers. A chip team that takes the GDS must keep the spare
cells and their tie cells, whose outputs are open by design.

14. The 1.1 GHz grade
=====================

The tracking domain comes in two speed grades, which a chip takes in the same
place. The 1.1 GHz grade (change 4) has the function, registers, AXI
transactions, power sequence, clamps and cycle counts of release 1.3, and the
same ports, pins, pin order, outline, bumps, UPF and power sources at both
levels. It is a new layout of both levels, so its GDS, netlist, parasitics
and timing views are its own. A chip changes grade by swapping the views and
GDS of one level pair for those of the other, as the next table gives.

=========== ================ ================ ================
Grade       clk_core period  Tile level       Block level
=========== ================ ================ ================
1.0 GHz     1,000 ps         ste_tile_spare   ste_trk_metal
1.1 GHz     909 ps           ste_tile_1100    ste_trk_1100
=========== ================ ================ ================

``make handoff-LEVEL`` builds each level's views into
``build/LEVEL/views``, as section 8 gives, and every file carries the name of
its block (``ste_tile``, ``ste_trk``). A pair is taken whole. The block of
each grade is timed and signed off with its own grade's tile views bound,
and its GDS holds that tile's layout. The tile's views serve only a chip that
places the tile alone. The abstracts of the two grades have the same outline,
pin shapes and pin order, which each level's sign-off compares with the
1.0 GHz level of the table.

14.1 Views
----------

The views of each level are listed in the next table, where CORNER is slow,
typical or fast. Both grades give the same files under the same names, each
with its own contents.

================ ==================================== ===============================
View             Block                                Tile
================ ==================================== ===============================
LEF abstract     ste_trk.lef                          ste_tile.lef
Timing views     ste_trk_CORNER.lib                   ste_tile_CORNER.lib
Netlist          ste_trk.v                            ste_tile.v
Parasitics       ste_trk_CORNER.spef                  ste_tile_CORNER.spef
Constraints      ste_trk_func.sdc,                    ste_tile_func.sdc,
                 ste_trk_trk_off.sdc,                 ste_tile_shift.sdc
                 ste_trk_shift.sdc
Power intent     ste_trk.upf                          ste_tile.upf
GDS              ste_trk.gds, the tiles merged        ste_tile.gds
================ ==================================== ===============================

The constraints of each grade carry its own ``clk_core`` period, and a chip
must read those of the grade that it takes. The UPF is the same file in both
grades. The three parasitics files of a level hold the same parasitics, as
in section 8.

14.2 Clocks and port budgets
----------------------------

A chip must hold the ``clk_core`` period of its grade, or a longer one, at
SS, 0.63 V, 100 C, as the next table gives. Each grade is signed off at its
own period, with 30 ps of setup and 8 ps of hold uncertainty, and the
1.0 GHz grade must never run ``clk_core`` at a period below 1,000 ps.

=========== ================== ============ ============
Grade       clk_core period    clk_ring     Scan shift
=========== ================== ============ ============
1.0 GHz     1,000 ps or more   20 ns        100 MHz
1.1 GHz     909 ps or more     20 ns        100 MHz
=========== ================== ============ ============

The delays outside the block's ports are those of section 4.1 in both
grades: 450 ps at the AXI ports, 400 ps at the beam ports, 9 ns at the ring,
power and reset pins and 30% of the shift period at the scan pins. The clock
insertion figures of section 4.1 do not apply to the 1.1 GHz block, which has
its own clock tree. Its earliest and latest arrivals at a register clock pin
are given by its level report in the run record of the grade. The chip's
clock tree must take the figures of the grade that it holds.

14.3 Memory system and power
----------------------------

The requirements of section 2 are counted in ``clk_core`` cycles and hold for
both grades. At 909 ps the nominal 150 cycles of read latency are 136.4 ns,
and the 192 cycles that keep the read channel at full rate are 174.5 ns. A
memory system with 150 ns of latency gives 165 cycles at 1.1 GHz, within
that bound. The read channel then carries about 25.6 GB/s of its 35.2 GB/s,
and a volume of 1,024 nodes ends within about 0.76 ms (specification 16.1).

Both rails stay at 0.7 V, with the bumps and the regulator requirements of
section 3. The ``clk_core`` clamps engage in fewer ns at 909 ps, and the ring
clamps run on ``clk_ring``, so 100 ns after a pwr_good fall still covers
both. The block of the 1.1 GHz grade is held to at most 602 mW over the
workload window, release 1.2's budget, and its static drop to the same
shares, so a chip that supplies 602 mW to the block serves either grade. The
grade's macro power estimates are those of section 10 scaled with the
frequency, 3.3 mW for each 256x64 and 4.95 mW for each 64x256 or 256x128
macro accessed every cycle, so its power and drop figures are estimates as
well.

15. The derivative on the 64x256 SRAM
=====================================

The derivative of change 5 is a third way to take the tracking domain, in
which every macro is a fakeram7_64x256 (specification 17). It has the
function, registers, AXI transactions, power sequence, clamps and cycle
counts of release 1.3, with the same ports, port names, clocks, modes,
supplies and UPF, at ``clk_core`` 1.0 GHz. Its tiles grow with their macros,
so its outline is new and it is not pin-compatible in outline with release
1.3's slot. A chip takes it in a slot of its own. The levels with the
statement's memories (releases 1.3 and 1.4) stay the design of record.

15.1 Slot and outline
---------------------

The outlines of the derivative are given in the next table beside release
1.3's.

=============== ==================== ==================== ======================
Level           Release 1.3          Derivative           Derivative level
=============== ==================== ==================== ======================
Tile            159.84 x 159.84 um   203.04 x 203.04 um   ``ste_tile_w256``
Block           684.72 x 422.01 um   857.52 x 508.41 um   ``ste_trk_w256``
=============== ==================== ==================== ======================

The block keeps its form: two rows of four tiles on either side of the
west-east spine, channels of 11.664 um, and the pin groups, edges and layers of
section 1. The AXI pins stay centred over tiles 1 and 2 on the north edge,
and the beam pins within the spine's band on the west and east edges. Their
positions along each edge move with the outline, and the block's LEF gives
every pin's shape. The bumps keep the 50 um pitch and the nets of section 3,
over the tiles and over the spine, and the block's grid stage writes their
centres for the chip's bump plan, as for release 1.3.

15.2 Views
----------

``make handoff-ste_tile_w256`` and ``make handoff-ste_trk_w256`` build the
derivative's views into ``build/ste_tile_w256/views`` and
``build/ste_trk_w256/views``. Every file keeps the name of its block
(``ste_tile``, ``ste_trk``), as in section 14.1, so the LEF, Liberty, GDS,
netlist, parasitics, constraints and UPF have the same names as release
1.3's with contents of their own. A pair is taken whole. The block is timed
and signed off with the derivative's tile views bound, and its GDS holds the
derivative's tile layout.

15.3 Macros
-----------

The derivative places 88 macros, all fakeram7_64x256: ten in each tile
(eight region banks and two kernel macros) and eight position-table macros
in the spine. Release 1.3 places 84 (eight 256x64 and two 64x256 a tile, four
256x128 at the top). A chip needs the kit's views of that one kind alone.
Its timing model is the kit's typical-only model, so every figure that rests
on it is an estimate.

15.4 Power
----------

The block of the derivative is held to at most 602 mW over the workload
window, the budget of change 2, and each tile to at most 69.9 mW, so a chip
that supplies 602 mW to release 1.3's block serves the derivative too. The
static drop keeps the shares of section 3 and the specification. The macro
estimates are 4.5 mW for each fakeram7_64x256 accessed every cycle, so the
derivative's power and drop figures are estimates. The measured power and
drop of each level are given in the run record of the derivative.

15.5 Latency
------------

Every tile port has exactly the cycle behaviour of release 1.3's tile, and
the block's AXI transactions and their order are those of release 1.3. The
position tables' read latency is unchanged, and a result write reaches the
AXI port in the cycle in which release 1.3 sends it, because the tables
accept it with release 1.3's grant timing. The requirements of section 2 on
the memory system, the port budgets of section 4.1 and the software
sequences of section 5 hold unchanged. The clock insertion figures of
section 4.1 do not apply to the derivative, whose block has its own clock
tree. Its level report gives them in the run record of the derivative.
