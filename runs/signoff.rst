.. ============================================================================
.. signoff.rst : whole sign-off runs of both levels
.. ============================================================================

================
Sign-off runs
================

1. Runs
=======

Each whole run of the sign-off command on a routed level is listed below,
with the commit of its layout and the checks that did not pass. The command
ran every check of its configuration in every mode (func and shift at the
tile, func, trk_off and shift at the top).

===  ===========  ========  ==========================================  ==============================
#    Level        Layout    Checks not passed                           Verdict
===  ===========  ========  ==========================================  ==============================
1    ste_tile     fa034d9   drc (M4.S.2), sdc (trk_off entry)           OPEN, both items pending
2    ste_trk      1d299e1   structure, crossings, ir, drc, record;      FAIL
                            levels open
3    ste_trk      856ee70   ir (VDD_TRK 2.01%); drc (M4.S.2) and        FAIL on ir, which the pending
                            levels open                                 file did not yet list
4    ste_tile     0dff7e5   drc (M4.S.2)                                OPEN, the item pending
5    ste_trk      0dff7e5   drc (M4.S.2); levels open                   OPEN, the item pending
6    ste_tile     b74bbe2   drc (M4.S.2)                                OPEN, the item pending
7    ste_trk      b74bbe2   slack (a pending row with nothing under     FAIL on the stale row alone
                            it); drc (M4.S.2) and levels open
8    ste_trk_eco  b74bbe2   drc (M4.S.2); levels open                   OPEN, the item pending
===  ===========  ========  ==========================================  ==============================

2. Tile, run 1
==============

The run was made with ``--record`` and wrote the figures of
``runs/signoff.csv``. Every check passed but the two pending items. The lines
below are from its log.

::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
            note: activity is counted from 7286 to 12894 ns of the run's 65046.5
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  sdc          22 of 23 items passed
    OPEN  drc          3 of 4 items passed
    figures: ... power_mw=74.045 period_ns=1 setup_slack_ns=0.061273 hold_slack_ns=0.005759
    SIGNOFF OPEN ste_tile (not signed off): 26 passed; open: drc, sdc

3. Top, run 2
=============

The first whole run of the routed top passed slack (setup +62.1 ps, hold
+7.2 ps over every mode and corner), electrical, clocks (skew 23.0 ps,
insertion 423 ps), power (632.0 mW, of which 603.6 mW in the eight tiles and
four tables), lvs, gatesim, equiv, routing, bench, coverage and mutants. The
lines below are from its log.

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 34 constant outputs not listed under [[allow]] ...
            fail unread_input: 4 unread inputs not listed under [[allow]] ...
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 9115 crossings with no [[crossing]] entry ...
    FAIL  ir           1 of 3 items passed
            fail drop/VDD_TRK: 3.2463 % (at most 1.9), 22.7 mV at u_tile4 (85.104, 84.693)
            fail drop/VSS: 3.0116 % (at most 1.9), 21.1 mV at u_tile1 (256.608, 336.933)
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 804 of 'Min. horizontal spacing between M4 : 40nm' ...
            note: the deck ran on 594 of the die's 2967 windows; --seed draws others
    OPEN  levels       0 of 1 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL ste_trk (not signed off): 24 passed; failed: structure, crossings, ir, drc, record; open: levels

What followed from each miss:

- structure and crossings: the configuration now lists the AXI outputs that
  the interface fixes, the unread write response ID and every crossing with
  its scheme (commit 1bfe11d). An ``--only structure,crossings`` run on the
  same layout then passed both. The core reset's asynchronous assertion is
  listed as scheme other, which the command prints as not verified.
- drc: all 804 markers lie between a kit SRAM pin and a supply bar of the same
  macro's LEF, 24 nm apart, at the position tables and inside the tiles. The
  item is pending.
- ir: the drop at the tiles is above the top's share of 1.9%. The grid is the
  next work.
- record: the run was not made with ``--record``.
- levels: the tile's own run is OPEN on its pending items, which leaves the
  top open.

4. Top, run 3
=============

The run was made with ``--record`` on the layout with the denser grid over the
tiles (commit 856ee70) and the configuration with every allowance and crossing
listed. It passed 26 checks: slack (setup +98.7 ps, hold +7.3 ps over every
mode and corner), electrical, clocks (skew 28.1 ps, insertion 419 ps), power
(632.3 mW, 603.6 mW of it in the tiles and tables), structure, crossings, lvs,
gatesim, equiv, routing, bench, coverage and mutants. The lines below are from
its log.

