.. ============================================================================
.. README.rst : table of the layout runs
.. ============================================================================

===========
Layout runs
===========

1. Runs
=======

Each run that decided something has a row below and a record, named by its
title and section. WNS is the worst setup slack and hold the worst hold
slack, in ps, positive where met, and TNS the total negative setup slack.
Figures before the repair stage rest on estimated wires, later ones on
extracted wires, and all figures on SRAM paths are estimates, since the SRAM
views are typical only. Overflow counts the gcell edges over capacity at the
end of global routing (first route, then the route after repair), and DRC the
router's violations. Area is the design area without fill, macros and taps
included.

The table lists the runs of the tile in the order in which they were made.

==  ==============  ==============================  ======  ===  =======  =======  =======  ===========  ===  ========  =========================
#   Stage reached   Change                          SS WNS  TNS  FF WNS   SS hold  FF hold  Overflow     DRC  Area um2  Record
==  ==============  ==============================  ======  ===  =======  =======  =======  ===========  ===  ========  =========================
1   5_detail_place  first placement, ideal clocks   +54.3   0    not run  -10.5    not run  not routed   -    13,027    Tile placement, first run
2   6_clock_tree    SRAM clock pins hung by script  +62.6   0    +212.0   +23.8    +10.0    not routed   -    not read  Tile to GDS, section 3.1
3   6_clock_tree    tree builder's SRAM leaves      +37.6   0    +205.2   +20.7    +10.0    not routed   -    13,361    Tile to GDS, section 3.1
4   7_global_route  adjustment 0.2 on all layers    +103.0  0    +220.7   +28.4    +10.0    28 and 17    -    not read  Tile to GDS, section 3.3
5   7_global_route  0 in SRAM pin strips            +97.1   0    +221.1   +29.4    +10.1    620 and 609  -    not read  Tile to GDS, section 3.3
6   7_global_route  0.1 on horizontal layers        +101.5  0    +220.9   +24.9    +9.4     0 and 1      -    not read  Tile to GDS, section 3.3
7   7_global_route  hold margin 6 ps                +110.1  0    +222.8   +27.8    +7.1     0 and 1      -    13,438    Tile to GDS, section 3.2
8   7_global_route  0.15 on vertical layers         +111.2  0    +223.3   +19.3    +5.6     2 and 0      -    13,439    Tile to GDS, section 3.3
9   9_eco           0.1 on all layers               +42.9   0    +192.8   +29.6    +8.4     0 and 0      0    not read  Tile to GDS, section 3.2
10  10_final        missed ends only, filler fill   +43.1   0    +204.6   +18.9    +6.2     0 and 0      0    not read  Tile to GDS, section 3.4
11  10_final        decap cells in the fill         +42.9   0    +204.6   +19.0    +6.1     0 and 0      0    13,346    Tile to GDS, section 4
12  10_final        no buffer on unread scan_mode   +47.9   0    +207.0   +20.1    +6.3     0 and 0      0    13,341    Tile to GDS, section 2
==  ==============  ==============================  ======  ===  =======  =======  =======  ===========  ===  ========  =========================

Run 11 is the one that the whole sign-off judged, which read +53.4 ps of setup
slack at SS and +3.9 ps of hold slack at FF, and 18 DRC markers of its deck.
Run 12 is the committed flow.

The next table lists the runs of the top in the same way. Its area includes
the eight tiles, and every run from the clock tree on reads the tile's routed
views.

