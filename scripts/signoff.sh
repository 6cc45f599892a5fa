#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : every level to GDS, sign-off runs and own checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
# RECORD=1 writes the runs' figures into runs/signoff.csv
RECORD_FLAG=()
if [[ "${RECORD:-0}" == 1 ]]; then
  RECORD_FLAG=(--record)
fi
LOGS=build/signoff_steps
mkdir -p "$LOGS"
RESULTS="$LOGS/results"
: > "$RESULTS"

# Change 2's tile is built and signed off beside the sign-off runs of release
# 1.1, on threads of its own, unless LP_BESIDE=0. Both lanes together must
# stay within the machine's 15 cores; without room for two threads more the
# steps run one after another.
LP_BESIDE="${LP_BESIDE:-1}"
LP_THREADS="${LP_THREADS:-$(( 15 - THREADS < 6 ? 15 - THREADS : 6 ))}"
if ((LP_BESIDE)) && ((THREADS + LP_THREADS > 15)); then
  echo "THREADS=$THREADS and LP_THREADS=$LP_THREADS exceed the 15 cores"
  exit 1
fi
if ((LP_THREADS < 2)); then
  LP_BESIDE=0
fi
if ! ((LP_BESIDE)); then
  LP_THREADS=$THREADS
fi

# One step: name, then the command; its log goes to build/signoff_steps/NAME.log
# and its result to the results file, which both lanes append to
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name" >> "$RESULTS"
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    echo "FAIL $name" >> "$RESULTS"
    printf '%s\n%s\n' "FAIL  $name  ($((SECONDS - started)) s)" "$(tail -15 "$LOGS/$name.log" | sed 's/^/      /')"
  fi
}

# Layout of both levels, the tile's views first
step tile_gds make THREADS="$THREADS" gds-ste_tile
step tile_views make THREADS="$THREADS" handoff-ste_tile
step tile_equivalence make THREADS="$THREADS" equivalence-ste_tile
step top_gds make THREADS="$THREADS" gds-ste_trk
step top_views make THREADS="$THREADS" handoff-ste_trk
step top_equivalence make THREADS="$THREADS" equivalence-ste_trk

# ECO level: the patched tree, its synthesis, the ECO stage on the routed top
# to GDS, and its hand-off views
step eco_tree make THREADS="$THREADS" eco-tree
step eco_synthesis make THREADS="$THREADS" synth-ste_trk_eco
step eco_gds make THREADS="$THREADS" gds-ste_trk_eco
step eco_views make THREADS="$THREADS" handoff-ste_trk_eco

# Change 2: the low-power tile on the patched tree to GDS, its views, their
# check before binding, its sign-off and four seeded DRC runs, then the block
# of release 1.1 bound to the new tile to GDS, views and its sign-off, beside
# the ECO level's (a top-level sign-off beside two top-level DRC runs was seen
# at about 25 GB of the 48). The tile's
# seeds take a few minutes each; TILE_LP_DRC_SEEDS="" leaves them out.
TILE_LP_DRC_SEEDS="${TILE_LP_DRC_SEEDS-1 2 3 4}"
lp_lane() {
  step lp_tree make THREADS="$LP_THREADS" lp-tree
  step tile_lp_gds make THREADS="$LP_THREADS" gds-ste_tile_lp
  step tile_lp_views make THREADS="$LP_THREADS" handoff-ste_tile_lp
  step tile_lp_equivalence make THREADS="$LP_THREADS" equivalence-ste_tile_lp
  step tile_lp_view_check make THREADS="$LP_THREADS" view-check-ste_tile_lp
  step signoff_tile_lp signoff run signoff/ste_tile_lp.toml -j "$LP_THREADS" "${RECORD_FLAG[@]}" --out build/signoff/ste_tile_lp
  for seed in $TILE_LP_DRC_SEEDS; do
    step "signoff_tile_lp_drc_seed$seed" signoff run signoff/ste_tile_lp.toml -j "$LP_THREADS" --only drc --seed "$seed" \
      --out "build/signoff/ste_tile_lp_drc_seed$seed"
  done
  step lp_block_gds make THREADS="$LP_THREADS" gds-ste_trk_lp
  step lp_block_views make THREADS="$LP_THREADS" handoff-ste_trk_lp
  step lp_block_synthesis make THREADS="$LP_THREADS" synth-ste_trk_lp
  step signoff_lp_block signoff run signoff/ste_trk_lp.toml -j "$LP_THREADS" "${RECORD_FLAG[@]}" --out build/signoff/ste_trk_lp
}

if ((LP_BESIDE)); then
  echo "change 2's tile and block beside, on $LP_THREADS threads"
  lp_lane &
  lp_lane_pid=$!
fi

# Whole sign-off of each level, one at a time
step signoff_tile signoff run signoff/ste_tile.toml -j "$THREADS" "${RECORD_FLAG[@]}" --out build/signoff/ste_tile
step signoff_top signoff run signoff/ste_trk.toml -j "$THREADS" "${RECORD_FLAG[@]}" --out build/signoff/ste_trk
step signoff_eco signoff run signoff/ste_trk_eco.toml -j "$THREADS" "${RECORD_FLAG[@]}" --out build/signoff/ste_trk_eco

