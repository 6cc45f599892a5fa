.. ============================================================================
.. ste_trk_route.rst : first pass of the top to GDS
.. ============================================================================

=============================
Top to GDS, first full pass
=============================

1. Run
======

The placed top was taken through its clock trees, global and detailed
routing, a repair stage on extracted wires, fill and the GDS merge with the
routed tile, and its views were written from the routed database::

    make route-ste_trk gds-ste_trk views-ste_trk doc/pictures/ste_trk.png THREADS=8

The tile was not rebuilt: its routed views and GDS stand for all eight tiles.
Every stage from the clock tree on times the slow (SS, 0.63 V, 100 C) and the
fast (FF) corner in one session, each with the tile's view of that corner,
and the final stage the typical corner too. The constraints are those of the
specification, read again after the tree so that the port budgets count from
its mean arrival. Paths through the position tables rest on their typical
view and are estimates.

2. Results
==========

The table below gives each stage of the committed flow, as its own reports
read it. WNS is the worst setup slack and hold the worst hold slack, in ps.
Stages up to global routing use estimated wires, the repair and final stages
extracted ones.

================  ==========  ==========  ==========  ==========  ==========  ==========  =======
Stage             SS WNS ps   SS hold ps  FF WNS ps   FF hold ps  TNS, all    Overflow    Router
                                                                              edges       DRC
================  ==========  ==========  ==========  ==========  ==========  ==========  =======
7_clock_tree      +24.0       +31.0       +203.3      +7.2        0           not routed  not run
8_global_route    +47.7       -0.2        +261.5      +0.1        -0.2        0 and 0     not run
9_detail_route    not read    not read    not read    not read    not read    0           0
10_eco (before)   +49.2       +7.7        +267.0      +4.6        0           0           0
10_eco (after)    +34.4       +8.6        +268.0      +7.5        0           0           0
11_final          +30.6       +17.7       +267.0      +7.5        0           0           0
================  ==========  ==========  ==========  ==========  ==========  ==========  =======

At the typical corner the final stage reads +190.1 ps of setup and +17.7 ps
of hold slack. The shift mode's hold, repaired at the clock tree and again on
the extracted wires, read -22.9 ps at SS and -16.4 ps at FF before the second
repair and +8.6 and +7.5 ps after it. The other figures of the final database
are these.

==============================  ===================================================
Figure                          Value
==============================  ===================================================
Standard cells                  40,491 (17,597 at synthesis), besides 194,706 taps
                                and fill cells
Design area                     215,097 um2 with the tiles, 77% of the core
SLVT share                      21.4% of the top's cells, under the 25%
clk_core tree at SS             root in the channel, branch, tap and register
                                root buffers on the spine, 231 buffers below the
                                register root; registers at 407.6 to 438.7 ps,
                                mean 416.3, skew 31.1 ps
Tile balance at SS              tiles' registers (clock pin plus the view's tree
                                delay) at 408.1 to 434.1 ps; -7.9 ps from the
                                spine's mean by the tree stage's estimate
Tile balance at FF              tiles' registers 253.0 to 275.9 ps against a
                                mean of 259.8 ps
clk_ring tree at SS             54 buffers; registers 362.3 to 369.4 ps, tiles'
                                registers 354.7 to 367.1 ps
Position table clock pins       +11.4 to +20.0 ps from the registers' mean at SS,
                                -1.3 to +18.3 ps at FF (limit 40)
Worst register clock slew       39.5 ps over all corners, under the 60 ps at TT
Hold buffers                    2,837 at the tree, 109 at global route, 7 on
                                extracted wires
Router violations               314 left after 16 passes, 1 after them, 0 after
                                the reroute of 2 nets
Wire                            about 1,519 mm and 531,000 vias on M2 to M7,
                                none on M8 and M9
Run time                        6 min 36 s from synthesis to the views (8
                                threads), most of it in detailed routing
==============================  ===================================================

The routed layout is shown in the picture of the README. The GDS holds the
routed tile as one cell, placed eight times, and the position tables as black
boxes with their LEF pins.

3. Decisive runs
================

3.1 Clock trunk and tile balance
--------------------------------

The tree builder ignores latencies set on pins, so the trunk is built by the
stage itself. The clk_core port feeds a root buffer in a short row group at the
top of the middle channel, fenced for it alone. The root drives a branch buffer
between each pair of tile columns and a register root on the spine's middle
line. Each branch drives a tap buffer at its two columns' clock pins, and each
tap the clock gates of the north and the south tile, which stand in their
tiles' clamp bands at the clock pin. The tree builder then builds trees only on
the register root's net, which holds every register and the four position
table clock pins, and on clk_ring.

