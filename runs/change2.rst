.. ============================================================================
.. change2.rst : change 2, the low-power tile and block
.. ============================================================================

==============================
Change 2: the low-power tile
==============================

1. Power breakdown of release 1.1
=================================

Release 1.1's tile draws 74.045 mW over its 5,608 ns window. Of this,
33.000 mW are the specification's macro estimates (section 8.2), which the
power analysis adds for every bank and kernel SRAM whatever it does, and
41.045 mW are the tile's own instances. The SRAMs' own Liberty power is
28.635 mW of these, and the logic and clock the remaining 12.410 mW. Nearly
all of the SRAMs' power is their clock pin's internal energy: the kit's SRAM
views draw 1.345 pJ on each clock edge whether ``ce_in`` is set or not, which
is 2.690 mW a macro at 1 GHz.

The figures come from the sign-off runs of ``ste_tile`` and ``ste_trk_eco`` in
the closing run of release 1.1 (commit b74bbe2, sign-off 1.6d, ``make
signoff`` from a clean clone). ``scripts/power_breakdown.py`` breaks them down,
with ``POWER_BUILD`` naming that run's build::

    make breakdown-ste_tile POWER_BUILD=...
    make breakdown-ste_trk_eco POWER_BUILD=...

The script reads the run's per-instance figures, its report and the level's
routed netlist. A cell inside a unit's module belongs to that unit. A cell
that the layout flow added at the top of the netlist (repair, hold and port
buffers, remapped gates) belongs to the unit of the cell that drives it, or
to the ports and configuration when a port or the tile's top-level logic
drives it. The clock network is traced from ``clk_core`` and ``clk_ring``
through buffers, inverters and clock gates. Buffers and delay cells that
drive an SRAM input pin, directly or through other buffers, form a line of
their own. The sums by kind and the total must equal the report's figures to
within 1e-6 mW, and the script fails if they do not or if a cell falls
outside every unit. The SRAM figures rest on the kit's abstract SRAM Liberty
model, which is typical only, so they and every saving derived from them are
estimates.

1.1 Tile by unit
----------------

The tile's power by unit is given in the next table, in mW, with each line's
share of the 74.045 mW.

====================================  ======  =====  ========  =========  =======  ========  =====
Unit                                  Cells   Flops  Internal  Switching  Leakage  Total mW  %
====================================  ======  =====  ========  =========  =======  ========  =====
loader                                2,648   567    0.441     0.000      0.002    0.443     0.6
gather, line buffer and region banks  10,605  2,657  2.205     1.694      0.002    3.901     5.3
kernel store                          1,623   1,045  0.347     0.417      0.001    0.764     1.0
SAD array                             4,989   929    2.137     1.084      0.003    3.224     4.4
compare                               1,812   557    0.666     0.001      0.000    0.667     0.9
fit                                   1,682   223    0.270     0.001      0.002    0.273     0.4
search control                        276     56     0.082     0.020      0.000    0.103     0.1
ring segment                          281     99     0.006     0.000      0.000    0.006     0.0
ports and configuration               2,727   265    0.492     0.367      0.001    0.860     1.2
clock network                         345     0      0.750     1.401      0.000    2.151     2.9
buffers on SRAM inputs                704     0      0.004     0.012      0.000    0.017     0.0
SRAM macros (Liberty)                 10      0      26.922    0.424      1.289    28.635    38.7
fixed: 2 x fakeram7_64x256 at 4.5 mW  2                                            9.000     12.2
fixed: 8 x fakeram_256x64 at 3 mW     8                                            24.000    32.4
total                                 27,712  6,398  34.323    5.420      1.301    74.045    100.0
====================================  ======  =====  ========  =========  =======  ========  =====

1.2 Tile by kind
----------------

The same power by kind is given in the next table. The clock gates count as
clock, and the fixed column holds the macro estimates.

=============  ========  =========  =======  ======  ========  =====
Kind           Internal  Switching  Leakage  Fixed   Total mW  %
=============  ========  =========  =======  ======  ========  =====
clock          0.750     1.401      0.000            2.151     2.9
sequential     4.914     0.478      0.002            5.394     7.3
combinational  1.737     3.118      0.010            4.864     6.6
macro          26.922    0.424      1.289    33.000  61.635    83.2
total          34.323    5.420      1.301    33.000  74.045    100.0
=============  ========  =========  =======  ======  ========  =====

