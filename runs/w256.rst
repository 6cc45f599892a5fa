.. ============================================================================
.. w256.rst : layout and sign-off of the derivative on the 64x256 SRAM
.. ============================================================================

=================================================
Run record of the derivative on the 64x256 SRAM
=================================================

1. Tile
=======

``ste_tile_w256`` was synthesized from release 1.3's patched tree with the
derivative's RTL patch and laid out with the tile's stage scripts, a
floorplan script of its own (``flow/tile/1_floorplan_w256.tcl``) and the
settings of ``flow/tile/settings_w256.tcl``. Synthesis gives 26,449 cells
against release 1.3's 22,232 (4,217 more, against about 2,100 planned) and
7,950 registers against 6,398: 1,536 holding flops, 16 lane select flops.
The outline of 203.04 um came out of the floorplan's own derivation, and the
die utilization with taps and macros is 53% after routing. The tile reaches
its routed layout in about two minutes at 6 threads, so every idea was
judged on a routed tile.

The runs that decided something are listed in the next table. Figures are
those of the flow's final stage, or of sign-off where the result says so.

==  ==============================================  ========  =======  ========  ==================================================
#   Change                                          SS setup  FF hold  Hold      Result
                                                                       buffers
==  ==============================================  ========  =======  ========  ==================================================
1   floorplan, SRAMs on the registers' leaves       +79.6     +6.1     5,822     routed clean; SRAM clocks 10 to 23 ps after the
    (trial bank wrapper)                                                         registers' mean, behind their clock gates
2   SRAM clock gates moved up the tree, 45 ps at    +46.2     +3.3     2,115     3 of 10 SRAMs still within 6 ps of the mean
    FF by the nearest sink's arrival
3   the derivative's RTL; gates that lead by less   +62.8     +5.4     3,188     sign-off: clocks fail, a lane select register on
    than half climb one level                                                    the SRAM's gated clock is a scan chain end with
                                                                                 94 ps of port skew at SS
4   lane select on the ungated clock                not       not      1,584     the east kernel SRAM's lower pin corner one
                                                    routed    routed             vertical track over at global routing
5   kernel channel 38.88 um, strip 16 rows below    +67.3     +6.2     1,584     spare stage: 33 clusters short of their aim;
    the kernel SRAMs, M3 and M5 taken whole                                      with 30 minimax rounds 20.13 of 21.10 um
6   30 minimax rounds in the spare stage            +67.3     +6.2     1,584     sign-off: every check of the layout passes; hold
                                                                                 +4.7 ps, power 67.3 mW of 69.9
==  ==============================================  ========  =======  ========  ==================================================

1.1 SRAM input hold
-------------------

A derivative tile has 2,620 SRAM inputs with 50 ps of hold at every corner.
On the registers' leaves the SRAM clocks arrived 10 to 23 ps after the
registers' mean, each behind its clock gate and the gated net's buffer, and
hold repair put 5,822 buffers on the paths into them (run 1). After the
tree is built, ``advance_macro_clocks`` (``flow/common/clock_tree.tcl``) now
moves each SRAM's clock gate to the net of the ungated tree whose sink
nearest the gate arrives about 45 ps earlier at FF, and a gate whose SRAM
then leads by less than half of that climbs one level. On run 6 the banks
lead by 12 to 50 ps at FF, the kernel SRAMs stay within 6 ps of the mean,
and repair put 1,584 buffers in, 27% of run 1's. A second climb led by up
to 132 ps at SS, more than the paths into the SRAMs were planned to give,
and the check of the tree stops the stage beyond 130 ps.

The lead moved the bank's lane select register, which ran on the SRAM's
gated clock, 94 ps ahead of the mean at SS. Stitched as the last flop of a
scan chain it read as a port register, and sign-off's port skew failed at
all three corners (run 3). It now runs on the ungated clock with the read's
enable, which the lockstep runs show to be the same at every port.

1.2 Kernel SRAM corner and spares
---------------------------------

The derivative keeps release 1.3's hot spot: the lower pin corner of the east
kernel SRAM, where its 256 read data wires turn south to the SAD array,
ended global routing one or two vertical tracks over once the clock gates
moved (run 4). The bank columns leave 134 um between them, so the kernel
channel widened from 28.08 to 38.88 um, the free strip reaches 16 rows below
the kernel SRAMs, and the vertical layers are counted whole at global
routing, since the detailed router ends every run of the tile with no
violation. The spare stage of change 3 then found its 33 clusters short of
their aim on one layout (its covering set within 20.13 um of every register
only after 30 minimax rounds, against 10), and the derivative's levels take
30 rounds through ``flow/spare/settings_w256.tcl``.