The tile's view gives its clock tree delay at clk_core as 120 to 135 ps at SS
and 65 to 75 ps at FF, the mean of its shortest and longest path. The stage adds
that to each tile pin's arrival and compares the mean with the spine's
registers. Before delay cells the tiles' registers were 39.2 ps early at SS;
one BUFx4 ahead of each branch buffer (31.4 ps a cell) brought them to -7.9
ps, and -3.3 ps at FF. The check limit is 30 ps at SS. On the extracted wires
of the final stage the tiles' registers lie between 8 ps before and 18 ps after
the spine's mean at SS. The position table clock pins stayed on leaves of the
register tree.

3.2 Buffer strings on port wires
--------------------------------

The first tree stage missed setup by 137 ps at SS on the AXI read data. The
worst path, from ``axi_rdata[102]`` to ``u_axi_manager.beat_data[102]``, ran
through 20 buffers heaped within 15 um of the spine's north edge::

    axi_rdata[102] (in)                          1007.2
    load_slew27561/Y (BUFx2_ASAP7_75t_R)         1154.3
    ...                                   (18 buffers, 15 ps each)
    rebuffer13639/Y (BUFx6f_ASAP7_75t_SL)        1528.0
    slack (VIOLATED)                             -106.3

Repair buffered the port wires that cross the tiles for their length and for
crosstalk, but no buffer may stand over a tile, so legal placement piled them
at the spine's edge. Two changes took them out. The router's own cures of
nets that switching neighbours may disturb, which no limit of the
specification asks for, are turned off in the layout hooks (4,969 buffers at
placement fell to 3,744), and the wire between each port and its port buffer is
held from repair. Setup after the tree then read +51.0 ps at SS.

3.3 Position tables and global routing
--------------------------------------

With the position tables in two pairs at 15% of the spine's width either side
of its middle, the first global route was 282,140 tracks over on 36,992 gcell
edges, and 40,000 still after 50 rounds, all of them horizontal and at the two
table pairs. A table blocks M1 to M4 over 84 of the spine's 92 um, so every net
along the spine passes a pair on M6 or in the 4 um strips beside it, and the
pairs faced the pin edges of tiles 1, 2, 5 and 6. About 2,100 nets crossed the
western pair's place, against 1,230 at the channel between columns 0 and 1.
The table lists the steps in order.

==============================================  ===============  ===============
Change                                          First route      After repair
==============================================  ===============  ===============
Pairs at 15% from the middle, 0.1 everywhere    282,140 tracks   not reached
Pairs centred on channels 1 and 3               20,524 tracks    not reached
M6 straps kept off the tables but a band        2,519 tracks     1,896 tracks
0.05 on M2, M4 and M6                           1,996 tracks     766 tracks
0 on M6                                         2 tracks         0
0 on M2, M4 and M6                              0                0
==============================================  ===============  ===============

From the third row on every edge over had free tracks (over the adjusted
capacity only). The spine's M6 straps now cross each table in a 10.8 um band
across its middle alone, which still joins the M5 straps over the table to the
grid above. Global routing ends with no edge over, and setup at global route
read +8.8 ps at SS.

3.4 GDS of the mirrored tiles
-----------------------------

The first GDS placed the four south tiles 159.84 um too low. The GDS reader
finds LEF files relative to the DEF's folder, missed the tile's abstract under
its relative path and placed an empty stand-in, whose mirroring then lacked
the tile's height. The tile's abstract and GDS are now named by their full
paths, and every tile instance lies on its place in the DEF.

3.5 Scan shift, scan enable and the detailed route
--------------------------------------------------

The check between layouts on the first routed top (section 4) failed removal
in shift mode, 22.4 ps at SS from ``rst_ring_n`` into the ring reset
synchronizer, and the slew limit of 320 ps at 38 pins of the scan enable tree,
387 ps at worst. Case analysis holds ``scan_en`` in every mode, so the timer
saw no edge there. Repair now also runs with the held ports switching, and
the repair stage reads the shift mode's constraints after taking back the
functional mode's exceptions from ports and clocks, which had hidden the
removal checks, and repairs hold there on the extracted wires.

With these changes the detailed router kept two pairs of AXI nets on one M7
track over tiles 1 and 2 (634 shorts) through every pass. Its passes are now
limited to 16, after which the nets that its report names lose their wires and
are routed again; the 4 nets then routed clean.

3.6 Supply grid and drop
------------------------

