# ==============================================================================
# mode_sdc.tcl : one mode's constraints written out flat
# ==============================================================================
# SIGNOFF_MODE selects the mode in the level's constraints. The file written
# holds the resolved commands alone, so it needs no helper script to be read.

source flow/common/stage.tcl

set mode $::env(SIGNOFF_MODE)
file mkdir $results/views

load_stage
write_sdc -no_timestamp -digits 2 $results/views/${level}_$mode.sdc
