#!/usr/bin/env bash
# ==============================================================================
# ci.sh : steps of continuous integration with a closing count
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# One step: name, then the command; its log goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# The ECO level's layout is not built here, so its configuration names the
# stub that lists no removed cell
ECO_UNBUILT=removed_cells=signoff/ste_trk_eco_unbuilt.toml

# Reference model
step model_self_test python3 model/test_model.py

# Lock, design, benches, mutants and coverage of both levels
step signoff_tile_function signoff run signoff/ste_tile.toml -j "$THREADS" --only lock,design,bench,mutants,coverage --out build/signoff/ci_tile
step signoff_top_function signoff run signoff/ste_trk.toml -j "$THREADS" --only lock,design,bench,mutants,coverage --out build/signoff/ci_top

# ECO level: the patched tree, then lock, design, bench, mutants and coverage
# of its configuration
step eco_tree make THREADS="$THREADS" eco-tree
step signoff_eco_function signoff run signoff/ste_trk_eco.toml -j "$THREADS" -D "$ECO_UNBUILT" \
  --only lock,design,bench,mutants,coverage --out build/signoff/ci_eco

# Tile flow through global placement, its equivalence and floorplan checks
step tile_global_place make THREADS="$THREADS" 4_global_place-ste_tile
step tile_equivalence make THREADS="$THREADS" equivalence-ste_tile
step tile_floorplan_check make THREADS="$THREADS" check-ste_tile

# Own checks: four-state reset runs of both levels, scan shift of the placed
# tile, which CI does not route
step xprop_tile make THREADS="$THREADS" xprop-ste_tile
step xprop_top make THREADS="$THREADS" xprop-ste_trk
step tile_scan_shift make THREADS="$THREADS" CHECK_STAGE=placed scan-ste_tile

# Early sign-off: the placed tile, the synthesized top; the top's floorplan
# stage stops on any change of the frozen outline
step tile_early signoff run signoff/ste_tile.toml -j "$THREADS" --early build/ste_tile/5_detail_place.def --out build/signoff/ci_tile_early
step tile_views make THREADS="$THREADS" views-ste_tile
step top_synthesis make THREADS="$THREADS" synth-ste_trk
step top_floorplan make THREADS="$THREADS" 1_floorplan-ste_trk
step top_early signoff run signoff/ste_trk.toml -j "$THREADS" --early build/ste_trk/1_synth.v --out build/signoff/ci_top_early

# Early sign-off of the ECO level on its synthesized netlist, since CI does
# not route the top that the ECO stage patches
step eco_synthesis make THREADS="$THREADS" synth-ste_trk_eco
step eco_early signoff run signoff/ste_trk_eco.toml -j "$THREADS" -D "$ECO_UNBUILT" \
  --early build/ste_trk_eco/1_synth.v --out build/signoff/ci_eco_early

if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