1.3 Buffers on the SRAM inputs
------------------------------

The buffers that drive the SRAMs' input pins are given by the flow step that
named them in the next table. They draw 0.017 mW, since most SRAM inputs
change only in the cycles with a read or a write. The 439 hold buffers
anywhere in the SRAM input cones draw 0.013 mW, and all 2,659 hold buffers of
the tile 0.209 mW.

=========  =====  ========
Name       Cells  Total mW
=========  =====  ========
hold       270    0.007
load_slew  31     0.000
rebuffer   403    0.009
=========  =====  ========

1.4 Block's own part
--------------------

Of the block's 634.896 mW over its 2,296 ns window, each tile counts at its
own run's 74.045 mW (592.356 mW for the eight), and the block's own part is
42.540 mW, given by unit in the next table. The four position tables are not
read or written in the window (``ce_in`` is high in 0.04% of it at table 0
and never at the others), yet their clock pins draw 10.759 mW.

=================================  ======  =====  ========  =========  =======  ========  =====
Unit                               Cells   Flops  Internal  Switching  Leakage  Total mW  %
=================================  ======  =====  ========  =========  =======  ========  =====
position tables                    2,782   215    0.261     0.001      0.026    0.288     0.0
dispatcher                         7,686   1,675  2.030     0.002      0.010    2.042     0.3
AXI manager                        5,417   1,450  1.922     0.584      0.009    2.516     0.4
beam bus                           5,296   1,056  8.300     11.412     0.015    19.727    3.1
ring                               2,068   659    0.073     0.004      0.000    0.077     0.0
power control                      283     63     0.048     0.000      0.001    0.049     0.0
clamps                             1,708   0      0.000     0.002      0.007    0.010     0.0
tile repeaters                     2,365   0      1.090     1.576      0.020    2.685     0.4
spine logic and ports              2,581   0      0.290     0.310      0.002    0.602     0.1
clock network                      405     0      1.136     2.133      0.000    3.270     0.5
buffers on SRAM inputs             12      0      0.000     0.000      0.000    0.000     0.0
SRAM macros (Liberty)              4       0      10.760    0.000      0.516    11.276    1.8
fixed: 8 x ste_tile at 74.0445 mW  8                                            592.356   93.3
total                              30,615  5,118  25.910    16.024     0.606    634.896   100.0
=================================  ======  =====  ========  =========  =======  ========  =====

1.5 Levers
----------

The saving that each lever can reach in one tile, from the same run, is
given in the next table. Gating an SRAM's clock saves its clock pin's power
in the cycles with ``ce_in`` low (31.72% high for the banks, 17.15% for the
kernel SRAMs). The clock pin energy of a flop is taken from the flops whose
data and output hold still for the whole window (1.21 fJ a cycle for the RVT
scan flop), and the bound for a clock enable counts the cycles in which a
flop's output does not change.

====================================  ===================================  ============
Lever                                 Basis in release 1.1                 Saving mW
====================================  ===================================  ============
SRAM clock gates, eight banks         2.690 mW clock pin power each,       14.691
                                      ``ce_in`` low in 68.3% of cycles
SRAM clock gates, two kernel SRAMs    2.690 mW clock pin power each,       4.457
                                      ``ce_in`` low in 82.8% of cycles
Clock enables on ungated flops        2,556 flops, 2.964 mW clock pin      at most 2.552
                                      power
Fewer buffers on SRAM inputs          704 cells, 0.017 mW                  at most 0.017
Vt recovery                           leakage of standard cells 0.012 mW   at most 0.012
Downsizing                            repair buffers and remapped gates    part of 1.509
                                      1.509 mW
====================================  ===================================  ============

