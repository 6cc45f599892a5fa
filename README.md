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

![Placed top](doc/pictures/ste_trk_placed.png)

The picture shows the placed top: eight tiles in two rows of four, the south
row mirrored, with the spine between them.

## Status

The design is **not signed off**. RTL, reference model, testbenches,
constraints and the flow through placement are in place at both levels. The
tile is routed to GDS, and its whole sign-off run is open only on the items in
`signoff/pending` (a locked clock entry that names the top's trk_off mode, and
M4 spacing at the kit SRAM's own pins). The top's clock tree, routing, GDS and
sign-off are not yet run, and the top's mutant check catches 24 of 30 against
26. The figures below come from commit 1fca547 and later, as each run names.

The table below gives the specification's targets against the measured
figures. Each figure names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per node, load included | at most 6,500 | 6,346 (top bench), 6,356 (tile bench) | `signoff run --only bench`, both levels |
| Tile cells at synthesis | about 26,000 | 22,374 at 64 lanes | `make synth-ste_tile` |
| Top cells at synthesis | about 14,000 | 17,498 (888 of them clamp gates) | `make synth-ste_trk` |
| All cells at synthesis | about 222,000 | 196,490 | 8 x tile + top |
| Tile utilization | 53% | 52.4% | `make check-ste_tile` |
| Tile outline | near square | 159.84 x 159.84 um | `make place-ste_tile` |
| Die outline | 1.6:1 to 1.9:1 | 684.72 x 422.01 um, 1.62:1 | `make place-ste_trk` |
| Channels | at most 12 um | 11.66 um | `make place-ste_trk` |
| Setup at SS, routed tile | met at 1.0 GHz | +61 ps (SS), hold +5.8 ps (FF) | `signoff run signoff/ste_tile.toml --record` |
| Tile static IR drop | at most 0.5% | 0.45% (3.2 mV) | same run, macros at the peak estimates |
| Tile clock skew | | 20.5 ps | same run |
| Setup at SS, placed top | met at 1.0 GHz, every mode | +82.5 ps in func and trk_off, met in shift | `make timing-ste_trk` |
| SLVT share | at most 25% per level | tile 3.8%, top 9.3% (placed) | `scripts/cell_mix.py` |
| Scan chains | at most 800 flops | tile 573, top 636 | `make scan-ste_tile scan-ste_trk` |
| Top static IR drop | at most 1.9% | not yet run at sign-off | |
| Clamp simulation | no unknown top flop or output | passes on the placed top netlist | `make clamp-ste_trk` |
| Power intent against netlist | every tile output clamped | 888 of 888 clamp gates | `make upf-ste_trk` |
| Mutants | 26 of 30, 14 of 20 | tile 26 and 17, top 24 and passing control | `signoff run --only mutants` |

## Use

The test command is

    make ci

It runs the reference model's self-test, the lock, design, bench and mutant
checks of both levels, the tile flow through global placement with its
equivalence check and floorplan check, and the early sign-off of both levels.
`make place-ste_tile`, `make place-ste_trk` and `make checks` build and check
the layouts. The build folder `build/` may be a link to a cache folder.

The project needs these tools:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- synthesis, place and route, simulation and equivalence tools, named with
  their versions and the steps they run in `tools/README.rst`;
- OpenROAD and KLayout for pictures and checks, Python 3 with NumPy, and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | RTL of the tile, the top, the wrappers and the macro models |
| `upf/` | power intent of the two domains |
| `model/`, `tests/cases/` | reference model, vector generator and generated vectors |
| `tb/` | testbenches of both levels and of the project's own checks |
| `constraints/` | constraints of both levels by mode |
| `flow/` | layout scripts by level and stage, make settings |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and run records |
