#!/usr/bin/env bash
# ==============================================================================
# ci.sh : steps of continuous integration with a closing count
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Threads of the three lanes that run side by side, 15 in all. Make fixes
# the layout steps at 6 threads, whatever THREADS says.
FUNCTION_THREADS="${FUNCTION_THREADS:-7}"
LAYOUT_THREADS=6
EARLY_THREADS="${EARLY_THREADS:-2}"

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
  # renamed into place, so that a lane waiting for it never reads it half written
  echo "$verdict $seconds ${LANE:-serial}" > "$RESULTS/.$name"
  mv "$RESULTS/.$name" "$RESULTS/$name"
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

# A step that reads what a step of the layout lane writes: it waits for that
# step's verdict and is not run, and fails, unless it passed
after() {
  local needed=$1
  local name=$2
  until [ -f "$RESULTS/$needed" ] || [ -f "$RESULTS/lane.layout" ]; do
    sleep 5
  done
  local verdict=
  [ -f "$RESULTS/$needed" ] && read -r verdict _ < "$RESULTS/$needed"
  if [ "$verdict" != PASS ]; then
    echo "not run: $needed ${verdict:-gave no verdict}" > "$LOGS/$name.log"
    echo "FAIL 0 ${LANE:-serial}" > "$RESULTS/$name"
    echo "FAIL  $name  (not run: $needed ${verdict:-gave no verdict})"
    return
  fi
  shift
  step "$@"
}

# The ECO level's layout is not built here, so its configuration names the
# stub that lists no removed cell
ECO_UNBUILT=removed_cells=signoff/ste_trk_eco_unbuilt.toml

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Function of the levels whose sources change in this release: the
# derivative's tile with its lockstep runs and its block, the block of the
# 1.0 GHz grade and that of the 1.1 GHz grade, which take the power request
# patch, and the kept-on runs with their failing run without it
function_lane() {
  local threads=$FUNCTION_THREADS
  step power_kept_on make THREADS="$threads" power-kept-on
  step bump_lattice_refusal make bump-lattice-refusal
  step signoff_tile_w256_function signoff run signoff/ste_tile_w256.toml -j "$threads" \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_tile_w256
  step signoff_trk_w256_function signoff run signoff/ste_trk_w256.toml -j "$threads" \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_trk_w256
  step signoff_metal_function signoff run signoff/ste_trk_metal.toml -j "$threads" \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_metal
  step signoff_trk_1100_function signoff run signoff/ste_trk_1100.toml -j "$threads" \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_trk_1100
}

# The derivative tile's flow to placement with its equivalence and
# floorplan and scan check, its views and the derivative block's synthesis;
# then the views and syntheses that the other levels' early runs read, and
# the early runs of the last four. The earlier levels' and the 1.1 GHz
# grade's flows to placement are not run: their sources are those of the
# frozen sources check.
layout_lane() {
  local threads=$LAYOUT_THREADS
  step tile_w256_global_place make THREADS="$threads" place-ste_tile_w256
  step tile_w256_equivalence make THREADS="$threads" equivalence-ste_tile_w256
  step tile_w256_floorplan_check make THREADS="$threads" check-ste_tile_w256
  step tile_w256_views make THREADS="$threads" views-ste_tile_w256
  step trk_w256_synthesis make THREADS="$threads" synth-ste_trk_w256
  step tile_1100_views make THREADS="$threads" views-ste_tile_1100
  step trk_1100_synthesis make THREADS="$threads" synth-ste_trk_1100
  step tile_views make THREADS="$threads" views-ste_tile
  step top_synthesis make THREADS="$threads" synth-ste_trk
  step eco_synthesis make THREADS="$threads" synth-ste_trk_eco
  step tile_lp_views make THREADS="$threads" views-ste_tile_lp
  step block_lp_synthesis make THREADS="$threads" synth-ste_trk_lp
  step tile_spare_views make THREADS="$threads" views-ste_tile_spare
  step metal_synthesis make THREADS="$threads" synth-ste_trk_metal
  step block_lp_early signoff run signoff/ste_trk_lp.toml -j "$threads" \
    --early build/ste_trk_lp/1_synth.v --out build/signoff/ci_block_lp_early
  step block_spare_early signoff run signoff/ste_trk_spare.toml -j "$threads" \
    --early build/ste_trk_lp/1_synth.v --out build/signoff/ci_block_spare_early
  step metal_early signoff run signoff/ste_trk_metal.toml -j "$threads" \
    --early build/ste_trk_metal/1_synth.v --out build/signoff/ci_metal_early
  step trk_w256_early signoff run signoff/ste_trk_w256.toml -j "$threads" \
    --early build/ste_trk_w256/1_synth.v --out build/signoff/ci_trk_w256_early
}

# Early runs of the other levels as the layout lane writes their inputs: a
# tile's on its placed DEF, a block's on its synthesized netlist. The spare
# levels start from routed layouts that CI does not build, so the spare
# tile's run reads the low-power tile's netlist, and the spare block's the
# low-power block's.
early_lane() {
  local threads=$EARLY_THREADS
  after tile_w256_floorplan_check tile_w256_early signoff run signoff/ste_tile_w256.toml -j "$threads" \
    --early build/ste_tile_w256/5_detail_place.def --out build/signoff/ci_tile_w256_early
  after tile_1100_views tile_1100_early signoff run signoff/ste_tile_1100.toml -j "$threads" \
    --early build/ste_tile_1100/5_detail_place.def --out build/signoff/ci_tile_1100_early
  after trk_1100_synthesis trk_1100_early signoff run signoff/ste_trk_1100.toml -j "$threads" \
    --early build/ste_trk_1100/1_synth.v --out build/signoff/ci_trk_1100_early
  after tile_views tile_early signoff run signoff/ste_tile.toml -j "$threads" \
    --early build/ste_tile/5_detail_place.def --out build/signoff/ci_tile_early
  after top_synthesis top_early signoff run signoff/ste_trk.toml -j "$threads" \
    --early build/ste_trk/1_synth.v --out build/signoff/ci_top_early
  after eco_synthesis eco_early signoff run signoff/ste_trk_eco.toml -j "$threads" -D "$ECO_UNBUILT" \
    --early build/ste_trk_eco/1_synth.v --out build/signoff/ci_eco_early
  after tile_lp_views tile_lp_early signoff run signoff/ste_tile_lp.toml -j "$threads" \
    --early build/ste_tile_lp/5_detail_place.def --out build/signoff/ci_tile_lp_early
  after tile_lp_views tile_spare_early signoff run signoff/ste_tile_spare.toml -j "$threads" \
    --early build/ste_tile_lp/1_synth.v --out build/signoff/ci_tile_spare_early
}

# ------------------------------------------------------------------------------
# Steps before the lanes
# ------------------------------------------------------------------------------

# Reference model, then the patched trees of releases 1.1 to 1.3 and of the
# derivative, which every lane reads and none may build again while the
# others run
step model_self_test python3 model/test_model.py
step eco_tree make THREADS=1 eco-tree
step lp_tree make THREADS=1 lp-tree
step metal_tree make THREADS=1 metal-tree
step w256_tree make THREADS=1 w256-tree

# The 1.0 GHz levels' and the 1.1 GHz grade's RTL, benches, vectors,
# patches, constraints and configurations against their recorded checksums,
# in place of their bench, mutant and coverage runs
step frozen_sources python3 scripts/frozen_sources.py --check

# ------------------------------------------------------------------------------
# Lanes side by side
# ------------------------------------------------------------------------------

lane function function_lane &
lane layout layout_lane &
lane early early_lane &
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
for name in function layout early; do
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