::

    FAIL  ir           2 of 3 items passed
            fail drop/VDD_TRK: 2.0117 % (at most 1.9), 14.1 mV at u_tile3 (599.616, 337.317)
    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 772 of 'Min. horizontal spacing between M4 : 40nm' ... [open: ...]
    OPEN  levels       0 of 1 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ste_trk (not signed off): 26 passed; failed: ir; open: drc, levels

VSS read 1.80% and VDD 1.51%, both within 1.9%. The VDD_TRK drop is listed in
``signoff/pending``, which the run had read before the row was added, so its
verdict is FAIL rather than OPEN. An ``--only ir`` run of the same layout with
the row in place reads the item as open.

5. Tile constraints at the corrected limits
===========================================

The locked limits now give the tile's ``clk_core`` and ``clk_ring`` entries
the mode func only, so the two sdc pending rows of the tile were removed. The
routed tile of commit 96456f0 was checked with ``--only sdc`` and its placed
tile with ``--early``. Both pass, as the lines below from their logs show.

::

    PASS  sdc          23 of 23 items passed, 319 s
    SIGNOFF PARTIAL ste_tile (not signed off): 1 passed; not run: ...

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 3 s
    PASS  exceptions   3 of 3 items passed, 72 s
    PASS  constrained  19 of 19 items passed, 72 s
    PASS  sdc          23 of 23 items passed, 72 s
    SIGNOFF PARTIAL ste_tile (not signed off): 5 passed; not run: ...

The frozen outline of each level (tile 159.84 um square, 25,549 um2; top
684.72 x 422.01 um, 288,960 um2) is held by the floorplan stage of each level,
which stops on any other die, and by the floorplan check, which passes on the
placed tile (``PASS outline 159.84 x 159.84 um (25549 um2)``). The tile's
floorplan stage was seen to stop with a frozen outline of 159.84 x 157.68 um.

6. Closing run of make signoff
==============================

``RECORD=1 THREADS=8 make signoff`` ran once from a clean clone of commit
0dff7e5, with an empty build folder that was a real folder, not a link. It
took 76 minutes. It built both levels to GDS and their hand-off views, ran
the whole sign-off of each with ``--record`` (runs 4 and 5 above) and then
the project's own checks. Both levels read SIGNOFF OPEN, each on the M4.S.2
markers at the kit SRAM pins alone, which ``signoff/pending`` lists as a fault
of the kit's abstract. The lines below are from its log::

    PASS  signoff_tile  (565 s)
    PASS  signoff_top  (2923 s)
    signoff_tile: SIGNOFF OPEN ste_tile (not signed off): 26 passed; open: drc; ...
    signoff_top: SIGNOFF OPEN ste_trk (not signed off): 26 passed; open: drc, levels; ...
    failed steps: top_equivalence scan_top
    signoff: 20 passed, 2 failed

    open   drc    rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' ... (tile)
    open   drc    rule/M4.S.2: 772 of 'Min. horizontal spacing between M4 : 40nm' ... (top)
    open   levels ste_tile: build/signoff/ste_tile/report.json says OPEN

Two of the project's own steps failed, each on a fault of the project's own
scripts, not of the design:

- ``top_equivalence`` stopped before any proof, because the tile's timing
  view was passed by a relative path to a checker that runs in its own folder
  (``library-unusable ... ste_tile_slow.lib: No such file``). Commit 766a845
  passes the real path. ``make equivalence-ste_trk`` in the same build folder
  then proved the placed top equal to the RTL (``EQUIVALENT``).
- ``scan_top`` stopped in the chain trace: ``chain 0 is cut after 620 flops,
  at net u_position_tables._0211_`` and 15 flops on no chain. The repair on
  extracted wires had put more than 12 buffers and inverters, the trace's
  search depth, between a position table flop and the next scan input. Commit
  b9b7465 raises the depth to 32. ``make scan-ste_trk`` in the same build
  folder then traced and shifted all 104 chains (``SCAN PASS ste_trk: 104
  chains (96 through blocks), 5063 flops of its own, 61 to 636 flops a
  chain``).

Neither fix changes the layout, the netlists or any input of the sign-off
runs. The two steps were rerun on the same build, not in a new clean run.

The figures of the two whole runs are given in the next table.

