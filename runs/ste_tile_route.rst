.. ============================================================================
.. ste_tile_route.rst : first pass of the tile to GDS
.. ============================================================================

==============================
Tile to GDS, first full pass
==============================

1. Run
======

The placed tile of the first placement record was taken through clock tree
synthesis, global and detailed routing, a repair stage on extracted wires,
fill and the GDS merge, and its views for the top were written from the routed
database::

    make route-ste_tile gds-ste_tile views-ste_tile doc/pictures/ste_tile.png THREADS=8

Every stage from the clock tree on times the slow (SS, 0.63 V, 100 C) and the
fast (FF) corner in one session, and the final stage the typical corner too.
The constraints are those of the specification: 30 ps setup and 8 ps hold
uncertainty, 5% derates and 10% on the SRAMs, whose views are typical only, so
every figure on an SRAM path is an estimate. After the tree the constraints are
read again, so the port budgets count from the tree's mean arrival. Hold is
repaired to 6 ps past its check, because hold inside a block reads 4 to 6 ps
worse in flat timing of the level above.

2. Results
==========

The table below gives each stage of the committed flow, as its own reports
read it. WNS is the worst setup slack, positive where the clock is met, and
hold the worst hold slack. Stages up to global routing use estimated wires,
the repair and final stages extracted ones.

================  ==========  ==========  ==========  ==========  ==========  ==========  =======
Stage             SS WNS ps   SS hold ps  FF WNS ps   FF hold ps  TNS, all    Overflow    Router
                                                                              edges       DRC
================  ==========  ==========  ==========  ==========  ==========  ==========  =======
6_clock_tree      +22.4       +22.5       +200.8      +6.1        0           not routed  not run
7_global_route    +35.7       +14.9       +196.8      +1.9        0           0 and 0     not run
8_detail_route    not read    not read    not read    not read    not read    0           0
9_eco (before)    +48.2       +19.9       +207.1      +4.1        0           0           0
9_eco (after)     +48.2       +19.9       +207.1      +6.2        0           0           0
10_final          +47.9       +20.1       +207.0      +6.3        0           0           0
================  ==========  ==========  ==========  ==========  ==========  ==========  =======

At the typical corner the final stage reads +157.6 ps of setup and +12.5 ps of
hold slack. The other figures of the final database are these.

==============================  ===================================================
Figure                          Value
==============================  ===================================================
Standard cells                  27,692, besides 56,919 taps and fill cells
Design area                     13,341 um2, 54% of the core (no fill)
Port buffers                    509 (399 inputs, 110 outputs)
Clock buffers                   331 on clk_core, 6 on clk_ring
Tree latency at SS (builder)    218.6 to 236.0 ps on clk_core, 92.9 to 93.9 on clk_ring
Hold buffers                    2,624 at the tree, 15 at global route, 5 in repair
SRAM clock pins                 +2.3 to +17.6 ps from the registers' mean arrival
Worst register clock slew       40.5 ps over all corners, under the 60 ps at TT
Router violations               3,206 at the first pass, 0 after the sixth
Wire                            about 303 mm and 296,000 vias on M2 to M6, none above
GDS                             44.4 MB (44,350,840 bytes), cells as instances
Run time                        1 min 39 s from the placed tile to the final
                                database, 1 min 16 s for GDS, views and picture
                                (8 threads, the whole flow from the floorplan in
                                about 3 min)
==============================  ===================================================

The worst setup path at SS runs from ``u_loader.request_kernel`` to
``u_loader.rdreq_addr[23]``.

The GDS was merged by KLayout from the final DEF with the platform's layer map
and the kit's cell layouts of all three threshold flavours, the cells kept as
instances. The kit ships no layout of its SRAMs, so they stay black boxes with
their LEF pins. This layer map puts pin shapes on datatype 251 and the DRC
deck reads datatype 0 alone, so the tile's own pins are also drawn on
datatype 0, where the top's wires meet them.

3. Decisive runs
================

3.1 SRAM clock pins
-------------------

The first tree followed a known method for this kit: the SRAM clock pins were
taken off the clock before the tree was built, and each was then hung on a copy
of the nearest leaf buffer of the register tree. The banks in the north corners
shared one branch, whose driver then carried four far pins, and these four
banks were clocked 70 to 90 ps after the latest register at SS. The tree
builder alone gives each SRAM a leaf buffer of its own on a branch of the
register tree, and these pins came within +2 to +18 ps of the mean. The stage
therefore keeps the tree builder's placement of the SRAM pins and checks each
against the mean at both corners, with a limit of 40 ps.

==============================  ====================  ====================
Figure (clock tree stage)       Pins hung by script   Tree builder's own
==============================  ====================  ====================
SRAM clock arrival at SS        230 to 311 ps         mean +2 to +18 ps
Register latency at SS          221 to 235 ps         219 to 236 ps
Hold buffers (10 ps margin)     3,323                 2,836
Design area                     not read              13,361 um2
==============================  ====================  ====================

3.2 Hold margin and padding
---------------------------

With a 10 ps margin the hold repair also padded every end that met the margin
narrowly. Global routing then added 917 buffers where 140 ends missed the
margin, and the repair on extracted wires 988 where 5 did.
The margin was set to 6 ps, the 4 to 6 ps that flat timing of the level above
costs, and the repairs after the tree mend only the ends under it. Global route
then added 15 hold buffers and the repair stage 5.

