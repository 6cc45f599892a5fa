#!/bin/bash
# ==============================================================================
# check_layout_log.sh : fail a layout stage on unmatched constraints
# ==============================================================================
# A constraint whose object list matches nothing is only a warning to laypnr,
# and so is a global route that ends over the adjusted capacity (GRT-9010).

log=$1
if grep -E "\[WARNING STA-[0-9]+\] .* not found\.|does nothing: one of its lists is empty" "$log"; then
  echo "Error: constraints match nothing in $log"
  exit 1
fi
# A stage that routes in detail after an incremental global route (an ECO)
# is judged by the detailed router's last count instead, when the global
# route left free tracks on every edge over its adjusted capacity
if grep -E "\[INFO GRT-9010\]" "$log"; then
  last=$(grep -E "^Router violations left: [0-9]+$" "$log" | tail -1 | awk '{print $4}')
  if [ -n "$last" ] && [ "$last" = "0" ] && ! grep -E "\[INFO GRT-9010\]" "$log" | grep -v -q "all have free tracks"; then
    echo "Note: incremental global routes over the adjusted capacity, with free tracks, and no router violation left"
  else
    echo "Error: global routes overflow in $log"
    exit 1
  fi
fi
