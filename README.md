# ifakara-ste tracking domain

The tracking domain `ste_trk` of the ifakara-ste 4D echocardiography processor
follows up to 1,024 myocardial mesh nodes from volume to volume by speckle
tracking. Eight hardened tracking tiles (`ste_tile`) on the switched rail
VDD_TRK each match one node's 16 x 16 x 8 kernel against its 32 x 32 x 16
search region with a 64-lane sum-of-absolute-differences array, and fit each
axis to 1/32 voxel. The always-on top holds the dispatcher, the position
tables, a 256-bit AXI4 manager, the register ring, the power sequencer, the
tile clamps and the beam-bus pipeline. The block is built in ASAP7 in two
speed grades with the statement's memories, 1.0 GHz and 1.1 GHz, which a
chip takes in the same place (integration notes, section 14), and as a
derivative on the kit's 64x256 SRAM, which takes a slot of its own
(integration notes, section 15).

![Routed block of the derivative on the 64x256 SRAM](doc/pictures/ste_trk_w256.png)

The picture shows the routed derivative block (`ste_trk_w256`): eight tiles
in two rows, and the spine between them with two pairs of position tables on
each of two channels and the spare cell clusters marked.

## Releases

| Release | Tag | Change | Levels |
|---|---|---|---|
| 1.0 | `v1.0` | first release, 1.0 GHz | `ste_tile`, `ste_trk` |
| 1.1 | `v1.1` | change 1: a node that reaches the volume edge is written as lost (ECO of the routed top) | `ste_trk_eco` |
| 1.2 | `v1.2` | change 2: clock gates on the tile's SRAMs | `ste_tile_lp`, `ste_trk_lp` |
| 1.3 | `v1.3` | change 3: spare cells, and a metal-only change of the error flags' clear rule | `ste_tile_spare`, `ste_trk_spare`, `ste_trk_metal` |
| 1.4 | `v1.4` | change 4: a 1.1 GHz grade of release 1.3's function, pin-compatible with it | `ste_tile_1100`, `ste_trk_1100` |
| 1.5 | `v1.5` | change 5: a derivative of release 1.3's function in which every SRAM is a fakeram7_64x256; at every block that a chip takes, power requests accepted while VDD_TRK stays on (metal-only at the 1.0 GHz block) and bumps on one 50 um lattice | `ste_tile_w256`, `ste_trk_w256`, and new layouts of `ste_trk_metal` and `ste_trk_1100` |

A chip takes the 1.0 GHz grade as `ste_tile_spare` with `ste_trk_metal`, or
the 1.1 GHz grade as `ste_tile_1100` with `ste_trk_1100` (specification,
section 16), or the derivative as `ste_tile_w256` with `ste_trk_w256`
(specification, section 17).

The derivative departs from the statement of work in its memories alone: 88
macros, all fakeram7_64x256, in place of 84 (eight 256x64 banks and two
64x256 kernel macros a tile, four 256x128 position tables), and 4,217 more
cells a tile at synthesis for the banks' holding registers and lane
multiplexers. Every level of releases 1.0 to 1.4 stays open on rule M4.S.2
at the signal pins of the kit's fakeram_256x64 and fakeram_256x128, which
fakeram7_64x256 does not draw. The levels with the statement's memories
(releases 1.3 and 1.4) stay the design of record; the derivative is offered
beside them, on a new outline of 857.52 x 508.41 um.

## Targets and results

The next table gives the specification's targets against the last closing
runs. The 1.0 GHz and 1.1 GHz columns come from the closing run of release
1.4 (`RECORD=1 make signoff` from a clean clone of commit b08f448,
[runs/signoff.rst](runs/signoff.rst), section 10); their layouts are
rebuilt byte for byte and compared with the checksum list. The derivative's
column comes from the closing run from commit 61a8771 (section 11 of the
sign-off runs, and [runs/w256.rst](runs/w256.rst)).

| Target | Specification | 1.0 GHz (`ste_trk_metal`, tile `ste_tile_spare`) | 1.1 GHz (`ste_trk_1100`, tile `ste_tile_1100`) | Derivative (`ste_trk_w256`, tile `ste_tile_w256`) |
|---|---|---|---|---|
| Setup at SS, every mode | met at the grade's period | +87.5 ps (tile +59.9 ps) | +5.5 ps (tile +63.6 ps) | +1.0 ps (tile +93.3 ps) |
| Hold at FF, every mode | met | +6.6 ps (tile +6.0 ps) | +10.1 ps (tile +5.4 ps) | +3.1 ps (tile +9.4 ps) |
| Slew at port buffers | at most 320 ps | met | met | **12 AXI read data inputs over, worst 588 ps** (tile met) |
| Cycles per node, load included | at most 6,500 | 6,342 (tile bench 6,356) | 6,342 (tile bench 6,356) | tile bench 6,356 |
| Power, workload window | block 602 mW; derivative tile 69.9 mW | 482.4 mW (tile 55.0 mW) | 531.2 mW (tile 60.6 mW) | 583.9 mW (tile 67.4 mW) |
| Static IR drop, per rail | at most 1.9% (tile 0.5%) | VDD 1.604%, VSS 1.478%, VDD_TRK 0.969% (tile 0.430%) | VDD 1.76%, VSS 1.62%, VDD_TRK 1.07% (tile 0.183%) | 1.187% worst rail (tile 0.208%) |
| Mutants, all and control | 85% and 70% | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 90%, 95% (tile 90%, 90%) |
| DRC beyond the kit SRAM pin gaps | none | none (block 772, tile 24 in pin gaps) | none (block 772, tile 18 in pin gaps) | none, and no pin gap marker (tile none) |
| Outline | 1.6 to 1.9 : 1; derivative tile 42,000 um2, block 443,400 um2 | 684.72 x 422.01 um | the 1.0 GHz outline | 857.52 x 508.41 um (1.69 : 1), tile 203.04 um square |