==  ==============  =============================  ======  ======  ========  ========  ========  ===============  ===  ========  =======================
#   Stage reached   Change                         SS WNS  TNS     FF WNS    SS hold   FF hold   Overflow         DRC  Area um2  Record
==  ==============  =============================  ======  ======  ========  ========  ========  ===============  ===  ========  =======================
1   7_clock_tree    own clk_core trunk             -137.3  -8,201  not read  not read  not read  not routed       -    not read  Top to GDS, section 3.2
2   7_clock_tree    no crosstalk cures in repair   -104.7  -6,018  +105.1    +33.2     +8.3      not routed       -    not read  Top to GDS, section 3.2
3   7_clock_tree    port wires held from repair    +51.0   0       +192.2    +33.6     +7.4      not routed       -    214,930   Top to GDS, section 3.2
4   8_global_route  tables at 15% from the middle  -       -       -         -         -         282,140 tracks   -    not read  Top to GDS, section 3.3
5   8_global_route  tables centred on channels     -       -       -         -         -         20,524 tracks    -    not read  Top to GDS, section 3.3
6   8_global_route  M6 straps off the tables       -0.7    -0.7    +237.0    +10.4     +1.6      2,519 and 1,896  -    not read  Top to GDS, section 3.3
7   8_global_route  0.05 on horizontal layers      +12.7   0       +230.7    +10.5     +4.5      1,996 and 766    -    not read  Top to GDS, section 3.3
8   8_global_route  0 on M6                        +3.6    0       +230.0    +15.5     +4.6      2 and 0          -    not read  Top to GDS, section 3.3
9   11_final        0 on M2, M4 and M6             +45.8   0       +266.9    +18.4     +7.9      0 and 0          0    215,094   Top to GDS, section 4
10  11_final        scan enable, shift removal     +34.7   0       +262.3    +11.1     +7.1      0 and 0          0    215,059   Top to GDS, section 3.5
11  11_final        M8 and M9 nets by current      +30.6   0       +267.0    +17.7     +7.5      0 and 0          0    215,097   Top to GDS, section 2
12  11_final        M7 over tiles at 5.4 um        +56.0   0       +279.1    +7.2      +2.1      not read         0    not read  Top to GDS, section 5
13  11_final        M7 at 2.7 um, M8 and M9 2 um   +68.6   0       +271.7    +21.6     +7.8      1 and 0          0    215,022   Top to GDS, section 5
14  11_final        tile views with wires, 8 ps    +57.0   0       +178.8    +13.4     +9.5      0 and 0          0    215,043   Hold at the tile edges
15  11_final        bumps centred on each tile     +69.8   0       +256.3    +11.7     +6.9      0 and 0          0    215,204   Static IR drop at the top, section 3
16  11_final        planned spine repeaters        +77.2   0       +274.3    +15.2     +6.6      not read         0    not read  Cell growth, section 6
17  9_detail_route  planned nets on M4 to M7       -       -       -         -         -         not read         95k  not read  Cell growth, section 6
18  11_final        planned nets on any layer      +83.7   0       +282.7    +14.6     +6.5      not read         0    not read  Cell growth, section 6
19  11_final        beam registers at their pins   +118.7  0       +301.9    +8.3      +2.7      not read         0    not read  Cell growth, section 6
20  11_final        planned nets on M3 to M7       +121.8  0       +230.5    +9.9      +6.1      not read         0    not read  Cell growth, section 6
21  11_final        trunk branch off the tables    +81.3   0       +253.0    +11.8     +6.4      not read         0    not read  Cell growth, section 6
22  11_final        planned nets released 240 ps   +94.0   0       +270.6    +11.8     +6.4      not read         0    not read  Cell growth, section 6
23  11_final        BUFx16f repeaters              +48.9   0       +263.4    -1.7      +6.0      not read         0    not read  Cell growth, section 6
24  9_detail_route  repeaters beside the tables    -       -       -         -         -         not read         1    not read  Cell growth, section 6
25  11_final        4 um clear of the pairs        +82.7   0       +166.5    +14.7     +4.9      3 and 2          0    215,485   Cell growth, section 6
26  11_final        hold after second route        +89.3   0       +257.5    +11.4     +4.7      3 and 2          0    215,484   Cell growth, section 6
27  11_final        merged, ECO slew margin 10%    +75.5   0       +269.4    +18.0     +7.0      10 and 1         0    215,517   Sign-off runs, section 6
==  ==============  =============================  ======  ======  ========  ========  ========  ===============  ===  ========  =======================

Runs 4 and 5 stopped at their first global route, so they have no timing.
The checks between layouts ran on runs 9, 10 and 11, and the drop estimate on
runs 10 and 11. The sign-off drop check ran on runs 12, 13 and 15. Run 14 was
rebuilt from the floorplan with the tile's views timed on their extracted
wires and the specified 8 ps of hold uncertainty at the tiles, and flat
timing across the hierarchy passes in every mode. Run 15 was built with 4
threads, the others with 8. Runs 14 and 15 were made side by side from run
13, each with one change. Runs 16 to 26 are runs A to K of the record of
the cell growth, made from run 13 with the earlier views. Runs 17 and 24
stopped in the repair stage on the shorts that detailed routing left.
Sign-off's slack and electrical checks ran on runs 18 and 20 to 26; runs 25
and 26 pass them. Run 27 joins the changes of runs 14, 15 and 26 at the
merged commit, with 10% of slew margin in the repair on extracted wires; its
figures are those of the clean build of the closing run at commit 0dff7e5.

