#!/usr/bin/env bash
# ==============================================================================
# ci.sh : steps of continuous integration with a closing count
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Threads of the three lanes that run side by side, 15 in all
BLOCK_THREADS="${BLOCK_THREADS:-8}"
TILE_THREADS="${TILE_THREADS:-4}"
FROZEN_THREADS="${FROZEN_THREADS:-3}"

LOGS=build/ci
RESULTS=$LOGS/results
rm -rf "$RESULTS"
mkdir -p "$RESULTS"
started_all=$SECONDS

# One step: name, then the command; its log goes to build/ci/NAME.log, its
# verdict and seconds to build/ci/results/NAME
step() {
  local name=$1
  shift
  local started=$SECONDS
  local verdict=PASS
  "$@" > "$LOGS/$name.log" 2>&1 || verdict=FAIL
  local seconds=$((SECONDS - started))
  echo "$verdict $seconds ${LANE:-serial}" > "$RESULTS/$name"
  if [ "$verdict" = PASS ]; then
    echo "PASS  $name  ($seconds s)"
  else
    # one write, so that the lines of other lanes do not cut into the tail
    printf '%s\n%s\n' "FAIL  $name  ($seconds s)" "$(tail -25 "$LOGS/$name.log" | sed 's/^/      /')"
  fi
}

# A lane: its steps in order, then a mark that it ran to the end
lane() {
  LANE=$1
  shift
  "$@"
  touch "$RESULTS/lane.$LANE"
}

# The ECO level's layout is not built here, so its configuration names the
# stub that lists no removed cell
ECO_UNBUILT=removed_cells=signoff/ste_trk_eco_unbuilt.toml

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# The metal-only level's function on the block bench, the longest step
metal_lane() {
  step signoff_metal_function signoff run signoff/ste_trk_metal.toml -j "$BLOCK_THREADS" \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_metal
}

# Low-power tile's flow to global placement, its views and the spare tile's,
# then the blocks' synthesis and early runs on them. The spare block starts
# from a routed block that CI does not build, so its early run reads the
# synthesized netlist of its start, and the metal-only level's its own.
tile_lp_lane() {
  local threads=$TILE_THREADS
  step signoff_tile_lp_design signoff run signoff/ste_tile_lp.toml -j "$threads" \
    --only lock,design --out build/signoff/ci_tile_lp
  step tile_lp_global_place make THREADS="$threads" 4_global_place-ste_tile_lp
  step tile_lp_equivalence make THREADS="$threads" equivalence-ste_tile_lp
  step tile_lp_floorplan_check make THREADS="$threads" check-ste_tile_lp
  step tile_lp_early signoff run signoff/ste_tile_lp.toml -j "$threads" \
    --early build/ste_tile_lp/5_detail_place.def --out build/signoff/ci_tile_lp_early
  step tile_lp_views make THREADS="$threads" views-ste_tile_lp
  step block_lp_synthesis make THREADS="$threads" synth-ste_trk_lp
  step block_lp_early signoff run signoff/ste_trk_lp.toml -j "$threads" \
    --early build/ste_trk_lp/1_synth.v --out build/signoff/ci_block_lp_early
  step signoff_tile_spare_design signoff run signoff/ste_tile_spare.toml -j "$threads" \
    --only lock,design --out build/signoff/ci_tile_spare
  step tile_spare_early signoff run signoff/ste_tile_spare.toml -j "$threads" \
    --early build/ste_tile_lp/1_synth.v --out build/signoff/ci_tile_spare_early
  step tile_spare_views make THREADS="$threads" views-ste_tile_spare
  step signoff_block_spare_design signoff run signoff/ste_trk_spare.toml -j "$threads" \
    --only lock,design --out build/signoff/ci_block_spare
  step block_spare_early signoff run signoff/ste_trk_spare.toml -j "$threads" \
    --early build/ste_trk_lp/1_synth.v --out build/signoff/ci_block_spare_early
  step metal_synthesis make THREADS="$threads" synth-ste_trk_metal
  step metal_early signoff run signoff/ste_trk_metal.toml -j "$threads" \
    --early build/ste_trk_metal/1_synth.v --out build/signoff/ci_metal_early
}