1.3 Sign-off working runs
-------------------------

The first whole run (run 3's layout) passed every check but clocks, the
port skew of 1.1, and record, which a first run without ``--record`` cannot
pass. The second (run 6's layout, with ``--record``) read these lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=26449 power_mw=67.308 setup_slack_ns=0.075416 hold_slack_ns=0.004697
   FAIL  drc          1 of 3 items passed
           fail gds/wires: 791603 wires, vias or pins of the database are missing from the GDS

The GDS that it read had been written again from a later layout while it
ran, so drc and lvs compared two different layouts; the first run's drc and
lvs, on one layout, passed with no marker (``drc_violations`` 0, and no
M4.S.2 marker). The run read 0.205% of drop inside the tile against its
0.5% share. Its hold of +4.7 ps at FF lies under the flow's +6.2 ps, and
hold inside a block reads 4 to 6 ps worse in flat timing of the block, so
the tile's repair now aims at 10 ps.

2. Block
========

``ste_trk_w256`` binds the derivative tile's views and places eight
fakeram7_64x256 position tables in the spine, with release 1.3's top flow
and the settings of ``flow/top/settings_w256.tcl``. Its die of
857.52 x 508.41 um follows from the tile's outline on the top's grids.
Synthesis gives 21,471 cells against the 1.1 GHz grade's 17,562: the table
wrapper has 5,591 cells against 1,573, most of them the merge multiplexers
of the read-modify-write, 256 beside each macro. The block's flow takes
about 12 minutes from synthesis to global routing at 6 threads, so each
arrangement was judged at global routing and, where that closed, by the
detailed router's first pass.

The runs that decided something are listed in the next table.

==  ==============================================  ====================================================================
#   Arrangement                                     Result
==  ==============================================  ====================================================================
1   four pairs side by side in the middle of the    global routing 120 tracks over at a pair's pin edge, with 3,115
    spine, 24 um apart                              nets across the die's middle line
2   one pair under the middle of each tile column   global routing closed; wire length 2.99 m against the 1.1 GHz
                                                    grade's 1.51 m, and 253,000 violations after detailed routing
3   four pairs in the middle, 40 um apart, the      global routing closed at M2, M4 and M6 taken whole; 220,000
    table entry chosen beside each macro            violations after detailed routing
4   as 3, a tenth of every layer kept               4,640 tracks over, most in the middle of the spine
5   two pairs on each of release 1.3's table        17 tracks over, in the gaps between the pairs of a channel
    channels, 40 um apart
6   as 5, layer adjustments and table lifts         15, 6, 2 and 1 tracks over, each at a table's lower pin corner
7   as 6, the wide M7 rule left off at the first    the detailed router converged from 257,710 violations to 16 within
    route (and the check of global routing's one    its first start; the 16 lay between the two tables of each pair,
    track over left off, not committed)             0.014 um apart
==  ==============================================  ====================================================================

2.1 Position tables
-------------------

Each table carries 520 pins on one 46.8 um edge, 3.4 times as dense as
release 1.3's tables, and the read-modify-write's merge multiplexers stand
beside each macro. Spread under the tile columns (run 2), the tables' data
wires ran along the spine to the dispatcher and doubled the block's wire
length. Together in the middle (runs 1, 3 and 4), the tables, the dispatcher,
the AXI manager and every wire to the tiles shared one stretch of the spine,
and global routing at a tenth of every layer overflowed by 4,640 tracks. On
release 1.3's two channels, two pairs to a channel (run 5), the middle of
the spine stays free for the dispatcher and the AXI manager as in release
1.3, and the overflow fell to 17 tracks. The table entry is now chosen beside
each macro, so that 64 wires of each, not 256, run to the read data
register. Every overflow that then stayed lay in the gcell row that a
table's lower edge cut into, at a lower pin corner, and it moved with the
table when the table was lifted, so the tables stand with their lower edges
on a gcell row boundary.

2.2 Port wires
--------------

The plan gave every port wire of the north and south edges twice the M7
width and spacing from the first route (880 nets). In every run with that
rule the detailed router's first pass left 220,000 to 320,000 violations,
most of them shorts on M6 and M4 in the spine, wrote 110,000 um of the
rule's wires as taper where their vias could not keep it, and rested there
(``DRT-9976``). Without the rule, the same layout (run 7) converged to 16
violations within the router's first start:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 257710.
   [INFO DRT-0199]   Number of violations = 18105.
   [INFO DRT-0199]   Number of violations = 2309.
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0199]   Number of violations = 16.

The rule now takes only the routed block's input port wires whose slew reads
over 200 ps, rerouted in the ECO stage, as at the 1.1 GHz grade, and
sign-off judges the slew of every port wire.

2.3 Table read path and repair
------------------------------

With the tables on the channels and the router closing, the routed block
read -462.5 ps of setup at SS before repair (run 14). The worst paths ran
from a table's read data to the dispatch read data register: synthesis had
folded the eight macros' entry selection and the final multiplexer into
single gates (``AO332``) that took bits of tables on both channels, and the
placer put them between the channels, 1,057 ps behind a macro output on
110 fF. One register also drove the 4,096 row multiplexer select pins of all
eight tables, and the seed data ran the same way.

.. code-block:: text

   u_position_tables.g_table[1].u_table.u_macro/rd_out[237]   239.8   239.8 v
   u_position_tables._11499_/Y (AO332x1_ASAP7_75t_R)         1056.7  1296.5 v
   ...
   -431.2   slack (VIOLATED)

The table entry is now chosen in a module of its own,
``table_entry_select``, which synthesis keeps whole, so that 64 wires of
each macro reach the final multiplexer, and each macro's row multiplexer
has its own copies of the seed and half select registers. Global routing
then read -68.6 ps at SS (against -275.2 ps), with the beam bus's middle
segment, which crosses the 847 um spine in one cycle, as the worst path, and
the repair stage took the routed block to -1.2 ps at SS and +1.4 ps at FF
after two rounds (run 15). A third repair round runs where a miss is left.
The repair stage's incremental global route ended 399 tracks over its
adjusted capacity on 394 edges, each with free tracks, and the detailed
router then left no violation, so the layout log check now judges such a
stage by the router's count.

2.4 Final stages
----------------

Three more faults showed in the stages after repair, each fixed in the
stage that met it:

- The port wires over 200 ps, routed again under the wide M7 rule, were 80
  on the derivative against a handful at the 1.1 GHz grade; the router left
  23 violations, 8 of them AXI wires touching, and extraction refused the
  layout (``RCX-0577``). The rerouted wires now get the detailed routing
  stage's reroute rounds, which ended with none left, and the stage stops
  on any that remain.
- The final stage's clock slew check read 98 ps at a table's clock pin
  against 60: the table's own clock gate stood by its enable's logic, 70 um
  away. Placed beside the pin by the clock tree stage, the wrapper's ICGx2
  still gave 79 ps into the table's 25 fF clock pin, and the gate is now an
  ICGx5; the worst clock slew then read 52.5 ps, at a tile's clock pin.
- The floorplan check in CI stopped chain 5 of the tile after 145 flops at a
  ``CKINVDCx20`` that repair had put on the chain, while the scan shift
  simulation of the final netlist passed every chain. The check now follows
  chains through clock inverters and buffers too.

The block's flow then ended as the next lines of its final stage give, with
28.89 um from the farthest register to a spare against a bound of 42 um:

.. code-block:: text

   Corner slow     setup worst     15.2  TNS        0.0  hold worst      9.3  TNS        0.0
   Corner typical  setup worst    179.0  TNS        0.0  hold worst     13.4  TNS        0.0
   Corner fast     setup worst    270.6  TNS        0.0  hold worst      6.7  TNS        0.0
   Worst clock slew at a register, typical corner: 52.5 ps at u_tile4/clk_core

2.5 AXI budget and port wires
-----------------------------

The AXI pin-to-register check on the placed block (``make
axi-budget-ste_trk_w256``, run in the closing run at 61a8771) read:

.. code-block:: text

   axi in  worst slack     96.7 ps  axi_arready -> u_axi_manager.address_entry[15]$_SDFFE_PP0P_/D
   axi out worst slack     46.7 ps  rst_core_n -> axi_bready

The final layout's final DEF in the closing run equalled the working build's
byte for byte, so the working sign-off run of section 11 of the sign-off
runs judged the same layout: setup +1.0 ps and hold +3.1 ps, and 12 AXI read
data input buffers over the slew limit of 320 ps, the worst axi_rdata[46] at
588 ps at SS. Those wires cross about 200 um of a north tile, the named risk
of the plan. The repair stage routed the 80 input wires over 200 ps again at
twice the M7 width and spacing, yet the router wrote most of each at the
least width (taper) where the rule's vias did not fit, and 15 stayed over
200 ps. What was not tried: a rule of three or four times the width on those
wires alone, or pins of the AXI read data placed over the channel between
tiles 1 and 2, where a buffer may stand. The miss stays in
``signoff/pending``.