The next table lists the runs of the ECO level ``ste_trk_eco`` of change 1,
with the sign-off checks that judged each. Runs 1 to 3 started from a working
build of the routed top made at another thread count, run 4 from the clean
build of the closing run of release 1.1, which equals run 27.
Its WNS and hold are sign-off's, at SS and FF in the worst mode.

==  ========  ===================================  ======  ===  ======  ===========  ===  ========  =================================
#   Stage     Change                               SS WNS  TNS  Hold    Overflow     DRC  Area um2  Record
==  ========  ===================================  ======  ===  ======  ===========  ===  ========  =================================
1   2_final   cones copied to nets of equal value  -       -    -0.08   incremental  0    not read  Change 1 as an ECO, section 2
2   2_final   matches proved over their support    -       -    -       incremental  0    not read  Change 1 as an ECO, section 2
3   2_final   delay cell at the third table        +74.6   0    +8.6    incremental  0    not read  Change 1 as an ECO, section 3
4   2_final   run 3 on the clean frozen top        +87.4   0    +6.6    incremental  0    not read  Change 1 as an ECO, section 5
==  ========  ===================================  ======  ===  ======  ===========  ===  ========  =================================

Run 1 failed equivalence on the ten bits of the start-stagger counter, and
its setup figure was not kept, since its sign-off run was stopped once that
failure showed. Run 2 was built but not judged alone. Run 3 passed the frozen, equiv, rtl,
slack and gatesim checks. Run 4 is the layout of release 1.1, whose whole
run is run 8 of the sign-off runs record.
The ECO stage routes the changed nets incrementally, so no overflow figure
is read, and DRC is the router's count after its detailed routing.

The next table lists the runs of change 2: the low-power tile ``ste_tile_lp``
and the block ``ste_trk_lp`` with the new tiles. Setup and hold are the flow's
final report for the tile and sign-off's for the block, at SS and FF; the
record is the change 2 record.

==  ===========  ========  =====================================  ======  =====  =============  ===  ========  ===========================
#   Level        Stage     Change                                 WNS     Hold   Overflow       DRC  Power mW  Record
==  ===========  ========  =====================================  ======  =====  =============  ===  ========  ===========================
1   ste_tile_lp  7_groute  SRAM clock gates, tile settings        -       -      3 edges        -    -         section 2
2   ste_tile_lp  7_groute  kernel SRAM pin strip 6.48 um          -       -      1 edge         -    -         section 2
3   ste_tile_lp  10_final  vertical adjustment 0.05               +60.0   +6.0   0              0    54.99     section 2
4   ste_tile_lp  10_final  SRAM gates on a tree of their own      +99.6   +6.5   0              0    not read  section 2.1, not taken
5   ste_trk_lp   2_final   release 1.1's block, run 3's views     +87.4   +6.6   none, kept     0    482.4     section 3
==  ===========  ========  =====================================  ======  =====  =============  ===  ========  ===========================

Run 3's sign-off read 24 M4.S.2 markers at the kit SRAM pins, and run 5's
772, as release 1.1; the DRC column counts the router's markers. Run 4 is
on branch ``attempt/sram-gate-tree`` and its figures are the flow's own.

The next table lists the runs of change 3: the spare tile ``ste_tile_spare``,
the spare block ``ste_trk_spare`` and the metal-only level ``ste_trk_metal``.
Setup and hold are sign-off's at SS and FF in the worst mode, and reach is
the farthest register from a free spare against the level's bound. The
records are the change 3 record ("Change 3, spare cells") and the metal-only
record ("Change 3 as a metal change").

==  ==============  =======  ========================================  ======  =====  ================  ===  ===================
#   Level           Stage    Change                                    WNS     Hold   Reach             DRC  Record
==  ==============  =======  ========================================  ======  =====  ================  ===  ===================
1   ste_tile_spare  2_final  28 clusters by unit in the tile's fill    +59.9   +6.0   16.5 of 29 um     0    spare cells, 1-4
2   ste_trk_spare   1_spare  31 clusters spread by register density    -       -      48 to 56 um, aim  -    spare cells, 2
                                                                                      34 um; not taken
3   ste_trk_spare   1_spare  26 covering clusters, 5 by density,       -       -      44.2 of 46 um     -    spare cells, 2
                             3 um margin; not taken
