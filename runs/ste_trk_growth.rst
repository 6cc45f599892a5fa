.. ============================================================================
.. ste_trk_growth.rst : cell growth of the top from synthesis to routing
.. ============================================================================

======================
Cell growth at the top
======================

1. Run
======

The routed top at 856ee70 held 40,144 standard cells against 17,597 at
synthesis, 2.28 times as many. Timing-driven global placement had added about
13,000 of them and the clock tree stage 2,857 hold buffers. This record gives
the paths and settings behind each part, the changes that followed, and the
cells that stay.

Every run took the tile's routed views of that commit and the synthesized top,
and ran the top's layout stages with 4 threads. The last run is commit
e959061::

    make BUILD=build THREADS=4 route-ste_trk growth-ste_trk timing-ste_trk
    signoff run signoff/ste_trk.toml -j 4 --only slack,electrical --out build/signoff/growth_8
    make BUILD=build THREADS=4 timing-flat scan-ste_trk

``growth-ste_trk`` writes the cells added after synthesis at each stage, by
cause (``scripts/cell_growth.tcl``). A cell counts as added where its name is
not in the synthesized netlist, and a repeater is put down to the path that it
serves, found from the first driver ahead of it and the pins behind it. All
counts are standard cells without taps, fill, macros and tiles. The figures of
856ee70 were read from its own database and logs.

2. Growth at global placement
=============================

2.1 Paths
---------

The placement stage's log gives the worst slack of the timing-driven placement
at each of its timing steps. It started at -1.71 ns and ended at -0.67 ns;
the -3 ns quoted for this stage does not appear in the log of 856ee70::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 955.442 um^2 (+38.97%)
    [INFO GPL-0101]    Iter: 386, overflow: 0.229, tns: -33057 ps
    [INFO GPL-0106] Timing-driven: worst slack -1.712638e-09
    ...
    [INFO GPL-1013] Total timing-driven delta area: 874.26 (+35.66%)

The placer kept the buffers and sizes of its own repairs at every step, and
13,275 cells named ``rebuffer`` came out of the stage. The paths behind these
slacks were read on the first placement with the chains stitched, before any
buffer, at SS in the func mode: WNS -1,594 ps, TNS -4,349 ns. The table sorts
the failing endpoints by what they capture.

==================================  =======  ==========
Endpoints                           Count    Worst (ps)
==================================  =======  ==========
Beam bus, second register           528      -1,594
Tile node and configuration pins    1,082    -1,476
Tile read data and control pins     2,064    -1,435
Clamp registers, core reset bound   16       -1,386
AXI request registers               416      -1,235
Dispatcher registers                1,440    -1,204
Position tables                     592      -1,161
Scan outputs                        81       -615
AXI outputs                         118      -376
Other                               689      -1,006
==================================  =======  ==========

The worst path is one bit of the beam bus. Its first register stands in the
strip at the west edge and its second in the strip at the east edge, about
640 um away, and the first register's QN and one inverter drove the whole
span::

    u_beam_pipeline.west_stage[402]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   502.3 ps   92.6 fF
    u_beam_pipeline._2515_/Y (INVx1_ASAP7_75t_R)                     1842.3 ps   32.5 fF
    u_beam_pipeline.east_stage[402]$_DFF_P_/D                        slack -1594.0

The tile pins fail in the same way. Each bit of the read data, the node seeds
and the configuration goes from one driver in the spine's middle to the same
pin of all eight tiles, across 600 um.

2.2 Constraints and settings in force
-------------------------------------

Placement times the func mode with ideal clocks, and the port budgets count
from the clock's edge, since no tree exists yet. The tile's timing views carry
their clock tree delay as clock tree path arcs, and the timer sets each tile's
clock pin to the negative of that delay as ideal latency, so that the tiles'
registers see the clock when the spine's registers do. A path into tile 3 and
one out of it read so at SS::

     -99.3   900.7   clock network delay (ideal)      capture at u_tile3/clk_core
    -140.8  -140.8   clock network delay (ideal)      launch at u_tile3/clk_core

This is the balance that the tree stage builds, so it was kept. A model that
also put the tiles' tree delay on the spine's registers as ideal latency
counted it twice and moved every path into a tile 120 ps later. It was taken
out again.

