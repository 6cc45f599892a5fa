.. ============================================================================
.. flat_timing.rst : flat timing against the block's sign-off timing
.. ============================================================================

=============================================
Flat timing against the block's sign-off
=============================================

1. Runs
=======

At release 1.2 flat timing of the low-power block read its worst register
path, the copied cone of change 1 from ``u_dispatcher.result_pending[0]`` to
``u_dispatcher.writer_entry[48]``, at +29.3 ps of setup at SS, where the
block's sign-off run read +87.4 ps as its worst setup slack on the same
path. Both registers are in the top, so both analyses time the whole path.
Every run below was made on a copy of release 1.2's build folder (the block,
the low-power tile, release 1.0's tile and top and the ECO level as the
closing run of release 1.2 left them) with sign-off 1.6d and these commands::

    make THREADS=3 timing-flat-ste_trk_lp                                   # 8a00092 and cb0d39b
    make THREADS=3 timing-flat-ste_trk_eco                                  # 8a00092 and cb0d39b
    make THREADS=3 timing-flat                                              # 8a00092 and cb0d39b
    signoff run signoff/ste_trk_lp.toml -j 3 --only slack --out build/signoff/flat_lp_slack
    signoff run signoff/ste_tile_lp.toml -j 3 --only slack --out build/signoff/ste_tile_lp
    signoff run signoff/NAME.toml -j 3 --only slack --out build/signoff/NAME    # ste_tile, ste_trk_eco, ste_trk

At cb0d39b the block's flat run took ``FLAT_TOP_PARASITICS=build/signoff/
flat_lp_slack/parasitics``, since its sign-off run had its own folder. The
paths to ``writer_entry[48]`` after the fix come from a session that reads
the design as ``scripts/flat_timing.tcl`` at cb0d39b does and adds
``report_checks -through`` at ``u_dispatcher._06392_/Y`` and
``u_dispatcher._06831_/Y``. The sign-off runs read +87.4 ps and +6.6 ps at
the block, +60.0 ps and +6.0 ps at the low-power tile, +61.3 ps and +5.8 ps
at release 1.0's tile, +87.4 ps and +6.6 ps at the ECO level and +91.4 ps
and +6.6 ps at release 1.0's top (setup at SS, hold at FF).

2. The path side by side
========================

The next table gives the clock and check terms of the path, in ps, from
sign-off's report (``timing/func/SS/setup.rpt``), from flat timing at
8a00092 and from flat timing at cb0d39b. Each analysis reads
``constraints/ste_trk.sdc`` with propagated clocks, so the uncertainty and
the derates are the same in all three (their ``write_sdc`` gives 30 ps of
setup uncertainty and 1.05 late, 0.95 early on cells and nets).

=========================================  ==========  ===========  ==========
Term                                       Sign-off    Flat before  Flat after
=========================================  ==========  ===========  ==========
Port ``clk_core``, delay                   56.4        21.9         28.1
Port ``clk_core``, cap (fF) and slew       25.4, 87.4  22.0, 80.7   25.4, 87.4
``clk_core_root``, delay                   43.6        67.7         72.0
``clkbuf_3_2_0``, delay                    68.0        63.5         68.1
Launch clock at ``result_pending[0]/CLK``  533.5       520.6        533.5
Capture clock at ``writer_entry[48]/CLK``  456.8       444.8        456.8
Setup uncertainty                          30.0        30.0         30.0
Derate, late and early                     1.05, 0.95  1.05, 0.95   1.05, 0.95
Clock reconvergence pessimism              56.1        55.2         56.2
Library setup time                         26.7        27.4         26.7
Data arrival                               1368.8      1413.4       1369.3
Data required                              1456.2      1442.6       1456.3
Slack                                      +87.4       +29.3        +87.0
=========================================  ==========  ===========  ==========

The two timers split the clock port's driving cell differently between the
port and the root buffer (100.0 and 100.1 ps together), and this part is
common to launch and capture. The other clock points differ by at most
1.6 ps, but for ``clkbuf_3_2_0`` ahead of the common point. The next table
gives every point of the data path, with its load capacitance in fF and its
slew and incremental delay in ps, as sign-off (SO) and flat timing before
the fix read them, and the delay after the fix.

