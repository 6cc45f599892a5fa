.. ============================================================================
.. grade_1100.rst : layout and sign-off of the 1.1 GHz grade
.. ============================================================================

=================================
Run record of the 1.1 GHz grade
=================================

1. Tile
=======

``ste_tile_1100`` was synthesized for 909 ps from release 1.3's patched tree
and laid out with the tile's stage scripts on release 1.3's floorplan, pins
and banks (``flow/tile/settings_1100.tcl`` on top of the low-power tile's
settings). Timing was never the question: after the tree the first run read
+35.1 ps of setup at SS, and the routed tile +76.4 ps, with 1.0% SLVT cells
at synthesis. The runs that decided something are listed in the next table.
Figures are those of the flow's final stage, or of sign-off where the cause
column says so.

==  ============================================  ==========  ==========  ==================================================
#   Change                                        SS setup    FF hold     Result
==  ============================================  ==========  ==========  ==================================================
1   release 1.3's settings, 909 ps constraints    not routed  not routed  one M2 gcell edge a track over at the lower pin
                                                                          corner of the east kernel SRAM
2   M2 adjustment 0.05                            +76.4       +6.1        sign-off: VDD drop 0.510% against 0.5%, and 16
                                                                          scan enable pins at 405 ps of slew against 320
3   M5 straps every 2.7 um, M4 adjustment 0.05    +57.9       +6.2        drop 0.18%; slew unchanged, since the repair on
                                                                          placed wires saw no miss
4   held ports switching in the routed repair     not routed  not routed  the same gcell edge a track over again
5   kernel SRAM pin strips eight rows lower       +50.7       +6.7        sign-off: electrical, IR and slack pass
==  ============================================  ==========  ==========  ==================================================

1.1 Kernel SRAM corner
----------------------

Placed for 909 ps, the kernel store's logic packs closer to the kernel SRAMs,
and in three global routes of four one horizontal gcell edge at
(93.5, 61.0) um ended a track over its adjusted capacity (capacity 10, usage
11). The gcell straddles the lower left corner of the east kernel SRAM, where
the wires to its lowest read pins turn in from below. The soft strip beside
the kernel SRAMs' pins now reaches 2.16 um (eight rows) below the macros
(``kernel_strip_below``), and the global route ends with no overflow.

1.2 Supply drop
---------------

At 909 ps the tile drew 60.5 mW, against 55.0 mW at 1.0 GHz, and its static
VDD drop read 0.510% against its 0.5% share. The worst nodes lay on the
bottom row at x = 85 to 90 um, where the ``rd_data`` port buffers fill the row
under their pins, and at the clock tree's final buffers in the middle of the
tile; release 1.3's tile had its worst node at the same port buffers, at
0.43%. The drop lies along the M1 rails between the M5 straps, so the M5
straps come every 2.7 um in place of 5.4 um. The M6 straps and supply pins,
which the block's M7 straps land on, are unchanged, and the abstract stays
byte for byte the 1.0 GHz tile's. The drop fell to 0.18%.

1.3 Scan enable slew
--------------------

Placement's buffer tree on ``scan_en`` left an INVx1 driving 16 clock gate
and scan enable pins at 405 ps of slew on sign-off's wires. Case analysis
holds ``scan_en`` in both modes, so the timer of the flow sees no slew there.
A repair after the clock tree with the held ports switching found no miss on
placed wires, so the check and the repair moved to the routed repair stage
(``held_port_repair``), which reads extracted wires. It resized three cells,
and sign-off's electrical check passes.

1.4 Port and register paths
---------------------------

Sign-off's worst path of the 1.0 GHz tile, +59.9 ps, was an input port path
under the 600 ps outside budget. The grade's port budget is 509 ps outside
every ``clk_core`` port (specification, section 16.3), so the tile's ports
keep the 370 ps inside that they had at 1.0 GHz. ``make paths-tile`` gives the
worst setup slack at SS of each class of path on the wires of each level's
sign-off run, in the next table.

====================  =====================  =====================
Class                 ste_tile_spare, 1 ns   ste_tile_1100, 909 ps
====================  =====================  =====================
Input to register     +61.1 (res_ready)      +88.1 (rdreq_ready)
Register to output    +62.5 (node_ready)     +80.6 (node_ready)
Register to register  +70.6 (u_loader)       +56.1 (u_fit)
====================  =====================  =====================

The script builds its clock from the tree without sign-off's own settings,
and reads the register paths 7.5 ps below sign-off's worst, +63.6 ps.

2. Block
========

``ste_trk_1100`` was synthesized for 909 ps from the patched tree with the
grade tile's slow view, and laid out with the top's stage scripts on
release 1.3's floorplan, tile places and position tables. The grade's own
settings (``flow/top/settings_1100.tcl``) are read from the clock tree on.
The runs that decided something are listed in the next table, with the
figures of sign-off's slack and electrical checks.

==  ==============================================  ==========  ==========  =============================================
#   Change                                          SS setup    FF hold     Result
==  ==============================================  ==========  ==========  =============================================
1   release 1.3's settings, 909 ps constraints      +59.7       +5.4        one input slew miss (scan_in[59], 337 ps)
2   port wires over 200 ps rerouted wider on M7;    +34.3       -0.4        two AXI read data inputs short of hold at FF
    clamp gates given the power intent's cell
3   hold repair 10 ps past the checks               +81.7       +10.1       electrical and slack pass; frozen fails,
                                                                            1,076 pins moved
4   pins copied from the metal-only level           see 3                   pins, pin order and outline kept
==  ==============================================  ==========  ==========  =============================================

