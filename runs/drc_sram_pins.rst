.. ============================================================================
.. drc_sram_pins.rst : M4.S.2 markers at the kit SRAM pins
.. ============================================================================

=============================
DRC at the kit SRAM pins
=============================

1. Runs read
============

The tile's whole sign-off run 1 (layout fa034d9) and the top's run 3 (layout
856ee70), recorded in Sign-off runs, sections 2 and 4, fail one rule of the
deck beyond what stock blocks break: M4.S.2, the 40 nm end-to-end spacing of
M4.
This record reads the markers of those two runs against the GDS that each run
checked. No layout was changed and no sign-off run was made.

The drc items of the two runs read as follows.

::

    tile  fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm'
          at (71.21, 140.17) in ste_tile, (71.24, 140.17) in ste_tile,
          (71.21, 141.32) in ste_tile and 15 more; stock blocks have none
          note: the deck ran on 52 of the die's 256 windows
    top   fail rule/M4.S.2: 772 of 'Min. horizontal spacing between M4 : 40nm'
          at (530.32, 175.93) in ste_trk, (530.34, 175.93) in ste_trk,
          (530.32, 174.78) in ste_trk and 769 more; stock blocks have none
          note: the deck ran on 594 of the die's 2967 windows

The deck writes the two facing edges of each short gap as two markers, so the
tile's 18 markers are 9 gaps. The first gap in the tile's marker list is this
pair of edges.

::

    M4.S.2 71.212 140.16 71.212 140.184
    M4.S.2 71.236 140.16 71.236 140.184

2. Shapes found
===============

For every marker, the M4 shapes of the flattened GDS (drawn and pin
datatypes, which the run merges) whose boundary holds the marker's edge were
listed with the cell that draws them, in a one-off reading with KLayout's
Python module. The table gives the result by class, as
gaps, with the markers in parentheses.

=====================================================  ===========  ===========
Shapes on the two sides of the gap                     Tile run 1   Top run 3
=====================================================  ===========  ===========
fakeram_256x64 signal pin and its own supply bar       9 (18)       179 (358)
fakeram_256x128 signal pin and its own supply bar      0            207 (414)
Router wire that narrows a pin gap                     0            0
Via enclosure                                          0            0
Grid strap                                             0            0
Fill or a cell of the kit                              0            0
Total                                                  9 (18)       386 (772)
=====================================================  ===========  ===========

Every marked pin also carries the router's M4 wire, which starts exactly at
the pin's inner edge and runs out from the macro. The merged metal of pin and
wire therefore ends where the pin alone ends, and the gap is the one that the
LEF draws. In the tile the 9 gaps lie at one bank (``g_bank[6]``, placed FN),
at ``wd_in[15]`` to ``wd_in[47]``. In the top the 414 markers lie at all four
position tables and the 358 at 25 of the 64 banks inside the tiles.

3. Diagnosis
============

The GDS merge draws each kit SRAM as its LEF pins, supply bars included, on
the M4 pin datatype, which the sign-off run checks as metal. The LEFs place
some signal pins in the M4 row of a supply bar of the same macro, 24 nm short
of it. The table gives one such pair from each LEF, in the macro's own
coordinates (um).

===============  =========  =========================  ==============================  =====
Macro            Pin        Pin shape                  Supply bar                      Gap
===============  =========  =========================  ==============================  =====
fakeram_256x64   wd_in[15]  0.000 23.424 0.024 23.448  VDD 0.048 23.424 16.672 23.520  24 nm
fakeram_256x128  wd_in[0]   0.000 39.216 0.024 39.240  VSS 0.048 39.168 16.672 39.264  24 nm
fakeram7_64x256  rd_out[0]  0.000 0.048 0.036 0.072    VSS 0.096 0.000 33.154 0.096    60 nm
===============  =========  =========================  ==============================  =====

The signal pins stand at a pitch of 0.288 um and the bars at 0.384 um, so
every fourth pin shares a row with a bar. That gives 35 gaps under 40 nm in
each fakeram_256x64 (16 of rd_out, 16 of wd_in, two of addr_in and we_in) and 67
in each fakeram_256x128. The fakeram7_64x256 keeps 60 nm everywhere and has
none. Over the whole die the tile holds 280 such gaps, and the top 268 at the
tables and 2,240 at the banks in the tiles. A run sees only the windows that
it draws, and the draw follows the wiring, so the top's count moved from 804
in run 2 to 772 in run 3.

Since the pin alone stands 24 nm from the bar, no pin access, wire or grid
change in this design can remove the markers, and every block that places
these macros carries them. No fix was made, so this record has no
before-and-after table. Both rows in ``signoff/pending`` now start with
``tool:``, and an own check stands in for the rule at these pins.

4. Own check
============

``make drc-pins-ste_tile`` and ``make drc-pins-ste_trk`` run
``scripts/sram_pin_gaps.py``. It reads the run's report and marker list and
the GDS that the run read, whose checksum must equal the one in the report,
and takes each kit SRAM's placements from that GDS and its pins from the LEF.
It passes only if every M4.S.2 marker lies on a facing edge of a pin-to-own-bar
gap under 40 nm, and if the report's count equals the list's. It runs no rule
itself. On the two runs above it gave the lines below, in 2 s for the tile and
10 s for the top.

::

    18 M4.S.2 markers in .../run1-tile, 18 in 9 pin-to-own-bar gaps (fakeram_256x64 18)
    gaps under 40 nm in the die of ste_tile: fakeram_256x64 280 on 8 copies
    DRC PINS PASS ste_tile: every M4.S.2 marker lies between a kit SRAM pin and its own supply bar
    772 M4.S.2 markers in .../run3-top, 772 in 386 pin-to-own-bar gaps (fakeram_256x128 414, fakeram_256x64 358)
    gaps under 40 nm in the die of ste_trk: fakeram_256x128 268 on 4 copies, fakeram_256x64 2240 on 64 copies
    DRC PINS PASS ste_trk: every M4.S.2 marker lies between a kit SRAM pin and its own supply bar

The check was seen to fail on copies of the tile run's folder, each spoiled in
one way. The table lists the inputs and what the check printed.

=====================================  ======================================================
Input                                  Result
=====================================  ======================================================
One marker moved 0.1 um in x           FAIL, 1 of 18 markers outside the pin gaps, at
                                       71.312 140.16 71.312 140.184
A marker line cut to three numbers     FAIL, unparsed line 5 of violations.txt
One M4.S.2 line removed                FAIL, the report counts 18 markers, its list 17
No report.json                         FAIL, no report
The top's GDS given for the tile's     FAIL, not the GDS that the run read
No sign-off run in the build folder    FAIL, no report
=====================================  ======================================================

5. Not checked
==============

- The deck ran on a sample of windows, so markers elsewhere in the die were
  never drawn. The gaps there are counted from the LEF, not seen by the deck.
- The check was run on the recorded runs' folders. No new drc run was made,
  neither on the committed tile flow nor on the top.
- The class count of section 2 came from that one-off reading, which is not
  kept as a script. The own check holds the markers to the LEF gaps only.
- The kit ships no layout of these SRAMs. Whether a real macro keeps 40 nm at
  these pins is unknown.
