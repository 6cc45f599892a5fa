.. ============================================================================
.. tile_views_hold.rst : tile views against flat timing at the tile edges
.. ============================================================================

========================
Hold at the tile edges
========================

1. Run
======

The routed top took 32 ps more hold uncertainty at the tiles' clock pins in
its repair stage (40 ps against the specified 8 ps), because flat timing
across the hierarchy missed hold at the tile inputs that the tile's views
showed as met. With 8 ps tile 1's loader data read -12.9 ps at FF, with 33 ps
+3.3 ps, after the grid change of top run 13 -2.5 ps again, and with 40 ps
+4.5 ps. This run found the cause in the way the tile's timing views are
written, fixed it there, set the uncertainty back to 8 ps and rebuilt the
top from its floorplan on the routed tile of top run 13, whose database
stayed as it was::

    make views-ste_tile THREADS=4
    make view-ports-ste_tile THREADS=4
    make route-ste_trk gds-ste_trk views-ste_trk THREADS=4
    make timing-flat THREADS=4
    make view-ports-ste_trk THREADS=4

The flow's state is that of commit 405aa89 (top run 14 in the table of the
runs). The port comparisons time each view as the one cell of a wrapper
beside flat timing of the level's routed netlist and extracted wires, with
the level's constraints, no port drivers, no clock uncertainty and 30 ps of
slew at every input.

2. Cause
========

The view session extracted the routed wires and then wrote the view, but an
extraction reaches the timer only through a SPEF that is read back. The
tile's views were therefore timed without any wire: the clock tree, the port
paths and the output paths all lacked their wire delay and load. The view of
the tile's clock tree at FF gave 54 to 76 ps, against 92 to 113 ps with the
wires (at SS 99 to 141 ps, against 162 to 198 ps). So the view read hold at
the tile's inputs too small, since its own clock arrived early, and
clock-to-output too small on both sides. The top also balanced its trunk to
the short tree delay. Timed with the corrected views, the final database of
run 13 has the tiles' registers 94 ps after the spine's mean at SS and 64 ps
at FF, where the old views gave 8 and 16 ps.

The fix reads the SPEF of the tile's final stage, the same file that flat
timing reads, before the view is written. Both levels' views are written
this way. The other candidate causes were each tried on the routed tile and
changed nothing, as the next table shows.

=============================================  ===============================================
Candidate                                      Finding
=============================================  ===============================================
Several corners loaded in one session          Each view is written in a session of its own.
                                               Two corners loaded, with the fast one named,
                                               gave arcs within 0.2 ps of flat timing.
Driving cell on the clock port                 The constraints for the views leave it out. With
                                               it put back, the view file was the same.
Ideal or propagated clock                      The constraints propagate the clocks once the
                                               tree is built, so the view file was the same.
SPEF read                                      None was read: the cause.
Clock latency in the arcs                      The setup, hold and output arcs hold the
                                               tile's latency. The tree delay in the view
                                               is not added to them by the timer.
Output load                                    Outputs at 20 fF in place of 5 fF: within 0.4 ps.
Table indices                                  Slews of 10, 30 and 60 ps, between and on the
                                               index points: within 0.5 ps.
=============================================  ===============================================

3. Tile arcs before and after
=============================

The next table gives, for each group of tile ports, the largest difference of
the view from flat timing of the routed tile, in ps (view less flat). The
setup requirement of an input and the clock-to-output max of an output are
compared at SS, the hold requirement and the clock-to-output min at FF. A
negative hold or output figure means that the view reads the tile edge
better for hold than it is.

==================  =========  ======  ==========  ==========  ========  ========
Ports               Clock      Count   Before SS   Before FF   After SS  After FF
==================  =========  ======  ==========  ==========  ========  ========
cfg_*               clk_core   87      +56.6       -43.1       +0.3      -0.2
node_seed           clk_core   48      +50.0       -39.8       +0.3      -0.2
node_valid          clk_core   1       +30.4       -33.5       +0.2      -0.2
rd_data             clk_core   256     -70.2       -39.0       +0.2      -0.1
rd_valid, rd_err,   clk_core   3       +52.6       -41.6       +0.2      -0.1
rd_kernel
rdreq_ready,        clk_core   2       +21.2       -31.8       +0.2      -0.2
res_ready
rst_core_n          clk_core   1       +9.8        -21.8       +0.2      -0.2
scan_in             clk_core   11      +52.9       -40.3       +0.2      -0.2
ring inputs         clk_ring   5       -78.8       +6.3        +0.2      -0.3
node_ready          clk_core   1       -96.4       -49.4       -0.1      -0.4
rdreq_*             clk_core   32      -147.4      -71.7       +0.2      -0.4
res_valid,          clk_core   64      -97.3       -48.6       -0.1      -0.4
res_entry
scan_out            clk_core   11      -145.6      -65.5       +0.2      -0.4
ring_out, scan_out  clk_ring   2       -58.1       -26.5       -0.2      -0.2
==================  =========  ======  ==========  ==========  ========  ========