The ten new gates cost about 0.01 to 0.03 mW, since the eight gates of
release 1.0 draw 0.44 to 2.56 uW each. The SRAM gates alone would therefore
bring the tile's instance power from 41.045 mW to about 21.9 mW against the
goal of at most 36.9 mW, the tile to about 54.9 mW, and the block to about
481.7 mW against at most 602 mW. The other levers together reach less than
3 mW. Leakage is 1.301 mW, of which 1.289 mW is the SRAMs' fixed Liberty
leakage (128.9 uW a macro), so the standard cells' 0.012 mW is all that Vt
recovery can touch.

The flops outside every clock gate are given by unit in the next table, with
their clock pin power and the part of it in cycles whose output holds.

====================================  =====  ============  ======================
Unit                                  Flops  Clock pin mW  In cycles that hold mW
====================================  =====  ============  ======================
loader                                309    0.376         0.376
gather, line buffer and region banks  97     0.114         0.099
kernel store                          21     0.025         0.019
SAD array                             929    1.120         0.741
compare                               557    0.666         0.665
fit                                   223    0.270         0.270
search control                        56     0.065         0.056
ring segment                          99     0.006         0.006
ports and configuration               265    0.323         0.320
total                                 2,556  2.964         2.552
====================================  =====  ============  ======================

1.6 Gates against the prediction
--------------------------------

The low-power tile's first sign-off run (layout of commit e7eff83, sign-off
1.6d) was still running when its power figures were read, and
``scripts/gate_shares.py`` compared them with release 1.1's run::

    make gate-shares-ste_tile_lp POWER_OLD_BUILD=...

A gate's closed share is one less its output clock's toggle rate over its
input clock's. The predicted share is the share of release 1.1's window with
the SRAM's ``ce_in`` low, and the predicted saving that share of the SRAM's
clock pin power. The measured saving is the SRAM's power in release 1.1 less
its power with the gate and less the gate's own power. The result is given
in the next table.

===============================================  ========  ===========  =======  =========  ============  =============
Gate                                             Closed %  Predicted %  Gate uW  Saving mW  Predicted mW  Difference mW
===============================================  ========  ===========  =======  =========  ============  =============
u_gather.g_bank[0].u_bank.u_gate.u_icg           68.28     68.28        1.29     1.833      1.837         -0.004
u_gather.g_bank[1].u_bank.u_gate.u_icg           68.28     68.28        1.29     1.835      1.837         -0.002
u_gather.g_bank[2].u_bank.u_gate.u_icg           68.24     68.25        1.33     1.830      1.836         -0.006
u_gather.g_bank[3].u_bank.u_gate.u_icg           68.24     68.25        1.29     1.835      1.836         -0.001
u_gather.g_bank[4].u_bank.u_gate.u_icg           68.28     68.28        1.29     1.835      1.837         -0.001
u_gather.g_bank[5].u_bank.u_gate.u_icg           68.28     68.28        1.33     1.837      1.837         +0.000
u_gather.g_bank[6].u_bank.u_gate.u_icg           68.24     68.25        1.30     1.834      1.836         -0.002
u_gather.g_bank[7].u_bank.u_gate.u_icg           68.24     68.25        1.29     1.835      1.836         -0.001
u_kernel_store.g_macro[0].u_kernel.u_gate.u_icg  82.85     82.85        0.96     2.228      2.229         -0.001
u_kernel_store.g_macro[1].u_kernel.u_gate.u_icg  82.85     82.85        1.02     2.223      2.229         -0.006
total                                                                   12.40    19.124     19.148        -0.024
===============================================  ========  ===========  =======  =========  ============  =============

Every gate is closed within 0.01% of the predicted share, and the ten gates
together save 19.124 mW, net of their own 12.4 uW, against 19.148 mW
predicted.

The same run broken down by ``make breakdown-ste_tile_lp`` is set beside
release 1.1 in the next table, in mW. The SRAMs' Liberty power falls by
19.136 mW. Every other line moves by less than 0.1 mW, as the whole tile was
placed and routed again, and together they rise by 0.078 mW.

