.. ============================================================================
.. change2_views.rst : low-power tile views against release 1.0's tile
.. ============================================================================

===========================================
Views of the low-power tile before binding
===========================================

1. Check
========

The block of change 2 keeps release 1.1's top, whose tile clock gates and
hold repair were closed on release 1.0's tile. The low-power tile's views may
therefore be bound only if they move no port register's clock in the
direction that costs the top hold at FF, stay within 10 ps of release 1.0's
tile at SS, and keep the load on the top's tile clock gate within 1 fF.
``make view-check-ste_tile_lp`` checks this before the views are bound. It
times each routed tile (10_final.odb with final.spef, propagated clocks, the
func mode's constraints as the views are written) in one session per corner
and lists the early and late clock arrival of every register that a port
reaches or drives through logic without another flop. Registers are matched
by name. The first and last register of a scan chain, which placement
chooses, are held to release 1.0's registers of the same scan port. At FF the
rule holds for both the early and the late arrival. Every capacitance figure
of clk_core and clk_ring in the slow, typical and fast Liberty views is
compared as well. The check runs as follows::

    make view-check-ste_tile THREADS=2       # release 1.0's tile against itself
    make view-check-ste_tile_lp THREADS=2    # the low-power tile

Both ran at commit b2728fb. The low-power tile is main's routed build with the
tile settings of e92f94d (10_final.odb sha1 98c5b7d). Release 1.0's tile is
that of the clean build of release 1.1 at b74bbe2, whose database, SPEF and
views it matches byte for byte. Each report stands in
build/checks/view_check/LEVEL.rpt.

2. Release 1.0's tile against itself
=====================================

Release 1.0's tile against itself passes with every difference at 0.00 ps
and 0.000 fF. At each corner 629 input-port registers and 107 output-port
registers are found. The input port ring_update reaches no register in
either tile, since the tile leaves it unconnected, scan_en and scan_mode are
held at 0 in the func mode, and res_entry[48] is tied low.

3. Low-power tile
=================

The low-power tile fails with 1,037 faults. Its clock tree, built anew by the
tile's flow with the new gates in it, reaches most port registers later than
release 1.0's tree.
The worst difference of each class (new less release 1.0, in ps) is listed
below with the number of registers that break the rule.

======  ======  =========  ===========  ==========  ======================================  =====  =======
Corner  Side    Registers  Early worst  Late worst  Register (port)                         Rule   Failing
======  ======  =========  ===========  ==========  ======================================  =====  =======
FF      input   629        +11.47       +12.50      nodes_done_gray[9] (res_ready)          <= 0   572
FF      output  107        -2.12        -2.97       entry_high[8] (res_entry[57])           >= 0   9
SS      input   629        +26.98       +28.40      u_loader.beat_data[134] (rd_data[134])  +-10   417
SS      output  107        +23.02       +23.95      u_loader.beat_data[136] (scan_out[9])   +-10   38
======  ======  =========  ===========  ==========  ======================================  =====  =======

The median late difference at FF is +4.56 ps at the input-port registers and
+2.41 ps at the output-port registers, and at SS +11.18 ps and +8.48 ps. A later clock at an
input-port register takes the same time off the top's hold into the tile,
whose worst in release 1.1 is +6.6 ps at FF (Sign-off runs, section 7).
Later clocks at the output-port registers help that hold but are over the
window at SS.

These lines are taken from the report (release 1.0's early and late arrival,
the low-power tile's, and the differences)::

    input  nodes_done_gray[9]                           register      89.04    105.43    100.51    117.93  +11.47  +12.50  FAIL
    output entry_high[8]                                register      94.36    111.60     92.24    108.63   -2.12   -2.97  FAIL
    FAIL fast view: clk_ring fall_capacitance_range low 7.079 fF against 6.071 fF
    VIEW CHECK FAIL: 1037 faults

The clock pin capacitance of the views is listed below in fF, with the
largest difference of any of the pin's figures (rise, fall and their ranges).

=======  ========  ===========  =========  ======  =======
View     Pin       Release 1.0  Low-power  Diff    Largest
=======  ========  ===========  =========  ======  =======
slow     clk_core  10.409       10.451     +0.042  +0.426
slow     clk_ring  6.315        7.251      +0.936  +0.982
typical  clk_core  10.741       10.698     -0.042  +0.358
typical  clk_ring  6.481        7.415      +0.935  +0.993
fast     clk_core  11.252       11.085     -0.167  +0.263
fast     clk_ring  6.736        7.673      +0.936  +1.008
=======  ========  ===========  =========  ======  =======

clk_core stays within 0.5 fF. clk_ring is 0.94 fF higher in every view, and
the lower end of its fall range in the fast view is 1.008 fF higher, which
is over the limit. The tile must not be bound with these views.

4. Seen to fail
===============

The comparison was fed release 1.0's arrivals against a copy in which the
fast corner's input-port register u_loader.beat_data[3] was made 2 ps later
(early 98.12 to 100.12 ps, late 116.59 to 118.59 ps)::

    python3 scripts/view_check.py --reference-arrivals build/checks/view_check/ste_tile \
      --new-arrivals build/checks/view_check/demo/late_input \
      --reference-views build/ste_tile/views --new-views build/ste_tile/views --cell ste_tile

    FAIL fast: input register u_loader.beat_data[3] early 100.12 late 118.59 ps against register 98.12 / 116.59 ps
    VIEW CHECK FAIL: 1 fault

Release 1.0's views against a copy whose fast view had clk_core's
capacitance raised from 11.2519 to 13.2519 fF gave this::

    FAIL fast view: clk_core capacitance 13.252 fF against 11.252 fF
    VIEW CHECK FAIL: 1 fault

A copy of the arrivals with one line of text put in failed with ``unparsed
line: clock arrival not read``, a folder without arrivals with ``missing
arrivals``, and make with the low-power tile's final.spef moved away with
``missing input build/ste_tile_lp/final.spef``.

5. Not checked
==============

Only the func mode is timed, the mode in which the views are written, and
the clock ports have the views' ideal input slew rather than the top's gate.
The arrivals rest on typical-only SRAM views, which change no clock path.
This check does not time the block: the top's hold with the new views is
left to the block's own timing, which this run did not make.
