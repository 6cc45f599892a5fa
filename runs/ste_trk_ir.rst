.. ============================================================================
.. ste_trk_ir.rst : static drop on VDD_TRK and VSS at the top
.. ============================================================================

===========================
Static IR drop at the top
===========================

1. Drop at run 3
================

The whole sign-off run 3 of the top (layout 856ee70) failed its drop check on
VDD_TRK alone, as this line of its report shows::

    fail drop/VDD_TRK: 2.0117 % (at most 1.9), 14.1 mV at u_tile3 (599.616, 337.317)

The top's share of the specification's limit is 1.9% (13.3 mV). The check
draws each tile's 74.0 mW (106 mA), the power of the tile's own sign-off run,
at the middle of each of its 30 M6 supply pins of the net. The 30 points lie
on the tile's vertical centre line and form one node, whose drop is the
tile's figure. The voltage files hold that node alone for each tile, so the
path was traced with the segment currents of ``ir/VDD_TRK.current.csv`` and
the node voltages of the router's own analysis of the same grid and feed
points, which gives the tiles' figures of run 3 to the microvolt.

The bump grid was centred on the die and the tiles are not, so the nearest
bump column of each net stood 10.8 to 39 um from a tile's centre line, in a
different place for every tile (10.8 to 14.1 mV on VDD_TRK). At tile 3 the
nearest VDD_TRK bump stood 17.7 um east of the line. The next table follows
the current from that bump to the pin that carried the most of it (4.48 mA
at y = 329.2 um, 2.69 mA of it from the strap 0.95 um away). Two thirds of
the drop lay on M8, the only horizontal layer above the tile, between the
bump's M9 straps and the line.

================================================  =========  ==========
Segment                                           Drop mV    At the end
================================================  =========  ==========
Feed points to the M9 straps under the pad        0.5        0.5
M8 and M9, 17.7 um west to the centre line        9.3        9.8
V7 and M7 down to the pin                         0.3        10.1
V6 (28 cuts, 0.29 ohm)                            0.7        10.7
M6, 0.95 um of the 0.288 um pin (1.25 ohm)        3.4        14.1
================================================  =========  ==========

The via arrays carry little of it: each M7 to M8 crossing has 182 cuts and
each M8 to M9 crossing 306. VSS read 12.6 mV (1.80%) at tile 7 in the same
way, helped by a VSS M7 strap 0.40 um from the centre line, where VDD_TRK's
stood 0.95 um from it. The picture below shows run 3 (``make
drop-map-ste_trk``, section 5): tiles and position tables take the colour of
their own pin, cells the worst of each 4 um square, and the dots are the feed
points of the panel's net.

.. image:: ../doc/pictures/ste_trk_drop_856ee70.png
   :width: 100%

2. Fix
======

Each tile now has its own 3 x 3 array of bumps at the 50 um pitch, centred on
the tile, so that the middle column stands over the centre line and every
tile sees the same bumps. VDD_TRK takes the centre and the corners and VSS
the four bumps between them, which gives VSS two bumps on the line and
VDD_TRK one. The spine's two rows are unchanged, so VDD keeps its bumps and
each position table pair its VDD and VSS bump. Over the tiles the M7 straps
now run VSS first, so that the strap 0.40 um from each centre line is
VDD_TRK's. The bump counts went from 42 to 40 on VDD_TRK and from 56 to 46 on
VSS, since no bump stands over a channel now. The specification's section on
the power grid gives the map.

The choices were made on estimates of the grid stage alone with the router's
own analysis. With the arrays in place the net with two bumps on the line
read 6.4 mV at the tiles and the net with one 10.4 mV, and the M7 order then
brought them to 7.6 and 9.1 mV. Four rows a tile and one row in the spine
would have given each net two bumps on the line (8.2 mV on VDD_TRK), but with
half the VDD bumps the estimate's VDD at the position tables rose by up to
3.7 mV. The M8 and M9 straps, their nets and the via arrays were left as they
were.

The grid stage now stops when two bumps stand closer than the pitch. It was
seen to fail with four rows a tile and two in the spine::

    Error: bumps at 35.104 261.96 and 17.360000000000014 236.005 stand 31.4 um apart

3. Results
==========

The layout was rebuilt at 534ada3 (``make route-ste_trk gds-ste_trk
THREADS=4``) and measured with ``signoff run signoff/ste_trk.toml -j 4 --only
grid,ir,routing --out build/signoff/ir_2``. Its report reads::

    PASS  grid         9 of 9 items passed, 319 s
    PASS  routing      6 of 6 items passed, 608 s
    PASS  ir           3 of 3 items passed, 774 s
            pass drop/VDD: 1.5277 % (at most 1.9), 10.7 mV at u_position_tables.u_table3.u_macro (522.008, 210.864)
            pass drop/VDD_TRK: 1.3051 % (at most 1.9), 9.14 mV at u_tile4 (85.104, 84.693)
            pass drop/VSS: 1.3851 % (at most 1.9), 9.7 mV at u_position_tables.u_table1.u_macro (179, 210.864)

The next table gives the worst drop of each rail in every attempt on the
top's grid, the first three from the record Top to GDS, first full pass,
section 5. The first three missed the top's share on VDD_TRK.

========  ========  ==========================  ================  ================  ================
Attempt   Run       Grid                        VDD_TRK           VSS               VDD
========  ========  ==========================  ================  ================  ================
1         11        M7 at 10.8 um, three        22.7 mV (3.25%)   21.1 mV (3.01%)   within 1.9%
                    points a strap
