.. ============================================================================
.. ste_trk_eco.rst : change 1 as an ECO of the routed top
.. ============================================================================

=======================
Change 1 as an ECO
=======================

1. Patch
========

Change 1 (specification, section 13) changes the dispatcher alone. The lost
bit of its writer entry takes the OR of the three edge bits on the
tile-result branch, and the start-stagger counter becomes the offer spacing,
loaded with 575 when a node is taken and counted down to zero, where the next
offer may go. The per-tile stagger register ``stagger_tile`` and its decode
have no function left. The RTL patch is ``eco/1_rtl.patch``.

The patch script (``scripts/eco_patch.py``, run by ``make
patch-ste_trk_eco``) simulated the routed netlist of the frozen top against
the synthesized netlist of the patched RTL on 16,384 patterns and found 63
changed register inputs: the 48 bits of ``node_seed``, whose enable is the
offer, ``offer_pulse``, the three bits of ``offer_tile``, the ten bits of
``stagger_count`` and bit 48 of ``writer_entry``. The eight inputs of
``node_valid`` matched, but still read ``stagger_tile`` through masked logic,
so they were rebuilt too. Its report reads::

    changed points: 63
    removed registers: 3
    points given their patched cone: 71
    routed nets taken, each proved over its support: 139
    cells added: 163
    cells removed: 171
    scan inputs reconnected: 3
    ECO PATCH PASS

The 171 removed cells are the three flops of ``stagger_tile``, 152 gates of
the old cones and 16 cells that the 1.0 layout's repair had put on them
(buffers, inverters and remapped gates). The flops' scan inputs were
joined to their scan outputs' loads, which closes chain 0 over them.

2. Runs
=======

Each run started from the routed top of the frozen flow (``build/ste_trk``,
``11_final``) at the layout of commit 0dff7e5, rebuilt unchanged in this
build. The figures come from the ECO stage's log and from sign-off runs with
``--only`` of the checks named.

===  =======  ==========================================  ========================================
#    Commit   Change                                      Result
===  =======  ==========================================  ========================================
1    4e7a794  cones copied down to nets of equal values   equiv and rtl fail on the ten bits of
                                                          ``stagger_count``; gatesim fails the
                                                          power run; hold -0.08 ps at FF
2    1779685  matches only where proved over the support  not judged alone (run 3 adds one cell)
3    9389154  delay cell at the third table's enable      frozen, equiv, rtl, slack, gatesim pass;
                                                          setup +74.6 ps, hold +8.6 ps
===  =======  ==========================================  ========================================

Run 1 took a routed net for a patched net wherever their values agreed on
every pattern. Sign-off's equivalence found the counter wrong::

    fail registers: 10 of 5126 registers' next states differ from the synthesised netlist:
         u_dispatcher.stagger_count[0], ...

and the gate-level power run read its first read request 158 cycles after the
isolation request was cleared, against 120. A net of the counter's cone had
the values of a patched net on all 16,384 patterns but differed in states that
they did not reach. From run 2 on, a routed net stands for a patched net only
if both have the same support of at most 16 leaves and agree on every value
of it (139 nets), and the rest of each cone is copied. Run 2 added 163 gates
against 155.

In run 1 sign-off also read -0.08 ps of hold at FF from
``u_position_tables.macro_select[2]`` to the enable of the third table, on a
path that the patch does not touch. A run of ``--only slack`` on the frozen
top read it at -0.3 ps, where the 1.0 closing run had read +6.6 ps as the
worst hold, so the reading belongs to sign-off 1.6d and not to the patch. The
flow's own timing of the same database reads +6.7 ps there. Run 3 puts a
delay cell (HB1xp67) in front of the enable, and the hold reads +8.6 ps.

3. Layout of run 3
==================

The new gates were placed at the mean position of the cells they connect to,
and legal placement moved only them, by at most 5.67 um. With every start cell
and every untouched net held, the repair of the changed paths added buffers
and sized copies. The stage's figures are given in the next table.