The sign-off drop check could not run on this layout (section 4), so the grid
was judged by an estimate of the routed top in the router's own analysis: each
rail fed at its bump points as the grid stage writes them, every tile drawing
74.0 mW (its own sign-off's peak workload figure) and every position table
4.5 mW, with the kit's resistance for M8 and M9. The analysis puts a block's
whole current on one node, so its figures at the tiles and tables are upper
bounds.

With VSS, VDD and VDD_TRK in turn on M8 and M9, VDD_TRK dropped 14.1 mV (2.0%)
at tile 7, while VDD draws 34 mW against the tiles' 592 mW. The straps now run
VSS, VDD_TRK, VSS, VDD_TRK, VDD, so that each tile rail takes two straps in
five. The table gives the worst drops of the estimate before and after.

===========================  ===============  ===============
Rail and place               3 nets in turn   2 in 5 to the
                                              tile rails
===========================  ===============  ===============
VDD_TRK at a tile            14.1 mV (2.02%)  11.7 mV (1.67%)
VSS at a tile                12.9 mV (1.84%)  12.6 mV (1.80%)
VDD at a position table      30.9 mV          32.4 mV
VSS at a position table      87.7 mV          86.2 mV
===========================  ===============  ===============

The tables' own drop is large because their M4 supply pins reach the grid over
M5 straps that join M6 only in the band across each table (section 3.3). At
the specification's estimate, below 1 mW for all four tables, it falls to about
5 mV on VSS. It is listed as open below.

4. Checks between layouts
=========================

The sign-off command ran some of its checks between layouts, one run at a
time, each in its own folder::

    signoff run signoff/ste_trk.toml -j 4 --only slack,electrical --out build/h2/so-N
    signoff run signoff/ste_trk.toml -j 4 --only ir --out build/h2/so-irN
    signoff run signoff/ste_trk.toml -j 4 --only placement,macros,grid,routing,antenna,clocks --out build/h2/so-4

The table gives their results in order. Run numbers are those of the table of
runs.

======  ====  ==========================  ==============================================
Check   Run   Items                       Result
======  ====  ==========================  ==============================================
so-1    9     slack, electrical           setup +75.5 ps; removal in shift mode -22.4
                                          ps at SS; 38 scan enable pins over 320 ps
so-ir1  9     ir                          error: one netlist name given to a cell and a
                                          net (the trunk buffers then)
so-2    10    slack, electrical           pass; setup +73.6 ps, hold +7.1 ps
so-ir2  10    ir                          error: the workload fails on the final
                                          netlist (``scan_out is not 0``)
so-3    11    slack, electrical           pass; setup +62.1 ps, hold +7.2 ps
so-4    11    placement, macros, grid,    pass; antenna not applicable, since the kit
              routing, antenna, clocks    has no antenna rules
so-ir3  11    ir                          error: the workload runs clk_ring at 4.3 ns,
                                          the func mode signs it off at 20 ns
======  ====  ==========================  ==============================================

The failing lines of so-1 were these::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 38 pins over; worst load_slew32147/A 0.3874 ns (at most 0.32)
    FAIL  slack        63 of 66 items passed
            fail removal/shift/SS: -0.022374 ns (at least 0), rst_ring_n to
              u_reset_control.u_ring_reset_sync.sync_stage1$_DFF_PN0_/RESETN

5. Drop at the top
==================

5.1 Cause
---------

The whole sign-off run of the routed top (run 11) failed its drop check, as
these lines of its report show::

    fail drop/VDD_TRK: 3.25 % (at most 1.9), 22.7 mV at u_tile4
    fail drop/VSS: 3.01 % (at most 1.9), 21.1 mV at u_tile1

The check draws each tile's 74.0 mW from its M6 supply pins at the tile's
centre line, one node on every pin. Its segment currents (``ir/NET.current.csv``)
show that about 3.7 mA reaches each VDD_TRK pin of tile 2 there, over 3.3 um
of 0.288 um M6 from the nearest M7 strap on one side and 7.5 um on the other,
since the straps of one net stood 10.8 um apart. That M6 run alone cost
18 mV of the 21.2 mV at tile 2, and 12.7 mV of the 22.7 mV at tile 4, where
the rest lay on M8 between the bump's straps and the centre line (about
5 mV), on M9 (about 5 mV) and on M7 (1.7 mV). The vias carried under 1 mV,
since each M6 to M7 crossing has 28 cuts. The feed points stood at three
places along each strap under a pad.

5.2 Fix
-------