4   ste_trk_spare   2_final  6 um margin                               +87.4   +6.6   33.6 of 46 um     0    spare cells, 1-4
5   ste_trk_metal   patch    finder at 16,384 patterns                 -       -      -                 -    metal change, 1
                             (empty patch, not taken)
6   ste_trk_metal   patch    finder at 65,536 patterns (its own        -       -      -                 -    metal change, 1
                             check fails, not taken)
7   ste_trk_metal   2_final  finder at 131,072, 4 spares, 2 freed      +87.5   +6.6   33.6 of 46 um     0    metal change, 2-4
==  ==============  =======  ========================================  ======  =====  ================  ===  ===================

The DRC column counts the router's markers. Sign-off reads the kit SRAM pin
markers (M4.S.2) of the start layouts at every level.

The next table lists the runs of change 4, the 1.1 GHz grade: the tile
``ste_tile_1100`` and the block ``ste_trk_1100``. Setup and hold are those of
the flow's final stage, or of sign-off where the result says so. The record
is "Run record of the 1.1 GHz grade".

==  =============  ========  ========================================  ======  =====  ==============================  ===========
#   Level          Stage     Change                                    WNS     Hold   Result                          Record
==  =============  ========  ========================================  ======  =====  ==============================  ===========
1   ste_tile_1100  7_global  release 1.3's settings at 909 ps          -       -      one gcell edge a track over     grade, 1.1
2   ste_tile_1100  12_final  M2 adjustment 0.05                        +76.4   +6.1   sign-off: drop 0.510%, 16 pins  grade, 1.2,
                                                                                      at 405 ps of slew               1.3
3   ste_tile_1100  12_final  M5 straps every 2.7 um                    +57.9   +6.2   drop 0.18%, slew unchanged      grade, 1.2
4   ste_tile_1100  7_global  held ports switching in routed repair     -       -      the gcell edge over again       grade, 1.1
5   ste_tile_1100  12_final  pin strips eight rows below the kernel    +50.7   +6.7   sign-off +63.6 / +5.4 ps,       grade, 1.1
                             SRAMs                                                    drop 0.18%, taken
6   ste_trk_1100   13_final  release 1.3's settings at 909 ps          +59.7   +5.4   sign-off: scan_in[59] slew      grade, 2.1
                                                                                      337 ps
7   ste_trk_1100   13_final  wide M7 port wires, clamp cell named      +52.6   +6.8   sign-off hold -0.4 ps at FF     grade, 2.2,
                                                                                                                      2.3
8   ste_trk_1100   13_final  hold margin 10 ps                         +55.6   +10.1  sign-off +81.7 / +10.1 ps;      grade, 2.3,
                                                                                      1,076 pins moved                2.4
9   ste_trk_1100   13_final  pins copied from ste_trk_metal            +20.7   +9.6   sign-off +5.5 / +10.1 ps, pins  grade, 2.4
                                                                                      kept, taken
==  =============  ========  ========================================  ======  =====  ==============================  ===========

The next table lists the runs of change 5, the derivative on the 64x256
SRAM: the tile ``ste_tile_w256`` and the block ``ste_trk_w256``. Setup and
hold are those of the flow's final or repair stage at SS and FF, or of
sign-off where the result says so. Overflow is that of global routing's
last route, and DRC the detailed router's count. The record is "Run record
of the derivative on the 64x256 SRAM", whose sections the last column names.

==  =============  ========  ========================================  ======  =====  ================================  ======
#   Level          Stage     Change                                    WNS     Hold   Result                            Record
==  =============  ========  ========================================  ======  =====  ================================  ======
1   ste_tile_w256  10_final  own floorplan, SRAMs on the registers'    +79.6   +6.1   5,822 hold buffers                1.1
                             leaves (trial bank wrapper)
2   ste_tile_w256  10_final  SRAM clock gates moved up the tree        +46.2   +3.3   2,115 hold buffers                1.1
3   ste_tile_w256  12_final  the derivative's RTL, one climb           +62.8   +5.4   sign-off: port skew 94 ps at SS   1.1
4   ste_tile_w256  7_global  lane select on the ungated clock          -       -      one vertical track over           1.2
5   ste_tile_w256  11_spare  kernel channel 38.88 um, M3 and M5 whole  +67.3   +6.2   33 clusters short of their aim    1.2
6   ste_tile_w256  12_final  30 minimax rounds                         +67.3   +6.2   sign-off +75.4 / +4.7 ps,         1.3
                                                                                      67.3 mW, no DRC marker