The estimates take the platform's average wire values (32 ohm and 0.17 fF a
um). Global placement ran with ``-timing_driven`` and the default
``-keep_resize_below_overflow 1``, so the buffers of both its repair passes
stayed, placed while the spine's long nets stood unbuffered and 1.6 ns short.
The slew and load repair after it added 3,055 buffers more.

2.3 Fix
-------

The spine's long nets are now planned by script after the timing-driven
placement (``flow/top/spine_repeaters.tcl``), and repair keeps the plan until
the global routes.

- Repeaters stand on either side of each position table pair, 4 um clear of
  its pin strip, and midway along the spine between the pairs. Across a pair
  only M5 to M7 remain, and a long span that crossed one took detours.
- Each beam register moves within its strip to the height of its port. Each
  bit of the bus gets a repeater at each of these five places (BUFx16f), with
  an INVx8 as its driver, so that no span is over 145 um and the two that
  cross a pair are 57 um.
- Each net that reaches the same pin of all eight tiles (394 nets: the read
  data and its controls, node seeds and configuration) gets one BUFx16f for
  each tile column, at the column's pin on the spine's middle band, which
  drives the north and the south tile's pins straight above and below it. An
  inner column's repeater also drives one midway to the outer column, on the
  inner side of the pair, and that one the outer column's repeater. The net's
  driver, an INVx13, drives the inner columns' repeaters.
- The planned nets route on M3 to M7. After the first global route those with
  a pin over 240 ps of slew go to that stage's repair, and at the stage's end
  all of them go back to the repairs.
- Timing-driven placement keeps no buffer of its own
  (``-keep_resize_below_overflow 0``) and only weights the nets.
- The scan chains are stitched after that placement, up and down columns 8 um
  wide (``flow/top/scan_chains.tcl``). By height alone within half of each
  chain's strip, 161 hops were 50 um or more and 25 over 200 um; now 43 and 1.

Sparser plans failed on the routed wires, as section 6 shows. With no held
layers, 800 planned pins saw over 272 ps of slew on the first global routes.
Held to M4 to M7, the router left 95,000 violations. With four repeaters a
beam bit and four a tile net, each of the four runs that sign-off checked
ended with 1 to 6 planned pins up to 8% over the 320 ps limit in sign-off's
extraction. There a span of 295 um of wire had 4.8 kohm and 65 fF, 45 fF of
it to its neighbours. In one such run the root of the clk_core trunk drove
the western branch buffer, which stood beyond the western pair, at 334 ps of
slew. That buffer now stands on the pair's side toward the root.

3. Hold buffers at the clock tree
=================================

3.1 What they repair
--------------------

At 856ee70 the tree stage repaired hold in the func mode at both corners, from
these slacks::

    Corner slow     setup worst     14.5  TNS        0.0  hold worst    -63.3  TNS   -27599.4
    Corner fast     setup worst    178.8  TNS        0.0  hold worst    -62.7  TNS   -28090.2
    [INFO RSZ-0046] Found 575 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2856 hold buffers.

Of the 2,857 hold buffers that the stage left, 2,756 stand between a beam
input port and its first register, 94 on scan paths, 5 on read data to the
tiles and 2 at the position tables. The worst path at FF ran from
``beam_in_data[164]``::

    301.7  301.7   clock network delay (propagated)     reference register
      0.0  301.7 v input external delay
     16.0  318.7 v input17581/Y (BUFx2_ASAP7_75t_R)
      1.1  319.8 v u_beam_pipeline.west_stage[164]$_DFF_P_/D
    365.1  365.1   clock network delay (propagated)     beam register
      8.0  373.1   clock uncertainty
      5.5  378.6   library hold time
                   slack -58.8

3.2 Cause
---------

A beam input's minimum delay is 0 from the registers' mean clock arrival, the
most that the specification's port limits allow. The timer credits no common
clock path between the reference register, from which the input delay counts,
and the beam register, so the 5% early and late derates open a tenth of the
330 ps (FF) to 510 ps (SS) latency between them: 33 to 51 ps. The
beam registers at the west end stood 5 to 10 ps after the mean, and the 8 ps
of hold uncertainty and 5 to 7 ps of hold time come on top. The port buffer a
few um from its register gave 16 ps, so each of the 528 bits needed 45 to
60 ps more, which took five BUFx2 a bit.

The other causes named for this stage do not bear on it. The position tables'
clock pins sit on leaves of the register tree, 11 to 20 ps after the mean at
SS, and took 2 hold buffers. The trunk adds no skew between the beam
registers and the reference, the uncertainty is the specification's 8 ps, and
the repair's margin is 6 ps.

