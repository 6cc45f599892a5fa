.. ============================================================================
.. power_ir.rst : power requests, bump lattice and drop at the peak workload
.. ============================================================================

=================================================================
Run record of the power request mend, the bump lattice and peak IR
=================================================================

Release 1.5 mends the power request rule and moves every bump onto one
lattice at the three blocks that a chip takes (``ste_trk_metal`` with
``ste_tile_spare``, ``ste_trk_1100`` with ``ste_tile_1100``, and
``ste_trk_w256`` with ``ste_tile_w256``), and shows each level's static drop
at the peak workload that the limit names.

1. Power requests with VDD_TRK kept on
======================================

With a regulator that keeps VDD_TRK on while ``pwr_req`` is 0, which the
integration notes allow, a power request after the second power-down, or
after a ring reset alone, was refused for as long as VDD_TRK stayed on,
since ``pwr_armed`` was set only by a low ``pwr_good``. The patch
``eco/metal/5_power_rtl.patch`` accepts every update that writes
``pwr_req`` and leaves ``pwr_armed`` as a status bit. The levels of releases
1.0 to 1.2 and ``ste_trk_spare`` keep the refusal.

The kept-on testbench (``tb/power/ste_trk_kept_on_tb.sv``) runs the
four-step sequence and a ring reset alone, each followed by a checked
volume. ``make power-kept-on`` at commit f29b207 and later:

::

   KEPT-ON PASS unmended_kept_on: fails without the mend, third power-up: power request refused with VDD_TRK on (pwr_req 0, pwr_armed 0, pwr_good 1)
   KEPT-ON PASS metal_kept_on: 14495 cycles, worst node 6342 cycles
   KEPT-ON PASS w256_kept_on: 14495 cycles, worst node 6342 cycles
   KEPT-ON PASS unmended_reset_ring_kept_on: fails without the mend, power-up after the ring reset: power request refused with VDD_TRK on (pwr_req 0, pwr_armed 0, pwr_good 1)
   KEPT-ON PASS metal_reset_ring_kept_on: 14495 cycles, worst node 6342 cycles
   KEPT-ON PASS w256_reset_ring_kept_on: 14495 cycles, worst node 6342 cycles

The check that the clamps stay engaged until the 16-cycle tile reset has
ended was not seen to fail: a sequencer copy that opens them early still
passed, because the status crossing hides a release within about two ring
cycles of the update. The check that every entry into run resets the tiles
was seen to fail on a copy that skips that reset. The locked block
testbench's reset_ring run now accepts either outcome of a request given
while ``pwr_good`` is high; its bench check passed at ``ste_trk`` (15 of
15), ``ste_trk_eco``, ``ste_trk_lp`` and ``ste_trk_spare`` (16 of 16 each)
at commit b020d9c. Their mutant and coverage runs were not repeated.

1.1 Metal-only change of the 1.0 GHz block
------------------------------------------

``ste_trk_metal`` stays a metal-only change on ``ste_trk_spare``'s base
layers. With the patch in the metal tree the patch finder finds three
changed points (``read_error``, ``write_error`` and ``power_request``), and
the spare mapping builds their cones from eight spare cells and frees five
gates. The first working sign-off run of the level failed one check:

::

   FAIL  electrical   18 of 19 items passed, 350 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_update

The finder had joined a spare gate to the ``ring_update`` port's own net.
It now takes an input port's net behind its input buffer where the port
meets that buffer alone (commit 7b05f35), and the next working run passed
the electrical check.

2. Port wires of the derivative block
=====================================