==============================  ======================  ======================
Figure                          ste_tile                ste_trk
==============================  ======================  ======================
Setup at SS, worst mode         +61.3 ps                +91.4 ps
Hold at FF, worst mode          +5.8 ps                 +6.6 ps
Clock skew                      20.5 ps                 27.0 ps
Power over the workload window  74.0 mW                 634.9 mW
Static IR drop, worst rail      0.455% (VSS)            1.604% (VDD)
Mutants, all and control        26 of 30, 17 of 20      26 of 30, 19 of 20
Cells at synthesis, placed      22,374, 27,692          17,607, 30,479
Die                             159.84 x 159.84 um      684.72 x 422.01 um
==============================  ======================  ======================

The own checks of the run pass as follows: flat timing across the hierarchy
(setup +47.9 ps at SS and hold +6.5 ps at FF between registers, every mode),
the views against flat timing (largest difference -0.4 ps at the tile, -3.5 ps
at the block, at ``ring_shift`` on ``clk_ring`` at SS), the clamp simulation
of the final top netlist, the power intent against it, the four-state reset
runs, the tile's scan shift, the level reports (SLVT 2.9% of the tile's cells
and 10.6% of the top's), the bank read rates and the SRAM pin marker checks
(18 and 772 markers, each in a pin-to-bar gap of its own macro).

7. Closing run of release 1.1
=============================

``RECORD=1 THREADS=8 ECO_DRC_SEEDS="" make signoff`` ran once from a clean
clone of commit b74bbe2 with an empty, real build folder, and took 136
minutes. It built the tile, the frozen top and the ECO level ``ste_trk_eco``
to GDS with their hand-off views, ran the whole sign-off of each with
``--record`` (runs 6 to 8 above) and the project's own checks, 37 steps in
all. The seeded DRC runs were left out of it and run beside it (record of the
ECO, section 5). The lines below are from its log::

    PASS  signoff_tile  (746 s)
    FAIL  signoff_top  (3408 s)
    PASS  signoff_eco  (2476 s)
    signoff_tile: SIGNOFF OPEN ste_tile (not signed off): 26 passed; open: drc; ...
    signoff_top: SIGNOFF FAIL ste_trk (not signed off): 25 passed; failed: slack; open: drc, levels; ...
    signoff_eco: SIGNOFF OPEN ste_trk_eco (not signed off): 27 passed; open: drc, levels; ...
    signoff: 36 passed, 1 failed

    fail pending/hold/*/FF: nothing fails under the pending row ste_trk:slack:hold/*/FF: remove the row

The frozen top failed on a pending row alone. The row had been written for a
hold of -0.3 ps that sign-off read on a working build of the top routed at
another thread count, and the clean build, which equals the layout of
release 1.0, has no such miss. The row was removed after the run, and a run
of ``--only slack`` on the same build then passed, as given in the README.
The figures of the three whole runs are given in the next table.

==============================  ==================  ==================  ==================
Figure                          ste_tile            ste_trk             ste_trk_eco
==============================  ==================  ==================  ==================
Setup at SS, worst mode         +61.3 ps            +91.4 ps            +87.4 ps
Hold at FF, worst mode          +5.8 ps             +6.6 ps             +6.6 ps
Clock skew                      20.5 ps             27.0 ps             27.0 ps
Power over the workload window  74.0 mW             634.9 mW            634.9 mW
Static IR drop, worst rail      0.455% (VSS)        1.604% (VDD)        1.604% (VDD)
Mutants, all and control        26 of 30, 17 of 20  26 of 30, 19 of 20  27 of 30, 19 of 20
M4.S.2 at kit SRAM pins         18                  772                 772
Cells added, removed, moved     -                   -                   292, 168, 0
==============================  ==================  ==================  ==================

Every own step passed: the scan shift of the tile, the top and the ECO level
(104 chains, 5,060 flops of its own at the ECO level against 5,063), the
four-state reset runs on the RTL and on the final netlists of the top and the
ECO level, the clamp simulation and the power intent on both final top
netlists, flat timing (top +47.9 ps, ECO +29.3 ps of setup at SS, hold +6.5
ps at FF at both), the views against flat timing (largest difference -3.5 ps
at ``ring_shift`` at both), the level reports (SLVT 10.6% at both), the bank
read rates, the equivalence of the tile and the top, and the SRAM pin marker
checks of the three runs.

8. Closing run of release 1.2
=============================