======================  ===================  ===========  =============  =====================  =======
Pin                     Cell                 Cap          Slew           Delay                  Flat
                                             SO / flat    SO / flat      SO / flat / after      less SO
======================  ===================  ===========  =============  =====================  =======
result_pending[0]/QN v  SDFHx1_ASAP7_75t_R   5.7 / 6.2    83.0 / 88.1    128.8 / 132.4 / 128.9  +3.6
_06392_/Y v             AND2x2_ASAP7_75t_SL  6.5 / 7.1    33.2 / 35.4    46.3 / 48.1 / 46.3     +1.8
_06393_/Y ^             INVx1_ASAP7_75t_SL   12.1 / 13.1  129.5 / 139.6  65.2 / 70.1 / 65.2     +4.9
_06396_/Y ^             OR3x2_ASAP7_75t_SL   14.9 / 16.2  83.5 / 90.7    51.9 / 54.8 / 51.9     +2.9
eco_cell_147/Y ^        OR2x2_ASAP7_75t_R    12.2 / 13.8  98.8 / 111.0   88.5 / 95.0 / 88.5     +6.5
eco_cell_155/Y ^        OA332x1_ASAP7_75t_R  7.0 / 7.9    117.0 / 130.5  118.5 / 127.2 / 118.5  +8.7
eco_cell_156/Y ^        OA21x2_ASAP7_75t_R   11.1 / 12.8  96.8 / 109.6   92.7 / 100.6 / 92.7    +7.9
eco_cell_157/Y ^        OA332x1_ASAP7_75t_R  3.1 / 3.5    57.1 / 66.9    104.5 / 112.3 / 104.5  +7.8
eco_cell_166/Y ^        AND4x1_ASAP7_75t_L   7.6 / 8.6    102.0 / 114.8  80.6 / 87.6 / 81.0     +7.0
eco_cell_167/Y v        OAI22x1_ASAP7_75t_R  2.8 / 3.3    54.3 / 61.6    57.2 / 63.6 / 57.2     +6.4
writer_entry[48]/D v    SDFHx1_ASAP7_75t_R   wire only    54.4 / 61.7    1.0 / 1.1 / 1.0        +0.1
Clock pin to D                                                           835.3 / 892.8 / 835.8  +57.5
======================  ===================  ===========  =============  =====================  =======

3. Cause
========

The 58 ps lie in the flat analysis, in the parasitics that it read. The
clock terms cancel: flat timing launched 12.9 ps earlier and captured
12.0 ps earlier, and its reconvergence credit was 0.9 ps smaller, which
leaves 0.0 ps. The data path took 57.5 ps longer and the setup time 0.7 ps
more. Every stage of the data path is 4 to 8% slower, because every net
carries 7 to 18% more load, with the slews that follow from it. The path
has no tile pin, no SRAM and no exception on it.

Flat timing read each level's ``final.spef``, which the layout tool's own
extraction writes in the final stage. Sign-off extracts the same DEF afresh
with OpenROAD and the same rules file, with cut resistances of its own, and
times that. The next table compares the two files net by net (nets matched
by name, 27,756 of the top's 32,954 and 23,326 of the tile's).

=====================================  ==============  ===============
Figure                                 Top, flow / SO  Tile, flow / SO
=====================================  ==============  ===============
Median ratio of a net's capacitance    1.100           1.128
Total capacitance, pF                  276.1 / 265.1   55.4 / 51.7
Of it to ground, pF                    133.4 / 100.0   35.0 / 23.0
Of it in couplings, pF                 142.7 / 165.1   20.4 / 28.7
Total resistance, Mohm                 29.28 / 29.53   11.61 / 11.79
``eco_net_155``, fF                    7.40 / 6.51     .
``eco_net_147``, fF                    9.62 / 8.02     .
=====================================  ==============  ===============

The layout tool's file breaks the top into 931,524 pieces of metal with
1,254,532 couplings, against 420,241 segments and 606,704 couplings in
sign-off's, which grounds couplings under 0.1 fF. Resistance agrees within
1%. The other candidates were each found the same in both analyses, as the
next table gives.