7   ste_tile_w256  12_final  hold margin 10 ps                         +85.1   +10.1  taken                             1.3
8   ste_trk_w256   9_route   four pairs in the middle, 24 um apart     -       -      120 tracks over                   2, 2.1
9   ste_trk_w256   9_route   one pair under each tile column           -       -      253,000 router violations         2, 2.1
10  ste_trk_w256   9_route   pairs in the middle 40 um apart, entry    -       -      220,000 router violations         2, 2.1
                             chosen beside each macro
11  ste_trk_w256   8_global  two pairs on each of two channels         -       -      17 tracks over                    2, 2.1
12  ste_trk_w256   8_global  layer adjustments, table lifts            -       -      15, 6, 2 and 1 tracks over        2, 2.1
13  ste_trk_w256   9_route   wide M7 rule off at the first route       -       -      257,710 to 0 violations in the    2.2
                                                                                      router's first start
14  ste_trk_w256   10_eco    tables on a gcell row boundary, 0.432 um  -462.5  -10.2  table read path through gates     2.3
                             within a pair                                            placed between the channels
15  ste_trk_w256   10_eco    entry module kept, select registers per   -1.2    +1.4   beam middle segment at SS         2.3
                             macro
16  ste_trk_w256   11_final  three repair rounds, port wire reroute    +15.2   +6.7   clock slew 98 ps at a table's     2.4
                             rounds                                                   clock pin
17  ste_trk_w256   13_final  table clock gates beside the pins, ICGx5  +15.2   +6.7   taken                             2.4
==  =============  ========  ========================================  ======  =====  ================================  ======

The next table lists the block runs of release 1.5's repair: the power
request patch at the three blocks that a chip takes and the bump lattice.
Setup and hold are sign-off's at SS and FF, or the repair stage's where the
result says so. The record is "Run record of the power request mend, the
bump lattice and peak IR", whose sections the last column names.

==  =============  ========  ========================================  ======  =====  ================================  ======
#   Level          Stage     Change                                    WNS     Hold   Result                            Record
==  =============  ========  ========================================  ======  =====  ================================  ======
1   ste_trk_metal  2_final   power request patch on spares, three      -       -      sign-off: ring_update meets a     1.1
                             points                                                   spare gate with no buffer
2   ste_trk_metal  2_final   port nets taken behind their input        +87.4   +6.6   closing run: every check but      1.1
                             buffers                                                  the tool rows passes, taken
3   ste_trk_w256   10_eco    power request patch, four reroute rounds  -       -      one short left, router resting    2
4   ste_trk_w256   13_final  last round at the default rule, new       -5.4    -0.4   closing run: setup and hold at    2
                             guides                                                   SS missed
5   ste_trk_w256   13_final  repair round after the port wires,        +40.4   +6.3   sign-off slack passes, slew at    2
                             routed-wire repair 40 ps past the clock                  9 inputs (430 ps), taken
6   ste_trk_1100   13_final  power request patch                       +56.8   +5.4   closing run: tool rows alone,     4
                                                                                      drop at the peak missed
==  =============  ========  ========================================  ======  =====  ================================  ======

The record below reads the markers of sign-off runs and changed no layout.

========================  =============================  =================================================
Record                    Sign-off runs read             Result
========================  =============================  =================================================
DRC at the kit SRAM pins  tile run 1, top run 3          18 and 772 M4.S.2 markers, every one between a
                                                         kit SRAM pin and its own supply bar (24 nm)
========================  =============================  =================================================

The last table lists the runs of the testbenches alone, with the checks that
each ran and its result.

==  =============  ==============  ==========================================  ====================
#   Level          Checks          Result                                      Record
==  =============  ==============  ==========================================  ====================
1   ste_tile       bench, mutants  pass, mutants 26 of 30 and 17 of 20         Verification closure
2   ste_trk        bench, mutants  pass, mutants 26 of 30 and 19 of 20         Verification closure
3   ste_tile       coverage        pass, lines 100%, branches 100%, 22 s       Verification closure
4   ste_trk        coverage        pass, lines 99.4%, branches 99.3%, 80 s     Verification closure
5   ste_trk        patched bench   errors run fails on release 1.2's RTL       Bench checks of
                   on 1.2's RTL    (read_error after the next start reads 0)   change 3
6   ste_trk_metal  bench,          pass 16 of 16; mutants 28 of 30 and 19 of   Bench checks of
                   mutants,        20; lines 99.4%, branches 99.3%             change 3
                   coverage
==  =============  ==============  ==========================================  ====================