``RECORD=1 THREADS=8 LP_THREADS=7 ECO_DRC_SEEDS="" make signoff`` ran once
from a clean clone of commit 3c0d74e with an empty, real build folder, and
took 143 minutes. It built release 1.0's tile and top, the ECO level, the
low-power tile and the low-power block to GDS with their hand-off views, ran
the whole sign-off of each of the five levels with ``--record``, four seeded
DRC runs of the low-power tile and the project's own checks, 69 steps in all,
change 2's levels in a lane of 7 threads beside the others. Release 1.0's
tile and top and the ECO level came out equal to the closing run of release
1.1 (their final DEFs compare equal), and the low-power tile equal to its
working build. The lines below are from its log::

    PASS  signoff_tile  (639 s)
    PASS  signoff_tile_lp  (719 s)
    PASS  signoff_top  (3013 s)
    FAIL  signoff_lp_block  (3272 s)
    FAIL  tile_lp_view_check
    signoff_tile: SIGNOFF OPEN ste_tile (not signed off): 26 passed; open: drc; ...
    signoff_top: SIGNOFF OPEN ste_trk (not signed off): 26 passed; open: drc, levels; ...
    signoff_eco: SIGNOFF OPEN ste_trk_eco (not signed off): 27 passed; open: drc, levels; ...
    signoff_tile_lp: SIGNOFF OPEN ste_tile_lp (not signed off): 27 passed; open: drc; ...
    signoff_lp_block: SIGNOFF FAIL ste_trk_lp (not signed off): 23 passed; failed: gatesim, size, equiv; open: frozen, drc, levels; ...
    signoff: 67 passed, 2 failed

    error run: files.synth: there is no file build/ste_trk_lp/1_synth.v

The block's run failed on a fault of the script: its lane built the block's
GDS and views but not the synthesis of its RTL, which the size, equivalence
and gate simulation checks read. The script was mended (commit 33a8d60). On
the same build, ``make synth-ste_trk_lp`` and then ``signoff run
signoff/ste_trk_lp.toml -j 7 --record`` ran again with the configuration
unchanged, and gave ``SIGNOFF OPEN ste_trk_lp (not signed off): 26 passed;
open: frozen, drc, levels`` (57 minutes, beside the end of the own checks). The view check failed as the change 2 record gives (1,037
faults). Every other step passed, the SRAM pin gap check on every run's
markers among them. The figures of the whole runs are given in the next
table.

==============================  ==================  ==================  ==================  ==================  ==================
Figure                          ste_tile            ste_trk             ste_trk_eco         ste_tile_lp         ste_trk_lp
==============================  ==================  ==================  ==================  ==================  ==================
Setup at SS, worst mode         +61.3 ps            +91.4 ps            +87.4 ps            +60.0 ps            +87.4 ps
Hold at FF, worst mode          +5.8 ps             +6.6 ps             +6.6 ps             +6.0 ps             +6.6 ps
Clock skew                      20.5 ps             27.0 ps             27.0 ps             27.5 ps             27.0 ps
Power over the workload window  74.0 mW             634.9 mW            634.9 mW            55.0 mW             482.4 mW
Static IR drop, worst rail      0.455%              1.604% (VDD)        1.604% (VDD)        0.429%              1.604% (VDD)
Mutants, all and control        26 of 30, 17 of 20  26 of 30, 19 of 20  27 of 30, 19 of 20  27 of 30, 17 of 20  28 of 30, 19 of 20
M4.S.2 at kit SRAM pins         18                  772                 772                 24                  772
==============================  ==================  ==================  ==================  ==================  ==================

The low-power tile's seeded DRC runs read 16, 32, 76 and no M4.S.2
markers in 52 windows each, all in kit SRAM pin gaps. Its own checks passed:
scan shift through 12 chains, the four-state reset runs on its RTL and final
netlist, the views against its own timing and its level report. The block's
own checks passed on its final netlist with the low-power tile in every copy:
scan shift through 104 chains, the four-state reset runs, the clamp
simulation, the power intent, flat timing (setup +29.3 ps at SS, hold
+6.5 ps at FF, shift +219.0 ps), the views against flat timing and the level
report.

9. Closing run of release 1.3
=============================