==============================  ======================================================
Candidate                       Finding
==============================  ======================================================
Parasitics read                 10% more capacitance at the median net: the cause
Derates                         1.05 and 0.95 on cells and nets in both (write_sdc)
Uncertainty                     30 ps setup and 8 ps hold in both
Unpropagated clock              propagated in both, the same tree and arrivals
Missing SPEF                    every loaded net annotated in both (32,950 in sign-off)
Constraints and mode            the same file and mode (func), same case analysis
==============================  ======================================================

With sign-off's wires for the top alone and the layout tool's for the tiles
(``make THREADS=3 FLAT_LEVEL=ste_trk_lp FLAT=build/flat/exp_top_signoff_spef
FLAT_TOP_SPEF=build/signoff/flat_lp_slack/parasitics/SS.spef
build/flat/exp_top_signoff_spef/func_slow.rpt`` at 8a00092, and the path
session on the same inputs), the endpoint reads +84.7 ps, as with sign-off's
wires at both levels, so the tiles' wires play no part in the 58 ps.

The endpoint's last 2.7 ps are the timer's. With sign-off's wires its worst
path in flat timing runs through ``u_dispatcher._06831_`` and
``eco_cell_152`` (OA331x1), whose inputs A1 and B1 carry one net,
``net120824``. The layout tool's timer takes two inputs on one net as
switching together and gives that arc 99.0 ps, where OpenROAD, the timer of
sign-off, takes them one at a time and gives 87.9 ps. Timed with the tile's
slow view and sign-off's wires, the top's netlist reads +84.7 ps at the
endpoint in the layout tool and +87.4 ps in OpenROAD, with this path at
+96.5 ps there. The copied cone of change 1 carries several such gates
(``eco_cell_157`` has A2 and A3 on ``eco_net_154``). The same treatment puts
release 1.0's tile path at ``u_loader._2507_`` (B1 and B2 on one net)
3.2 ps slower.

4. Fix
======

Commit cb0d39b makes ``make timing-flat`` and its level targets read the
wires that each level's sign-off run extracted, ``SS.spef`` at the slow
corner and ``FF.spef`` at the fast one, from
``build/signoff/LEVEL/parasitics`` of the top (``FLAT_TOP_PARASITICS``) and
of the tile (``FLAT_TILE_PARASITICS``, read into every copy with
``-path``). A missing file fails the run as a missing input, as a run at
cb0d39b with the block's default folder did, where no sign-off run had
written (``missing input build/signoff/ste_trk_lp/parasitics/SS.spef``). The
summary lists the files read at each corner. An estimate at an earlier top stage keeps its
estimated top wires and reads the tile's from sign-off. The views against
flat timing keep the final stage's own file, since the views are written
from it.

5. Figures after the fix
========================

The next table gives the low-power block's flat timing by mode, in ps,
before (8a00092) and after (cb0d39b) the fix.

=======  =============  =========  =============  ===========  =============  ============
Mode     Setup SS       Hold FF    Setup FF       Hold SS      Port setup SS  Port hold FF
=======  =============  =========  =============  ===========  =============  ============
func     29.3 / 70.6    6.5 / 5.8  322.0 / 349.3  23.6 / 23.5  83.6 / 79.6    8.4 / 11.4
trk_off  29.3 / 70.6    6.5 / 5.8  322.0 / 349.3  23.6 / 23.5  83.6 / 79.6    8.4 / 11.4
shift    219.0 / 240.2  6.5 / 5.8  619.8 / 633.4  23.6 / 23.5  429.5 / 420.0  8.4 / 11.4
=======  =============  =========  =============  ===========  =============  ============

After the fix the worst setup path is ``u_tile4/u_loader.line_address[22]``
from ``u_loader.state[0]`` (+70.6 ps), which the low-power tile's sign-off
reads at +70.8 ps as its worst register path, and the worst hold is
``u_tile0/u_gather.region_operand[86]/SI`` (+5.8 ps), which the tile's
sign-off reads at +6.0 ps as its worst. ``writer_entry[48]`` reads +84.7 ps.
The next table gives the worst register paths of the three levels (setup at
SS and hold at FF, in ps) beside their sign-off runs.

