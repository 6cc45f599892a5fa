# ==============================================================================
# picture.tcl : picture of the placed top with its cells
# ==============================================================================
# Reads PICTURE_DEF and writes PICTURE_PNG, with the views named by TECH_LEF,
# CELL_LEFS and MACRO_LEFS. The top's cells are too small to show in a
# picture of the whole die, so it is drawn at 0.1 um a pixel and make shrinks
# it afterwards.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