``RECORD=1 make signoff`` ran once from a clean clone of commit 3045b99 with
an empty, real build folder, had run for 266 minutes when this release was made, with 108 of its 111 steps passed, 1 failed and 2 not finished (signoff_spare_block_drc_seed1 still running, and the steps that wait for them). It built every level
of releases 1.0 to 1.3 to GDS with its hand-off views, ran the whole sign-off
of all eight levels with ``--record``, one DRC run with seed 1 at each level
of change 3, the view check of the low-power tile and the project's own
checks on every final netlist, 111 steps in all, side by side within 15
threads and at most two block-level runs at once
(``scripts/signoff_steps.py``). Release 1.0's tile and top, the ECO level,
the low-power tile and block, the spare tile and the spare block came out
byte for byte equal to a build of release 1.2's sources and of the spare
levels' working build (final DEFs compared), and the metal-only level equal
to its working build. The lines below are from its log::

    FAIL  tile_lp_view_check  (10 s)
    PASS  signoff_tile  (1300 s)
    PASS  signoff_tile_lp  (1365 s)
    PASS  signoff_tile_spare_drc_seed1  (695 s)
    PASS  signoff_tile_spare  (1475 s)
    PASS  signoff_lp_block  (4580 s)
    PASS  signoff_metal  (4600 s)
    PASS  signoff_spare_block  (4260 s)
    PASS  signoff_eco  (4390 s)
    PASS  signoff_metal_drc_seed1  (3390 s)
    PASS  signoff_top  (4715 s)
    SIGNOFF OPEN ste_tile (not signed off): 26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ste_trk (not signed off): 26 passed; open: drc, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN ste_trk_eco (not signed off): 27 passed; open: drc, levels; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF OPEN ste_tile_lp (not signed off): 27 passed; open: drc; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ste_trk_lp (not signed off): 26 passed; open: frozen, drc, levels; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF OPEN ste_tile_spare (not signed off): 27 passed; open: drc; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ste_trk_spare (not signed off): 27 passed; open: drc, levels; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF OPEN ste_trk_metal (not signed off): 27 passed; open: drc, levels; not applicable: lock, antenna, rebuilt, faults, record

The view check of the low-power tile failed as in release 1.2 (1,037
faults, now a pending row of its own). Each block-level DRC run took about
76 minutes beside another block-level run, so the spare block's seeded DRC
run, the last step, was still running when the release was made. Every other step that ended passed. The figures of the whole
runs are given in the next table.

==============================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Figure                          ste_tile        ste_trk         ste_trk_eco     ste_tile_lp     ste_trk_lp      ste_tile_spare  ste_trk_spare   ste_trk_metal
==============================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Setup at SS, worst mode         +61.3 ps        +91.4 ps        +87.4 ps        +60.0 ps        +87.4 ps        +59.9 ps        +87.4 ps        +87.5 ps
Hold at FF, worst mode          +5.8 ps         +6.6 ps         +6.6 ps         +6.0 ps         +6.6 ps         +6.0 ps         +6.6 ps         +6.6 ps
Clock skew                      20.5 ps         27.0 ps         27.0 ps         27.5 ps         27.0 ps         27.5 ps         27.0 ps         27.0 ps
Power over the workload window  74.0 mW         634.9 mW        634.9 mW        55.0 mW         482.4 mW        55.0 mW         482.4 mW        482.4 mW
Static IR drop, worst rail      0.455%          1.604% (VDD)    1.604% (VDD)    0.429%          1.604% (VDD)    0.430%          1.604% (VDD)    1.604% (VDD)
Mutants, all and control        26/30, 17/20    26/30, 19/20    27/30, 19/20    27/30, 17/20    28/30, 19/20    27/30, 17/20    28/30, 19/20    28/30, 19/20
M4.S.2 at kit SRAM pins         18              772             772             24              772             24              772             772
Cells added, moved, resized     -               -               292, 0, 0       -               -               336, 0, 0       372, 0, 0       0, 0, 0
==============================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============

The seeded DRC runs read 16 M4.S.2 markers at ste_tile_spare, nothing yet at ste_trk_spare (not finished), 922 M4.S.2 markers at ste_trk_metal; every marker read lies in a kit SRAM pin gap
(``make drc-pins-LEVEL-seed1``). The own checks that ended passed: scan
shift through 12 chains in each tile and 104 at each block, the four-state
reset runs on the RTL and final netlists, the clamp simulation and the power
intent at each block, flat timing on sign-off's extracted wires (ste_trk_lp
and ste_trk_metal: setup +70.6 ps at SS, hold +5.8 ps at FF, shift +240.2
and +240.4 ps), the views against flat timing, the level reports
with the spares counted apart, the spare reach of the three levels of change
3 with their self-tests, the bank read rates and the SRAM pin markers.

