# ifakara-ste tracking domain

The tracking domain `ste_trk` of the ifakara-ste 4D echocardiography processor
follows up to 1,024 myocardial mesh nodes from volume to volume by speckle
tracking. Eight hardened tracking tiles (`ste_tile`) on the switched rail
VDD_TRK each match one node's 16 x 16 x 8 kernel against its 32 x 32 x 16
search region with a 64-lane sum-of-absolute-differences array, search a
coarse 7 x 7 x 3 grid and a 3 x 3 x 3 refinement, and fit each axis to 1/32
voxel. The always-on top holds the dispatcher, the position tables, a 256-bit
AXI4 manager, the register ring, the power sequencer, the tile clamps and the
two-stage beam-bus pipeline. The block is built in ASAP7 for 1.0 GHz.

![Routed top](doc/pictures/ste_trk.png)

The picture shows the routed top: eight tiles in two rows of four, the south
row mirrored, with the spine between them, the AXI wires coming down over
tiles 1 and 2 and the position tables at the channels.

## Release 1.0

Release 1.0 of the tracking domain holds the design, the layout scripts and
the hand-off views built from commit 0dff7e5, at which the closing run of
`make signoff` was made, and is tagged `v1.0`. The commits after 0dff7e5 fix
two of the project's own check scripts (766a845, b9b7465), which changes no
layout, netlist or sign-off input, and add the documents of that run. The
RTL is frozen at commit fa690c7 (specification, section 12).

The design is **not signed off**. Both levels read SIGNOFF OPEN in that run,
each on one pending item alone: M4 spacing (rule M4.S.2) at the kit SRAMs'
own pins, which the sign-off command does not leave out of its stock set
(`signoff/pending`). Every other check of both levels passes, in the func,
trk_off and shift modes.

## Targets and results

Every figure below comes from one run of `make signoff` from a clean
checkout of commit 0dff7e5, with an empty build folder and 8 threads
([runs/signoff.rst](runs/signoff.rst), section 6), unless the row
names another run. Figures on SRAM paths, power and IR drop are estimates,
since the kit's SRAM views are typical only and the macro power is the
specification's estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | OPEN at both, on M4.S.2 at the kit SRAM pins alone | closing run |
| Cycles per node, load included | at most 6,500 | 6,346 (top bench), 6,356 (tile bench) | closing run, bench |
| Cells at synthesis | about 222,000 | 196,599 (8 x 22,374 + 17,607) | closing run |
| Top cells, routed | about 19,000 planned | 30,479 placed, 1.73 x synthesis, by cause in the cell growth record | closing run |
| Tile outline, utilization | near square, 53% | 159.84 x 159.84 um (25,549 um2, goal at most 25,549), 53.7% | closing run |
| Die outline | 1.6:1 to 1.9:1, frozen | 684.72 x 422.01 um (288,959 um2, goal at most 288,960), 1.62:1 | closing run |
| Channels | at most 12 um | 11.66 um | floorplan stage |
| Setup at SS, every mode | met at 1.0 GHz | tile +61.3 ps, top +91.4 ps | closing run |
| Hold at SS and FF, every mode | met | tile +5.8 ps, top +6.6 ps | closing run |
| Flat timing, top with 8 tiles | met at SS and FF, every mode | setup +47.9 ps, hold +6.5 ps | closing run, `make timing-flat` |
| Views against flat timing at the ports | | tile -0.4 ps, block -3.5 ps | closing run, `make view-ports` |
| Clock skew | | tile 20.5 ps, top 27.0 ps | closing run |
| Power over the workload window | | tile 74.0 mW, top 634.9 mW (estimate) | closing run |
| Static IR drop, tile | at most 0.5% | 0.455% (VSS), 0.428% (VDD) | closing run |
| Static IR drop, top | at most 1.9% | VDD 1.604%, VSS 1.490%, VDD_TRK 1.305% | closing run |
| Sum of both levels at 1.25 x peak | at most 3% a rail | VDD 2.01%, VDD_TRK 2.17%, VSS 2.43% | specification, section 8.4 |
| SLVT share | at most 25% per level | tile 2.9%, top 10.6% of cells | closing run, `make level-report` |
| Scan chains | at most 800 flops | tile 12 chains up to 573, top 104 up to 636 | closing run, `make scan-ste_tile scan-ste_trk` |
| Mutants, all and control | 85% and 70% | tile 26 of 30 and 17 of 20, top 26 of 30 and 19 of 20 | closing run |
| Coverage | lines and branches | tile 100% and 100%, top 99.4% and 99.3% | closing run |
| Clamp simulation | no unknown top flop or output | passes on the final top netlist | closing run, `make clamp-ste_trk` |
| Power intent against netlist | every tile output clamped | passes, 2 domains, 16 strategies | closing run, `make upf-ste_trk` |
| CI | about 20 minutes | 14 passed, 0 failed, 20 min 4 s | clean clone of 0dff7e5, 4 threads |

## Open items