3.3 Fix
-------

Each beam input's port buffer is the kit's delay cell HB4xp67 (RVT), about
67 ps at SS and 34 ps at FF. The hold repairs of the tree and global route
stages may use the delay cells HB1xp67 to HB4xp67, which the platform's list
of cells kept out of use bars with its other weak cells, and they leave the
ends that meet the margin as they are. At FF most beam bits still need a
second delay cell. The tree stage now starts from -40.2 ps at FF and adds 597
hold cells: 558 on beam inputs and 39 on scan paths.

4. Results
==========

4.1 Cells by stage
------------------

The table gives the standard cells after each stage, before and after the
changes.

==============  ===========  ===========
Stage           856ee70      e959061
==============  ===========  ===========
Synthesis       17,597       17,597
Global place    35,576       28,839
Detail place    35,529       28,288
Clock tree      38,719       29,252
Global route    40,060       29,981
Detail route    40,060       29,981
Repair (ECO)    40,144       30,000
Final           40,144       30,000
==============  ===========  ===========

The routed top holds 1.70 times its synthesized cells, against 2.28 before
and the aim of 1.5 (26,396 cells). Design area is 215,484 um2 with the tiles
(215,022 before). The detailed route, the repair stage and the final stage end
with no router violation.

4.2 Timing by mode
------------------

The table gives the worst setup and hold slack in ps, as setup / hold, of each
stage's own report (hold with propagated clocks from the tree on), then of
sign-off's slack check on the final layout and of flat timing across the
hierarchy between registers. The trk_off mode reads the same as func at every
corner in sign-off.

============================  ================  ================
Report                        856ee70           e959061
============================  ================  ================
Detail place, func, SS        +45.5 / +30.9     +101.2 / +58.5
Detail place, every mode      not read          WNS 0 in each
Clock tree, func, SS          +27.9 / +36.0     +93.5 / +19.6
Clock tree, func, FF          +193.5 / +8.3     +226.9 / +6.1
Clock tree, shift, SS         +212.2 / +20.3    +239.1 / +17.2
Clock tree, shift, FF         +612.1 / +8.3     +608.1 / +6.1
Global route, func, SS        +12.7 / +8.8      +54.9 / +14.6
Global route, func, FF        +260.4 / +5.0     +260.2 / +6.1
Repair, shift, SS             +219.6 / +17.5    +224.8 / +8.4
Repair, shift, FF             +615.4 / +6.3     +620.5 / +6.1
Final, func, SS               +68.6 / +21.5     +89.3 / +11.4
Final, func, TT               +199.5 / +15.5    +198.3 / +10.1
Final, func, FF               +271.7 / +7.8     +257.5 / +4.7
Sign-off, func, SS            +98.7 / +25.3     +132.0 / +12.4
Sign-off, func, TT            +211.0 / +19.8    +224.6 / +14.6
Sign-off, func, FF            +272.6 / +7.3     +258.7 / +7.5
Sign-off, shift, SS           +242.1 / +25.3    +241.0 / +12.4
Sign-off, shift, FF           +626.7 / +7.3     +627.3 / +7.5
Flat, setup SS / hold FF      +47.9 / +4.5      +47.9 / +6.5
============================  ================  ================

Sign-off's electrical check passes in every mode and corner. Its worst slew is
317.6 ps at the port buffer ``input103464/A``, under the 320 ps limit. The
sign-off figures of 856ee70 are those of its whole run. Flat timing passes in
all three modes, and the scan check traces all 104 chains on the routed
netlist. The placed netlist is proved equal to the RTL.

5. Cells that stay
==================

The table gives the 12,753 cells that the routed top holds beyond the 17,247
synthesized cells that remain, by cause. Repair removed or rebuilt 350
synthesized cells and added 302 cells of new logic.

==================================  =======  =================================================
Cause                               Cells    Why they stay
==================================  =======  =================================================
Port buffers                        1,805    one at each port that switches (909 inputs, 896
                                             outputs), which sign-off requires; 528 of them
                                             are the beam inputs' delay cells
Clock trunk and trees               353      trunk, register tree and clk_ring tree
Beam bus repeaters                  2,640    five a bit over 640 um (section 2.3)
Repeaters of the nets to the tiles  2,371    six a net for 394 nets, and 7 more
Hold, beam inputs                   558      second delay cell at FF (section 3)
Hold, other paths                   124      scan paths (65), spine logic, AXI inputs
Repair, logic within the spine      1,592    slew and setup of nets among the dispatcher,
                                             AXI manager and ring, left to repair
