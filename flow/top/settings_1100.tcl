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

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------

# With 6 ps, sign-off read two AXI read data inputs at FF 0.4 ps short of
# hold (axi_rdata[41] into its beat register), where the flow's extraction
# had them past the margin; repair aims 4 ps further
set hold_margin         10
