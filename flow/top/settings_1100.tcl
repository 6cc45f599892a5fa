# ==============================================================================
# settings_1100.tcl : block settings of the 1.1 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The wire from scan_in[59] at the south edge to its buffer in the spine
# crosses a tile on 175 um of M7, and sign-off read 337 ps of slew at the
# buffer against 320, where this flow's extraction read 244. The input ports'
# wires over 200 ps here are routed again at twice the M7 width and spacing,
# which more than halves their resistance and their coupling.
set port_wire_rule      {-width {M7 *2} -spacing {M7 *2}}
