.. ============================================================================
.. change3.rst : spare cells of the tile and the block, change 3
.. ============================================================================

=============================
Change 3, spare cells
=============================

1. Spare plan
=============

Each spare level receives 1% of its standard cells as spare logic cells, in
clusters of ten with their own tie cells (specification 15.1). The stage
(``flow/spare/1_tile_spares.tcl``, ``flow/spare/1_top_spares.tcl``) reads
the routed start, removes the fill, places the clusters into free sites,
routes the tie nets and hands the database to the level's own final stage.
The counts from the stage reports of the working builds at commit 0c29010 are
given in the next table.

=====================================  ================  ================
Figure                                 ste_tile_spare    ste_trk_spare
=====================================  ================  ================
Standard cells of the start            28,031            30,518
Clusters                               28                31
Spare cells, tie cells                 280, 56           310, 62
Registers                              6,398             5,118
Row area outside keep-outs             12,265.0 um2      50,533.6 um2
Free row area of the start             7,729.7 um2       45,147.8 um2
Start cells moved or resized           0 of 31,343       0 of 36,265
Stage run time at 6 threads            about 10 s        about 40 s
=====================================  ================  ================

2. Where the clusters went
==========================

In the tile the clusters were allotted to its units by their registers:
gather, kernel store and SAD array 20 (4,631 registers), compare and fit 3
(780), loader 2 (567), search 1 (56), ring segment 1 (99) and ports 1
(265), each unit's clusters spread by a weighted k-means over its own
registers. The picture ``doc/pictures/ste_tile_spare.png`` marks them.

At the top a spread by register density alone could not come closer than 48
to 56 um to every register, against an aim of 34 um: about 3,000 of the
5,118 registers crowd the spine between x = 300 and 390 um, and the rest thin
out along 670 um. The stage therefore places 26 clusters to cover every
register and lets 5 follow the density. The busiest clusters serve 889, 681
and 628 registers near the dispatcher and the AXI manager, and the fewest 2
to 12 registers at the spine's thin ends. 36 cluster cells stand in each of
the beam pipeline's strips and 18 in four clamp bands, each joined to the
fence's group. No cell stands over a tile or in the clock-root rows. The
picture ``doc/pictures/ste_trk_spare.png`` marks the clusters.

3. Reach
========

The bound of each level is D, the farthest distance from a register to a
free site that a cluster may take, plus P, the cluster pitch (specification
15.3). The figures of the stage reports and of ``make reach-LEVEL`` are given
in the next table.

=====================================  ================  ================  ================
Figure                                 ste_tile_spare    ste_trk_spare     ste_trk_metal
=====================================  ================  ================  ================
D, farthest free site                  7.88 um           5.18 um           as ste_trk_spare
P, cluster pitch                       20.93 um          40.37 um          as ste_trk_spare
Bound                                  29 um             46 um             46 um
Farthest register from a free spare    16.5 um           33.6 um           33.6 um
Mean distance to a spare               7.59 um           13.42 um          not read
Without the cluster that matters most  51.0 um (c27)     88.0 um (c12)     not run
=====================================  ================  ================  ================

Each self-test (``make reach-selftest-LEVEL``) passed on the level's
layout and failed on both bad copies: the copy without the cluster whose
loss leaves a register farthest from a spare (25 tile registers and 7 top
registers then lie beyond the bound), and the copy with
``spare_c00_aoi21_0/A1`` taken off its tie net. At the top D counts the
sites inside the beam strips and clamp bands; outside every fence it would
be 23.65 um (``u_beam_pipeline.west_stage[34]``) and the bound 65 um.

4. Timing, power and sign-off of the spare levels
=================================================

The spares' tie nets were routed with no router violation. The router also
rerouted 13 neighbouring signal nets at the tile and about 9 at the top,
none of them a clock net, and sign-off counts 69 and 71 nets rerouted with
the tie nets. The timing of the working builds against their starts, from
sign-off's timing at SS and FF, is given in the next table.

=============================  ==============  ==============  ==============  ==============
Level                          Setup, start    Setup, spare    Hold, start     Hold, spare
=============================  ==============  ==============  ==============  ==============
Tile (ste_tile_lp, spare)      +59.956 ps      +59.946 ps      +6.013 ps       +6.012 ps
Block, every mode              +87.376 ps      +87.377 ps      +6.562 ps       +6.562 ps
=============================  ==============  ==============  ==============  ==============

The whole working sign-off run of the spare tile at 571ae55
(``signoff run signoff/ste_tile_spare.toml -j 4``) passed 28 checks, power
54.988 mW as the low-power tile, and failed drc on the 24 kit SRAM pin
markers of the low-power tile (now a pending row) and record, which wanted
the level's first recorded row. The figures of the closing run are in the
sign-off runs record, section 9.

5. The metal-only change
========================

The change's mapping, layout and timing are recorded in "Change 3 as a
metal change". It used four spares of clusters 08 and 18, next to the
dispatcher (two OAI21 and two inverters), and tied the two OA211 gates that
lost their function to the same clusters' low tie nets.

6. Not checked
==============

The tile's cluster cells were not checked to be spread within each unit
beyond the reach bound, and no fix was built from the tile's spares. The
reach measure is a Manhattan distance between cell centres and does not
count the routing detours around the SRAMs and the fences. The spares
replace decap and filler, so the decap count falls slightly; it was not
measured.