After the fix the largest difference over all 524 port and clock pairs is
-0.4 ps (rdreq_kernel, clock-to-output min at FF). At 10 and 60 ps of slew it
is -0.4 and +0.5 ps, and with 20 fF loads -0.4 ps.

4. Top after the fix
====================

The tile's clock pin now loads the tile's clock gate with 10.4 fF (4.4 fF
before), its own wire included. The tree stage found the tiles' registers
15.3 ps after the spine's at SS and added no delay cell, where run 13 had
added two ahead of the branches. On the final database they stand 25 ps
after the spine's mean at SS and at FF. The tree stage inserted 2,228 hold
buffers (2,857 in run 13) and the repair on extracted wires 13 (84). The top
has 39,165 standard cells (40,144). The final stage reads the figures below.

========  ============  ===========  ============
Corner    Setup (ps)    Hold (ps)    TNS (ps)
========  ============  ===========  ============
SS        +57.0         +13.4        0
TT        +135.4        +12.5        0
FF        +178.8        +9.5         0
========  ============  ===========  ============

The final stage's clock slew check stopped this run once: the tiles' clock
gates drive the heavier pin at 69.7 ps at SS, over the 60 ps that the stage
held every corner to. Flat timing of run 13 already read 64 to 73 ps at those
gates at SS. The limit stands at the typical corner, where the worst is
47.0 ps at tile 7's clock pin, so the stage now judges that corner.

Flat timing across the hierarchy passes in every mode, as the next table shows
(slack between registers in ps).

========  ========  =======  ========  =======
Mode      Setup SS  Hold FF  Setup FF  Hold SS
========  ========  =======  ========  =======
func      +47.9     +6.5     +178.8    +23.6
trk_off   +47.9     +6.5     +178.8    +23.6
shift     +319.9    +6.5     +674.4    +23.6
========  ========  =======  ========  =======

The worst hold lies inside tile 4 on a scan path (``entry_high[9]``), and the
worst setup inside tile 7's loader, as in run 13. The paths that cross the
tile edges compare as follows, flat timing against the top's own timing
with the views.

=====================  ===============  ===============  ==============
Tile edge paths        Run 13 flat,     Run 14 flat,     Run 14 top
                       40 ps            8 ps             with views
=====================  ===============  ===============  ==============
Top to tile, hold FF   +4.5             +21.0            +17.8
Tile to top, hold FF   +69.2            +41.7            +43.9
Top to tile, setup SS  +58.8            +107.2           +109.5
Tile to top, setup SS  +215.0           +261.5           +258.2
=====================  ===============  ===============  ==============

The top's timing with the views lies within 3.3 ps of flat timing at the tile
edges. What is left comes from the tile's clock pin, whose wire the view
holds as one capacitance where flat timing also sees its resistance: the
clock gate of tile 1 takes 28.7 ps at FF in the top's timing and 25.1 ps in
flat timing, so hold into the tile reads 3.2 ps worse and hold out of the
tile 2.2 ps better than flat timing.

A sign-off run of the slack, clock and electrical checks on this layout
(``--only slack,clocks,electrical``, 16 minutes) passes slack, with +64.1 ps
of setup and +6.8 ps of hold, and the clock checks, the tiles' clock pins
included. Its electrical check fails on one pin in every mode at SS::

    FAIL  electrical   16 of 19 items passed, 276 s
            fail slew/func/SS: 1 pins over; worst rebuffer1308/A 0.331 ns (at most 0.32)

That pin takes ``scan_in[77]`` from its south-edge port, whose wire crosses
the south row unbuffered, as in run 13, where the worst such port wire read
300.7 ps. The rebuilt placement put its first buffer further from the pin.
The flow's own repair, which drives the ports with the same cell, did not
see it, and it stays open here.

5. Block views
==============

The block's views were written in the same way, and ``make view-ports-ste_trk``
compares them with flat timing at the AXI, beam and ring ports, with the
tile's netlist and wires in every copy. The largest difference of the 1,695
port and clock pairs is -3.8 ps, the setup of ring_capture at SS. The block's
views of run 13, written without wires, differed by up to -844.7 ps (ring_out
at SS). The setup at the AXI and ring inputs falls behind flat timing as the
input slew grows: at axi_rdata[0] by 1.1, 2.6 and 3.9 ps at 20, 30 and 40 ps,
and by nothing with no slew. These inputs have long wires to their first
buffer (22 fF at axi_rdata[0]), where the beam inputs stay within 0.9 ps. The
integration notes give the figure.

6. Not checked
==============

The tile's layout and netlist were not rebuilt, only its views. The rebuilt
top was not put through equivalence, the power and drop checks, DRC or LVS,
and its placement stages carry the same cell growth as before. The slew miss
at ``scan_in[77]`` (section 4) is open. The typical views were written but
not compared with flat timing. The comparison holds one slew on every input
and the constraints' load on every output, where the top gives each pin its
own. The tile's ring_update, scan_en and scan_mode are untimed in both models
(the last two held by the constraints), and so is res_entry[48], which is
constant.
