#!/bin/bash
# ==============================================================================
# check_layout_log.sh : fail a layout stage on unmatched constraints
# ==============================================================================
# A constraint whose object list matches nothing is only a warning to laypnr.

log=$1
if grep -E "\[WARNING STA-[0-9]+\] .* not found\.|does nothing: one of its lists is empty" "$log"; then
  echo "Error: constraints match nothing in $log"
  exit 1
fi