# Frozen levels of releases 1.0 to 1.2: lock and design, flows and early
# runs. The checked sources stand in for their bench, mutant and coverage
# runs, and for the spare levels', whose function is release 1.2's. The
# top's floorplan stage stops on any change of the frozen outline.
frozen_lane() {
  local threads=$FROZEN_THREADS
  step signoff_tile_design signoff run signoff/ste_tile.toml -j "$threads" \
    --only lock,design --out build/signoff/ci_tile
  step signoff_top_design signoff run signoff/ste_trk.toml -j "$threads" \
    --only lock,design --out build/signoff/ci_top
  step signoff_eco_design signoff run signoff/ste_trk_eco.toml -j "$threads" -D "$ECO_UNBUILT" \
    --only lock,design --out build/signoff/ci_eco
  step signoff_block_lp_design signoff run signoff/ste_trk_lp.toml -j "$threads" \
    --only lock,design --out build/signoff/ci_block_lp
  step tile_global_place make THREADS="$threads" 4_global_place-ste_tile
  step tile_equivalence make THREADS="$threads" equivalence-ste_tile
  step tile_floorplan_check make THREADS="$threads" check-ste_tile
  step xprop_tile make THREADS="$threads" xprop-ste_tile
  step xprop_top make THREADS="$threads" xprop-ste_trk
  step tile_scan_shift make THREADS="$threads" CHECK_STAGE=placed scan-ste_tile
  step tile_early signoff run signoff/ste_tile.toml -j "$threads" \
    --early build/ste_tile/5_detail_place.def --out build/signoff/ci_tile_early
  step tile_views make THREADS="$threads" views-ste_tile
  step top_synthesis make THREADS="$threads" synth-ste_trk
  step top_floorplan make THREADS="$threads" 1_floorplan-ste_trk
  step top_early signoff run signoff/ste_trk.toml -j "$threads" \
    --early build/ste_trk/1_synth.v --out build/signoff/ci_top_early
  step eco_synthesis make THREADS="$threads" synth-ste_trk_eco
  step eco_early signoff run signoff/ste_trk_eco.toml -j "$threads" -D "$ECO_UNBUILT" \
    --early build/ste_trk_eco/1_synth.v --out build/signoff/ci_eco_early
}

# ------------------------------------------------------------------------------
# Steps before the lanes
# ------------------------------------------------------------------------------

# Reference model, then the patched trees of releases 1.1 to 1.3, which every
# lane reads and none may build again while the others run
step model_self_test python3 model/test_model.py
step eco_tree make THREADS="$FROZEN_THREADS" eco-tree
step lp_tree make THREADS="$FROZEN_THREADS" lp-tree
step metal_tree make THREADS="$FROZEN_THREADS" metal-tree

# The frozen levels' RTL, benches, vectors, patches, constraints and
# configurations against their recorded checksums
step frozen_sources python3 scripts/frozen_sources.py --check

# ------------------------------------------------------------------------------
# Lanes side by side
# ------------------------------------------------------------------------------

lane metal metal_lane &
lane tile_lp tile_lp_lane &
lane frozen frozen_lane &
wait

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

passed=0
failed=0
failures=()
echo
echo "step                          lane      verdict  seconds"
for result in $(ls -tr "$RESULTS" | grep -v '^lane\.'); do
  read -r verdict seconds lane < "$RESULTS/$result"
  printf '%-29s %-9s %-8s %7s\n' "$result" "$lane" "$verdict" "$seconds"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$result")
  fi
done
for name in metal tile_lp frozen; do
  if [ ! -f "$RESULTS/lane.$name" ]; then
    failed=$((failed + 1))
    failures+=("lane_$name")
  fi
done

if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed, $((SECONDS - started_all)) s"
((failed == 0))