# The ECO level's DRC alone on four more samples of windows, since the
# whole run's sample may miss the changed nets. Each takes about 40 minutes
# at 8 threads; ECO_DRC_SEEDS="" leaves them out, to be run beside.
ECO_DRC_SEEDS="${ECO_DRC_SEEDS-1 2 3 4}"
for seed in $ECO_DRC_SEEDS; do
  step "signoff_eco_drc_seed$seed" signoff run signoff/ste_trk_eco.toml -j "$THREADS" --only drc --seed "$seed" \
    --out "build/signoff/ste_trk_eco_drc_seed$seed"
done

if ((LP_BESIDE)); then
  wait "$lp_lane_pid"
else
  lp_lane
fi


# Own checks on the routed netlists; the four-state reset runs on the RTL
# and on the top's final netlist
step scan_tile make THREADS="$THREADS" scan-ste_tile
step scan_top make THREADS="$THREADS" scan-ste_trk
step xprop_tile make THREADS="$THREADS" xprop-ste_tile
step xprop_top make THREADS="$THREADS" xprop-ste_trk
step xprop_netlist_top make THREADS="$THREADS" xprop-netlist-ste_trk
step clamp_top make THREADS="$THREADS" clamp-ste_trk
step upf_top make THREADS="$THREADS" upf-ste_trk
step flat_timing make THREADS="$THREADS" timing-flat
step view_ports_tile make THREADS="$THREADS" view-ports-ste_tile
step view_ports_top make THREADS="$THREADS" view-ports-ste_trk
step level_report make THREADS="$THREADS" level-report
step rates_tile make rates-ste_tile
step rates_top make rates-ste_trk

# Own checks on the ECO level's final netlist
step scan_eco make THREADS="$THREADS" scan-ste_trk_eco
step xprop_eco make THREADS="$THREADS" xprop-ste_trk_eco
step xprop_netlist_eco make THREADS="$THREADS" xprop-netlist-ste_trk_eco
step clamp_eco make THREADS="$THREADS" clamp-ste_trk_eco
step upf_eco make THREADS="$THREADS" upf-ste_trk_eco
step flat_timing_eco make THREADS="$THREADS" timing-flat-ste_trk_eco
step view_ports_eco make THREADS="$THREADS" view-ports-ste_trk_eco
step level_report_eco make THREADS="$THREADS" level-report-ste_trk_eco

# Own checks on the low-power tile's and block's final netlists; the block's
# with the low-power tile in every copy
step scan_tile_lp make THREADS="$THREADS" scan-ste_tile_lp
step xprop_tile_lp make THREADS="$THREADS" xprop-ste_tile_lp
step xprop_netlist_tile_lp make THREADS="$THREADS" xprop-netlist-ste_tile_lp
step view_ports_tile_lp make THREADS="$THREADS" view-ports-ste_tile_lp
step level_report_tile_lp make THREADS="$THREADS" level-report-ste_tile_lp
step scan_lp_block make THREADS="$THREADS" scan-ste_trk_lp
step xprop_lp_block make THREADS="$THREADS" xprop-ste_trk_lp
step xprop_netlist_lp_block make THREADS="$THREADS" xprop-netlist-ste_trk_lp
step clamp_lp_block make THREADS="$THREADS" clamp-ste_trk_lp
step upf_lp_block make THREADS="$THREADS" upf-ste_trk_lp
step flat_timing_lp_block make THREADS="$THREADS" timing-flat-ste_trk_lp
step view_ports_lp_block make THREADS="$THREADS" view-ports-ste_trk_lp
step level_report_lp_block make THREADS="$THREADS" level-report-ste_trk_lp

# M4.S.2 markers of every run at the kit SRAM pins
step drc_pins_tile make drc-pins-ste_tile
step drc_pins_top make drc-pins-ste_trk
step drc_pins_eco make drc-pins-ste_trk_eco
for seed in $ECO_DRC_SEEDS; do
  step "drc_pins_eco_seed$seed" make "drc-pins-ste_trk_eco-seed$seed"
done
step drc_pins_tile_lp make drc-pins-ste_tile_lp
for seed in $TILE_LP_DRC_SEEDS; do
  step "drc_pins_tile_lp_seed$seed" make "drc-pins-ste_tile_lp-seed$seed"
done
step drc_pins_lp_block make drc-pins-ste_trk_lp

for name in signoff_tile signoff_top signoff_eco signoff_tile_lp signoff_lp_block; do
  verdict=$(grep -h "^SIGNOFF" "$LOGS/$name.log" 2>/dev/null | tail -1)
  echo "$name: ${verdict:-no verdict}"
done
passed=$(grep -c "^PASS " "$RESULTS")
failed=$(grep -c "^FAIL " "$RESULTS")
if ((failed)); then
  echo "failed steps: $(sed -n 's/^FAIL //p' "$RESULTS" | tr '\n' ' ' | sed 's/ $//')"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
