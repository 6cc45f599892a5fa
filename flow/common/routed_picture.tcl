# ==============================================================================
# routed_picture.tcl : small PNG picture of a routed DEF
# ==============================================================================
# Reads PICTURE_DEF and writes PICTURE_PNG, with the views named by TECH_LEF,
# CELL_LEFS and MACRO_LEFS in the environment. Signal and clock wires show on
# their layers; supplies, fill and the lowest layers stay hidden.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/V1 false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
