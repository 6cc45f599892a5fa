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
passed=0
failed=0
failures=()

# One step: name, then the command; its log goes to build/signoff_steps/NAME.log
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
    tail -15 "$LOGS/$name.log" | sed 's/^/      /'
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

# M4.S.2 markers of every run at the kit SRAM pins
step drc_pins_tile make drc-pins-ste_tile
step drc_pins_top make drc-pins-ste_trk
step drc_pins_eco make drc-pins-ste_trk_eco
for seed in $ECO_DRC_SEEDS; do
  step "drc_pins_eco_seed$seed" make "drc-pins-ste_trk_eco-seed$seed"
done

for name in signoff_tile signoff_top signoff_eco; do
  verdict=$(grep -h "^SIGNOFF" "$LOGS/$name.log" 2>/dev/null | tail -1)
  echo "$name: ${verdict:-no verdict}"
done
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