==============================================  ==============
Item                                            Run 3
==============================================  ==============
Patch gates                                     163
Delay cell at the table enable                  1
Cells added by the repair                       122
Cells added in all (sign-off, cells_added)      286
Cells removed (cells_removed)                   171
Start cells moved or resized                    0 and 0
Nets whose pins changed, routed again           520
Nets rerouted (sign-off, nets_rerouted)         1,268
Router violations after detailed routing        0
==============================================  ==============

The router rips up and routes again neighbours of the changed nets in the
same windows, so sign-off counts more rerouted nets than the stage changed.
The picture ``doc/pictures/ste_trk_eco_patch.png`` shows 90 x 50 um of the
spine with the new cells marked.

The worst slack at the 71 rebuilt register inputs, from ``make
changed-paths-ste_trk_eco`` on the frozen top and on run 3 (the flow's
timing with the tiles' views and the final extracted wires), is given in the
next table.

=======  ==================  ==================  =================  =================
Mode     Setup SS, frozen    Setup SS, ECO       Hold FF, frozen    Hold FF, ECO
=======  ==================  ==================  =================  =================
func     +220.8 ps           +108.8 ps           +38.8 ps           +39.7 ps
trk_off  +220.8 ps           +108.0 ps           +38.8 ps           +39.7 ps
shift    +334.0 ps           +291.3 ps           +38.8 ps           +39.7 ps
=======  ==================  ==================  =================  =================

The changed paths lose 112 ps of setup slack, since the spacing adds a
ten-bit compare in front of the offer, and stay 35 ps above the worst path of
the block.

4. Bench of the change
======================

The patched bench (``eco/4_bench.patch``) ran on the patched RTL with ``signoff
run signoff/ste_trk_eco.toml --only lock,design,bench,mutants`` at commit
0d659f9, before the layout work, and passed every one of its 12 runs. The
normal workload gives ``FIGURE node_cycles 6342`` (6,346 at release 1.0) and
a volume of 14,495 cycles against the bound of 17,232. The mutant check read
27 of 30 in all and 19 of 20 in the control logic. The four survivors lie in
tile logic of release 1.0, as the next list gives, and none shows at a port.

- 8: a bit of tile 1's node_cycles counter stuck, where the bench checks the
  figure only for being non-zero.
- 15: tile 0's clock enable stuck on, while the tile is held in reset and
  clamped whenever its gate would close.
- 29: a value in the reset branch alone of tile 5's kernel request register,
  which is overwritten before any request is taken.
- 96: the update condition of tile 2's best azimuth stuck true, where outside
  valid cycles no sum is lower than the best.

One drawn mutant hit the new logic (the reset term of the spacing counter)
and was proved equivalent. Of four mutants of the new logic made by hand in a
copy of the dispatcher, dropping edge_r or edge_e from the OR and turning it
into an AND failed the workload run, and a spacing of 640 cycles failed only
the check that the first eight loads start at most 580 cycles apart.

The run lost_runs (40 lost seeds at the volume start, 9 tracked nodes, 40
lost seeds, 7 tracked nodes, write responses of 300 cycles) gives the figures
of the next table on both RTLs.

================================  ===============  ===============
Figure                            RTL of 1.0       Patched RTL
================================  ===============  ===============
node_cycles                       6,506 (fail)     6,414
Closest start of two loads        492 (fail)       578 cycles
Cycles of the 96-node volume      19,321           19,333
================================  ===============  ===============

On the 1.0 RTL the run fails both at the volume start and in mid-volume, as
these lines of its log show::

    CHECK FAIL lost_runs: node 41 load starts 492 cycles after the load of node 40, offers are 576 apart
    CHECK FAIL lost_runs: node 90 load starts 492 cycles after the load of node 89, offers are 576 apart
    CHECK FAIL lost_runs: lost runs node 44: result 0720030505f007ff, expected 0721030505f007ff
    FIGURE lost_runs_node_cycles 6506
    CHECK FAIL lost_runs: node_cycles 6506 above the budget of 6500

The change's estimate of about 6,900 cycles for release 1.0 counts the wait of
the second load behind the first, which node_cycles does not, since it
starts at a load's first read request. The spacing check is the one that
catches release 1.0. The bench sees the loads' first read requests, not the
offers, so a spacing one or two cycles short of 576 would still pass, and
the volume with all 16 nodes dispatched that the design review asks for
(case E5) was not added.

5. Release layout
=================

Runs 1 to 3 were made on a working build whose frozen top had been routed at
another thread count (its final stage read +70.6 ps of setup at SS, against
+75.5 ps for run 27 of the top). The closing run of ``make signoff`` for
release 1.1, from a clean clone of commit b74bbe2 at 8 threads, rebuilt the
frozen top as run 27 (a second clean build gave the same final DEF, byte for
byte) and the ECO on it. On that top the patch script found the same 63
changed and 71 rebuilt points, took 148 routed nets by proof, copied 167 gates
and removed 168 cells. The sign-off run of the ECO level read the figures of
the next table.

==============================================  ==============
Item                                            Release layout
==============================================  ==============
Patch gates, delay cell, repair cells           167, 1, 124
Cells added, removed (cells_added, removed)     292, 168
Start cells moved or resized                    0 and 0
Nets rerouted (nets_rerouted)                   1,420
Setup at SS, worst mode                         +87.4 ps
Hold at FF, worst mode                          +6.6 ps
Flat timing, setup SS and hold FF               +29.3 ps, +6.5 ps
Verdict                                         OPEN on drc (M4.S.2) and levels
==============================================  ==============

The worst slack at the rebuilt register inputs on that build is given in the
next table.

=======  ==================  ==================  =================  =================
Mode     Setup SS, frozen    Setup SS, ECO       Hold FF, frozen    Hold FF, ECO
=======  ==================  ==================  =================  =================
func     +252.1 ps           +29.3 ps            +44.7 ps           +40.1 ps
trk_off  +252.1 ps           +29.3 ps            +44.7 ps           +40.1 ps
shift    +329.6 ps           +219.0 ps           +44.7 ps           +40.1 ps
=======  ==================  ==================  =================  =================

The worst changed path runs from the pending-result flags through the
selection of the tile result's edge bits to ``writer_entry[48]``, copied
from the synthesized netlist and sized by the limited repair alone. It is the
block's worst register path in flat timing (+29.3 ps at SS), where release
1.0 read +47.9 ps.

The hold of -0.3 ps at the third position table's enable, which led to the
delay cell of run 3, was read on the working build only. The clean frozen
top reads +6.6 ps as its worst hold, as in the closing run of release 1.0, so
the pending row added for it had nothing under it, and the closing run's
sign-off of ``ste_trk`` failed on that row alone (``nothing fails under the
pending row ste_trk:slack:hold/*/FF: remove the row``). The row was removed
after the run. The delay cell stays, as margin at a thin macro enable.

The ECO level's DRC ran on four more samples of windows. Seeds 1 and 2 ran on
the working build (914 and 964 M4.S.2 markers) and on a clean build of
b74bbe2 whose ECO's final DEF equals the closing run's (922 and 996). Every
marker of these runs lies in a gap between a kit SRAM pin and its own supply
bar (``make drc-pins-ste_trk_eco-seedN``), and no other rule fails. Seeds 3
and 4 were first stopped after about 100 of their 594 windows. They were then
run to the end on the release layout, the clean build of b74bbe2 whose ECO
final DEF equals the closing run's (``signoff run signoff/ste_trk_eco.toml
-j 3 --only drc --seed N``, sign-off 1.6d, 594 of 2,967 windows each, about
40 minutes each). They read 638 and 854 M4.S.2 markers, and the SRAM pin gap
check passes on both (``make drc-pins-ste_trk_eco-seed3`` and ``-seed4`` in
that clone). No other rule fails in them.

============  ==========  ========  ======================================
Seed          Layout      M4.S.2    SRAM pin gap check
============  ==========  ========  ======================================
run's sample  release     772       pass
1             release     922       pass
2             release     996       pass
3             release     638       pass
4             release     854       pass
============  ==========  ========  ======================================

6. Not checked here
===================

The stage's second simulation and sign-off's equivalence check the function;
the whole sign-off runs of the ECO level are recorded in the sign-off runs
record. The patch script finds changed points by simulation, so a register
whose next state differs only in states that the patterns do not reach is not
rebuilt; sign-off's equiv and rtl checks then fail on it, as in run 1.