The M7 straps over each tile were placed at 5.4 um (run 12) and then 2.7 um
(run 13), so that the tile's centre line lies midway between a VDD_TRK and a
VSS strap. The bump feed points were spread over the pad's whole 16 um length
on every strap of its net under it, and the M8 and M9 straps widened from
1.6 um to 2.0 um, M8's greatest width, at the same 1.0 um spacing. The bumps,
their pitch and their nets are unchanged. The checks ran one at a time::

    make gds-ste_trk views-ste_trk THREADS=8
    signoff run signoff/ste_trk.toml -j 4 --only ir --out build/h4/ir-N
    make timing-flat THREADS=4

The table gives the worst drop of each rail, the limit being 1.9% (13.3 mV).

=======  ====  ====================================  ===============  ===============  ===============
Check    Run   Grid                                  VDD_TRK          VSS              VDD
=======  ====  ====================================  ===============  ===============  ===============
whole    11    M7 at 10.8 um, 3 points a strap       22.7 mV (3.25%)  21.1 mV (3.01%)  pass
ir-1     12    M7 at 5.4 um, points over the pad     17.0 mV (2.43%)  16.0 mV (2.28%)  pass
ir-2     13    M7 at 2.7 um, M8 and M9 at 2.0 um     14.1 mV (2.01%)  12.6 mV (1.80%)  10.5 mV (1.51%)
=======  ====  ====================================  ===============  ===============  ===============

In run 12 the M6 run at tile 4 fell to 6.6 mV over 1.6 um, and M8 then
carried the largest share, 8 mV, between the bump's straps and the tile's
centre line. In run 13 VSS passes and VDD_TRK misses by 0.8 mV at tile 3.
Its M6 run is now under 1 um long and costs about 3 mV;
most of the rest lies on the tile's M8 straps, the only horizontal layer
between a bump's M9 straps and the centre line, which are already at M8's
greatest width and least spacing.

5.3 Layout after the fix
------------------------

Run 13 routed without router violations (0 at detailed route, ECO and final
stage). Global routing ended its first route with 1 track of overflow and the
route after repair with none. The final stage reads +68.6 ps of setup at SS
and +7.8 ps of hold at FF (+21.6 ps at SS). The denser M7 straps leave the
AXI pins over tiles 1 and 2 on the tracks between them, as the pin stage
places them from the same settings.

Flat timing across the hierarchy fails on hold at FF, by -2.5 ps at tile 1's
loader data (``u_tile1/u_loader.beat_data[180]``), 8 register endpoints in
run 12 and 2 in run 13, against +3.3 ps when it last passed. The figure is
the same in both layouts, and the tile's routed netlist and parasitics were
written after the tile views that the top's repair reads, so the miss is
likely the tile's and not the grid's. It is listed as open below.

6. Not checked
==============

The sign-off drop check did not run. Its workload first failed on the routed
netlist, which drives the scan outputs from the stitched chains, and once the
testbench took that into account the check found no power for the workload,
because the testbench runs clk_ring at 4.3 ns where the func mode signs it off
at 20 ns and the configuration passes it no period. The drop figures of section 3.6 are the router's own
estimate, with each block's current on one node and the tables at 4.5 mW each,
and not sign-off's. DRC, LVS and the whole sign-off run were not run. Flat
timing across the hierarchy was not run; the top is timed with the tile's
views. Every figure on a position table path rests on its typical view.

These stay open:

- The top holds 40,491 cells against about 19,000 planned after layout.
  Placement took it from 17,597 to 36,220: timing-driven global placement added
  about 13,000 cells while its worst slack stood at -3 ns, the port buffers
  1,739 and repair 3,920 for slew and long wires. The clock tree stage added
  3,214, most of them hold buffers, and global routing 1,069.
- The position tables now stand at the channels between tile columns 0 and 1
  and 2 and 3, not in the spine's centre as the floorplan of the specification
  places them.
- The tables' supply pins reach M6 only through the band across each table, and
  the estimate gave them up to 86 mV of drop on VSS at 4.5 mW each.
- The detailed router leaves two or four AXI nets on one M7 track over tiles 1
  and 2 at every run; the flow reroutes them after 16 passes.
- The shift mode's hold is repaired in the clock tree and repair stages only,
  not at global route.
- The top's drop on VDD_TRK reads 14.1 mV (2.01%) at tile 3 against 13.3 mV
  (section 5). The check draws each tile's current at its centre line, and the
  tile's M8 straps carry it there from the bumps.
- Flat timing misses hold at FF by -2.5 ps at tile 1's loader data (section
  5.3).