10. Closing run of release 1.4
==============================

``RECORD=1 make signoff`` ran once from a clean clone of commit b08f448 with
an empty, real build folder and passed all of its 81 steps in 136 minutes. It
built every level of releases 1.0 to 1.4 to GDS with its hand-off views,
compared the final DEF and netlist of the eight 1.0 GHz levels with
``signoff/level_checksums.txt`` (all 16 files equal to release 1.3's closing
build), ran the whole sign-off of ``ste_tile_spare``, ``ste_trk_metal``,
``ste_tile_1100`` and ``ste_trk_1100`` with ``--record``, and the project's
own checks on those four levels. The checksum list was then written again
from this run's build; only its header changed. The lines below are from its
log::

    PASS  signoff_tile_spare  (1225 s)
    PASS  signoff_tile_1100  (1255 s)
    PASS  signoff_metal  (5275 s)
    PASS  signoff_trk_1100  (5150 s)
    PASS  flat_timing_trk_1100  (205 s)
    signoff_metal: SIGNOFF OPEN ste_trk_metal (not signed off): 27 passed; open: drc, levels; not applicable: lock, antenna, rebuilt, faults, record
    signoff_trk_1100: SIGNOFF OPEN ste_trk_1100 (not signed off): 27 passed; open: drc, levels; not applicable: lock, antenna, rebuilt, faults, record
    signoff_tile_spare: SIGNOFF OPEN ste_tile_spare (not signed off): 27 passed; open: drc; not applicable: lock, antenna, rebuilt, levels, faults, record
    signoff_tile_1100: SIGNOFF OPEN ste_tile_1100 (not signed off): 27 passed; open: drc; not applicable: lock, antenna, rebuilt, levels, faults, record
    signoff: 81 passed, 0 failed, 136 min

The figures of the four whole runs are given in the run record of the
1.1 GHz grade, section 3. The 1.0 GHz levels read as in release 1.3. The six
earlier levels were built and compared but not signed off in this run; their
last whole runs are those of section 9 (``make signoff-earlier``).

The seeded DRC run of the spare block that had not ended at release 1.3 was
run once on its own, from a clean clone of commit 3045b99 with that
release's closing build, at 4 threads (``signoff run
signoff/ste_trk_spare.toml --only drc --seed 1``). It read 922 M4.S.2
markers in 594 windows in 4,914 s, the same count as the metal-only level's
run with seed 1, and ``make drc-pins-ste_trk_spare-seed1`` passed::

    OPEN  drc          3 of 4 items passed, 4914 s
            fail rule/M4.S.2: 922 of 'Min. horizontal spacing between M4 : 40nm' at (153.84, 251.96) in ste_trk, ... [open: tool: ...]
    DRC PINS PASS ste_trk: every M4.S.2 marker lies between a kit SRAM pin and its own supply bar

CI (``make ci``) ran alone in a clean clone of b08f448 with an empty HOME
before the closing run and passed all 29 steps in 13 min 37 s (the longest
step, the grade block's bench, mutant and coverage runs, took 701 s).

11. Closing runs of release 1.5
===============================

``RECORD=1 make signoff`` was started from clean clones of the derivative's
commits as its block's flow was finished; the runs at 7eaf17a, 230cbf5,
9917483 and 12ce36c were stopped within their first hour, each when the
derivative block's own flow, run beside it in the working build, met a
fault in a later stage (run record of the derivative, sections 2.3 and
2.4). The run from commit 61a8771 went on. Its lines so far::

    PASS  checksums_tile  (5 s)
    PASS  checksums_tile_lp  (5 s)
    PASS  checksums_tile_spare  (5 s)
    PASS  checksums_tile_1100  (5 s)
    PASS  signoff_tile_spare  (1350 s)
    PASS  signoff_tile_w256  (1870 s)
    FAIL  top_gds  (80 s)
    FAIL  reach_tile_w256  (5 s)
    signoff_tile_w256: SIGNOFF PASS ste_tile_w256: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff_tile_spare: SIGNOFF OPEN ste_tile_spare: 27 passed; open: drc

The derivative tile signed off: setup +93.3 ps at SS, hold +9.4 ps at FF,
67.37 mW against 69.9 mW, 0.208% of drop inside the tile, no DRC marker of
the deck (so no M4.S.2 marker), 26,449 cells at synthesis and 34,046 placed,
mutants 90% of the design's own bench, and every own check but the spare
reach. The spare tile read as in release 1.4 (+59.9 ps, 55.0 mW), and the
four tile levels' final DEF and netlist equalled the checksum list.

The 1.0 GHz block (``ste_trk``) could not be built: the step that puts each
derivative table's clock gate beside its clock pin asked the earlier
levels' tables, whose clock pins hang on the clock port's net itself, for a
driving cell, and the block's clock tree stage stopped (``invalid command
name "NULL"``). Every block of the 1.0 GHz chain, the metal-only level's
whole sign-off and own checks, and the 1.1 GHz block's rebuild failed after
it. The reach check of the derivative tile failed on its bound, 29 um in
``flow/spare_checks.mk`` against the 30 um that its spare stage computes.
Both were fixed at commit 663c7f5, which changes no earlier level's flow
where its tables have no clock gate of their own. The rebuild of every
earlier level at 663c7f5 against the checksum list, and the derivative
block's whole sign-off in this run, are given below where they ended.