## Sign-off

`make signoff` builds every level of every release to GDS and hand-off
views, compares each earlier level's final DEF and netlist with
`signoff/level_checksums.txt`, and runs the whole sign-off and the
project's own checks of `ste_tile_spare` and `ste_trk_metal` (1.0 GHz, the
statement's memories) and of `ste_tile_w256` and `ste_trk_w256` (the
derivative). The 1.1 GHz grade and the six earlier levels keep their whole
sign-off in `make signoff-earlier`; the grade's last whole runs are those of
release 1.4. Seeded DRC runs of the grade's and the derivative's levels are
in `make signoff-seeds`.

The design is **not signed off**, and release 1.5 is not tagged. The levels
with the statement's memories stay at their release 1.4 verdicts, SIGNOFF
OPEN on rule M4.S.2 at the kit SRAMs' own pin gaps (`tool:` rows). The
derivative tile `ste_tile_w256` reads **SIGNOFF PASS**, 27 checks passed,
with no DRC marker. The derivative block `ste_trk_w256` read SIGNOFF FAIL in
the closing run, 27 checks passed, with no DRC marker, on one check alone:
the slew limit at 12 AXI read data input wires that cross a north tile
(now pending rows in `signoff/pending`). Every earlier level rebuilt at
e9bce75 equals the checksum list. The closing run started at 61a8771 could not build
the 1.0 GHz block: a step added to the block's clock tree stage for the
derivative's table clock gates stopped on the earlier levels' tables, which
hang on the clock port's net (fixed at 663c7f5, section 11 of the sign-off
runs).

## Open items

- Release 1.5's closing run: no `make signoff` run has passed at one commit; at 61a8771 the 1.0 GHz block chain did not build (fixed at 663c7f5, every earlier level then equal to the checksum list), and the derivative block's own checks did not run after its sign-off failed ([runs/signoff.rst](runs/signoff.rst), section 11).
- `ste_trk_w256`: slew at 12 AXI read data input buffers over 320 ps (worst 588 ps), on wires that cross a north tile, which no buffer may break; setup +1.0 ps and hold +3.1 ps are thin.
- M4.S.2 at the kit SRAM pins, every level with the statement's memories (`tool:`); see [runs/drc_sram_pins.rst](runs/drc_sram_pins.rst).
- The derivative departs from the statement's memories (88 macros, 4,217 more cells a tile, against about 2,100 planned); the IR run from the first placement could not be made, since sign-off's IR check needs routed wires.
- The 1.1 GHz block's worst setup path is +5.5 ps; no seeded DRC run of the grade or derivative levels.
- `ste_trk_lp` frozen check (`tool:`) and the low-power tile's view check (1,037 faults) stand from release 1.3.
- Change 2's power saving rests on the kit's SRAM model; spares have never been used by a fix of the tile; the metal-only patch finder rests on random simulation.
- Three tile mutants that survive the block bench cannot be told apart at any tile port (written proofs in [runs/w256_bench.rst](runs/w256_bench.rst)); thin hold; the change 2 tile equivalence proof; top cell growth; the core reset crossing of scheme other.

## Use

The test command is

    make ci

It checks the reference model, the patched trees and the recorded checksums
of the earlier levels' sources, then runs in three lanes within 15 threads:
the lock, design, bench, mutant and coverage checks of the derivative's
tile and block, the derivative tile's flow through global placement with
equivalence and the floorplan and scan check, and the early sign-off of
every level. `make
signoff`, `make signoff-earlier` and `make signoff-seeds` run outside CI
(`scripts/signoff_steps.py --list` prints their steps), and `RECORD=1`
records their figures in `runs/signoff.csv`. Synthesis, layout stages and
views run at 6 threads whatever `THREADS` says, so that every level rebuilds
byte for byte. `make handoff-LEVEL` writes a level's GDS, LEF, Liberty of
each corner, netlist, parasitics, constraints by mode and power intent into
`build/LEVEL/views/`, named after the block it stands for (`ste_tile` or
`ste_trk`). The build folder `build/` may be a link to a cache folder.

The project needs these tools:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- synthesis, place and route, simulation and equivalence tools, named with
  their versions and the steps they run in [tools/README.rst](tools/README.rst);
- OpenROAD and KLayout for pictures, checks and the GDS merge, Yosys, Python 3
  with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `upf/` | RTL of the tile, the top and the macro models; power intent |
| `model/`, `tests/cases/`, `tb/` | reference model, vectors and testbenches |
| `constraints/` | constraints of both levels by mode, for each grade and the derivative |
| `flow/` | layout scripts by level and stage, hand-off views, make settings |
| `eco/` | patches of changes 1 to 3 and 5 to the RTL, model, vectors and testbench |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits, checksum lists, open items |
| `runs/` | run records and sign-off runs |