- **M4.S.2 at the kit SRAM pins** (both levels, pending with `tool:`). The
  kit's fakeram_256x64 and fakeram_256x128 LEFs draw signal pins 24 nm from a
  supply bar of the same macro, against 40 nm, so every block that places
  them carries the markers: 18 in the tile's checked windows, 772 in the
  top's. No wire, via, strap or fill of this design lies in a gap. The
  project's own check `make drc-pins-ste_tile drc-pins-ste_trk` stands in
  and passes: every marker lies in such a gap and none elsewhere
  ([runs/drc_sram_pins.rst](runs/drc_sram_pins.rst)).
- **Top cell growth**: 30,479 placed cells against 17,607 at synthesis
  (1.73 times, aim 1.5). Planned repeaters on the 640 um beam bus and the
  nets to every tile (5,011) and the repair of long spine and table nets
  (2,978) account for most of it; planning the latter by script was not done
  ([runs/ste_trk_growth.rst](runs/ste_trk_growth.rst)).
- **Workload windows below the peak workload**: the banks read in 31.72% of
  the tile window's cycles and the AXI reads run at 0.31 beats per cycle over
  the top window. The macros are counted at every cycle, so the drop figures
  stay estimates of the peak (specification, section 8.3).
- **Verification**: 11 surviving mutants change nothing at the ports; each is
  argued, and five have a bench check that their condition never occurs.
  Several meeting cases (two first requests in one cycle, commands in one
  update, a read and a write of one address) are reached by no run
  ([runs/verification_closure.rst](runs/verification_closure.rst)).
- **Thin hold**: the top's hold at FF is +6.6 ps and the tile's +5.8 ps. The
  block's views read setup at the AXI and ring inputs up to 3.5 ps short of
  flat timing, and the integration notes ask for 5 ps of margin there.
- The core reset's asynchronous assertion is a crossing of scheme other,
  which the sign-off command does not verify.
- In the closing run two own steps failed on faults of their scripts (a
  relative path in the equivalence job, a short search depth in the scan
  trace); both were fixed and rerun on the same build, not in a new clean run
  ([runs/signoff.rst](runs/signoff.rst), section 6).

## Use

The test command is

    make ci

It runs the reference model's self-test, the lock, design, bench, mutant and
coverage checks of both levels, the patched tree of the ECO level
`ste_trk_eco` with the lock, design, bench, mutant and coverage checks of
its configuration, the tile flow through global placement with its equivalence
and floorplan checks, the four-state reset checks, the tile's
scan shift, the tile's views, the top's synthesis and floorplan, and the early
sign-off of every level (the ECO level on its synthesized netlist). In a clean clone with 4 threads and an empty HOME it took 20 minutes 4 seconds at commit 0dff7e5 (14 passed, 0 failed).

`make signoff` takes the tile, the frozen top and the ECO level `ste_trk_eco`
to GDS and their hand-off views, runs the whole sign-off of each level, four
more DRC runs of the ECO level with other seeds, and the project's own checks
(scan shift, four-state resets, clamps, power intent, flat timing, the views
against flat timing, level reports, bank read rates and the SRAM pin markers).
The checks read each level's final netlist, except for the bank read rates,
which come from the RTL's workload run, and the four-state reset check, which
runs on the RTL (the patched RTL at the ECO level) and once more on the final
netlists of the top and the ECO level, with the routed tile in every copy. It runs outside CI, and `RECORD=1` records the runs' figures. `make
handoff-ste_tile handoff-ste_trk handoff-ste_trk_eco` builds the views alone:

| View | Files in `build/LEVEL/views/` | Make target |
|---|---|---|
| GDS | `LEVEL.gds` | `gds-LEVEL` |
| LEF | `LEVEL.lef` | `views-LEVEL` |
| Liberty | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | `views-LEVEL` |
| Netlist | `LEVEL.v` | `route-LEVEL` |
| SPEF | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | `route-LEVEL` |
| SDC | `LEVEL_func.sdc`, `LEVEL_shift.sdc`, `LEVEL_trk_off.sdc` (not the tile) | `handoff-LEVEL` |
| UPF | `LEVEL.upf` | `handoff-LEVEL` |

The ECO level's files in `build/ste_trk_eco/views/` carry the name of the
block that they stand for, `ste_trk`, like its LEF and Liberty views.

The build folder `build/` may be a link to a cache folder. The equivalence
steps resolve it themselves (`tools/README.rst`), and `make
equivalence-ste_trk_eco` proves the ECO level's final netlist equal to the
patched RTL while working; the sign-off run's own equivalence is the one that
counts.

The project needs these tools:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- synthesis, place and route, simulation and equivalence tools, named with
  their versions and the steps they run in `tools/README.rst`;
- OpenROAD and KLayout for pictures, checks and the GDS merge, Yosys, Python 3
  with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | RTL of the tile, the top, the wrappers and the macro models |
| `upf/` | power intent of the tile and of the block |
| `model/`, `tests/cases/` | reference model, vector generator and generated vectors |
| `tb/` | testbenches of both levels and of the project's own checks |
| `constraints/` | constraints of both levels by mode |
| `flow/` | layout scripts by level and stage, hand-off views, make settings |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run tables, run records and sign-off runs |
