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
| 1.5 | `v1.5` | change 5: a derivative of release 1.3's function in which every SRAM is a fakeram7_64x256 | `ste_tile_w256`, `ste_trk_w256` |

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

The next table gives the specification's targets against the closing run of
release 1.4 (`RECORD=1 make signoff` from a clean clone of commit b08f448,
[runs/signoff.rst](runs/signoff.rst), section 10; the grade's record is
[runs/grade_1100.rst](runs/grade_1100.rst)).

| Target | Specification | 1.0 GHz (`ste_trk_metal`, tile `ste_tile_spare`) | 1.1 GHz (`ste_trk_1100`, tile `ste_tile_1100`) |
|---|---|---|---|
| Setup at SS, every mode | met at the grade's period | +87.5 ps (tile +59.9 ps) | +5.5 ps (tile +63.6 ps) |
| Hold at FF, every mode | met | +6.6 ps (tile +6.0 ps) | +10.1 ps (tile +5.4 ps) |
| Flat timing, 8 tiles, SS and FF | met | +70.6 ps, +5.8 ps | +56.1 ps, +6.2 ps |
| Cycles per node, load included | at most 6,500 | 6,342 (tile bench 6,356) | 6,342 (tile bench 6,356) |
| Power, workload window | block 602 mW, grade tile 68.6 mW | 482.4 mW (tile 55.0 mW) | 531.2 mW (tile 60.6 mW) |
| Windows | 1.0 GHz 5,608 / 2,296 ns; 1.1 GHz 5,098 / 2,088 ns | 5,608 ns, 2,296 ns | 5,098 ns, 2,087 ns |
| Static IR drop, per rail | at most 1.9% (tile 0.5%) | VDD 1.604%, VSS 1.478%, VDD_TRK 0.969% (tile 0.430%) | VDD 1.76%, VSS 1.62%, VDD_TRK 1.07% (tile 0.183%) |
| SLVT share | at most 25% | 10.5% (tile 2.5%) | 9.7% (tile 1.7%) |
| Spare reach | tile 29 um, block 46 um | 16.5 um, 33.6 um | 17.0 um, 32.8 um |
| Mutants, all and control | 85% and 70% | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Pins, pin order, outline | those of release 1.3 | kept | kept (frozen check passes) |
| DRC beyond the kit SRAM pin gaps | none | none (block 772, tile 24) | none (block 772, tile 18) |
| CI | about 20 minutes | 29 steps passed in 13 min 37 s, alone, clean clone of b08f448, empty HOME | |

## Sign-off

`make signoff` builds every level of every release to GDS and hand-off views,
compares each earlier level's final DEF and netlist with
`signoff/level_checksums.txt`, and runs the whole sign-off and the project's
own checks of the four levels that a chip can take today: `ste_tile_spare`
and `ste_trk_metal` (1.0 GHz), and `ste_tile_1100` and `ste_trk_1100`
(1.1 GHz). The six earlier levels (`ste_tile`, `ste_trk`, `ste_trk_eco`,
`ste_tile_lp`, `ste_trk_lp`, `ste_trk_spare`) keep their whole sign-off in
`make signoff-earlier`; their last whole runs are those of release 1.3
(tag `v1.3`, [runs/signoff.rst](runs/signoff.rst), section 9). Seeded DRC
repeats run in `make signoff-seeds`.

The design is **not signed off**. All four levels read SIGNOFF OPEN with 27
checks passed each: rule M4.S.2 at the kit SRAMs' own pin gaps, which the
command's deck does not allow for (`tool:` rows in `signoff/pending`; `make
drc-pins-LEVEL` stands in and passes), and at the blocks the level check,
since a tile's report is open. Every own check passed.

## Open items

- M4.S.2 at the kit SRAM pins, every level (`tool:`, tried again with sign-off 1.6d); see [runs/drc_sram_pins.rst](runs/drc_sram_pins.rst).
- The 1.1 GHz block's worst setup path is +5.5 ps, the core reset's assertion into the AXI handshake outputs ([runs/grade_1100.rst](runs/grade_1100.rst), section 3).
- No seeded DRC run of the grade levels; the IR run from the grade tile's first placement was made on its routed layout instead.
- `ste_trk_lp` frozen check (`tool:`) and the low-power tile's view check (1,037 faults) stand from release 1.3; the six earlier levels were last signed off whole at release 1.3.
- Change 2's power saving rests on the kit's SRAM model; spares have never been used by a fix of the tile; the metal-only patch finder rests on random simulation.
- Three surviving tile mutants of the block bench; thin hold (+5.4 to +6.6 ps); review case E5; the change 2 tile equivalence proof; top cell growth; the core reset crossing of scheme other.

## Use

The test command is

    make ci

It checks the reference model, the patched trees and the recorded checksums
of the 1.0 GHz levels' sources, then runs in three lanes within 15 threads:
the lock, design, bench, mutant and coverage checks of the 1.1 GHz grade, the
grade tile's flow through global placement with equivalence and the
floorplan and scan check, and the early sign-off of every level. `make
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
| `constraints/` | constraints of both levels by mode, for each grade |
| `flow/` | layout scripts by level and stage, hand-off views, make settings |
| `eco/` | patches of changes 1 to 3 to the RTL, model, vectors and testbench |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits, checksum lists, open items |
| `runs/` | run records and sign-off runs |
