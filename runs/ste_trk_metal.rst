.. ============================================================================
.. ste_trk_metal.rst : change 3 as a metal-only ECO of the spare block
.. ============================================================================

==========================
Change 3 as a metal change
==========================

1. Patch
========

Change 3 (interface description, section 8.5, Status) lets ``read_error``
and ``write_error`` hold from one accepted seed load to the next. The dispatcher's
patched RTL was synthesized (``make synth-ste_trk_metal``), and the patch
finder of change 1 (``scripts/eco_patch.py``) compared it with the routed
netlist of the spare block, ``ste_trk_spare``.

At the 16,384 patterns of change 1 the finder found no changed point and
passed with an empty patch, because the two flags differ from release 1.2's
only at an accepted start with a flag or an error set. At 65,536 patterns its
own second simulation found both points unrebuilt and failed. At 131,072
(``METAL_PATTERNS``) it found both points on the first seed and no difference
on the second. The spare mapping now stops on a patch that rebuilds no point.
Release 1.2's block already holds ``eco_net_*`` nets from change 1, on which
the finder's new names collided until it was given the prefix ``patch``. Its
report reads::

    changed points: 2
      u_dispatcher.read_error/D
      u_dispatcher.write_error/D
    routed nets taken, each proved over its support: 5
    cells added: 2
    cells removed: 374
    ECO PATCH PASS

The two added cells are OA21x2 gates, one per flag. Of the 374 removed cells,
372 are the spare cells and tie cells, whose outputs are open, and two are
the OA211x2 gates of the old clear terms.

2. Mapping
==========

The spare mapping (``scripts/spare_map.py``, ``make patch-ste_trk_metal``)
rebuilt each OA21 as an OAI21 and an inverter of the clusters' kinds, on the
nearest free spares. The used spares are given in the next table.

=================  ===================  ==================  ===============  ==================================
Instance           Master               Origin (um)         Drives           Gate of the patch
=================  ===================  ==================  ===============  ==================================
spare_c08_oai21_0  OAI21x1_ASAP7_75t_R  (346.464, 191.700)  metal_net_1      read_error's OA21, first stage
spare_c08_inv_1    INVx2_ASAP7_75t_R    (346.194, 191.430)  metal_net_3      read_error's OA21, to its D pin
spare_c18_oai21_0  OAI21x1_ASAP7_75t_R  (338.094, 231.120)  metal_net_2      write_error's OA21, first stage
spare_c18_inv_0    INVx1_ASAP7_75t_R    (338.850, 231.120)  metal_net_4      write_error's OA21, to its D pin
=================  ===================  ==================  ===============  ==================================

The two OA211x2 gates left without function, ``u_dispatcher._10743_`` and
``u_dispatcher._10744_``, keep their places with every input on the low tie
net of clusters 08 and 18, and their outputs open. The mapping simulated the
mapped netlist against the patched synthesis on 131,072 new patterns and
found every point equal. ``build/ste_trk_metal/spares_used.txt`` and
``spares_freed.txt`` list these six instances for the reach check, which
passes (``make reach-ste_trk_metal``, farthest register 33.6 um from a
free spare).

3. Layout
=========

The patch stage (``flow/metal/1_patch.tcl``) read the spare block's final
database and applied 22 connections and 2 open pins. The spare stage leaves
its cells and tie nets dont_touch, which refused the first connection, so the
stage lifts the hold from the patch's own instances and nets while it works.
The stage compares every instance's master, origin, orientation and status
with the start before any wire is destroyed. The final stage
(``flow/metal/2_final.tcl``) places no fill, unlike the top's own final
stage, and holds the instance list to the start's again. The stages'
figures are given in the next table.

==============================================  =================
Item                                            Value
==============================================  =================
Instances at the start and at the end           215,421 and 215,421
Fill cells, kept in place                       178,784
Nets whose pins changed, routed again           17
Nets emptied and removed                        2
Router violations after detailed routing        0
Nets rerouted (sign-off, nets_rerouted)         32
Run time, finder and mapping                    1 min 45 s
Run time, patch and final stages                1 min 20 s
==============================================  =================

``make spare-map-refusal`` adds a copied register to the finder's patch, and
passes because the mapping stops on it (``SPARE MAP FAIL: patch_register is
a register (DFFHQNx1_ASAP7_75t_R), and no spare offers one``). ``make
metal-stage-refusal`` hands the finder's own patch to the layout stage, which
stops before any change (``Error: the patch lists 2 cells_added``).

4. Timing and sign-off
======================

The worst slack at the two rebuilt register inputs, from ``make
changed-paths-ste_trk_metal``, is +320.3 ps of setup at SS and +50.4 ps of
hold at FF on the spare block, and +455.4 ps and +59.0 ps on the metal level,
in every mode, since the 1 ns crossing limit from the ring's configuration
registers binds these paths in all three. ``make spares-ste_trk_metal``
gives +456.5 ps and +71.2 ps through the read_error spares and +455.4 ps and
+59.0 ps through the write_error spares.

``signoff run signoff/ste_trk_metal.toml --only frozen,equiv,slack,electrical
-j 4`` at commit 6ed9bc0 took 5 min 44 s and passed its four checks: frozen 7
of 7 (cells_added, cells_removed, cells_resized and cells_moved 0), equiv 6 of
6, electrical 19 of 19 and slack 66 of 66. The block's worst slacks against
the spare block's run of the same checks are given in the next table.

=======  ==================  ==================  =================  =================
Mode     Setup SS, spare     Setup SS, metal     Hold FF, spare     Hold FF, metal
=======  ==================  ==================  =================  =================
func     +87.4 ps            +87.5 ps            +6.6 ps            +6.6 ps
trk_off  +87.4 ps            +87.5 ps            +6.6 ps            +6.6 ps
shift    +240.3 ps           +240.4 ps           +6.6 ps            +6.6 ps
=======  ==================  ==================  =================  =================

5. Not checked here
===================

The whole sign-off run of the level, with its DRC, LVS, antenna, IR drop,
bench and gate simulation, was not run with these checks. The own checks of
release 1.2 on this level (scan, four-state, clamps, power intent, flat
timing) were not run here either.