====================================  ===========  ==============  =======
Line                                  Release 1.1  Low-power tile  Change
====================================  ===========  ==============  =======
loader                                0.443        0.443           0.000
gather, line buffer and region banks  3.901        3.974           +0.073
kernel store                          0.764        0.734           -0.030
SAD array                             3.224        3.253           +0.029
compare                               0.667        0.668           +0.001
fit                                   0.273        0.272           -0.001
search control                        0.103        0.115           +0.012
ring segment                          0.006        0.006           0.000
ports and configuration               0.860        0.890           +0.030
clock network                         2.151        2.119           -0.032
buffers on SRAM inputs                0.017        0.014           -0.003
SRAM macros (Liberty)                 28.635       9.499           -19.136
macro estimates                       33.000       33.000          0.000
total                                 74.045       54.987          -19.058
====================================  ===========  ==============  =======

Note that the locked goal's figure ``logic_power_mw`` is ``power_mw`` less
``macro_power_mw``, and ``macro_power_mw`` holds the SRAMs' Liberty power as
well as the estimates. The figure therefore reads 12.410 mW on release 1.1
and 12.488 mW on the low-power tile, against the limit of 36.9 mW, and does
not see the SRAM gates. The power less the estimates alone, which the goal's
41.0 mW refers to, is 41.045 mW on release 1.1 and 21.987 mW on the
low-power tile, and the project's own check of it (``make
logic-power-ste_tile_lp``) passes on this run at 21.99 mW. The run's verdict was FAIL on ``drc`` (M4.S.2) and on
``record``, which has no row for the level yet.

1.7 Checks of the scripts
-------------------------

Each script was run once on bad input and failed as it should. The
breakdown, given the tile's run and netlist as a block, reported the first
cell that no block unit names, and given 2.9 mW for each bank's estimate or
only one of the two clocks, it found the totals differing from the report::

    POWER BREAKDOWN FAIL: u_gather.g_bank[1].u_bank._079_ is inside a module that no unit names
    POWER BREAKDOWN FAIL: power_mw: breakdown 73.244532 mW, report 74.044532 mW
    POWER BREAKDOWN FAIL: clock_power_mw: breakdown 2.147118 mW, report 2.150632 mW

The gate shares script failed on release 1.1's run compared with itself (no
gate), on a bank gate that does not exist, and on a copy of the run whose
activity file was cut after 60,000 lines or within a line::

    GATE SHARES FAIL: no gate matches \.u_(bank|kernel)\.u_gate\.u_icg$ in the run in .../signoff/ste_tile
    GATE SHARES FAIL: u_gather.g_bank[9].u_bank.u_gate.u_icg not found in the run in .../signoff/ste_tile_lp
    GATE SHARES FAIL: .../activity/activity.tcl: no setter block at the end, the file is cut short
    GATE SHARES FAIL: .../activity/activity.tcl line 51621 unparsed: 'set "::so::'

2. Low-power tile
=================

The tile's own flow ran on the patched tree with release 1.0's settings
first. The runs of the tile are given in the next table, with the flow's own
figures at global route and the final stage (setup at SS, hold at FF).

==  =====================================  ===============  ======  =====  =========================
#   Settings                               Global route     Setup   Hold   Result
==  =====================================  ===============  ======  =====  =========================
1   release 1.0's tile settings            3 edges over     -       -      stopped at global route
2   kernel SRAM pin strip 6.48 um          1 edge over      -       -      stopped at global route
3   and vertical adjustment 0.05           no overflow      +59.8   +6.3   routed, views written
==  =====================================  ===============  ======  =====  =========================

Run 1 stopped on two or three gcell edges a track over their adjusted
capacity (25 of 24) beside the lower pin corner of the east kernel SRAM,
where its 256 read data wires turn south, the corner that release 1.0's
settings already name. The gated SRAM clocks had moved the placement. Run 2
gave the kernel SRAMs one more row of free strip along their pins, which
cleared the horizontal edges, and run 3 lowered the vertical layers'
adjustment from 0.1 to 0.05 (``flow/tile/settings_lp.tcl``). The tile went
from synthesis to views in about three minutes at 8 threads.

The whole sign-off run of run 3 (commit e92f94d's layout, sign-off 1.6d,
``signoff run signoff/ste_tile_lp.toml -j 6``) read FAIL on ``drc`` and
``record`` alone. ``drc`` found 24 M4.S.2 markers in its 52 windows, every one
in a kit SRAM pin gap (``make drc-pins-ste_tile_lp``), and the level had no
row in the record yet. Its figures against release 1.1's tile are given in
the next table.

