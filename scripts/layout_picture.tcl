# ==============================================================================
# layout_picture.tcl : PNG picture of a placed DEF
# ==============================================================================
# Reads PICTURE_DEF and writes PICTURE_PNG, with the views named by TECH_LEF,
# CELL_LEFS and MACRO_LEFS in the environment.

set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file

save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/* false} \
  -display_option {{Misc/Scale bar} true} \
  $png_file
