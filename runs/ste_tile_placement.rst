.. ============================================================================
.. ste_tile_placement.rst : first placement of the tile
.. ============================================================================

===========================
Tile placement, first run
===========================

1. Run
======

The tile was synthesized at the slow corner and taken through floorplan, power
grid, scan swap, global placement with scan stitching and detailed placement
(``make place-ste_tile``, 4 threads). Timing was read at SS with estimated
wires, ideal clocks, 5% derates (10% on the SRAMs) and 30 ps of setup
uncertainty. Clock tree synthesis and routing were not run.

2. Results
==========

The figures below were read from the synthesis report, the placed timing report
and the floorplan check.

==============================  =======================================================
Figure                          Value
==============================  =======================================================
Synthesized standard cells      22,374 (86% of the planned 26,000)
Flip-flops                      6,398, of which 38 synchronizer stages
Placed standard cells           24,262, taps and endcaps aside
Die                             159.84 um square, core 157.68 um square
Utilization                     52.4% (cells, taps and macros over the core)
SLVT share                      0.5% synthesized, 3.8% placed
Scan chains                     11 of 572 or 573 flops (clk_core), 1 of 61 (clk_ring)
Worst setup slack, clk_core     +54.3 ps
WNS and TNS                     0 and 0
Worst hold slack (ideal)        -10.5 ps, scan_in to the first SI of a chain
==============================  =======================================================

The worst setup paths run through the SAD adder tree, from
``u_sad_array.g_level[2].node[14][2]`` to ``u_sad_array.g_level[4].node[3][10]``
(13 full adders in a carry chain), and through the fit's denominator, from
``u_fit.sample[1][0]`` to ``u_fit.denominator[18]``.

3. Setup repair at placement
============================

Without repair the placed tile missed the clock on the SAD adder tree, so a
setup repair with a 20 ps margin was added after the buffer trees of global
placement. The table compares the two runs on the same netlist.

==============================  ===============  ===============
Figure                          Without repair   With repair
==============================  ===============  ===============
WNS (ps)                        -16.7            0
TNS (ps)                        -31.8            0
Design area (um2)               13,044           13,027
==============================  ===============  ===============

4. Not checked
==============

Hold is read on ideal clocks and is left to repair after the clock tree. The
SRAM views are typical only, so figures on their paths are estimates. Only the
slow corner was timed. The early sign-off run failed on the sign-off
configuration's missing tile port entries and on a locked clock entry for the
``trk_off`` mode, which the tile does not have; its own constraints, exceptions
and taps passed.