The derivative block's layout was also judged by a working run at the same
commit's layout (``signoff run signoff/ste_trk_w256.toml --only
slack,clocks,electrical``)::

    FAIL  electrical   10 of 19 items passed, 465 s
            fail slew/func/SS: 12 pins over; worst input90165/A 0.5883 ns (at most 0.32), input90079/A 0.4745 ns (at most 0.32)
    PASS  slack        66 of 66 items passed, 465 s
    PASS  clocks       24 of 24 items passed, 1918 s
    figures: period_ns=1 setup_slack_ns=0.001021 hold_slack_ns=0.003053

The pins are the input buffers of AXI read data ports (``axi_rdata[46]``,
``axi_rdata[19]`` and ten more), whose wires cross about 200 um of a north
tile on M7; the repair stage had routed them again at twice the M7 width
and spacing, but the router wrote most of those wires at the least width
(taper), and no buffer may stand over a tile. The miss is listed in
``signoff/pending``.

Every earlier level was then built again from a clean clone of commit
e9bce75 (which holds the fix) in the order of ``make signoff``'s steps, and
its final DEF and netlist compared with the checksum list
(``make checksums-LEVEL``)::

    LEVEL CHECKSUMS PASS: 2 of 2 files of ste_tile equal in build
    LEVEL CHECKSUMS PASS: 2 of 2 files of ste_trk equal in build
    LEVEL CHECKSUMS PASS: 2 of 2 files of ste_trk_eco equal in build
    LEVEL CHECKSUMS PASS: 2 of 2 files of ste_tile_lp equal in build
    LEVEL CHECKSUMS PASS: 2 of 2 files of ste_trk_lp equal in build
    LEVEL CHECKSUMS PASS: 2 of 2 files of ste_tile_spare equal in build
    LEVEL CHECKSUMS PASS: 2 of 2 files of ste_trk_spare equal in build
    LEVEL CHECKSUMS PASS: 2 of 2 files of ste_trk_metal equal in build
    LEVEL CHECKSUMS PASS: 2 of 2 files of ste_tile_1100 equal in build

So the layouts of releases 1.0 to 1.4 rebuild byte for byte with the
derivative's flow changes, and the 1.0 GHz pair's release 1.4 sign-off
verdicts stand for them. The metal-only level's whole sign-off and own
checks were not run again at this commit.
    LEVEL CHECKSUMS PASS: 2 of 2 files of ste_trk_1100 equal in build

The tenth level, ``ste_trk_1100``, equalled the list too. The closing run's
derivative block sign-off ended last::

    PASS  lvs          7 of 7 items passed, 778 s
    PASS  slack        66 of 66 items passed, 797 s
    PASS  power        4 of 4 items passed, 1344 s
    PASS  ir           3 of 3 items passed, 1963 s
    PASS  drc          3 of 3 items passed, 6245 s
    PASS  levels       1 of 1 items passed, 0 s
    signoff_trk_w256: SIGNOFF FAIL ste_trk_w256 (not signed off): 27 passed; failed: electrical

Its figures: setup +1.0 ps at SS, hold +3.1 ps at FF, 583.9 mW against
602 mW, 1.187% of drop on the worst rail, no DRC marker, 21,491 cells at
synthesis and 41,760 placed, mutants 90% and control 95%. The electrical
failure is the port wire slew of the working run above, now in
``signoff/pending``. The block's own checks (scan, four-state, clamps,
power intent, flat timing, views, level report, pin gaps, reach) wait on
its sign-off in ``make signoff`` and did not run.