============================  ===========  ==============
Figure                        Release 1.1  Low-power tile
============================  ===========  ==============
Power                         74.04 mW     54.99 mW
Power less macro estimates    41.04 mW     21.99 mW
logic_power_mw (goal)         12.41 mW     12.49 mW
Search window                 5,608 ns     5,608 ns
node_cycles (tile bench)      6,356        6,356
Setup at SS                   +61.3 ps     +60.0 ps
Hold at FF                    +5.8 ps      +6.0 ps
Cells at synthesis            22,374       22,232
Mutants                       pass         pass
============================  ===========  ==============

2.1 Views against release 1.0's tile
------------------------------------

The view check (``make view-check-ste_tile_lp``) fails on run 3. Every port
register sees the clock later, at FF by up to +12.50 ps at an input-port
register (``nodes_done_gray[9]``, port ``res_ready``), at SS by up to
+28.40 ps, and nine output-port registers see it up to 2.97 ps earlier at
FF. The clock pin capacitance of ``clk_core`` is within 0.17 fF, and that of
``clk_ring`` is 0.94 fF higher, with one end of its fast view's fall range
1.008 fF higher. The cause is the tree. The tree builder balanced every
register towards the SRAMs that now sit behind a gate, the farthest of them
at the tile's north corners, so the registers' mean arrival rose by 6.3 ps at
FF and 13.2 ps at SS.

A second attempt (branch ``attempt/sram-gate-tree``, commit 72e7512, not
merged) placed each SRAM gate beside its SRAM's clock pin with a buffer
behind it, built the registers' tree without the gates, and fed the gates
from a tree of their own at the clock port. The registers' mean came back to
release 1.0's, but the rule still failed register by register (FF input
+8.91 ps, output -0.60 ps, SS +14.36 ps, 643 faults against 1,037), the
``clk_core`` pin capacitance rose by 1.29 fF over the 1 fF limit, and about
300 more hold buffers were added. The tile of run 3 is therefore the one that
is bound, and the view rule stays open. The rebuilt tree scatters each
register by about 9 ps at FF and 15 ps at SS, so a rule of no later at all
needs the port registers steered onto earlier or later nets, which was not
tried. At the block the new views read hold of +6.6 ps at FF (section 3), as
release 1.1 does, so the later tile clock costs no hold there.

3. Low-power block
==================

The block level reads release 1.1's final database with the new tile's views
(``flow/lp/1_bind.tcl``), one mode a session. A first try timed the three
modes in one session and read -5,955 ps in shift on the core reset's
recovery, since the functional max delay stayed in force after the shift
constraints were read; each mode now has its own session. The new tile's
abstract equals release 1.0's byte for byte, and the block's final DEF,
netlist and parasitics equal release 1.1's (``make frozen-ste_trk_lp``).

The first whole sign-off run of the block (commit 8ddf2d9, sign-off 1.6d,
``signoff run signoff/ste_trk_lp.toml -j 7``, 51 minutes beside other runs)
read FAIL on ``frozen``, ``drc``, ``levels``, ``goals`` and ``record``.
``frozen`` refused a start equal to the final layout ("frozen.start is the
final layout itself"), which a pending row now gives with ``tool:``. ``drc``
found 772 M4.S.2 markers in 594 windows, the kit SRAM pin gaps of release
1.1. ``levels`` failed since the tile's run had failed, and ``goals`` on
three goals on added, moved and rerouted cells, which have no figure when no
frozen comparison runs and which were then removed, since the block changes
nothing. Its figures against release 1.1 are given in the next table.

============================  ===========  ==============
Figure                        Release 1.1  Low-power block
============================  ===========  ==============
Power                         634.9 mW     482.4 mW
Peak window                   2,296 ns     2,296 ns
node_cycles                   6,342        6,342
tile_node_cycles              6,369        6,369
Setup at SS                   +87.4 ps     +87.4 ps
Hold at FF                    +6.6 ps      +6.6 ps
Static IR drop, VDD           1.604%       1.604%
============================  ===========  ==============

4. Release run
==============

The closing run of release 1.2 is recorded in the sign-off runs record.