===========  =================  ==================  ===========  ===========
Level        Sign-off, block    Sign-off, tile      Flat before  Flat after
===========  =================  ==================  ===========  ===========
ste_trk_lp   +87.4, +6.6        +60.0, +6.0         +29.3, +6.5  +70.6, +5.8
ste_trk_eco  +87.4, +6.6        +61.3, +5.8         +29.3, +6.5  +57.6, +6.0
ste_trk      +91.4, +6.6        +61.3, +5.8         +47.9, +6.5  +57.6, +6.0
===========  =================  ==================  ===========  ===========

At the two levels with release 1.0's tile the worst flat path is
``u_loader.rdreq_addr[23]`` from ``u_loader.request_kernel`` in a tile, which
that tile's sign-off reads at +61.3 ps. The clock terms agree (-20.0 and
-20.1 ps after reconvergence), and 3.2 of the 3.7 ps are the joined inputs of
``u_loader._2507_``. Every mode and corner passes.

6. Which analysis bounds the design
===================================

For the path of change 1 sign-off's figure stands. The 58 ps were not a real
path that sign-off missed, nor a constraint, but flat timing reading another
extraction of the same wires. On sign-off's wires the two agree on that
path within 0.4 ps, and at its endpoint within 2.7 ps, flat timing being the
lower.

For the design as a whole, flat timing on sign-off's wires is the bound of
its register paths. It times what neither level's run sees, the paths inside
the tiles and across the tile edges with the tiles' real clock arrival, and
where it overlaps a sign-off run it reads the same or less: +70.6 ps against
+70.8 ps inside the low-power tile, +84.7 ps against +87.4 ps at the top, and
+5.8 ps of hold against the tile's +6.0 ps. The block's +87.4 ps leaves out
every path inside a tile. The tile's +60.0 ps is its input
``res_ready`` under the 600 ps that its constraints grant the top. In the
block that path starts at ``u_dispatcher.res_ready[0]`` and reads +252.4 ps,
so the budget and not the design sets that figure. The block with the
low-power tiles therefore meets setup by 70.6 ps at SS and hold by 5.8 ps at
FF.

Before the fix flat timing was no safe bound either way. Its heavier wires
took 58 ps from the path of change 1 and 41.3 ps from the worst setup path,
but left the worst hold 0.7 ps better than sign-off's wires do (+6.5 ps
against +5.8 ps).

7. Not checked
==============

The following was not checked or stays open:

- Which extraction is nearer the silicon was not settled. No reference
  extraction was run, and sign-off's is taken because it is the one signed
  off.
- The layout stages, the changed-path report of change 1 and the views of
  both levels still time the layout tool's own extraction. The tile's views,
  which the block's sign-off reads at the tile edges, therefore carry wires
  13% heavier at the median net, and the views against flat timing compare
  them on those same wires, so that check cannot see it. Flat timing now
  covers the paths across the tile edges directly, but the views' own
  error was not measured.
- The joined-input treatment of the layout tool's timer stays in flat timing
  (2.7 ps at the block, 3.2 ps at release 1.0's tile), on the pessimistic
  side.
- Flat timing now needs each level's sign-off extraction. ``make signoff``
  ran the sign-off runs ahead of the own checks, but its script was removed
  from the repository at dcc46b2, so ``make signoff`` cannot run at 8a00092.
  The block's flat run here read the folder of a sign-off run with
  ``--only slack``, not that of a whole run.
- The spare and metal-only levels and an estimate at an earlier top stage
  were not run with the change.
- Sign-off times the clock gate with a copy of the kit's sequential
  libraries whose clock gate condition it changes, and flat timing reads the
  kit's own. Its check of unclocked registers was clean in every mode, but
  the two sets of arcs were not compared.
- The figures that the README, the sign-off runs record and the change 1
  record give for flat timing (+29.3 ps and +47.9 ps of setup, +6.5 ps of
  hold) are those before the fix, and were not changed here.