Repair, position tables             1,386    the tables' 512 outputs and 128-bit write word
                                             reach the spine's middle from the channels
Repair, scan chains                 738      scan ports on the south edge and nets that share
                                             a QN with the next flop's scan input
Repair, scan enable, mode, resets   300      fan-out to about 5,100 flops at 24 a net
Repair, tile outputs                343      clamp outputs of the outer tile columns
Repair, other nets to the tiles     179      per-tile valids and readies, read data after
                                             the global route
Repair, AXI ports                   62       port paths
New logic from repair               302      cones that repair rebuilt, with 350 synthesized
                                             cells gone
==================================  =======  =================================================

The planned repeaters alone, 5,011 cells, are more than the aim leaves: the
plan's budget of about 19,000 routed cells counted hold buffers and port
buffers but no repeater along a 674 um spine at 1 GHz. The repairs of the
spine's own logic and of the position tables (2,978 cells) are the repair
tool's buffering of long nets at its own slew target, about every 100 um; a
plan by script, as for the tile nets, could likely save several hundred of
them and was not made.

6. Runs
=======

The table lists the routed runs in order, each on the one before. Cells are
the final stage's, slacks those of the final stage's report (SS setup, FF
hold) and the slew count that of sign-off's electrical check at SS.

====  ==============================================  ======  =======  =======  ==========================
Run   Change                                          Cells   SS WNS   FF hold  Sign-off slew at SS
====  ==============================================  ======  =======  =======  ==========================
ref   856ee70                                         40,144  +68.6    +7.8     pass
A     planned repeaters (3 a beam bit, 2 or 3 a       29,232  +77.2    +6.6     not run
      tile net), nets of 50 um or more on M4 to M7,
      placement keeps no buffer, delay cells
B     a repeater a tile column, chains stitched       -       -        -        95,296 router violations
      after placement, planned nets on M4 to M7
C     planned nets on any layer, no clock model       28,347  +83.7    +6.5     252 pins over, to 575 ps
D     beam registers at their pins, chains in         28,986  +118.7   +2.7     not run
      columns, slow planned nets released
E     M3 to M7, 4 a beam bit                          28,912  +121.8   +6.1     4 pins over, to 336 ps
F     trunk branch off the pair, all planned nets     28,858  +81.3    +6.4     1 pin over, 329 ps
      released after global route
G     released from 240 ps                            29,111  +94.0    +6.4     6 pins over, to 337 ps
H     BUFx16f repeaters                               29,124  +48.9    +6.0     3 pins over, to 345 ps
I     stops either side of each pair, 1 um clear      -       -        -        1 router violation
J     4 um clear                                      30,012  +82.7    +4.9     pass
K     hold again after the second route               30,000  +89.3    +4.7     pass
====  ==============================================  ======  =======  =======  ==========================

Runs B and I stopped in the repair stage on the shorts that detailed routing
left. Run I left two scan port wires on one M7 track over tile 7, beside the
eastern pair. Run H's final report read -1.7 ps of hold at SS on an AXI input,
where sign-off read +11.7 ps. Run J's global route stage ended at -29.4 ps of
hold at FF on ``scan_in[79]`` into tile 5, after its second route; run K
repairs hold once more on that route. Runs A to I were made from working
states between the commits, J at a3c5603 and K at e959061.

7. Not checked
==============

The whole sign-off run was not made, so DRC, LVS, the supply drop, the power
figure and the clock checks (port skew, tree slew) were not run on this
layout. The beam registers now stand at their pins' height and the repeaters
change the current in the spine, so the drop should be checked again. The
GDS and the views were not written. The make rule for the equivalence check
looks for the tile's view by a path relative to a folder that a linked build
folder moves, and failed here; the same check run by hand with full paths
proved the placed netlist equal. Figures on paths through the position tables
rest on their typical view and are estimates.

Two figures stand close to their limits. The worst slew in sign-off, 317.6 ps
against 320 ps, is at the input buffer of a port whose wire crosses a tile on
M7, where no buffer may stand. The final stage's hold at FF reads +4.7 ps,
under the repair's 6 ps margin, while sign-off reads +7.5 ps and flat timing
+6.5 ps.