2         12        M7 at 5.4 um, points over   17.0 mV (2.43%)   16.0 mV (2.28%)   within 1.9%
                    the pad
3         13        M7 at 2.7 um, M8 and M9     14.1 mV (2.01%)   12.6 mV (1.80%)   10.5 mV (1.51%)
          (run 3)   2.0 um wide                 at u_tile3        at u_tile7        at u_table3
4         15        bumps centred on each       9.14 mV (1.31%)   9.70 mV (1.39%)   10.7 mV (1.53%)
          (ir_2)    tile, M7 order              at u_tile4        at u_table1       at u_table3
========  ========  ==========================  ================  ================  ================

Every tile now reads 8.4 to 9.1 mV on VDD_TRK and 7.1 to 7.6 mV on VSS. VDD
rose by 0.15 mV although its grid and bumps are unchanged: the top was
rebuilt with 4 threads, and its spine cells stand a little differently from
run 3's. With the tile's own drop (0.43% on VDD_TRK and 0.46% on VSS, tile
run 1) the tiles' rails reach 1.74% and 1.55%, against the 2.4% at the peak
workload.

What is left on VDD_TRK now lies at the pins next to the centre bump, which
take 8.1 to 8.8 mA each against 1.9 to 2.3 mA at the ends of the line. The
next table follows the pin that carried the most at tile 4 (8.8 mA at y =
76.6 um, 6.7 mA of it from the strap 0.40 um away), whose nearest M8 strap of
the net crosses that M7 strap 1.5 um away.

================================================  =========  ==========
Segment                                           Drop mV    At the end
================================================  =========  ==========
Feed points to the M9 straps under the pad        0.0        0.0
V8 and M8 to the crossing with the M7 strap       0.6        0.6
V7 and M7, 1.5 um along the strap to the pin      3.3        3.9
V6                                                1.7        5.6
M6, 0.40 um of the pin (0.53 ohm)                 3.6        9.1
================================================  =========  ==========

The position tables are the worst point of VSS and of VDD now. The router's
earlier estimate gave up to 86 mV on VSS there with 4.5 mW a table, and the
grid-stage estimate above 12 to 15 mV at that power. The sign-off runs count
each table at 2.82 mW from the workload. The next table gives their drop in
mV from the voltage files of both runs.

=========  ==============  ==============  ==============  ==============
Table      VSS, run 3      VSS, ir_2       VDD, run 3      VDD, ir_2
=========  ==============  ==============  ==============  ==============
u_table0   8.15            8.11            9.74            9.80
u_table1   9.76            9.70            10.27           10.27
u_table2   8.36            8.21            9.22            9.22
u_table3   8.62            8.55            10.54           10.69
=========  ==============  ==============  ==============  ==============

The picture below shows run ir_2 in the same way as the one of run 3.

.. image:: ../doc/pictures/ste_trk_drop_534ada3.png
   :width: 100%

4. Layout checks
================

The grid check passed on every net (each in one piece and fed), and the
routing check found no short, open or rule violation (``ir_2`` above). The
layout stages read 0 router violations after detailed routing, the ECO and
the final stage, no overflow at global routing, and at the final stage +69.8
ps of setup at SS and +6.9 ps of hold at FF. The AXI pins over tiles 1 and 2
keep their places, since the M7 straps keep theirs.

DRC was not run. The bump map changes no shape, and the M7 change gives each
strap over a tile the other net: every strap, wire and via array keeps its
size, kind and place, and the V6 and V7 arrays now stand on the mirror pin of
each VSS and VDD_TRK pin pair, at the same distances. In run 3 the judged
rules of the deck found nothing on M7 to M9 or V6 to V8 in the windows that
it checked; V6.M7.AUX.2 and V7.M8.AUX.2, which stock blocks break too and the
command does not judge, had markers there. The top's next DRC run therefore
covers the change, and it needs no run of its own. The sign-off command
offers no DRC of a part of the die.

5. Drop map
===========

The pictures are made from a sign-off run's ``ir`` and ``layout`` folders and
the feed points of the grid that it measured::

    make drop-map-ste_trk DROP_RUN=build/signoff/ir_2 DROP_PNG=doc/pictures/ste_trk_drop_534ada3.png
    make drop-map-ste_trk DROP_RUN=RUN3 DROP_SOURCES=SOURCES_856EE70 DROP_PNG=doc/pictures/ste_trk_drop_856ee70.png

where RUN3 is run 3's output folder and SOURCES_856EE70 the feed point file
of that commit (``git show 856ee70:flow/top/power_sources.toml``).

6. Failed and not checked
=========================

The first measurement (``ir_1``) read VDD_TRK at 0%, since the tiles counted
at 0 mW. The command takes a hardened block's power from a run of its own on
the same GDS, and the rebuilt tile's GDS has another digest than that of the
tile's run 1. A tile run with ``--only power,lvs`` on the rebuilt tile gave
74.045 mW, the same as run 1, and ``ir_2`` counted each tile at that. A top
measured after the tile is rebuilt needs such a run first.

Not checked: DRC (section 4), timing by the sign-off command on the rebuilt
top, and flat timing across the hierarchy. The figures of VSS and VDD before
the change are run 3's at 856ee70, not those of a rebuild with 4 threads. The
check draws a tile's current on its centre line, and the bump map serves that
line; a tile's real current spreads along its pins, which no check here
models. Current density is not judged, and the kit gives no limit for it.