2.1 Port wires
--------------

The wire from ``scan_in[59]`` on the south edge to its buffer in the spine
crosses a tile on 175 um of M7, where no buffer may stand, and sign-off read
337 ps of slew at the buffer against 320. The flow's own extraction read
244 ps on the same wire. The routed repair now takes every input port wire
whose slew at its buffer reads over 200 ps in the flow (``port_wire_slew``)
and routes it again at twice the M7 width and spacing. In the closing layout
this took one wire, with no router violation and none left over 200 ps.

2.2 Clamp gates
---------------

With the grade tile's views, synthesis mapped the clamp gate of each tile's
``scan_out[10]`` to the LVT AND2x2, and the floorplan's clamp check stopped,
since the power intent names the RVT AND2x2 for every clamp. The floorplan
now gives such a gate the named cell, which has the same footprint and
function (eight gates), and the check still stops on any other cell.

2.3 Hold into the AXI read data registers
-----------------------------------------

With the hold margin of 6 ps, sign-off read ``axi_rdata[41]`` and
``axi_rdata[48]`` 0.4 ps short of hold at FF into their beat registers, where
the flow's extraction had them past the margin. Hold repair aims 10 ps past
the checks in the grade, and sign-off reads +10.1 ps.

2.4 Pins
--------

The top's pin step places the beam, ring and scan pins with the pin placer,
whose choice follows the netlist, so the grade's first block moved 1,076 pins
and sign-off's frozen check failed on pins and pin order. The grade's pin
step now places the AXI pins as before and copies every other pin, shape for
shape, from the final layout of ``ste_trk_metal``. The pin sections of the
two layouts are equal.

3. Closing run
==============

The figures below come from ``RECORD=1 make signoff`` from a clean clone of
commit b08f448 with an empty build folder, which passed all of its 81 steps
in 136 minutes (``runs/signoff.rst``, section 10). Both grade levels rebuilt
byte for byte equal to the working layouts above. The 1.0 GHz levels beside
them are release 1.3's, rebuilt equal to the checksum list.

=====================================  ==================  ==================  ==================  ==================
Figure                                 ste_tile_spare      ste_tile_1100       ste_trk_metal       ste_trk_1100
=====================================  ==================  ==================  ==================  ==================
clk_core period                        1,000 ps            909 ps              1,000 ps            909 ps
Setup at SS, worst mode                +59.9 ps            +63.6 ps            +87.5 ps            +5.5 ps
Hold at FF, worst mode                 +6.0 ps             +5.4 ps             +6.6 ps             +10.1 ps
Flat timing between registers, SS/FF   -                   -                   +70.6 / +5.8 ps     +56.1 / +6.2 ps
Cells placed, without fill             28,370              28,726              30,975              30,300
Hold cells                             2,860               2,765               1,391               1,522
SLVT share                             2.5%                1.7%                10.5%               9.7%
Utilization                            53.9%               54.0%               -                   -
Clock latency at SS                    217.1 ps            245.6 ps            493.4 ps            517.9 ps
Power over the workload window         55.0 mW             60.6 mW             482.4 mW            531.2 mW
Power limit                            -                   68.6 mW             602 mW              602 mW
Workload window                        5,608 ns            5,098 ns            2,296 ns            2,087 ns
Static IR drop, worst rail             0.430%              0.183%              1.604% (VDD)        1.757% (VDD)
Spare reach                            16.5 of 29 um       17.0 of 29 um       33.6 of 46 um       32.8 of 46 um
Mutants, all and control               27/30, 17/20        27/30, 17/20        28/30, 19/20        28/30, 19/20
M4.S.2 markers at kit SRAM pins        24                  18                  772                 772
=====================================  ==================  ==================  ==================  ==================

The grade block's IR drop per rail reads 1.76% on VDD, 1.62% on VSS and
1.07% on VDD_TRK against 1.9%, with every tile at its own run's 60.56 mW.
The workload windows are 5,608 and 2,296 cycles of a 909 ps clock. The tile
bench printed 6,623 and 11,721 ns and the block bench 14,928 and 17,015 ns,
so 5,608 cycles took 5,098 ns in whole ns, where a 910 ps period would have
given 5,103 ns (design review, G1).

The block's worst setup path, +5.5 ps, runs from ``rst_core_n`` to
``axi_wlast``: the core reset's asynchronous assertion masks the AXI
handshake outputs, under the 909 ps bound on the reset and the 450 ps
outside the output. Its worst register path reads +56.1 ps in flat timing,
inside a tile (``u_fit.divide``). At 1.0 GHz the same reset path was not the
worst. The path meets its bound, but it is the thinnest of the grade.

Every own check of both grade levels passed: scan shift through 12 chains in
the tile and 104 in the block, four-state resets on the RTL and the final
netlists, clamps, power intent, flat timing on sign-off's wires in all three
modes, the views against flat timing (largest difference -3.5 ps at
``ring_capture``), level reports, spare reach with its self-tests, the SLVT
share and the SRAM pin markers. Both levels read SIGNOFF OPEN, on the kit
SRAM pin gaps of rule M4.S.2 (``signoff/pending``) and, at the block, on the
level check, since the tile's report is open.

4. Not done
===========

No seeded DRC run of either grade level was made (``make signoff-seeds``).
The IR run from the tile's first placement that the plan asked for was not
made as such: the tile reached its routed layout within minutes, and the
first IR run read the routed tile (0.510%, section 1.2). The RTL was not
changed.
