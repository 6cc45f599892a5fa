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

![Routed low-power tile of release 1.2](doc/pictures/ste_tile_lp.png)

The picture shows the routed low-power tile of release 1.2: the six region
banks in two facing columns with two more on the north edge, the kernel SRAMs
beside the SAD array in the middle, and every signal pin on the south edge
that faces the spine. The block keeps release 1.1's layout
([doc/pictures/ste_trk_eco.png](doc/pictures/ste_trk_eco.png)).

## Release 1.2

Release 1.1 (tag `v1.1`) is release 1.0 with change 1, an ECO of the routed top that writes a node reaching the volume edge as lost and spaces offers 576 cycles apart (specification, section 13). Release 1.2 is release 1.1 with change 2 (specification, section 14). Each of
the tile's ten SRAMs gets its own clock gate, enabled by its chip enable, so
an SRAM is clocked only in a cycle in which it is read or written. Every port
of the tile behaves as in release 1.0, cycle for cycle, which a lockstep run
of both tiles' RTL checks. The new tile (level `ste_tile_lp`) is built by the
tile's own flow from a patched copy of the tree (`eco/lp/`), with the same
floorplan, pins and outline, and its abstract equals release 1.0's byte for
byte. The block (level `ste_trk_lp`) is release 1.1's routed block with the
new tile's views and GDS: no cell or wire of the block changes. Releases 1.0
and 1.1 still rebuild unchanged (levels `ste_tile`, `ste_trk`,
`ste_trk_eco`). Release 1.2 is tagged `v1.2`.

The saving comes from the kit's SRAM Liberty model, which draws 1.345 pJ on
every clock edge whether or not the chip enable is set; the specification's
macro estimates (33.0 mW a tile) are added whatever the SRAMs do and do not
move. The tile's power less those estimates falls from 41.04 mW to 21.99 mW,
and the block's power from 634.9 mW to 482.4 mW. These figures are
estimates, since they rest on that typical-only model, and a compiled SRAM
may save less. The tile's logic and clock power apart from the SRAMs stays
at about 12.4 mW ([runs/change2.rst](runs/change2.rst)).