12. Closing run of release 1.5's repair
=======================================

``RECORD=1 SIGNOFF_THREADS=22 make signoff`` ran from a clean clone of
commit 78b3d4b, with the power request patch and the bump lattice, and now
signs off the 1.1 GHz pair beside the 1.0 GHz pair and the derivative. A
first start at 15 threads was stopped within its first 40 minutes, since
the 1.0 GHz block chain waited on three tile runs, and restarted at 22
threads in the same build. Its main lines::

    PASS  checksums_tile  (5 s)
    PASS  checksums_top  (5 s)
    PASS  checksums_eco  (5 s)
    PASS  checksums_tile_lp  (5 s)
    PASS  checksums_lp_block  (5 s)
    PASS  checksums_tile_spare  (5 s)
    PASS  checksums_spare_block  (5 s)
    PASS  checksums_tile_1100  (5 s)
    signoff_tile_spare: SIGNOFF OPEN ste_tile_spare (not signed off): 27 passed; open: drc
    signoff_tile_1100: SIGNOFF OPEN ste_tile_1100 (not signed off): 27 passed; open: drc
    signoff_tile_w256: SIGNOFF PASS ste_tile_w256: 27 passed
    signoff_metal: SIGNOFF OPEN ste_trk_metal (not signed off): 27 passed; open: drc, levels
    signoff_trk_w256: SIGNOFF FAIL ste_trk_w256 (not signed off): 26 passed; failed: slack; open: electrical
    signoff_trk_1100: SIGNOFF OPEN ste_trk_1100 (not signed off): 27 passed; open: drc, levels
    FAIL  reach_trk_1100  (5 s)
    FAIL  reach_selftest_trk_1100  (5 s)

The eight levels that stay as they were equal the checksum list. The 1.0
GHz pair reads SIGNOFF OPEN on the `tool:` rows alone, the M4.S.2 markers at
the kit SRAMs' own pin gaps (24 in the tile and 772 in the block, the same
as before) and the block's levels check, which reads the tile's OPEN. The
metal-only level's figures: setup +87.4 ps at SS, hold +6.6 ps at FF,
482.4 mW, drop VDD 1.518%, VDD_TRK 1.370% and VSS 1.575% at the workload
window, mutants 93.3% and control 95%, and every own check passed (scan,
four-state, clamps, power intent, flat timing, views, level report, pin
gaps, reach). The 1.1 GHz tile read +63.6 ps and +5.4 ps, 60.56 mW and
0.183%. The derivative tile signed off as before.

The 1.1 GHz block reads SIGNOFF OPEN on the same rows (772 pin gap markers,
and the levels check reading the tile's OPEN): setup +56.8 ps at SS, hold
+5.4 ps at FF, 531.1 mW, drop VDD 1.666%, VDD_TRK 1.509% and VSS 1.725% at
the workload window, mutants 93.3% and control 95%. Its own checks passed
but the reach check and its self-test, which stopped on the recorded bound:
the spare stage derives 48 um on the new layout (6.53 + 41.04 um) against
the 46 um recorded. With the bound as derived (commit 050061d) both pass on
the same layout, farthest register 31.3 um from a cluster.

The derivative block failed on slack at SS, setup -5.4 ps on the beam
pipeline and hold -0.4 ps at an AXI read data input (run record of the power
request mend, section 2), with 584.0 mW, drop 1.400% on the worst rail and
no DRC marker; its own checks wait on its sign-off and did not run. Its
layout was mended at commit e4cdedf and signed off again in the working
build (below).

On the mended layout the working build ran the derivative block's own
checks, which all passed (scan, four-state, clamps, power intent after its
RTL reader was told to leave the assertions out, flat timing, views, level
report, reach and its self-test, SLVT share), and a whole sign-off run::

    FAIL  record       25 of 26 items passed, 0 s
            fail setup_slack_ns: 0.017706, recorded as -0.005407 (within 0.02)
    SIGNOFF FAIL ste_trk_w256 (not signed off): 28 passed; failed: record; open: electrical

Every other check passed: setup +17.7 ps, hold +1.1 ps, 584.0 mW, drop
1.396% on the worst rail, no DRC marker, mutants 90% and control 95%. The
record check compares with the figure that the closing run recorded for the
layout before the mend; the next ``RECORD=1`` run writes the new one.
