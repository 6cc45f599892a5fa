# ==============================================================================
# settings_w256.tcl : spare cell settings of the derivative on the 64x256 SRAM
# ==============================================================================

# The derivative tile's registers lie in two bank columns' holding registers
# and the logic between them. On one layout of it the 33 clusters' covering
# set came within 20.13 um of every register, against an aim of 21.10 um,
# only after 30 minimax rounds; 10 left it short.
set minimax_rounds     30
