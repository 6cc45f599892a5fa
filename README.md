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

## Status

The design is **not signed off**. Both levels are routed to GDS with their
hand-off views, and each has a whole sign-off run on record
([runs/signoff.rst](runs/signoff.rst)).

- `ste_tile`: SIGNOFF OPEN, only on the items in `signoff/pending` (a locked
  clock entry that names the top's trk_off mode, and M4 spacing at the kit
  SRAM's own pins).
- `ste_trk`: its recorded whole run (run 3 at 856ee70) passes 26 checks and
  fails one, the static IR drop on VDD_TRK at the tiles (2.01% against 1.9%),
  now a pending row. Also pending: M4 spacing at the kit SRAM pins. The top
  stays open while the tile is open.

The RTL is frozen at commit fa690c7 (specification, section 12). The figures
below come from commits fa034d9 (tile layout) and 856ee70 (top layout), as
each run names.

The table below gives the specification's targets against the measured
figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per node, load included | at most 6,500 | 6,346 (top bench), 6,356 (tile bench) | `signoff run --only bench`, both levels |
| All cells at synthesis | about 222,000 | 196,418 (8 x 22,374 + 17,597) | top sign-off run 3, all_levels_cells |
| Tile cells at synthesis | about 26,000 | 22,374 at 64 lanes | tile sign-off run 1 |
| Top cells | about 14,000 at synthesis, 19,000 routed | 17,597 at synthesis, 40,144 routed | top sign-off run 3 |
| Tile outline and utilization | near square, 53% | 159.84 x 159.84 um, 53.7% routed | `make level-report` |
| Die outline | 1.6:1 to 1.9:1 | 684.72 x 422.01 um (0.289 mm2), 1.62:1 | top sign-off run 3 |
| Channels | at most 12 um | 11.66 um | `make place-ste_trk` |
| Setup at SS, every mode | met at 1.0 GHz | tile +61.3 ps, top +98.7 ps | tile run 1, top run 3 |
| Hold, every corner and mode | met | tile +5.8 ps, top +7.3 ps | tile run 1, top run 3 |
| Flat timing, top with 8 tiles | met at SS and FF, every mode | setup +47.9 ps, hold +4.5 ps | `make timing-flat` at 856ee70 |
| Clock skew | | tile 20.5 ps, top 28.1 ps (insertion 419 ps) | tile run 1, top run 3 |
| Power at the peak workload | | tile 74.0 mW, top 632.3 mW | tile run 1, top run 3 |
| Tile static IR drop | at most 0.5% | 0.455% | tile run 1 |
| Top static IR drop | at most 1.9% | VDD_TRK 2.01% (**failing**), VSS 1.80%, VDD 1.51% | top run 3 |
| SLVT share | at most 25% per level | tile 2.9%, top 21.4% of cells | `make level-report` |
| Scan chains | at most 800 flops | tile 573, top 636 | `make scan-ste_tile scan-ste_trk` |
| Mutants | 26 of 30, 14 of 20 | tile 26 and 17, top 26 and 16 | tile run 1, top run 3 |
| Coverage | 90% lines and branches | both levels pass | tile run 1, top run 3 |
| Clamp simulation | no unknown top flop or output | passes on the routed top netlist | `make clamp-ste_trk` |
| Power intent against netlist | every tile output clamped | 888 of 888 clamp gates | `make upf-ste_trk` |

## Open items

- Top IR drop on VDD_TRK at the tiles, 2.01% against the top's 1.9% share.
  Most of what is left lies on the tiles' M8 straps, already at M8's greatest
  width; the next step is the bump map.
- M4 spacing at the kit SRAMs' pins, whose LEF puts some signal pins 24 nm
  from a supply bar of the same macro (`signoff/pending`, both levels, as a
  fault of the kit's abstract). Every marker of both runs lies in such a gap,
  which `make drc-pins-ste_tile drc-pins-ste_trk` checks
  ([runs/drc_sram_pins.rst](runs/drc_sram_pins.rst)).
- The locked tile limits name the trk_off mode for the tile's clocks, which
  the tile does not have; the limit misstates the requirements and the item
  is pending.
- The routed top has 40,144 cells against about 19,000 planned. Most of the
  extra cells are buffers that timing-driven global placement added at the
  top level while its slack was still far off.
- The core reset's asynchronous assertion is listed as a crossing of scheme
  other, which the sign-off command does not verify.
- The top testbench cannot show the ordering rule for two first requests in
  one cycle, since the dispatcher's stagger keeps them apart; four top
  mutants survive (runs/signoff.rst).

## Use

The test command is

    make ci

It runs the reference model's self-test, the lock, design, bench and mutant
checks of both levels, the tile flow through global placement with its
equivalence and floorplan checks, the four-state reset checks, the tile's
scan shift, the tile's views, the top's synthesis and the early sign-off of
both levels. `make signoff` takes both levels to GDS, runs the whole sign-off
of each and the project's own checks on the routed netlists; it runs outside
CI. The build folder `build/` may be a link to a cache folder.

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
| `upf/` | power intent of the two domains |
| `model/`, `tests/cases/` | reference model, vector generator and generated vectors |
| `tb/` | testbenches of both levels and of the project's own checks |
| `constraints/` | constraints of both levels by mode |
| `flow/` | layout scripts by level and stage, make settings |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run tables, run records and sign-off runs |
