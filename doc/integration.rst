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

1. Memory system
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

2. Power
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

Bumps stand on a 50 um pitch. Each tile has a 3 x 3 array of VDD_TRK and VSS
bumps centred on it, and the spine two rows of VDD and VSS bumps, as the
specification gives in its section on the power grid and IR drop. M8 and M9
carry power only.

3. Clocks and resets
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

4. Software sequences
=====================

The ring controller writes the top segment by a capture, a shift of the whole
ring and an update, and reads it by a capture and a shift. The outcome of a
command (busy, refused) is shown only by a capture taken 7 or more ``clk_ring``
cycles after the update that gave it. A write should always start from a
capture, so that fields that are not meant to change are written back with
their present values. Commands read back as 0, so they are never repeated by a
write-back. The ring holds 181 bits while the tiles are bypassed and 437 bits
once they are in.

4.1 Power-up
------------

The sequence for power-up is:

#. Write pwr_req = 1, keeping iso_req = 1.
#. Capture and check that pwr_req reads 1. If it reads 0, the power request
   was refused because pwr_good had not been seen low since the last request.
   Wait until pwr_good reads 0 and write pwr_req = 1 again.
#. Wait until pwr_good reads 1.
#. Write iso_req = 0.
#. Wait until tile_ready reads 1 and clamped reads 0.
#. Perform one more update. It clears the bypass select, and the tile segments
   are in the ring from then on.

4.2 Power-down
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

4.3 Seed load
-------------

The seeds are 64-bit entries, four to a 32-byte beat, in node order. A seed
load needs no power on VDD_TRK. The sequence is:

#. Write node_count and seed_base.
#. Write cmd_seed = 1.
#. Wait until busy reads 0. Check that refused, aborted and read_error read 0
   and that seeds_valid reads 1.

4.4 Volume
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
   results.

The next start may follow at once with new base addresses. If a volume is
aborted, parity stays as it was, and the same volume can be started again from
the same seeds. After a core reset the seeds must be loaded again before the
interrupted volume is started again. They are the seeds that volume started
from, which are the results of the last completed volume (or the first seeds),
not the partial results of the interrupted one.

5. Scan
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

6. Beam bus
===========

The beam bus enters on the west edge and leaves on the east edge, within the
band of the spine. ``beam_out`` follows ``beam_in`` by exactly two
``clk_core`` cycles. Its ports have 400 ps of input and output delay outside
the block.

7. Hand-off views
=================

The Makefile builds the views of both levels from a clean checkout. The views
are listed in the next table.

=================== ==============================================================
View                Content
=================== ==============================================================
GDS                 Layout of the tile and of the block
LEF                 Abstracts of the tile and of the block
Liberty             Timing models at the slow, typical and fast corners
Netlist             Final Verilog netlist of each level
SPEF                Extracted parasitics of each level at each corner
SDC                 Constraints by mode (func, trk_off, shift)
UPF                 Power intent of the block (VDD, VDD_TRK, clamps)
=================== ==============================================================

The SRAM macros have abstract layouts and a timing model for a single corner,
so every figure that rests on them is an estimate.