3.3 Global routing overflow
---------------------------

At the stock adjustment of 0.2 on every layer the first global route ended 28
tracks over on 28 gcell edges. The congestion report put them along the pin
edges of the two kernel SRAMs, which carry a pin on every M4 track in the lower
25 um of their 46.8 um edge, and at the lower corners of these edges, where the
read data of 256 pins turns south into the SAD array. Each edge was one track
over. The table gives the attempts in order.

===========================================  ===============  ===============
Adjustments                                  First route      After repair
===========================================  ===============  ===============
0.2 on M2 to M6                              28 edges         17 edges
0.2, and 0 in strips along the SRAM pins     620 edges        609 edges
0.1 on M2, M4, M6, 0.2 on M3, M5             0                1 edge
0.1 on M2, M4, M6, 0.15 on M3, M5            2 edges          0
0.1 on M2 to M6                              0                0
===========================================  ===============  ===============

The region adjustment meant to give the pin strips their whole capacity cut the
capacity instead (the derated capacity of M2 fell from 438,754 to 430,734
tracks), and was dropped. Lower
horizontal adjustments cleared the pin edges, and the last vertical edge, one
track over at the lower pin corner of a kernel SRAM, went with 0.1 on the
vertical layers. The tile uses 20% of its tracks, and the detailed router
closed in six passes. A global route that ends over capacity now fails its
stage in the log check.

3.4 Fill
--------

Filler cells alone filled the rows with 325,395 instances. The kit's decap
cells of up to 11 sites, placed before the two filler sizes, fill them with
53,620, and the router's check of the filled layout found nothing.

3.5 Ports
---------

The electrical check wants a buffer at each port that switches, so the clock
tree stage puts one on every input and output. Ports held by case analysis get
theirs by hand, and only if something reads them: the sign-off run below still
had an unloaded buffer on ``scan_mode``, which the tile does not read. The
committed flow drops it, and the table in section 2 is of that flow.

4. Sign-off
===========

The whole sign-off ran once on the routed tile, on the build before the change
of section 3.5, which differs by that one buffer::

    signoff run signoff/ste_tile.toml -j 8 --out build/signoff/ste_tile_full

It took 21 min 26 s and ended ``SIGNOFF FAIL``. Timing, clocks, electrical
limits, routing, LVS by trace, placement, grid, macros, parasitics, corners,
the bench, coverage and mutants passed. Its timing figures are these.

==============================  =========  =========  =========
Figure                          SS         TT         FF
==============================  =========  =========  =========
Setup slack (ps)                +53.4      +160.9     +206.5
Hold slack (ps)                 +16.4      +9.7       +3.9
==============================  =========  =========  =========

Clock skew read 21.9 ps, the worst clock slew 27.2 ps and the port skew 11.2
ps. The lines below are from its report, a few for each failing check::

    FAIL  gatesim      10 of 20 items passed
            fail final/test=workload: fails from seed1, seed2, seed3, ones:
              BENCH FAIL at 100500 ns: scan_out e5f, tied to 0 in the RTL
    FAIL  equiv        4 of 6 items passed
            fail outputs: 12 of 111 outputs differ from the synthesised netlist: scan_out[0] ...
            fail registers: 6360 of 6398 registers' next states differ from the synthesised netlist
            note: scan that the synthesised netlist lacks goes in [[inserted]]
    FAIL  rtl          4 of 6 items passed
            fail registers: 3578 of 3616 registers' next states differ from the RTL
            note: 2782 registers of the RTL have no partner: u_sad_array.difference_q[510] ...
    FAIL  structure    4 of 6 items passed
            fail constant_output: res_entry[48]
            fail unread_input: ring_update, scan_mode
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 32 crossings with no [[crossing]] entry
    ERROR power / ir   the workload test=workload fails on the final netlist:
              BENCH FAIL at 100500 ns: scan_out fff, tied to 0 in the RTL
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm'
              at (71.21, 140.17) ...; stock blocks have none
            note: the deck ran on 52 of the die's 256 windows
    ERROR record       runs/signoff.csv has no row for ste_tile
    OPEN  sdc          [[timing.clock]] trk_off matches no mode

Every failing item stands in the pending list with its cause. Gate-level
simulation, power, drop, equivalence and the RTL comparison fail because the
bench and the configuration take the scan chains that the layout flow stitches
for functional outputs and logic: the configuration has no ``[[inserted]]``
entry for the scan ports. The structure and crossing items are entries that the
configuration lacks for the RTL's constant lost flag, its unread inputs and its
32 ring crossings. The M4 spacing markers sit on pins of the 256x64 bank
SRAMs whose LEF ends a supply bar 24 nm from the pin on the same M4 row, so no
wire on such a pin keeps the 40 nm. Only 52 of 256 windows were checked, and
every bank has such pins.

5. Not checked
==============

No power or drop figure exists, since the workload run failed on the routed
netlist. The SRAM paths rest on typical views. The typical corner's clock slew
was bounded by the worst over all corners, not read alone. Flat timing with the
top was not run. DRC covered a fifth of the die. The committed flow's database
differs from the signed-off one by the dropped ``scan_mode`` buffer and was
checked by the flow's own reports only.