The design is **not signed off**. The figures below come from one run of
`make signoff` (`RECORD=1 THREADS=8 LP_THREADS=7 ECO_DRC_SEEDS=""`) from a
clean clone of commit 3c0d74e with an empty build folder
([runs/signoff.rst](runs/signoff.rst), section 8), which took 143 minutes. That
run left out the block's synthesis, so three checks of `ste_trk_lp` (size,
equiv, gatesim) could not run; the script was mended (commit 33a8d60) and
the block's sign-off was run again alone on the same build after `make
synth-ste_trk_lp`, with an unchanged configuration. Its verdict is the one
given here. The tiles read SIGNOFF OPEN on the M4 spacing markers (rule
M4.S.2) at the kit SRAMs' own pins alone (`signoff/pending`, with `tool:`),
and the block levels are open with them and on their level checks.
`ste_trk_lp` is also open on `frozen`, since sign-off refuses a frozen start
that equals the final layout (`tool:`; `make frozen-ste_trk_lp` stands in).

| Level | Verdict | Open |
|---|---|---|
| `ste_tile` (1.0 tile) | SIGNOFF OPEN, 26 passed | drc (M4.S.2) |
| `ste_trk` (1.0 top) | SIGNOFF OPEN, 26 passed | drc, levels |
| `ste_trk_eco` (1.1) | SIGNOFF OPEN, 27 passed | drc, levels |
| `ste_tile_lp` (1.2 tile) | SIGNOFF OPEN, 27 passed | drc (M4.S.2) |
| `ste_trk_lp` (1.2 block) | SIGNOFF OPEN, 26 passed (run again alone, see above) | frozen (`tool:`), drc, levels |

## Targets and results

| Target | Specification | Release 1.1 (`ste_trk_eco`, tile `ste_tile`) | Release 1.2 (`ste_trk_lp`, tile `ste_tile_lp`) |
|---|---|---|---|
| Cycles per node, load included | at most 6,500 | 6,342; tile bench 6,356 | 6,342; tile bench 6,356 |
| Windows (change 2) | tile 5,608 ns, block 2,296 ns at most | 5,608 ns, 2,296 ns | 5,608 ns, 2,296 ns |
| Port behaviour against release 1.0's tile | every output, every cycle | | equal in all 10 tile bench runs (lockstep) |
| Power, workload window | block at most 602 mW | 634.9 mW (tile 74.04 mW) | 482.4 mW (tile 54.99 mW), estimate |
| Tile power less macro estimates | at most 36.9 mW | 41.04 mW | 21.99 mW (own check) |
| `logic_power_mw` as locked (power less `macro_power_mw`) | at most 36.9 mW | 12.41 mW | 12.49 mW; does not see the change |
| Setup at SS, every mode | met at 1.0 GHz | +87.4 ps (tile +61.3 ps) | +87.4 ps (tile +60.0 ps) |
| Hold at FF, every mode | met | +6.6 ps (tile +5.8 ps) | +6.6 ps (tile +6.0 ps) |
| Flat timing, 8 tiles, SS and FF | met | +29.3 ps, +6.5 ps | +29.3 ps, +6.5 ps |
| Tile views against release 1.0's tile | FF: inputs no later, outputs no earlier; SS within 10 ps; clock pins within 1 fF | | fails: FF +12.50 / -2.97 ps, SS +28.40 ps; clk_ring +0.94 fF |
| Static IR drop, per rail | at most 1.9% (tile 0.5%) | VDD 1.604%, VDD_TRK 1.305%, VSS 1.490% (tile 0.455%) | VDD 1.604%, VDD_TRK 0.969%, VSS 1.478% (tile 0.429%) |
| Mutants, all and control | 85% and 70% | 27 of 30, 19 of 20 (tile 26, 17) | 28 of 30, 19 of 20 (tile 27, 17) |
| Scan chains | at most 800 flops | 104 | 104 (tile 12, up to 573) |
| Clamps, power intent, four-state resets | pass | pass | pass, on the final netlist |
| DRC beyond the kit SRAM gaps | none | none (772 in gaps; seeds 922, 996, 638, 854) | none (block 772; tile 24, seeds 16, 32, 76, 0) |
| Frozen layout | kept | pins, order, outline, placement, tree kept | block DEF, netlist and SPEF equal to 1.1's |
| Die and tile outline | frozen | 684.72 x 422.01 um, tile 159.84 um | kept |
| CI | about 20 minutes | 30 min 49 s | 10 min 15 s (clean clone of 79b4baa, 29 passed) |

## Open items

- **M4.S.2 at the kit SRAM pins** (every level, pending with `tool:`, tried
  again with sign-off 1.6d on both new levels). The kit's SRAM LEFs draw
  signal pins 24 nm from a supply bar of the same macro, against 40 nm. No
  wire, via, strap or fill of this design lies in a gap, and `make
  drc-pins-LEVEL` stands in and passes
  ([runs/drc_sram_pins.rst](runs/drc_sram_pins.rst)).
- **Frozen check of the block** (pending with `tool:`): sign-off refuses a
  start equal to the final layout, and the refresh changes no cell or wire;
  `make frozen-ste_trk_lp` compares the final DEF, netlist and parasitics
  with release 1.1's and passes.
- **The locked tile power goal does not measure change 2.** `logic_power_mw`
  is `power_mw` less sign-off's `macro_power_mw`, which holds the SRAMs'
  Liberty power as well as the estimates, so it read 12.41 mW on release
  1.1's tile and passes without the change. The limit misstates the aim of a
  10% cut of 41.0 mW; it is not counted as met, and `make
  logic-power-ste_tile_lp` holds the power less the estimates to 36.9 mW
  instead (21.99 mW; release 1.1's tile fails it at 41.04 mW).
- **Tile views against release 1.0's** (`make view-check-ste_tile_lp`
  fails, 1,037 faults): the new tree reaches the port registers later,
  input-port registers up to +12.50 ps at FF and +28.40 ps at SS, and nine
  output-port registers up to 2.97 ps earlier at FF; `clk_ring`'s pin
  capacitance is 0.94 fF higher (one range end 1.008 fF). A second attempt
  on the tree was not taken ([runs/change2.rst](runs/change2.rst), section
  2.1). The block reads the same hold as release 1.1 with these views.
- **The saving rests on the kit's SRAM model** and is an estimate; the
  tile's logic and clock power apart from the SRAMs did not fall (12.41 to
  12.49 mW), and the other levers of the plan (clock enables on 2,556
  ungated flops, at most 2.55 mW) were sized but not built.
- **Hold cells**: the new tile has 2,860 hold cells against 2,659 in release
  1.1's tile, 201 more, where fewer were planned (design review, C10).
- **Review case E5**: the fully dispatched 16-node volume was not added,
  since the locked testbench reads one fixed vector folder and the generator
  writes one fixed set (specification, section 13.4).
- **Equivalence of the two tiles**: not proved; the lockstep run stands for
  it, since the gated pins are the SRAMs' clocks.
- **CI** no longer reruns the bench, mutant and coverage checks of the three
  frozen levels; a checksum list of their sources stands in for them
  (`scripts/frozen_sources.py`), and `make signoff` still runs them.
- **Release 1.1's open items** that stand: top cell growth (1.73 times),
  workload windows below the peak workload, thin hold (+6.6 ps at the top,
  +5.8 ps and +6.0 ps at the tiles), the copied cone of `writer_entry[48]` as
  the worst flat path, and the core reset's asynchronous assertion as a
  crossing of scheme other, which sign-off does not verify. The offer
  spacing is now checked at the offers themselves, and seeds 3 and 4 of the
  ECO level's DRC ran to the end (638 and 854 markers, all in SRAM pin gaps).

## Use

The test command is

    make ci

It runs the reference model's self-test, builds the patched trees of the ECO
level and of change 2, and checks the frozen levels' sources against their
recorded checksums. Then three lanes run side by side at 8, 4 and 3 threads
(15 in all). The first runs the lock, design, bench, mutant and coverage
checks of the block `ste_trk_lp`. The second runs the same checks of the
low-power tile `ste_tile_lp`, its flow through global placement with
equivalence, floorplan check and early sign-off, its views, and the block's
synthesis and early sign-off. The third runs the lock and design checks of
the three frozen levels, the tile flow with its checks, the four-state reset
checks, the tile's scan shift and views, the top's synthesis and floorplan,
and the early sign-off of the tile, the top and the ECO level. In a clean
clone of commit 79b4baa with an empty HOME it took 10 minutes 15 seconds (29
passed, 0 failed) at a load of 8 to 20 on 15 cores; it was not timed again at
the release commit.

The frozen levels, release 1.0's tile `ste_tile` and top `ste_trk` and
release 1.1's ECO level `ste_trk_eco`, keep their lock and design checks,
flows and early runs in CI, but their bench, mutant and coverage runs are not
repeated there. Instead, `scripts/frozen_sources.py --check` compares the
files those runs read (RTL, benches, vectors, the patches of change 1,
constraints and the sign-off configurations with their includes) with the
checksums recorded in `signoff/frozen_sources.txt`. It fails on any change,
so a change to those files needs the full runs of `make signoff` and a new
list written with `--write`.

`make signoff` takes release 1.0's tile and top, the ECO level
`ste_trk_eco`, the low-power tile `ste_tile_lp` and the block `ste_trk_lp` to
GDS and their hand-off views, runs the whole sign-off of each level, four
more DRC runs of the low-power tile with other seeds (`TILE_LP_DRC_SEEDS=""`
leaves them out) and of the ECO level (about 40 minutes each at 8 threads;
`ECO_DRC_SEEDS=""` leaves them out, as the closing run did), the view check
of the new tile against release 1.0's, and the project's own checks (scan
shift, four-state resets, clamps, power intent, flat timing, the views
against flat timing, level reports, bank read rates and the SRAM pin
markers). Change 2's levels run in a lane of their own beside the others
(`LP_THREADS`, 7 in the closing run). The own checks read each level's final
netlist, except for the bank read rates and the RTL runs of the four-state
reset check. It runs outside CI, and `RECORD=1` records the runs' figures.
`make logic-power-ste_tile_lp` and `make frozen-ste_trk_lp` are the own
checks of the tile's power less the estimates and of the block's kept layout.
`make handoff-ste_tile handoff-ste_trk handoff-ste_trk_eco handoff-ste_tile_lp
handoff-ste_trk_lp` builds the views alone:

| View | Files in `build/LEVEL/views/` | Make target |
|---|---|---|
| GDS | `LEVEL.gds` | `gds-LEVEL` |
| LEF | `LEVEL.lef` | `views-LEVEL` |
| Liberty | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | `views-LEVEL` |
| Netlist | `LEVEL.v` | `route-LEVEL` |
| SPEF | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | `route-LEVEL` |
| SDC | `LEVEL_func.sdc`, `LEVEL_shift.sdc`, `LEVEL_trk_off.sdc` (not the tile) | `handoff-LEVEL` |
| UPF | `LEVEL.upf` | `handoff-LEVEL` |

The files of the ECO level and of the block `ste_trk_lp` carry the name of
the block that they stand for, `ste_trk`, and those of the low-power tile the
name `ste_tile`, like their LEF and Liberty views.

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
| `eco/` | patches of change 1 to the RTL, model, vectors and testbench, and of change 2 to the tile's RTL (`eco/lp/`) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run tables, run records and sign-off runs |
