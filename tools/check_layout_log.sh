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
if grep -E "\[INFO GRT-9010\]" "$log"; then
  echo "Error: global routes overflow in $log"
  exit 1
fi