With the patch, the derivative's repair stage left two wide AXI read data
wires over tile 1 shorted along 203 um of M7, ``axi_rdata[101]`` and
``axi_rdata[118]``: 11, 2 and then 1 violation after two reroute rounds, and
still 1 after four, where the router ran no pass ("the call before gave up
on the same cells"). The last round now takes the rule off every net of a
violation but the first and routes them again from new global guides
(commit bf59b4c), which left no violation.

The closing run at commit 78b3d4b then read two slack misses at the
derivative block:

::

   fail setup/func/SS: -0.005407 ns (at least 0), u_beam_pipeline.west_stage[83]$_DFF_P_/QN to u_beam_pipeline.east_stage[83]$_DFF_P_/D; 1 of 16314 endpoints miss
   fail hold/func/SS: -0.000433 ns (at least 0), axi_rdata[41] to u_axi_manager.beat_data[41]$_DFF_P_/D; 1 of 16288 endpoints miss

The repair stage had read the slow corner's hold at -10.1 ps after the port
wires were routed again and repaired nothing after that route in the
functional mode, and it read the beam path at +20.3 ps. A level may now ask
for one more repair round on the extracted wires after the port wires'
route (``port_wire_repair``), and the derivative's repair on routed wires
aims 40 ps past the clock (``eco_setup_margin``), commit e4cdedf. The stage
then read +40.4 ps of setup and +6.3 ps of hold at the slow corner, and a
working sign-off run of the slack, electrical and clock checks on that
layout passed slack (66 of 66). Its port wire slew at the AXI read data
input buffers stays open, with 9 pins over 320 ps at SS (worst 430 ps at
``axi_rdata[51]``'s buffer, against 588 ps before).

3. Bump lattice
===============

The bumps had stood in a 3 x 3 array centred on each tile, 71.5 um apart
across a channel and off the spine's columns by 17.7 to 39.2 um, which no
chip bump array at 50 um can match. Every bump now stands on one lattice,
and the grid stage checks it (``make bump-lattice-refusal`` shows the check
stop on four bad lists). The first lattice had its columns on the die's
middle line and the nets alternating everywhere. Scratch sign-off runs of
the power and ir checks on the 1.1 GHz block's final layout at its peak
workload (section 4), whose drop is the highest of the three blocks, gave
the next table; each rail's limit is 1.9%.

===========================================  =======  =======  =======
Lattice and spine nets                       VDD      VDD_TRK  VSS
===========================================  =======  =======  =======
Columns on the middle line, alternating      1.924%   1.407%   1.573%
Same, VDD both rows at both pair columns     1.823%   1.407%   2.056%
Columns 25 um off, VDD over each table pair  1.557%   1.595%   1.893%
Same, VSS both rows either side (taken)      1.738%   1.595%   1.753%
===========================================  =======  =======  =======

The worst VDD and VSS points were the position tables' supply pins, and the
worst VDD_TRK point the tile whose centre line lies farthest from a column
(14.2 um on the middle-line lattice, 17.7 um on the one taken). On the 1.0
GHz block at the workload window the middle-line lattice read VDD 1.707%,
VDD_TRK 1.209% and VSS 1.418% (scratch run at commit 97dde7a). Bumps only
feed the drop analysis, so the grid stage's database and every layout of
the 1.0 GHz chain are unchanged (equal to the checksum list).

4. Drop at the peak workload
============================

Each level's whole sign-off judges the drop at its workload window, in
which a tile's banks read in 31.72% of its cycles and the block's read
channel carries 0.3146 beats a cycle. The configurations in
``signoff/peak/`` run sign-off's power and ir checks on the same layout at
the peak workload (specification, section 8.3): in a tile, four cycles of
coarse search in which all eight banks read at every edge; at a block, the
last tile's first load (576 cycles with a read beat at every edge, beam bus
bits changing at 50.0%, ``make peak-window-LEVEL``) with every tile at its
peak run's power.

A first attempt added the read path's extra power at a read in every cycle
(``make read-path-LEVEL``: 1.433 mW of dynamic power over the spare tile's
window, 3.085 mW more at a read in every cycle) to the bank macros' estimate.
It put that power at the macros' supply pins on the tile's edges, and no
tile's worst point moved by even 1 uV, so it showed nothing. The fill window
counts the design's own activity when every bank reads, and gives 72.96 mW
against 54.99 mW at the spare tile's window.

The next table gives the working runs (``signoff run signoff/peak/LEVEL.toml
--only power,ir -j 3``) on the layouts of commit 78b3d4b's working build,
with the bump feed points of that commit; each tile's limit is 0.5% and each
block's 1.9%.

===============  ==========  =======  =======  =======  ============================
Level            Power (mW)  VDD      VDD_TRK  VSS      Worst point
===============  ==========  =======  =======  =======  ============================
ste_tile_spare   72.96       0.397%   none     0.434%   clock buffers in the gather
ste_tile_1100    80.51       0.236%   none     0.226%   repair buffers
ste_tile_w256    86.01       0.252%   none     0.268%   bank clock gate
ste_trk_metal    633.8       1.584%   1.818%   1.686%   table 1, tile 7, tile 3
ste_trk_1100     699.1       1.738%   2.006%   1.861%   table 1, tile 7, tile 3
ste_trk_w256     743.1       1.521%   1.479%   1.682%   beam repeater, tile 1, tile 5
===============  ==========  =======  =======  =======  ============================

The 1.1 GHz block misses its share on VDD_TRK at the peak workload, 2.006%
against 1.9%, at tile 7, whose centre line stands 17.7 um from the nearest
lattice column. Its tile's own drop is 0.236%, so the rail's sum, 2.242%,
stays within the 2.4% that the limit allows at the peak itself; the miss is
of the split between the levels, not of the limit. It stands in
``signoff/pending``.
